# ============================================================================
# groute.tcl : global route, antenna repair and trunk rule
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 10_resize
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/clock_nets.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ============================================================================
# SRAM output buffers
# ============================================================================
# The repair below reads global-route estimates, which put some long SRAM
# output nets at two thirds of their extracted load, so an output could
# pass its aim there and extract near its 64 fF limit (weight0's A_DOUT[12]
# at 55.3 fF in run trunk-r2). Every SRAM output whose placement estimate
# exceeds 25 fF, 40% of the limit, gets a buffer two rows off its pin.
estimate_parasitics -placement
set scene [sta::cmd_scene]
set row_height [ord::microns_to_dbu 3.78]
set buffered 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set sta_net [get_nets [$net getName]]
    if {[$sta_net capacitance $scene max] < 25e-15} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - 3 * $row_height}]
    } else {
      set y [expr {[$macro_box yMax] + 2 * $row_height}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $sta_net] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name macro_output_[incr buffered]
  }
}
puts "SRAM output buffers: $buffered"

# ============================================================================
# SRAM pin diodes
# ============================================================================
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
detailed_placement
global_connect

# ============================================================================
# Global route
# ============================================================================
source $::env(FLOW_SCRIPTS)/route_layers.tcl
global_route -congestion_iterations 30 \
  -congestion_report_file $::flow_dir/11_groute_congestion.rpt \
  -verbose

# ============================================================================
# Timing repair on global-route parasitics
# ============================================================================
# Placement parasitics drew the gate enables that cross the lower portal
# straight over strip B, so they are repaired here on the routed lengths.
# Setup repair only sizes and swaps, because rebuffering strung chains of
# buffers on side paths.
estimate_parasitics -global_routing
puts "== timing before repair"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Sign-off reads the slow corner with the extracted capacitance raised by
# 12%, and the extracted wires of the band carry more coupling than the
# estimate, so slew and capacitance are repaired with a margin of 35%. On
# the nets that missed in sign-off the extracted figure was up to 1.39
# times the estimate here (a 20% margin covers 1.25), and the wider margin
# covers 1.54. On the global-routed database of that run it added 122
# buffers (0.1% of the cell area).
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 35
repair_timing -setup -setup_margin 0.05 -skip_buffering -max_passes 20
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $::flow_dir/11_groute_incremental.rpt

estimate_parasitics -global_routing
puts "== timing after repair"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Second round
# The incremental route gave back about half a nanosecond of the first
# round's gain, so the repair runs once more on the rerouted nets.
# Hold buffers left SRAM inputs over the slew limit at the end of this
# stage (weight4.macro/A_DIN[8] at 0.605 ns against 0.595 in run
# signoff-r2), so the design repair runs again after the hold repair, and
# a last hold pass mends what its resizing takes back.
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -skip_buffering -max_passes 20
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
repair_design -slew_margin 35 -cap_margin 35
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $::flow_dir/11_groute_incremental2.rpt

estimate_parasitics -global_routing
puts "== timing after second repair"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Antennas
# ============================================================================
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
detailed_placement
check_placement -verbose

# ============================================================================
# Trunk nets
# ============================================================================
# Every clock net that drives a buffer, a gate or the clock multiplexer is a
# trunk net, at twice the minimum spacing on Metal4 and Metal5. The rule is
# given to the nets after the global route and is kept by the detailed
# router. Given before, it made the global router count 200 tracks for a
# trunk net in gcells over strip A and then drop the rule from 76 nets to
# reduce the overflow (GRT-0273).
create_ndr -name trunk_rule -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *1}
set trunk_rule [$block findNonDefaultRule trunk_rule]
set trunks [trunk_nets $block]
foreach net $trunks {
  $net setNonDefaultRule $trunk_rule
}
puts "trunk nets on trunk_rule: [llength $trunks]"

global_connect
save_stage 11_groute

# ============================================================================
# Timing
# ============================================================================
estimate_parasitics -global_routing
set report $::flow_dir/11_groute_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
puts "== timing"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
