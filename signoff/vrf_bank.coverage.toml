# ----------------------------------------------------------------------------
# vrf_bank.coverage.toml  Coverage exclusions of the bank level
# ----------------------------------------------------------------------------
