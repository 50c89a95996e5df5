set routing_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $routing_layers 0.3
set_routing_layers -signal $routing_layers
