# ============================================================================
# route_more.tcl : further detailed-route passes on a routed database
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 12_route

# The router starts from the stored wires and works on their violations.
source $::env(FLOW_SCRIPTS)/route_layers.tcl
detailed_route \
  -output_drc $::flow_dir/12_route_more_drc.rpt \
  -droute_end_iter $::env(ROUTE_MORE_PASSES) \
  -verbose 1

save_stage 12_route_more
