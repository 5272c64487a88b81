# ============================================================================
# route_layers.tcl : routing layers and global-route adjustments
# ============================================================================
# Signals route on Metal1 to Metal5, and clock nets without register pins,
# that is the trunk nets, on Metal4 and Metal5. The reserved Metal5 tracks
# are obstructions already. Metal1 keeps half of its tracks for pin access.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# ============================================================================
# Adjustments in the open rows
# ============================================================================
# The lower portal needs nearly every vertical track, so the adjustments are
# given by region to the lane channel and the lower arm only. The portal,
# its column, its mouth in the channel and the mouth of the upper slot stay
# at zero, because the route overflowed there when the channel was adjusted
# right up to them.
#
# Every rectangle stays a keep-out clear of the macros and 12 um inside the
# die. A region adjustment on a gcell of no capacity (a macro, Metal2 to
# Metal4 over strip B, the die edge) wraps to about 65,535 tracks (GRT-0113).
set open_rows {
  {12.00   703.69 760.00  993.69}
  {760.00  740.00 915.00  993.69}
  {915.00  703.69 1650.00 993.69}
  {1650.00 703.69 1725.00 960.00}
  {1725.00 703.69 2487.84 993.69}
  {12.00   12.00  789.76  378.45}
  {885.76  12.00  1287.84 497.23}
}
foreach region $open_rows {
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.65
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.5
  set_global_routing_region_adjustment $region -layer Metal4 -adjustment 0.15
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.15
}
