# ----------------------------------------------------------------------------
# repair_place.tcl  Setup repair after global placement
# ----------------------------------------------------------------------------

# The margin is in the SDC's unit (ps), so the repair stops a little above
# zero and leaves room for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) \
  -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
