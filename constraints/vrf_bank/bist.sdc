# ----------------------------------------------------------------------------
# bist.sdc  Bank constraints, memory BIST mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]

# bc_bist_en is left free, as in the functional mode, because the top
# switches it with the clock running when a run starts and when it ends.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical Liberty view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Spine interface
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top delivers every bank input at least 44 ps after the bank's mean
# clock arrival at FF and 146 ps at SS (run record hold_1, flat timing of
# release 1.0.1; make hold-budget), so the minimum delay of the broadcast
# and the scan inputs is 40 ps (specification, Port budgets of the bank).
# Broadcast from the top's edge-1 registers, including the root-gate wake
set broadcast [get_ports {rst_n bc_*}]
set_input_delay  {*}$outside -max 700 $broadcast
set_input_delay  {*}$outside -min 40  $broadcast

# The wake input ends on the root clock gate, whose clock arrives one gated
# tree depth (about 320 ps at SS) before the registers' mean, so the top
# keeps 550 ps of this path and the bank the rest.
set_input_delay  {*}$outside -max 550 [get_ports bc_wake]

# Read data and busy flag to the spine merge
set returned [get_ports {bk_*}]
set_output_delay {*}$outside -max 700 $returned
set_output_delay {*}$outside -min 0   $returned

# ----------------------------------------------------------------------------
# Test interface
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 700 [get_ports scan_in*]
set_input_delay  {*}$outside -min 40  [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
