# vrf_bank: one bank partition of the versioned speculation register file.
# Placed eight times in vrf_top. Port budgets follow the top's budget split
# and are set by the project's own configuration.

kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the 26,000-instance estimate

[limits]
ir_drop_pct = 0.5              # the bank's share of 3% at 1.25x full load (2.4% at full load, 1.9% top)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0   # estimate for each SRAM macro

# Clocks. Scan shift first, so that it is not held to the core period.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 1.111              # 900 MHz at SS 0.63 V 100 C

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]   # hold, setup

# Outline at RTL freeze: 121.824 x 61.560 um die, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7500
