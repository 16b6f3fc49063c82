# The platform's adjustment of 0.25, but none on M4, where every SRAM pin
# sits: with M4 derated too, global routing kept 199 overflows at the pin
# channels. The floorplan stage is the project's own, so the flow's
# FASTROUTE_TCL never ran, and global routing had used no adjustment at all.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
