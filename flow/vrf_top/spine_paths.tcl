# ----------------------------------------------------------------------------
# spine_paths.tcl  Worst spine paths of one mode by name
# ----------------------------------------------------------------------------

set mode    $::env(CHECK_MODE)
set reports $::env(REPORTS_DIR)/modes
file mkdir $reports

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(VRF_ROOT)/constraints/vrf_top/$mode.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# Output registers are found from their ports, since synthesis names them.
proc port_register_inputs {ports} {
  set starts [get_fanin -to [get_ports $ports] -flat -startpoints_only]
  set inputs [get_pins -of_objects [get_cells -of_objects $starts] -filter "name == D"]
  if {![llength $inputs]} {
    error "spine_paths.tcl: no register drives $ports"
  }
  return $inputs
}

set paths [dict create \
  broadcast_out  [list -to [get_pins {u_bank*/bc_rd_* u_bank*/bc_wr_* u_bank*/bc_depth* u_bank*/bc_commit
                                      u_bank*/bc_abort u_bank*/bc_mask* u_bank*/bc_bist_*}]] \
  read_data_back [list -through [get_pins u_bank*/bk_rd_data*] -to [port_register_inputs rd_data*]] \
  wake_enable    [list -to [get_pins u_bank*/bc_wake]] \
  ready_flow     [list -to [port_register_inputs rf_ready]] \
  bist_compare   [list -through [get_pins u_bank*/bk_rd_data*] -to [port_register_inputs bist_pass]]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# In shift the ICG test enable is held at 1, which OpenSTA reads as a stopped
# clock, so paths from gated registers are left to sign-off there.
set report $reports/${mode}_spine.rpt
set summary [open $report w]
puts $summary "mode $mode, slow corner, placement parasitics, ideal clock"
set timed {}
dict for {name selection} $paths {
  set worst [lindex [find_timing_paths -path_delay max {*}$selection -group_path_count 1] 0]
  if {$worst eq ""} {
    if {$mode ne "shift"} {
      error "spine_paths.tcl: no path for $name in mode $mode"
    }
    puts $summary [format "%-15s not timed by OpenSTA in this mode" $name]
    continue
  }
  lappend timed $name
  set slack [format %.1f [get_property $worst slack]]
  puts $summary [format "%-15s slack %8s ps  from %s to %s" $name $slack \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  utl::report "Spine path $name ($mode): slack $slack ps"
}
close $summary

foreach name $timed {
  sta::redirect_file_append_begin $report
  puts "\n== $name"
  report_checks -path_delay max {*}[dict get $paths $name] -fields {fanout capacitance slew} -digits 1
  sta::redirect_file_end
}
