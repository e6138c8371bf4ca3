# ----------------------------------------------------------------------------
# view_arcs.tcl  Earliest and latest clock-to-output arrival of a level
# ----------------------------------------------------------------------------
#
# A level's timing view has one clock-to-output table for each output, which
# write_timing_model takes from the late analysis. This session times the
# level as its views are written (flow/common/abstract.tcl: routed netlist,
# extracted parasitics, propagated clocks, source latency 0, clock pins at
# 30 ps) with every derate set to 1, and writes for each output the latest
# and the earliest arrival of a rising and a falling edge, in ps, one line
# an output:
#
#   PORT  MAX_RISE  MAX_FALL  MIN_RISE  MIN_FALL
#
# An output without a path gets '-' in that column. view_arcs.py compares the
# earliest arrival with the view's table.
#
# Inputs (environment): ARCS_LIBS (Liberty files of the corner), ARCS_VIEWS
# (Liberty views of blocks inside the level, may be empty), ARCS_V, ARCS_SPEF,
# ARCS_SDC, ARCS_DESIGN, ARCS_OUT.

foreach name {ARCS_LIBS ARCS_V ARCS_SPEF ARCS_SDC ARCS_DESIGN ARCS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEW ARCS FAIL: $name is not set"
    exit 1
  }
}
set views [expr {[info exists ::env(ARCS_VIEWS)] ? $::env(ARCS_VIEWS) : ""}]
foreach file [list {*}$::env(ARCS_LIBS) {*}$views $::env(ARCS_V) $::env(ARCS_SPEF) $::env(ARCS_SDC)] {
  if {![file readable $file]} {
    puts "VIEW ARCS FAIL: missing input $file"
    exit 1
  }
}

foreach lib [list {*}$::env(ARCS_LIBS) {*}$views] {
  read_liberty $lib
}
read_verilog $::env(ARCS_V)
link_design $::env(ARCS_DESIGN)
read_spef $::env(ARCS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set_input_transition 30 $clock_ports
# Without derates, so that the arrivals compare with the view's tables: the
# SDC's derates on library cells (the SRAM's, the bank views') are set to 1
# as well. A block view inside the level keeps the part of its early derate
# that exceeds the level's own, E / D from the SDC lines
# 'set_timing_derate -early E -cell_delay $bank_views' and
# 'set_timing_derate -early D -cell_delay', so that its arcs count with
# their own earliest arrival.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */*]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */*]
if {[llength $views]} {
  set text [read [set handle [open $::env(ARCS_SDC)]]]
  close $handle
  if {![regexp -line {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*$} $text -> own]
      || ![regexp -line {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s+\$bank_views\s*$} $text -> view]} {
    puts "VIEW ARCS FAIL: $::env(ARCS_SDC) lacks the early cell derate of the level or of the block views"
    exit 1
  }
  set cells {}
  foreach lib $views {
    set handle [open $lib]
    if {[regexp {library\s*\(\s*"?([^\s")]+)"?\s*\)} [read $handle 4096] -> name]} {
      lappend cells {*}[get_lib_cells $name/*]
    }
    close $handle
  }
  if {![llength $cells]} {
    puts "VIEW ARCS FAIL: no cell found in the block views"
    exit 1
  }
  set_timing_derate -early [expr {$view / $own}] -cell_delay $cells
  puts "VIEW ARCS: block views derated early by [format %.4f [expr {$view / $own}]] ($view / $own)"
}

set out [open $::env(ARCS_OUT) w]
set timed 0
foreach port [all_outputs] {
  set row [list [get_full_name $port]]
  foreach min_max {max min} {
    foreach edge {rise fall} {
      set paths [find_timing_paths -path_delay $min_max -${edge}_to $port]
      if {[llength $paths] == 0} {
        lappend row -
        continue
      }
      set last [lindex [get_property [lindex $paths 0] points] end]
      lappend row [format %.2f [get_property $last arrival]]
    }
  }
  if {[lsearch -exact $row -] < 0} {
    incr timed
  }
  puts $out [join $row "\t"]
}
close $out
puts "VIEW ARCS: [llength [all_outputs]] outputs, $timed with all four arrivals, in $::env(ARCS_OUT)"
