# ============================================================================
# picture.tcl : ECO cells on the routed database
# ============================================================================
# Runs under openroad -gui with the offscreen Qt platform. The new cells are
# highlighted over the placement, with the routing layers hidden and the
# ECO's own fill left plain.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
set cells {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] || [string match eco1_FILLER_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x1 [expr {min($x1, [$box xMin] / double($dbu))}]
  set y1 [expr {min($y1, [$box yMin] / double($dbu))}]
  set x2 [expr {max($x2, [$box xMax] / double($dbu))}]
  set y2 [expr {max($y2, [$box yMax] / double($dbu))}]
  lappend cells [$inst getName]
}
set count [llength $cells]
if {$count == 0} {
  error "picture: no ECO cell in $::env(PICTURE_DB)"
}
puts "picture: $count ECO cells in [format {%.1f %.1f %.1f %.1f} $x1 $y1 $x2 $y2]"

# ECO cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach name $cells {
  select -type Inst -name $name -highlight 0
}
set margin 30
save_image -area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  -resolution 0.1 $::env(PICTURE)
exit
