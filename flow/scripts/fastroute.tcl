# Global routing layers

# Keep a fifth of M2 for pin access and less of the upper layers, whose
# tracks the datapath columns need for the window bus and the lane buses
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
