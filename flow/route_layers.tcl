# ============================================================================
# route_layers.tcl : routing layers and global-route adjustments
# ============================================================================
# Signals route on Metal1 to Metal5, and clock nets without register pins,
# that is the trunk nets, on Metal4 and Metal5. The reserved Metal5 tracks
# are obstructions already. Metal1 keeps half of its tracks for pin access,
# and the other layers take no adjustment: the lower portal needs nearly
# every vertical track, and with 0.2 on Metal2 and 0.1 on Metal5 the global
# route did not converge.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
