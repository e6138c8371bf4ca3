# ----------------------------------------------------------------------------
# vrf_top.coverage.toml  Coverage exclusions of the top level
# ----------------------------------------------------------------------------
