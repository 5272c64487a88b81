# ============================================================================
# eco.tcl : antenna repair on the routed database
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 12_hold
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/clock_nets.tcl
source $::env(FLOW_SCRIPTS)/trunk_keepout.tcl
source $::env(FLOW_SCRIPTS)/trunk_wires.tcl
set block [ord::get_db_block]

# ============================================================================
# Antennas
# ============================================================================
# The router's last passes leave a few long nets over the antenna ratio.
# Fill takes every free site, so it comes out while diodes go in beside the
# gates and the touched nets are routed again, and goes back in at the end.
# No global route is opened here: an incremental global route on the routed
# database left wires that the router then refused as diagonal (DRT-1010).
remove_fillers
set round 0
while {[check_antennas] && $round < 4} {
  incr round
  puts "antenna round $round"
  # The diodes already placed stay where their guides are. Beside the FIRM
  # clock cells legalization moved one by 16.6 um, and the router stopped
  # on its net (cfg_req_data[30] 1 pin not visited).
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  trunk_wires_draw $block
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set keepouts [trunk_keepouts_add $block]
  detailed_route \
    -output_drc $::flow_dir/13_eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_PASSES) \
    -verbose 1
  trunk_keepouts_remove $keepouts
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $::flow_dir/13_eco_antenna.rpt
mark_clock_nets $block
save_stage 13_eco
