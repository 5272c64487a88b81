# ============================================================================
# clock_nets.tcl : clock network and trunk nets
# ============================================================================

# Nets of the clock network, from both clock ports through every cell that
# passes the clock on. Trunk nets are those that drive such a cell.
proc clock_network {block} {
  set pending {}
  foreach port {core_clk audio_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
  }
  set nets {}
  set trunks {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      if {$pin ne "" && [get_property $pin is_register_clock]} continue
      dict set trunks [$net getName] $net
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return [list [dict values $nets] [dict values $trunks]]
}

proc mark_clock_nets {block} {
  lassign [clock_network $block] nets trunks
  foreach net $nets { $net setSigType CLOCK }
  puts "clock nets: [llength $nets], trunk nets: [llength $trunks]"
}

proc trunk_nets {block} {
  return [lindex [clock_network $block] 1]
}
