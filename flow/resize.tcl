# ============================================================================
# resize.tcl : setup and hold repair on the propagated clocks
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 9_cts
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/clock_nets.tcl

# Port budgets count from the mean clock arrival once the tree exists, so
# the SDC is read again with the flag set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================
# The gate twins share their enables, which now drive up to 150 loads.
repair_design
estimate_parasitics -placement
puts "after repair_design"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Setup
# ============================================================================
# Sizing and pin swaps only. Rebuffering strung chains of buffers along side
# paths at placement, and legalization tore them apart.
repair_timing -setup -setup_margin 0.0 -skip_buffering -max_passes 20
estimate_parasitics -placement
puts "after setup repair"
report_worst_slack -max -digits 3

# ============================================================================
# Hold
# ============================================================================
# The fast corner sets hold, and the margin stays small, since each 10 ps
# of it cost hundreds of buffers in the SRAM input paths.
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
estimate_parasitics -placement
puts "after hold repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

mark_clock_nets [ord::get_db_block]
save_stage 10_resize

# ============================================================================
# Timing
# ============================================================================
estimate_parasitics -placement
set report $::flow_dir/10_resize_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
puts "== timing"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
