# GLOBAL ROUTING LAYERS
# Metal1 holds the rails and cell pins, so it takes little through-routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2-Metal5 0.3
