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
# Adjustments in the band
# ============================================================================
# The band's rows take the adjustments that keep load off Metal2. The portal
# stays at zero, because its tracks carry the top-edge pins' wires.
#
# Every rectangle stays a keep-out clear of the macros and 12 um inside the
# die. A region adjustment on a gcell of no capacity (a macro, Metal2 to
# Metal4 over an SRAM, the die edge) wraps to about 65,535 tracks (GRT-0113).
# A gcell that two rectangles touch takes the adjustment twice, so their
# shared edges lie in different gcells (7.2 um).
#   band over the notch's height   full width, above weight5
#   lower arm's band               above weight3 and weight4
#   pocket over state              between weight3 and weight4
#   pocket right of weight2        at the top right corner
set band_regions {
  {12.00   606.00 2818.00 842.00}
  {12.00   205.00 2018.00 598.00}
  {795.00  132.00 1221.00 196.00}
  {2717.00 852.00 2818.00 1035.00}
}
foreach region $band_regions {
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.65
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.5
  set_global_routing_region_adjustment $region -layer Metal4 -adjustment 0.15
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.15
}
