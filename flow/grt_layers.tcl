# Global routing layers
# Metal2 and Metal3 carry most pin access, so their global capacity is derated
# more, which leaves the detailed router room and shortens its run. They are set
# only before global routing, since the placer's routability mode reads them too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
