# ============================================================================
# power_estimate.tcl : workload power of a placed database by instance
# ============================================================================
# Run as: POWER_DB=10_resize.odb POWER_ACTIVITY=activity.tcl POWER_TABLE=out.tsv
# openroad -exit power_estimate.tcl, with FLOW_SCRIPTS, FLOW_SDC, PDK_ROOT
# and FLOW_THREADS as for the flow.
#
# The sign-off power check needs a routed database, since it extracts the
# parasitics. Before routing, this estimate takes the placement's wire
# estimates and the workload activity that the sign-off command's activity
# step wrote for the same netlist (its activity.tcl). On release 1.1's
# resized database with that run's activity it read 21.37 mW, against the
# sign-off's 21.02 mW on the routed one.
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Typical corner, as for the sign-off power check
define_corners typ
read_liberty -corner typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty -corner typ $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_db $::env(POWER_DB)

# setup.tcl loads the slow and fast views, so only its wire estimates are
# taken from it.
set setup [read [open $::env(FLOW_SCRIPTS)/setup.tcl]]
eval [string range $setup [string first "proc wire_estimates" $setup] end]
wire_estimates

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# ============================================================================
# Instance table
# ============================================================================
# The table has the columns of the sign-off power check's instances.tsv, so
# scripts/power_groups.tcl can group it by clock tree level.
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

report_power
