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

save_stage 2_scan
