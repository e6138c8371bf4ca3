# ----------------------------------------------------------------------------
# vrf_bank.coverage.toml  Coverage exclusions of the bank level
# ----------------------------------------------------------------------------

# Synchronizer reset, constant in this design
[[coverage.exclude]]
module = "vrf_sync"
text   = ["if (!rst_n) begin"]
reason = "The condition is constant. The only vrf_sync instance, u_start_sync in vrf_bist, ties rst_n to 1'b1, so the reset arm is never taken and the other arm always is, and vrf_bank instantiates no vrf_sync. The top-level coverage check drops the same branch as switched off by a constant."
