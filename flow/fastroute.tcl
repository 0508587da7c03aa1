# Global routing resources

# Metal2 and Metal3 carry the cells' pin access, so they are kept lightly
# loaded; detailed routing is much faster that way
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
