# ----------------------------------------------------------------------------
# func.sdc  vrf_top functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  1111
set aclk_period 2222

create_clock -name clk  -period $clk_period  -waveform [list 0 [expr {$clk_period / 2.0}]]  [get_ports clk]

# aclk is divided from the source of clk outside the block, with its rising
# edges on every second clk edge. Both clocks start at time 0 and no clock
# group separates them, so each crossing is timed on its nearest edge pair.
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2.0}]] [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank's timing views hold one clock-to-output table, written from the
# late analysis. The kit's Liberty gives input pins a capacitance range whose
# low end the early analysis takes, so inside a bank the earliest arrival at
# an output lies up to 8.1% below the table at SS (7.4% at TT, 6.9% at FF;
# run record views_2). The views' output arcs are therefore derated early by
# 0.86 in place of 0.95 (0.95 x 0.919 = 0.873 at SS, rounded down). Flat
# timing has no bank view, and the derate falls away there.
set bank_views [get_lib_cells -quiet */vrf_bank]
if {[llength $bank_views]} {
  set_timing_derate -early 0.86 -cell_delay $bank_views
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The BIST enable register is left free. A run can start during traffic and
# ends with the clocks running, so the register switches at speed and its
# paths to write lane 0, the wake registers and the banks' edge registers are
# timed at the core period.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

# ----------------------------------------------------------------------------
# clk: core interface
# ----------------------------------------------------------------------------

set core_requests [get_ports {rd_valid* rd_addr* wr_valid* wr_addr* wr_data*}]
set_input_delay {*}$at_clk -max 400 $core_requests
set_input_delay {*}$at_clk -min 0   $core_requests

set nest_commands [get_ports nest_*]
set_input_delay {*}$at_clk -max 500 $nest_commands
set_input_delay {*}$at_clk -min 0   $nest_commands

set core_results [get_ports {rd_data* rf_*}]
set_output_delay {*}$at_clk -max 550 $core_results
set_output_delay {*}$at_clk -min 0   $core_results

# ----------------------------------------------------------------------------
# aclk: AXI4-Lite slave
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay  {*}$at_aclk -max 1000 $axi_inputs
set_input_delay  {*}$at_aclk -min 0    $axi_inputs
set_output_delay {*}$at_aclk -max 1000 $axi_outputs
set_output_delay {*}$at_aclk -min 0    $axi_outputs

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Scan pins and bist_pass are static while the block runs and nothing
# outside samples them, so a small budget of 100 ps keeps them constrained
# without pulling repair onto their paths.
set test_budget 100
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set clk_test_in  [concat $clk_scan_in [get_ports {scan_en test_mode}]]
set clk_test_out [concat $clk_scan_out [get_ports bist_pass]]
set_input_delay  {*}$at_clk  -max $test_budget $clk_test_in
set_input_delay  {*}$at_clk  -min 0            $clk_test_in
set_output_delay {*}$at_clk  -max $test_budget $clk_test_out
set_output_delay {*}$at_clk  -min 0            $clk_test_out
set_input_delay  {*}$at_aclk -max $test_budget [get_ports {scan_in[35]}]
set_input_delay  {*}$at_aclk -min 0            [get_ports {scan_in[35]}]
set_output_delay {*}$at_aclk -max $test_budget [get_ports {scan_out[35]}]
set_output_delay {*}$at_aclk -min 0            [get_ports {scan_out[35]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# rst_n and aresetn are asserted asynchronously and released through their
# own two-stage synchronizers, and bist_start enters a two-stage
# synchronizer. Each is bounded to one core period to keep the pin close to
# its synchronizer, and has no hold check because it has no clock.
set async_inputs [get_ports {rst_n aresetn bist_start}]
set_max_delay -ignore_clock_latency $clk_period -from $async_inputs
set_false_path -hold -from $async_inputs
