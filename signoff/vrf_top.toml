# ----------------------------------------------------------------------------
# vrf_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/vrf_top.limits.toml"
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
# Power
# ----------------------------------------------------------------------------
# Full load is the sustained workload run, measured over its own window

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
