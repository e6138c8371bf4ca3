# ----------------------------------------------------------------------------
# shift.sdc  vrf_top scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  10000
set aclk_period 10000

# The tester drives both clocks at 100 MHz in phase, so the few functional
# crossings that remain are timed on a full shift cycle.
create_clock -name clk  -period $clk_period  -waveform [list 0 [expr {$clk_period / 2.0}]]  [get_ports clk]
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

# test_mode hands the internal resets to the rst_n and aresetn pins. scan_en
# is left free, because the tester switches it between shift and capture with
# the clocks running, so its tree and the capture cycle are timed at 10 ns.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

# ----------------------------------------------------------------------------
# Tester timing
# ----------------------------------------------------------------------------

# The tester applies inputs and strobes outputs a quarter period from the
# clock edge on every pin.
set tester_budget [expr {$clk_period / 4}]

# clk: scan chains 0 to 34, core interface, reset and test pins
set clk_inputs  [get_ports {rd_valid* rd_addr* wr_valid* wr_addr* wr_data* nest_* rst_n scan_en test_mode}]
set clk_outputs [get_ports {rd_data* rf_* bist_pass}]
for {set chain 0} {$chain < 35} {incr chain} {
    lappend clk_inputs  [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$at_clk -max $tester_budget $clk_inputs
set_input_delay  {*}$at_clk -min 0              $clk_inputs
set_output_delay {*}$at_clk -max $tester_budget $clk_outputs
set_output_delay {*}$at_clk -min 0              $clk_outputs

# aclk: scan chain 35, AXI4-Lite slave and its reset
set aclk_inputs  [concat [get_ports axi_* -filter "direction == input"] [get_ports {aresetn scan_in[35]}]]
set aclk_outputs [concat [get_ports axi_* -filter "direction == output"] [get_ports {scan_out[35]}]]
set_input_delay  {*}$at_aclk -max $tester_budget $aclk_inputs
set_input_delay  {*}$at_aclk -min 0              $aclk_inputs
set_output_delay {*}$at_aclk -max $tester_budget $aclk_outputs
set_output_delay {*}$at_aclk -min 0              $aclk_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# bist_start enters a two-stage synchronizer in every mode. It is bounded to
# one core period to keep the pin close to its synchronizer, and has no
# hold check because it has no clock.
set_max_delay -ignore_clock_latency 1111 -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]
