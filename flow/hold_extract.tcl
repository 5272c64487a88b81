# ============================================================================
# hold_extract.tcl : extraction of the routed database for the hold stage
# ============================================================================
# Extraction rewrites the routed wires in the session's database (the final
# stage writes its database ahead of it for that reason), and the router
# then refused two of the rewritten wires as diagonal (DRT-1010). The hold
# stage therefore takes its parasitics from this session's SPEF and routes
# a database that was never extracted.
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 12_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::flow_dir/12_route.spef
