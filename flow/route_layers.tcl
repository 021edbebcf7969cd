# Signal layers and global-route capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 are crowded by cell pins and their vias, so they keep the
# most room back for the detailed router. Metal5 carries the horizontal straps,
# but keeping 30% of it back left a few gcell edges over capacity beside the
# sequencer guide.
set_global_routing_layer_adjustment Metal2 $::env(ACQ_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.2
set_global_routing_layer_adjustment TopMetal1 0.3
