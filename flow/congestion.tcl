# ============================================================================
# congestion.tcl : routing congestion map of the resized database
# ============================================================================
# Heat maps are filled only in GUI mode, so this runs under openroad -gui
# with the offscreen Qt platform and writes the map as CSV.
source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(FLOW_DIR)/10_resize.odb
source $::env(FLOW_SCRIPTS)/route_layers.tcl
global_route -allow_congestion -congestion_iterations 30
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(HEATMAP_CSV)
exit
