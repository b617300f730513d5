# The placer reads these figures too, so they stay moderate here; flow/global_route_pre.tcl sets
# the figures for routing.
set_global_routing_layer_adjustment Metal2-Metal5 0.30

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
