# ============================================================================
# route.tcl : fill and detailed route
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 11_trunk
set block [ord::get_db_block]

# Fill
# Plain fill only, placed before routing. The kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ============================================================================
# Detailed route
# ============================================================================
# The guides of the global route are kept in the database. The trunk nets
# are drawn already and FIXED, so the router leaves them as they are.
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/trunk_keepout.tcl
set keepouts [trunk_keepouts_add $block]
detailed_route \
  -output_drc $::flow_dir/12_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_PASSES) \
  -verbose 1
trunk_keepouts_remove $keepouts

check_antennas -report_file $::flow_dir/12_route_antenna.rpt
save_stage 12_route
