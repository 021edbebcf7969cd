# Signal layers and global-route capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 is crowded by cell pins and Metal5 carries the horizontal straps,
# so those two keep the most room back.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.3
set_global_routing_layer_adjustment TopMetal1 0.3
