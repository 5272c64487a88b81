# ============================================================================
# global.tcl : timing-driven global placement
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 4_grid
source $::env(FLOW_SCRIPTS)/padding.tcl

# The target density leaves room for the padding, the repair buffers and
# the clock tree on top of the 52% start.
global_placement -timing_driven -density 0.62

save_stage 5_global
