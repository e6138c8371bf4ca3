# ----------------------------------------------------------------------------
# spine_repeaters.tcl  Repeaters on the long spine nets, then setup repair
# ----------------------------------------------------------------------------

# Slew on a spine segment is set by its wire and grows with the square of its
# length. Repair by slew alone left segments of up to 200 um, which detailed
# routing took 30% over the placement estimate and past the 320 ps limit, so
# every net is cut into segments of at most SPINE_REPEATER_SPACING.
estimate_parasitics -placement
set before [llength [[ord::get_db_block] getInsts]]
repair_design -max_wire_length $::env(SPINE_REPEATER_SPACING) -verbose
utl::info FLW 960 "spine repeaters: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] buffers for segments of at most $::env(SPINE_REPEATER_SPACING) um"

source $::env(VRF_ROOT)/flow/common/repair_place.tcl
