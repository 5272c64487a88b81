# ============================================================================
# scan_shift.tcl : gate-level netlist of a stitched database
# ============================================================================
# Run as: CHECK_DB=db.odb NETLIST=out.v openroad -exit scan_shift.tcl
foreach name {CHECK_DB NETLIST} {
  if {![info exists ::env($name)]} {
    puts "SCAN SHIFT FAIL: $name not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "SCAN SHIFT FAIL: no database $::env(CHECK_DB)"
  exit 1
}

read_db $::env(CHECK_DB)
write_verilog $::env(NETLIST)
puts "netlist of [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST)"
