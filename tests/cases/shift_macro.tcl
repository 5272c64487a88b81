# ============================================================================
# shift_macro.tcl : placed copy with one macro moved off its place
# ============================================================================
# Run as: CHECK_DB=placed.odb FAULT_DB=copy.odb MACRO_SHIFT=portal|edge openroad -exit shift_macro.tcl
# The portal shift moves weight2 10 um to the left, so the portal narrows to
# 86 um. The edge shift lifts weight5 10 um off the notch's top edge.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

switch $::env(MACRO_SHIFT) {
  portal { set name weight2; set dx -10.0; set dy 0.0 }
  edge   { set name weight5; set dx 0.0;   set dy 10.0 }
  default { error "shift_macro: MACRO_SHIFT must be portal or edge" }
}
set inst [$block findInst $name.macro]
if {$inst eq "NULL"} { error "shift_macro: no macro $name" }
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
puts "$name moved by ($dx $dy)"
write_db $::env(FAULT_DB)
