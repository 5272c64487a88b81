# ============================================================================
# turn_macro.tcl : placed copy with weight4 turned pins down
# ============================================================================
# Run as: CHECK_DB=placed.odb FAULT_DB=copy.odb openroad -exit turn_macro.tcl
read_db $::env(CHECK_DB)
set inst [[ord::get_db_block] findInst weight4.macro]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
puts "weight4 turned to [$inst getOrient]"
write_db $::env(FAULT_DB)
