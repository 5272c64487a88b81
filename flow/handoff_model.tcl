# ============================================================================
# handoff_model.tcl : Liberty timing model of the block at one corner
# ============================================================================
# Each corner is written in a session of its own. With both corners loaded,
# the model of the fast corner takes the slow corner's delays.
source $::env(FLOW_SCRIPTS)/handoff_setup.tcl

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(HANDOFF_CORNER)
if {$corner eq "slow"} {
  set cell_view  slow_1p08V_125C
  set macro_view slow_1p08V_125C
} elseif {$corner eq "fast"} {
  set cell_view  fast_1p32V_m40C
  set macro_view fast_1p32V_m55C
} else {
  error "handoff_model: HANDOFF_CORNER must be slow or fast, not $corner"
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}
read_db $::env(HANDOFF_DB)

handoff_parasitics model_$corner $corner
read_sdc $out_dir/${top}_func.sdc

write_timing_model -library_name ${top}_$cell_view -cell_name $top $out_dir/${top}_$corner.lib
puts "model: $out_dir/${top}_$corner.lib"
