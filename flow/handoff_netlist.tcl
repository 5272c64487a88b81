# ============================================================================
# handoff_netlist.tcl : routed netlists with and without supplies
# ============================================================================
read_db $::env(HANDOFF_DB)
set top $::env(DESIGN_TOP)

write_verilog $::env(HANDOFF_DIR)/$top.v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/${top}_pwr.v
