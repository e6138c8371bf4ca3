# ----------------------------------------------------------------------------
# vrf_bank.toml  Sign-off configuration of one bank partition
# ----------------------------------------------------------------------------

include = ["signoff/vrf_bank.limits.toml", "signoff/vrf_bank.coverage.toml"]
design  = "designs/vrf_bank.json"

[files]
synth = "build/vrf_bank/results/1_synth.v"
odb   = "build/vrf_bank/results/6_final.odb"
gds   = "build/vrf_bank/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vrf_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrf_bank/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/vrf_bank/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top's split of each spine path, derived in the specification

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.04, 5.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["scan_en"]
modes    = ["func"]
input_ns = [0.0, 0.5]

# The broadcast and scan inputs arrive at least 40 ps after the bank's mean
# clock arrival: the top delivered at least 44.8 ps at FF in release 1.0.1
# (specification, Port budgets of the bank; make hold-budget holds the top to
# it).
# The wake input ends on the root clock gate, which is clocked one gated tree
# depth before the registers.
[[timing.port]]
name     = ["bc_wake"]
input_ns = [0.04, 0.55]

[[timing.port]]
name     = ["bc_*", "rst_n", "scan_in*"]
input_ns = [0.04, 0.7]

[[timing.port]]
name      = ["bk_*", "scan_out*"]
output_ns = [0.0, 0.7]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Full load is the sustained workload run, measured over its own window

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
