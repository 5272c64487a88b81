# ============================================================================
# handoff_spef.tcl : extracted parasitics of the sign-off corners
# ============================================================================
source $::env(FLOW_SCRIPTS)/handoff_setup.tcl
read_db $::env(HANDOFF_DB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} { error "handoff_spef: $::env(HANDOFF_DB) has no routed signal net" }
puts "routed signal nets: $routed"

# The kit's rules file holds one process corner (DensityModel 0), so a
# single extraction serves the slow and the fast corner, as in the flow.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out_dir/${top}_slow.spef
write_spef $spef
file copy -force $spef $out_dir/${top}_fast.spef
