# ----------------------------------------------------------------------------
# vrf_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top.coverage.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/vrf_top/results/1_synth.v"
odb   = "build/vrf_top/results/6_final.odb"
gds   = "build/vrf_top/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vrf_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrf_top/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/vrf_top/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "vrf_bank"
lef  = "build/vrf_bank/abstract/vrf_bank.lef"
gds  = "build/vrf_bank/results/6_final.gds"
lib  = { slow = "build/vrf_bank/abstract/vrf_bank_slow.lib", typical = "build/vrf_bank/abstract/vrf_bank_typical.lib", fast = "build/vrf_bank/abstract/vrf_bank_fast.lib" }

# ----------------------------------------------------------------------------
# Test pins and the shift mode
# ----------------------------------------------------------------------------
# Scan pins and bist_pass are static in func and bist, so 100 ps keeps them
# timed without drawing repair. In shift every port is driven and sampled by
# the tester at 10 ns, with 2.5 ns each way.

[[timing.port]]
name     = ["scan_in*", "scan_en", "test_mode"]
modes    = ["func", "bist"]
input_ns = [0.0, 0.1]

[[timing.port]]
name      = ["scan_out*", "bist_pass"]
modes     = ["func", "bist"]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Full load is the sustained workload run, measured over its own window

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
