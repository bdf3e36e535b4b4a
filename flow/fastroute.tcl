# Global routing layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cells' pin access and crowds first, so it keeps the most room. At
# the densest logic (0.35 pins per um2) the pin stubs and the grid's via stacks take about
# a quarter of its tracks, and less of those on Metal3.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
