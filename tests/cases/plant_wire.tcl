# ============================================================================
# plant_wire.tcl : placed copy with core_rst_n wired on TopMetal1
# ============================================================================
# Run as: CHECK_DB=placed.odb FAULT_DB=copy.odb openroad -exit plant_wire.tcl
# A placed database holds no signal wires, so a 20 um TopMetal1 segment on
# core_rst_n stands for a route that left Metal1 to Metal5.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net   [$block findNet core_rst_n]
set layer [[ord::get_db_tech] findLayer TopMetal1]
if {$net eq "NULL" || $layer eq "NULL"} { error "plant_wire: no net core_rst_n or no TopMetal1" }
if {[$net getWire] ne "NULL"} { error "plant_wire: core_rst_n is routed already" }

set x [ord::microns_to_dbu 1000.0]
set y [ord::microns_to_dbu 500.0]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 20.0]}] $y
$encoder end
puts "core_rst_n wired on TopMetal1"
write_db $::env(FAULT_DB)
