# ----------------------------------------------------------------------------
# flow.sdc  Flow constraints, functional with test paths free
# ----------------------------------------------------------------------------

source $::env(VRF_ROOT)/constraints/vrf_top/func.sdc

# The scan enable is released, so that the flow repairs the shift paths with
# the functional ones. test_mode stays low, because the reset bypass would
# put every synchronous reset under the bound of rst_n.
unset_case_analysis [get_ports scan_en]

# scan_en only changes between shift and capture and has a whole shift cycle
# to settle, so its fan-out tree is bounded by the shift period.
set_max_delay 10000 -from [get_ports scan_en]
