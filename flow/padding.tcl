# ============================================================================
# padding.tcl : one free site beside clocked and wide cells
# ============================================================================
# Flops, latches and clock gates (a Liberty clock pin) and every cell with
# five or more signal pins get one site of padding on each side.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      incr signals
      foreach pin [get_lib_pins -quiet */[$master getName]/[$mterm getName]] {
        if {[get_property $pin is_clock]} { set clocked 1 }
      }
    }
    if {$clocked || $signals >= 5} { lappend padded_masters [$master getName] }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padded masters: [llength $padded_masters]"
