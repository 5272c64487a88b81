# ============================================================================
# plant_cell.tcl : placed copy with an inverter beside a macro
# ============================================================================
# Run as: CHECK_DB=placed.odb FAULT_DB=copy.odb PLANT_AT=gap|sliver|keep_out openroad -exit plant_cell.tcl
# The gap is the one between weight0 and weight1, the sliver the space right
# of weight4 beyond its keep-out, and the keep-out the row just above weight3.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc macro_box {name} {
  set inst [$::block findInst $name.macro]
  if {$inst eq "NULL"} { error "plant_cell: no macro $name" }
  return [$inst getBBox]
}

switch $::env(PLANT_AT) {
  gap {
    set x [expr {([[macro_box weight0] xMax] + [[macro_box weight1] xMin]) / 2}]
    set y [expr {([[macro_box weight0] yMin] + [[macro_box weight0] yMax]) / 2}]
  }
  sliver {
    set x [expr {[[macro_box weight4] xMax] + [ord::microns_to_dbu 10.0]}]
    set y [expr {([[macro_box weight4] yMin] + [[macro_box weight4] yMax]) / 2}]
  }
  keep_out {
    set x [expr {([[macro_box weight3] xMin] + [[macro_box weight3] xMax]) / 2}]
    set y [expr {[[macro_box weight3] yMax] + [ord::microns_to_dbu 3.78]}]
  }
  default { error "plant_cell: PLANT_AT must be gap, sliver or keep_out" }
}

# Site and row grid
set site [ord::microns_to_dbu 0.48]
set row  [ord::microns_to_dbu 3.78]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]

set master [[ord::get_db] findMaster sg13g2_inv_1]
if {$master eq "NULL"} { error "plant_cell: no sg13g2_inv_1" }
set inst [odb::dbInst_create $block $master planted_$::env(PLANT_AT)]
$inst setLocation $x $y
$inst setPlacementStatus PLACED
puts [format "planted_%s at (%.2f %.2f)" $::env(PLANT_AT) [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
write_db $::env(FAULT_DB)
