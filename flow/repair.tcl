# ============================================================================
# repair.tcl : port buffers and electrical repair after stitching
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 6_stitch

# Port buffers
# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole die, so the
# macros' tied BIST and delay pins get a tie cell of their own nearby.
# The flops without a reset hold RESET_B high through the same tie cell.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */[file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 5.0 $library/$tie
}

# Slew, capacitance and fanout
# Wire parasitics come from the placement from here on.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
puts "after repair_design"
report_worst_slack -max -digits 3

# Setup
# Placement must end within 5% of the period, so the worst paths are sized
# here against the placement parasitics. New buffers are left out, because
# chains of them were strung along side paths and then torn apart by
# legalization. Hold waits for the tree.
repair_timing -setup -setup_margin 0.0 -skip_buffering -max_passes 20

save_stage 7_repair
