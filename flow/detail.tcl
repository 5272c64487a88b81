# ============================================================================
# detail.tcl : legal placement and timing at the slow corner
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 7_repair
source $::env(FLOW_SCRIPTS)/padding.tcl

detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

save_stage 8_place

# ============================================================================
# Timing
# ============================================================================
# Ideal clocks, placement parasitics, 5% derates and the setup uncertainty
# from the SDC, at the slow corner.
estimate_parasitics -placement
set report $::flow_dir/8_place_timing.txt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $report
set wns [sta::worst_slack_cmd max]
puts "== timing"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
