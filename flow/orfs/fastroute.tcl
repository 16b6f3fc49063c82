# Detailed routing crowded M2 while M5 stood nearly empty, so the global
# router keeps half of M2 and most of M3 free and moves the rest up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
