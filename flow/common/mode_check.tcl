# ----------------------------------------------------------------------------
# mode_check.tcl  Constraints and placed timing of one mode
# ----------------------------------------------------------------------------

set mode    $::env(CHECK_MODE)
set sdc     $::env(VRF_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set reports $::env(REPORTS_DIR)/modes
file mkdir $reports

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(SET_RC_TCL)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Warnings are captured, because a pattern that matches nothing is only a
# warning in OpenSTA.
utl::teeStringBegin
read_sdc $sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift mode. The ports listed in
# CHECK_FREE lose their case analysis here, so that both paths through each
# scan flop are timed at the mode's period, with half of it as input delay.
# Sign-off times the mode as written.
if {[info exists ::env(CHECK_FREE)]} {
  set clock [lindex [all_clocks] 0]
  foreach port $::env(CHECK_FREE) {
    unset_case_analysis [get_ports $port]
    set_input_delay -clock $clock [expr {[get_property $clock period] / 2}] [get_ports $port]
  }
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -no_input_delay -loops -generated_clocks
set messages [utl::teeStringEnd]

set faults {}
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|unconstrained endpoint|missing set_(input|output)_delay|unclocked|no clock|combinational loop} $line]} {
    lappend faults $line
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set file [open $reports/$mode.rpt w]
puts $file "mode $mode, slow corner, placement parasitics, ideal clock"
if {[info exists ::env(CHECK_FREE)] && $::env(CHECK_FREE) ne ""} {
  puts $file "case analysis lifted on $::env(CHECK_FREE)"
}
puts $file "setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $file "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $file "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $file "constraint_faults [llength $faults]"
foreach line $faults {
  puts $file "  $line"
}
close $file

tee -file $reports/$mode.rpt -append -quiet {report_checks -path_delay max -group_path_count 10 -format end}
tee -file $reports/$mode.rpt -append -quiet {report_checks -path_delay max -fields {fanout capacitance slew} -digits 1}
tee -file $reports/$mode.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

utl::report [format "Mode %s: setup WNS %s ps, TNS %s ps, %d constraint faults" $mode \
  [sta::format_time [sta::worst_slack_cmd max] 1] \
  [sta::format_time [sta::total_negative_slack_cmd max] 1] [llength $faults]]
if {[llength $faults]} {
  foreach line $faults {
    utl::report "  $line"
  }
  error "mode $mode: [llength $faults] constraint faults"
}
