# ----------------------------------------------------------------------------
# flat_timing.tcl  Top and eight banks timed flat in sta
# ----------------------------------------------------------------------------

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set view       [expr {[info exists ::env(FLAT_VIEW)] && $::env(FLAT_VIEW) ne ""}]
set gates_open [expr {[info exists ::env(FLAT_OPEN_GATES)] && $::env(FLAT_OPEN_GATES) eq "1"}]
set banks      {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set label      [expr {$view ? "view" : ($gates_open ? "open" : "flat")}]
set report     $::env(FLAT_OUT)/${label}_${mode}_$corner
file mkdir $::env(FLAT_OUT)

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc path_slack {path} {
  return [format %.1f [get_property $path slack]]
}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A missing file stops the session before any report is written.
set inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP_V) $::env(FLAT_TOP_SPEF) {*}$::env(FLAT_LIBS)]
if {$view} {
  lappend inputs $::env(FLAT_VIEW)
} else {
  lappend inputs $::env(FLAT_BANK_V) $::env(FLAT_BANK_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FLAT FAIL $label $mode $corner: missing input $file"
    exit 1
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {$view} {
  read_liberty $::env(FLAT_VIEW)
} else {
  read_verilog $::env(FLAT_BANK_V)
}
read_verilog $::env(FLAT_TOP_V)
link_design vrf_top

# Cells without a Liberty model would be black boxes that cut paths.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  fault "[llength $unlinked] instances without a Liberty cell: [lrange $unlinked 0 4]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
if {!$view} {
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the register nearest the mean clock arrival of the
# top's own registers, as in sign-off. The constraints are read once without
# the tree, the reference registers are then chosen among the top's registers
# alone, and a copy that names them is read again, because the banks'
# registers would otherwise move the mean.
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {not found|no valid objects|Error} $line]} {
      fault "constraint: $line"
    }
  }
}

set ::clock_tree_built 0
read_constraints $::env(FLAT_SDC)
set arrival_note {}
if {$::env(FLAT_TREE) eq "1"} {
  set_propagated_clock [all_clocks]
  set latencies [::clock_arrival::latencies]
  set text [read [set handle [open $::env(FLAT_SDC)]]]
  close $handle
  foreach clock [dict keys $latencies] {
    set all {}
    set own {}
    dict for {pin corners} [dict get $latencies $clock] {
      set time [lindex [dict values $corners] 0]
      lappend all $time
      if {![string match u_bank* [get_full_name $pin]]} {
        lappend own [list $time [get_full_name $pin]]
      }
    }
    if {![llength $own]} {
      continue
    }
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set mean_own [expr {[tcl::mathop::+ {*}[lmap item $own {lindex $item 0}]] / [llength $own]}]
    set nearest [lindex [lsort -real -index 0 [lmap item $own {
      list [expr {abs([lindex $item 0] - $mean_own)}] [lindex $item 1]
    }]] 0 1]
    lappend arrival_note [format "%-4s %s, mean %s ps at the top's %d registers (%s ps at all %d)" $clock \
      $nearest [ps $mean_own] [llength $own] [ps $mean_all] [llength $all]]
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$nearest}\]\]"] $text]
  }
  set derived $report.sdc
  set handle [open $derived w]
  puts -nonewline $handle $text
  close $handle
  set ::clock_tree_built 1
  read_constraints $derived
  set_propagated_clock [all_clocks]
}

