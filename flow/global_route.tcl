set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)

# Global routing takes the placement's reserves. With Metal2 0.5, Metal3 0.4 and 0.1 above, the first full pass
# left Metal4 and Metal5 at 21 to 23 % usage and crowded Metal2 and Metal3 at 57 %, which slows detailed routing.
# These reserves route its clock tree database without overflow, with Metal2 and Metal3 at 62 % and Metal4 and
# Metal5 at 29 to 32 %.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
