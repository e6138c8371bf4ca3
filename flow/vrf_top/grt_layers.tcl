# ----------------------------------------------------------------------------
# grt_layers.tcl  Global routing layers and capacity
# ----------------------------------------------------------------------------

# The spine nets run up to 480 um, and at the stock adjustment most of them
# took M2 and M4, at 46 and 20 ohm/um. M2 and M3 keep half of their tracks
# for pin access, so the long nets move up to M4 to M6.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

set_routing_layers -clock M4-M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
