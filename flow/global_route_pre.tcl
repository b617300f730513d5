# Metal2 takes most pin access, so it keeps the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# SUPPLY CONNECTIONS
# Clock, repair and hold buffers from the earlier stages get their supply pins here.
global_connect
