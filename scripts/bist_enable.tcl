# ----------------------------------------------------------------------------
# bist_enable.tcl  Timing of the BIST enable register's switch
# ----------------------------------------------------------------------------

set corner $::env(BIST_CORNER)
set sdc    $::env(BIST_SDC)
set label  $::env(BIST_LABEL)
set check  [expr {$corner eq "fast" ? "min" : "max"}]

proc fail {text} {
  puts "BIST ENABLE FAIL $::label $::corner: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set spef [expr {[info exists ::env(BIST_SPEF)] ? $::env(BIST_SPEF) : ""}]
foreach file [list $sdc $::env(BIST_TOP_V) {*}$::env(BIST_LIBS) {*}$spef] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
foreach lib $::env(BIST_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BIST_TOP_V)
link_design vrf_top
if {$spef ne ""} {
  read_spef $spef
}

set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set register {}
foreach cell [get_cells -quiet u_bist.bc_bist_en*] {
  if {[get_full_name $cell] in $registers} {
    lappend register $cell
  }
}
if {[llength $register] != 1} {
  fail "expected one register u_bist.bc_bist_en*, found [llength $register]"
}
set output [get_pins -of_objects $register -filter "direction == output"]
if {[llength $output] != 1} {
  fail "expected one output on [get_full_name $register], found [llength $output]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built [expr {$spef ne ""}]
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|Error} $line]} {
    fail "constraint: $line"
  }
}
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]

# The endpoints that the register reaches are found in the timing graph,
# whose edges stay in place under case analysis, so that no constant can hide
# one. Scan inputs belong to the shift mode.
sta::worst_slack_cmd max
set reached {}
set seen [dict create]
set queue [list $output]
while {[llength $queue]} {
  set driver [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach vertex [$driver vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} continue
      set load [$edge to_pin]
      set name [get_full_name $load]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set outputs {}
      foreach load_vertex [$load vertices] {
        set arcs [$load_vertex out_edge_iterator]
        while {[$arcs has_next]} {
          set arc [$arcs next]
          if {[$arc role] eq "combinational"} {
            lappend outputs [$arc to_pin]
          }
        }
        $arcs finish
      }
      if {[llength $outputs]} {
        lappend queue {*}$outputs
      } elseif {![string match */SI $name]} {
        lappend reached $name
      }
    }
    $edges finish
  }
}
if {![llength $reached]} {
  fail "the register reaches no endpoint"
}

# ----------------------------------------------------------------------------
# Paths from each edge of the register
# ----------------------------------------------------------------------------
# A path counts as timed when it ends in a setup or hold check on clk whose
# capture edge lies one core period after the launch (setup) or on it (hold),
# as the path's report gives it, so that a multicycle path or a bound in
# place of a check does not count.
set capture [expr {$check eq "max" ? $period : 0.0}]
sta::set_report_path_format full
proc capture_edge {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set required [string range $text [string first "data arrival time" $text] end]
  if {[regexp -line {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $required -> time clock]} {
    return [list $clock $time]
  }
  return {}
}
set untimed 0
set worst {}
foreach edge {rise fall} {
  set ends [find_timing_paths -from $register -${edge}_through $output -path_delay $check \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set slacks {}
  foreach end $ends {
    if {![$end is_check] || [$end is_unconstrained]} continue
    set edge_time [capture_edge $end]
    if {[lindex $edge_time 0] ne "clk" || abs([lindex $edge_time 1] - $capture) > 0.5} continue
    dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  set missing {}
  foreach name $reached {
    if {[dict exists $slacks $name]} {
      set slack [dict get $slacks $name]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $name $edge]
      }
    } else {
      lappend missing $name
    }
  }
  set timed [expr {[llength $reached] - [llength $missing]}]
  puts [format "BIST ENABLE %s %s %s %s: %d of %d endpoints timed" $label $corner $check $edge $timed [llength $reached]]
  foreach name $missing {
    puts "  untimed $name"
  }
  incr untimed [llength $missing]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$untimed} {
  fail "$untimed endpoint edges untimed"
}
puts [format "BIST ENABLE PASS %s %s: every endpoint timed from both edges, worst %s slack %.1f ps at %s (%s)" \
  $label $corner $check {*}$worst]
