# ============================================================================
# final.tcl : final database, DEF and extracted timing
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 13_eco
source $::env(FLOW_SCRIPTS)/clock_nets.tcl

global_connect

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $::flow_dir/final.odb
write_def $::flow_dir/final.def

# ============================================================================
# Extracted timing
# ============================================================================
# One set of extraction rules serves both corners.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The extraction reaches the timer only through a SPEF.
write_spef $::flow_dir/final.spef
read_spef $::flow_dir/final.spef

set report $::flow_dir/final_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 >> $report
puts "== timing"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
