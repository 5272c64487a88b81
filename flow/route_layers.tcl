# ============================================================================
# route_layers.tcl : routing layers and global-route adjustments
# ============================================================================
# Metal1 keeps most of its tracks for pin access, Metal2 and Metal3 carry
# the local wiring, and Metal4 and Metal5 the long nets. The reserved Metal5
# tracks are obstructions already. Clock nets without register pins, that
# is the trunk nets, stay on Metal4 and Metal5. The lower portal needs nearly
# every vertical track, so Metal4 keeps all of its own and Metal2 most.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1
