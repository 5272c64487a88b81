# ============================================================================
# global.tcl : timing-driven global placement
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 4_grid
source $::env(FLOW_SCRIPTS)/padding.tcl

# The target density leaves room for the padding, the repair buffers and
# the clock tree on top of the 52% start. Routability mode spreads the lane
# channel, where a timing-only placement left global routing with overflow.
global_placement -timing_driven -routability_driven -density 0.62

save_stage 5_global
