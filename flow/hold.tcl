# ============================================================================
# hold.tcl : hold repair on the routed database
# ============================================================================
# The global-route stage repairs hold with a margin of 0.03 ns on wire
# estimates. In run gate-r2 the routed layout then missed hold by up to
# 0.032 ns at the sign-off command's fast corner, at 12 SRAM data inputs
# (weight1 and weight4, the state and history SRAMs), where the SRAM's hold
# time of 0.36 ns meets a data register on another twin than the macro's
# clock. This stage times the routed database on its own extraction, as the
# final stage does, inserts hold buffers where the slack is under the
# margin, places only the new cells, and routes only the nets whose pins
# changed, ahead of the eco stage's antenna repair and fill.
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 12_route
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/clock_nets.tcl
source $::env(FLOW_SCRIPTS)/trunk_keepout.tcl
set block [ord::get_db_block]

# On the own extraction the misses read 0.026 ns worse than at sign-off
# (-0.058 against -0.032 ns at the fast corner, run gate-r2), so a margin
# of 0.05 ns leaves sign-off some 0.07 ns.
set hold_margin 0.05

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::flow_dir/12_route.spef
puts "== before"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# ============================================================================
# Repair
# ============================================================================
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# Only the new and resized cells move.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "hold stage: [llength $changed] new or resized cells"

# The wires of every net on a changed cell are drawn again. The repair
# inside the incremental global route takes them off already (none was
# left in the trial on run gate-r2's database); the loop makes sure.
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "hold stage: wires of $touched nets destroyed"
# On the routed database's restored guides the incremental global route
# reports congestion in a few cells (it stopped on GRT-0116 in the trial
# without -allow_congestion); the detailed router settles it.
global_route -end_incremental -allow_congestion

set keepouts [trunk_keepouts_add $block]
detailed_route \
  -output_drc $::flow_dir/12_hold_drc.rpt \
  -droute_end_iter $::env(ROUTE_PASSES) \
  -verbose 1
trunk_keepouts_remove $keepouts

# The eco stage then repairs antennas, draws the trunk wires again and
# fills.
mark_clock_nets $block
save_stage 12_hold
