# ----------------------------------------------------------------------------
# grt_layers.tcl  Global routing capacity of the bank
# ----------------------------------------------------------------------------

# At the platform's adjustment of 0.25 on every layer, global routing filled
# 60% of M2 and under 20% of M5 and M6, and the first detailed-routing pass
# left 16,296 markers, 9,300 of them on M2 (end-of-line keep-out, spacing and
# shorts at the pins). M2 and M3 keep more of their tracks for pin access,
# so that longer nets take M4 to M6.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
