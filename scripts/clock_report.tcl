# ----------------------------------------------------------------------------
# clock_report.tcl  Clock skew and insertion delay at one corner
# ----------------------------------------------------------------------------

# One corner a session, as sign-off times them. Latency is the rising edge's
# arrival at each register clock pin, midway between early and late.
set corner  $::env(CLOCK_CORNER)
set report  $::env(CLOCK_REPORT)
set skipped [expr {[info exists ::env(CLOCK_SKIP_PORTS)] ? $::env(CLOCK_SKIP_PORTS) : {}}]

# CLOCK_SPEF=placement reads a database before routing with the placement
# estimate, to compare trees at the clock tree stage. The clock wires are
# then estimated on M5, as the tree builder does, since the platform's clock
# estimate of 51 ohm/um makes far leaves up to 80 ps later than routed.
set estimate [expr {$::env(CLOCK_SPEF) eq "placement"}]
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_SDC} {
  if {!($estimate && $name eq "CLOCK_SPEF") && ![file exists $::env($name)]} {
    error "$name $::env($name) does not exist"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
if {$estimate} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------
set registers {}
set macros    {}
set direct    0
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macros $pin
    continue
  }
  lappend registers $pin

  # A pin driven straight by a port or a clock gate has no tree above it.
  set driver {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getMaster]
    }
  }
  if {$driver eq {} || [string match ICG* [$driver getName]]} {
    incr direct
  }
}
if {![llength $registers]} {
  error "no register clock pins found"
}
if {$direct > [llength $registers] / 2} {
  error "$direct of [llength $registers] register clock pins hang on a port or a clock gate, so there is no clock tree"
}

# Registers on port paths, clock sources and listed ports aside. The logic
# between a port and its registers is walked in the database.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}

proc walk {nets forward} {
  set found   {}
  set visited {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

set inputs  {}
set outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $sources || $name in $skipped || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getNet]
  } else {
    lappend outputs [$bterm getNet]
  }
}
set port_cells [dict merge [walk $inputs 1] [walk $outputs 0]]
set port_registers {}
foreach pin $registers {
  if {[dict exists $port_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend port_registers $pin
  }
}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------
set rise [sta::parse_rise_fall_arg rise]

proc latency_ps {pin} {
  global rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $rise $side]
    if {$path eq "NULL"} {
      error "[get_full_name $pin] has no clock arrival"
    }
    lappend times [$path arrival]
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock]} {
    error "[get_full_name $pin] has no propagated clock ([$path tag])"
  }
  return [list [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e12}] $clock]
}

# One line a clock and group
proc summary {label pins} {
  set by_clock [dict create]
  foreach pin $pins {
    lassign [latency_ps $pin] latency clock
    dict lappend by_clock $clock [list $latency [get_full_name $pin]]
  }
  if {![dict size $by_clock]} {
    return [list [format "%-16s %-6s %6d" $label - 0]]
  }
  set lines {}
  dict for {clock values} $by_clock {
    set values [lsort -real -index 0 $values]
    set total 0.0
    foreach value $values {
      set total [expr {$total + [lindex $value 0]}]
    }
    set mean [expr {$total / [llength $values]}]
    set low  [lindex $values 0 0]
    set high [lindex $values end 0]
    lappend lines [format "%-16s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $label $clock [llength $values] \
      $low $mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}] \
      [lindex $values [expr {$high - $mean > $mean - $low ? "end" : 0}] 1]]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines "corner $corner, database $::env(CLOCK_DB), parasitics $::env(CLOCK_SPEF)"
lappend lines [format "%-16s %-6s %6s %8s %8s %8s %8s %8s  %s" group clock pins min_ps mean_ps max_ps skew_ps from_mean farthest]
lappend lines {*}[summary "port registers" $port_registers]
lappend lines {*}[summary "all registers" $registers]
lappend lines {*}[summary "macro clocks" $macros]
lappend lines ""

set file [open $report a]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  utl::report $line
}
