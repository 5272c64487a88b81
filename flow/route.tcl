# ============================================================================
# route.tcl : fill and detailed route
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 11_groute
set block [ord::get_db_block]

# Fill
# Plain fill only, placed before routing. The kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ============================================================================
# Detailed route
# ============================================================================
# The guides of the global route are kept in the database.
source $::env(FLOW_SCRIPTS)/route_layers.tcl
detailed_route \
  -output_drc $::flow_dir/12_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_PASSES) \
  -verbose 1

check_antennas -report_file $::flow_dir/12_route_antenna.rpt
save_stage 12_route
