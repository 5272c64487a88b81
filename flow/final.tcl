# ============================================================================
# final.tcl : final database, DEF and extracted timing
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 12_route
source $::env(FLOW_SCRIPTS)/clock_nets.tcl

set block [ord::get_db_block]
global_connect

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $::flow_dir/final.odb
write_def $::flow_dir/final.def

# ============================================================================
# Extracted timing
# ============================================================================
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
define_process_corner -ext_model_index 0 slow
define_process_corner -ext_model_index 1 fast
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/openroad/IHP_rcx_patterns.rules
