# ============================================================================
# macro_diodes.tcl : antenna diodes at the SRAM pins
# ============================================================================
# The SRAM abstracts carry no antenna values, so the router's check passes
# nets that break the rule in the layout. Every SRAM input whose net has a
# gate driver, and every gate input that an SRAM output drives, gets an
# sg13g2_antennanp beside it. Tie nets need none.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set tie_masters {sg13g2_tiehi sg13g2_tielo}

proc tie_driven {net tie_masters} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
      return 1
    }
  }
  return 0
}

proc add_diode {block master net x y} {
  set name "macro_diode_[incr ::macro_diode_count]"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::macro_diode_count 0
set row_height [ord::microns_to_dbu 3.78]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[tie_driven $net $tie_masters]} continue

    # Beside an input pin, just outside the macro's keep-out
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - 3 * $row_height}]
      } else {
        set y [expr {[$macro_box yMax] + 2 * $row_height}]
      }
      add_diode $block $diode_master $net $x $y
      continue
    }

    # Beside every gate that an output drives
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
      lassign [[$sink getInst] getLocation] x y
      add_diode $block $diode_master $net $x $y
    }
  }
}
puts "macro diodes: $::macro_diode_count"
