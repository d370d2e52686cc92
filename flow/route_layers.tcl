# Global-route capacity before routing
# Metal2 carries the macro pins and most cell pins, so it keeps the most spare room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
