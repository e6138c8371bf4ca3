# vrf_top: top level of the versioned speculation register file.
# Eight vrf_bank partitions, the spine, the core interface, AXI4-Lite and BIST.

kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the 14,000-instance estimate

[limits]
ir_drop_pct = 1.9              # the top's share of 3% at 1.25x full load (2.4% at full load, 0.5% bank)

[routing]
top_layer = "M7"               # signals
top_supply_layer = "M9"        # supply on M8 and M9

# Clocks. Scan shift first, so that it is not held to the core period.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz

[[timing.clock]]
name = "aclk"
modes = ["func", "bist"]
period_ns = 2.222              # AXI4-Lite 450 MHz, divided from the core clock

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 1.111              # core 900 MHz at SS 0.63 V 100 C

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]   # hold, setup

# Core interface, west edge
[[timing.port]]
name = ["rd_valid*", "rd_addr*", "wr_valid*", "wr_addr*", "wr_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]        # writeback stage adjacent

[[timing.port]]
name = ["nest_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.500]        # region controller across the core

[[timing.port]]
name = ["rd_data*", "rf_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.550]       # bypass network

# AXI4-Lite, south edge, on aclk
[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput and latency from the testbench
[[goal]]
figure = "bench_reads_per_cycle"
min = 6.0

[[goal]]
figure = "bench_writes_per_cycle"
min = 3.0

[[goal]]
figure = "bench_restores_per_cycle"
min = 2.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 5

# Outline at RTL freeze: 542.592 x 185.760 um die, two rows of four banks
[[goal]]
figure = "die_area_um2"
max = 100800
