# GLOBAL ROUTING LAYERS
# Metal1 holds the rails and cell pins, so it takes little through-routing. Metal2 and Metal3 keep
# a larger reserve than the upper layers for pin access; at 0.65 on Metal2 a few gcells overflowed.
# Clock trunks stay on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
