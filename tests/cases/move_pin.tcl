# ============================================================================
# move_pin.tcl : placed copy with cfg_req_valid off its edge or layer
# ============================================================================
# Run as: CHECK_DB=placed.odb FAULT_DB=copy.odb PIN_FAULT=edge|layer openroad -exit move_pin.tcl
# The edge fault takes the port to the bottom die edge below its place in
# the portal, on its own Metal4. The layer fault leaves it in the portal on
# Metal2.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm cfg_req_valid]
if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { error "move_pin: cfg_req_valid not placed" }
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set top [ord::dbu_to_microns [[$block getDieArea] yMax]]

switch $::env(PIN_FAULT) {
  edge {
    place_pin -pin_name cfg_req_valid -layer Metal4 -location [list $x 0.5] -pin_size {0.2 1.0}
  }
  layer {
    place_pin -pin_name cfg_req_valid -layer Metal2 -location [list $x [expr {$top - 0.5}]] -pin_size {0.2 1.0}
  }
  default { error "move_pin: PIN_FAULT must be edge or layer" }
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
puts [format "cfg_req_valid on %s at (%.2f %.2f)" [[$box getTechLayer] getName] \
  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
write_db $::env(FAULT_DB)
