# ----------------------------------------------------------------------------
# vrf_bank.toml  Sign-off configuration of one bank partition
# ----------------------------------------------------------------------------

include = "signoff/vrf_bank.limits.toml"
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
