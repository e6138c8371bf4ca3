# ----------------------------------------------------------------------------
# grt_repair.tcl  Repairs after global routing, ahead of detailed routing
# ----------------------------------------------------------------------------
#
# The whole sign-off of the first routed top (top_signoff_1) found what the
# stock repairs at global route leave:
#   - setup -31.1 ps at SS on the BIST compare path, where the flow read
#     +0.8 ps from global-route parasitics: a margin of GRT_SETUP_MARGIN;
#   - 11 pins of long spine nets over the 320 ps slew limit: a slew margin;
#   - one clock sink 76 um from its buffer at 106.9 ps (limit 60 ps): a clock
#     sink over GRT_CLOCK_SLEW gets a buffer of its own;
#   - removal -97.8 ps on the reset synchronizers and hold -7.6 ps from rst_n
#     in shift, a mode that the flow does not time: hold repair with test_mode
#     held high and the tester's minimum input delay of 0 on rst_n and aresetn.
# The changes are then legalized and routed globally, as the stock stage does
# after its own repairs.

set ::grt_setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 40}]
set ::grt_clock_slew   [expr {[info exists ::env(GRT_CLOCK_SLEW)] ? $::env(GRT_CLOCK_SLEW) : 55}]
set ::grt_hold_margin  $::env(HOLD_SLACK_MARGIN)
set ::grt_hold_guard   $::env(HOLD_SETUP_GUARD)
set ::grt_reset_margin $::env(RESET_HOLD_MARGIN)

proc grt_report {stage} {
  utl::info FLW 980 "grt_repair: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

estimate_parasitics -global_routing
grt_report "before"

# ----------------------------------------------------------------------------
# Slew and clock sinks
# ----------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 10

# A clock sink over the limit gets a buffer halfway between its driver and
# itself, on a leaf net of its own.
set leaf 0
foreach pin [get_pins -hierarchical */CLK -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew <= $::grt_clock_slew} continue
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    utl::error FLW 981 "clock sink [get_full_name $pin] at [format %.1f $slew] ps has no driving cell"
  }
  set drv_box [[sta::sta_to_db_inst [$driver instance]] getBBox]
  set snk_box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set x [ord::dbu_to_microns [expr {([$drv_box xMin] + [$snk_box xMin]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$drv_box yMin] + [$snk_box yMin]) / 2}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
    -buffer_name clock_leaf_$leaf -net_name clock_leaf_${leaf}_net
  utl::info FLW 982 "clock sink [get_full_name $pin] at [format %.1f $slew] ps: clock_leaf_$leaf at ($x, $y)"
  incr leaf
}
utl::info FLW 983 "$leaf clock sinks buffered"

# ----------------------------------------------------------------------------
# Setup and hold in the flow's constraints
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::grt_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::grt_hold_margin -setup_margin $::grt_hold_guard -verbose
grt_report "after setup and hold repair"

# ----------------------------------------------------------------------------
# Resets in shift
# ----------------------------------------------------------------------------
# As in the shift constraints: test_mode hands rst_n and aresetn to the reset
# pins, and the tester's minimum input delay is 0 on both.
# at_mean_arrival is the constraints' own helper (read by constraints/vrf_top
# from the sign-off command's SDC library), which the stage's written SDC
# does not carry.
source /opt/signoff/sdc.tcl
report_checks -from [get_ports {rst_n aresetn}] -path_delay max -digits 1 -format end -group_path_count 4
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival aclk] -min 0 [get_ports aresetn]
unset_path_exceptions -hold -from [get_ports {rst_n aresetn}]
grt_report "resets in shift, before repair"
report_checks -path_delay min -digits 1 -format end -group_path_count 4
repair_timing -hold -hold_margin $::grt_reset_margin -setup_margin $::grt_hold_guard -verbose
grt_report "resets in shift, after repair"

# OpenSTA can neither replace nor remove an input delay with a reference pin,
# so the minimum delays stay; the functional hold exception returns, and the
# reset ports have no maximum input delay, so their bound is unchanged (the
# report before and after shows it).
set_case_analysis 0 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports {rst_n aresetn}]
report_checks -from [get_ports {rst_n aresetn}] -path_delay max -digits 1 -format end -group_path_count 4

# ----------------------------------------------------------------------------
# Legalization and global route of the changes
# ----------------------------------------------------------------------------
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
grt_report "after"
