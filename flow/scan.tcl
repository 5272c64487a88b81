# ============================================================================
# scan.tcl : swap every flop for its scan twin
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 1_floorplan

# Scan replacement
# scan_replace crashes on IHP once the power grid exists, so it runs here,
# ahead of the grid. The chains are stitched by location after placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan flops: $scan_flops"

# Start area
# Start utilization counts this netlist: ABC buffers removed, every flop at
# its scan twin, before repair, tie sharing and the clock tree.
set start_area 0.0
set flop_mix {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set start_area [expr {$start_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match sg13g2_sdf* [$master getName]]} { dict incr flop_mix [$master getName] }
}
set area_file [open $flow_dir/start_area.txt w]
puts $area_file [format "%.1f" $start_area]
close $area_file
puts [format "start area: %.1f um2" $start_area]
dict for {master count} $flop_mix { puts "scan flops of $master: $count" }

save_stage 2_scan