# The open sessions hold the SE pins of the scan flops at 1, so that only the
# shift path through each flop is timed, while the clock gates see scan_en as
# a signal and pass the clock. OpenSTA passes no rising edge through a gate
# whose SE is held at 1.
if {$gates_open} {
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

# The top's constraints leave the SRAM derate out, as the top has no SRAM.
# It is repeated from the bank's constraints, because the SRAM has a typical
# view only.
if {!$view} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# A driver whose net has no load (an unused input bit) needs no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fault "no parasitic annotation summary"
} elseif {$partial > 0} {
  fault "$partial drivers with partial parasitics"
}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated]} {
  fault "[llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 4]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns  [ps [sta::worst_slack_cmd min]]
set hold_tns  [ps [sta::total_negative_slack_cmd min]]
if {$setup_wns < 0} {
  fault "setup WNS $setup_wns ps"
}
if {$hold_wns < 0} {
  fault "hold WNS $hold_wns ps"
}

# ----------------------------------------------------------------------------
# Bank boundary
# ----------------------------------------------------------------------------
# In the flat netlist the bank pins are hierarchical and paths run through
# them. On the bank views they are the ends of the top's paths.
set groups [dict create \
  broadcast {in  {rst_n bc_rd_* bc_wr_* bc_depth* bc_commit bc_abort bc_mask* bc_bist_*}} \
  wake      {in  {bc_wake}} \
  scan_in   {in  {scan_en scan_in*}} \
  read_data {out {bk_rd_data*}} \
  busy      {out {bk_busy}} \
  scan_out  {out {scan_out*}}]

proc boundary_slack {bank direction names side} {
  set pins [get_pins [lmap name $names {string cat $bank/$name}]]
  if {$::view} {
    set selection [expr {$direction eq "in" ? [list -to $pins] : [list -from $pins]}]
  } else {
    set selection [list -through $pins]
  }
  set path [lindex [find_timing_paths -path_delay $side {*}$selection -group_path_count 1] 0]
  if {$path eq ""} {
    return [list untimed "" ""]
  }
  return [list [path_slack $path] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set boundary [open $report.boundary w]
puts $boundary "# $label $mode $corner: group bank setup_ps hold_ps worst setup path"
foreach group [dict keys $groups] {
  lassign [dict get $groups $group] direction names
  foreach bank $banks {
    lassign [boundary_slack $bank $direction $names max] setup from to
    lassign [boundary_slack $bank $direction $names min] hold
    puts $boundary [format "%-10s %-8s %9s %9s  %s -> %s" $group $bank $setup $hold $from $to]
  }
}
close $boundary

# ----------------------------------------------------------------------------
# Untimed endpoints
# ----------------------------------------------------------------------------
# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA passes no
# rising edge through such a gate. The registers behind the gates launch and
# capture nothing in this session, and their inputs are listed here as
# unconstrained endpoints.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [lmap line [split [sta::redirect_string_end] "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set name
}]
set in_banks [llength [lsearch -all -glob $unconstrained u_bank*]]
set scan_inputs [llength [lsearch -all -glob $unconstrained */SI]]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set registers [all_registers -cells]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set file [open $report.rpt w]
puts $file "$label timing, mode $mode, corner $corner"
puts $file "constraints   $::env(FLAT_SDC)"
puts $file "top           $::env(FLAT_TOP_V)"
puts $file "top parasitic $::env(FLAT_TOP_SPEF)"
if {$view} {
  puts $file "bank view     $::env(FLAT_VIEW)"
} else {
  puts $file "bank          $::env(FLAT_BANK_V)"
  puts $file "bank parasit. $::env(FLAT_BANK_SPEF) (read for each of [llength $banks] copies)"
}
puts $file "clock tree    [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
foreach line $arrival_note {
  puts $file "reference     $line"
}
if {$gates_open} {
  puts $file "scan_en       held at 1 on the scan flops' SE pins only, clock gates open"
}
puts $file ""
puts $file [format "%-22s %10s" "setup WNS (ps)" $setup_wns]
puts $file [format "%-22s %10s" "setup TNS (ps)" $setup_tns]
puts $file [format "%-22s %10s" "hold WNS (ps)" $hold_wns]
puts $file [format "%-22s %10s" "hold TNS (ps)" $hold_tns]
puts $file [format "%-22s %10s" "unannotated drivers" [llength $unannotated]]
puts $file [format "%-22s %10s" "  without loads" $unloaded]
puts $file [format "%-22s %10s" "clock gates" [llength $gates]]
puts $file [format "%-22s %10s" "registers" [llength $registers]]
puts $file [format "%-22s %10s" "untimed endpoints" [llength $unconstrained]]
puts $file [format "%-22s %10s" "  of them in banks" $in_banks]
puts $file [format "%-22s %10s" "  scan inputs (SI)" $scan_inputs]
foreach line $faults {
  puts $file "fault: $line"
}
if {[llength $unannotated]} {
  puts $file "\n$annotation"
}
close $file

sta::redirect_file_append_begin $report.rpt
puts "\n== Worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -format end
puts "\n== Worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -format end
puts "\n== Worst setup path"
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
puts "\n== Worst hold path"
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1
sta::redirect_file_end

set file [open $report.untimed w]
puts $file [join $unconstrained "\n"]
close $file

puts [format "FLAT %s %s %s %s: setup WNS %s TNS %s, hold WNS %s TNS %s ps, %d untimed endpoints (%d in banks)" \
  $verdict $label $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $unconstrained] $in_banks]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
