# ============================================================================
# handoff_lef.tcl : abstract LEF of the block from its database
# ============================================================================
source $::env(FLOW_SCRIPTS)/tracks.tcl

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set top   [$block getName]
set lef   $::env(HANDOFF_DIR)/$top.lef

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc rect_line {box} {
  lassign $box x1 y1 x2 y2
  return "        RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# ============================================================================
# Outline
# ============================================================================
# The die polygon is cut into horizontal slabs, each the span between two
# vertical edges that cross it.
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
if {[lindex $corners 0] ne [lindex $corners end]} { lappend corners [lindex $corners 0] }

set verticals {}
set levels {}
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x1 y1
  lassign $to x2 y2
  lappend levels $y1
  if {$x1 == $x2 && $y1 != $y2} {
    lappend verticals [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
}
set levels [lsort -integer -unique $levels]

set outline_rects {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set crossing {}
  foreach edge $verticals {
    lassign $edge x y1 y2
    if {$y1 <= $low && $y2 >= $high} { lappend crossing $x }
  }
  foreach {left right} [lsort -integer $crossing] {
    lappend outline_rects [list $left $low $right $high]
  }
}

proc outline_set {} {
  set shapes [odb::newSetFromRect {*}[lindex $::outline_rects 0]]
  foreach box [lrange $::outline_rects 1 end] {
    set shapes [odb::orSet $shapes [odb::newSetFromRect {*}$box]]
  }
  return $shapes
}

set die [$block getDieArea]
puts "outline: [llength $outline_rects] rectangles, bounding box [um [$die dx]] x [um [$die dy]]"

# ============================================================================
# Pins
# ============================================================================
set signal_pins {}
set supply_pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supply_pins [$bterm getName] [list [$bterm getSigType] [$bterm getNet]]
  } else {
    if {![llength $boxes]} { error "handoff_lef: port [$bterm getName] has no pin shape" }
    dict set signal_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $boxes]
  }
}

# The supply pins are the TopMetal1 straps of the grid.
set top_metal [$tech findLayer TopMetal1]
set straps {}
dict for {name entry} $supply_pins {
  lassign $entry use net
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} { error "handoff_lef: $name has no TopMetal1 strap" }
  dict set straps $name $boxes
}
foreach name {VDD VSS} {
  if {![dict exists $straps $name]} { error "handoff_lef: no supply pin $name" }
}

# ============================================================================
# Reserved Metal5 tracks
# ============================================================================
# The grid stage marks each reserved track with a routing obstruction of
# minimum width. Those boxes must equal the tracks that the rule defines, or
# the abstract would open the wrong places.
set metal5 [$tech findLayer Metal5]
set marked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5 || [$box getDY] != [$metal5 getWidth]} continue
  lappend marked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set marked [lsort -unique $marked]
set defined [lsort -unique [reserved_tracks $block]]
if {$marked ne $defined} {
  error "handoff_lef: [llength $marked] track obstructions in the database, [llength $defined] reserved tracks by the rule"
}

# Metal5 that the block owns near a die edge: supply wires, pins and the
# bounding boxes of routed signal nets.
proc near_edge_metal5 {} {
  set boxes {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach box [metal5_straps_of $net] { lappend boxes $box }
      continue
    }
    # The route's own Metal5 guides stand in for its wires, whose bounding
    # box Tcl cannot read (dbWire getBBox returns an optional).
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "Metal5"} continue
      set bounds [$guide getBox]
      lappend boxes [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    }
  }
  dict for {name entry} $::signal_pins {
    foreach shape [lindex $entry 2] {
      if {[lindex $shape 0] eq "Metal5"} { lappend boxes [lrange $shape 1 end] }
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Each opening is the track box and the Metal5 spacing above and below it,
# which rule 3 keeps free of the block's metal. A track that ends in the
# core inset is opened on to the die edge unless the block has metal there,
# so the chip can bring its lines in from outside.
set spacing [$metal5 getSpacing]
set inset_reach [ord::microns_to_dbu 10.0]
set owned [near_edge_metal5]
set openings {}
set opened_to_edge 0
foreach track $defined {
  lassign $track x1 y1 x2 y2
  set y1 [expr {$y1 - $spacing}]
  set y2 [expr {$y2 + $spacing}]
  foreach edge $verticals {
    lassign $edge x low high
    if {$low > $y1 || $high < $y2} continue
    if {$x <= $x1 && $x1 - $x < $inset_reach} {
      set strip [list $x $y1 $x1 $y2]
    } elseif {$x >= $x2 && $x - $x2 < $inset_reach} {
      set strip [list $x2 $y1 $x $y2]
    } else {
      continue
    }
    set free 1
    foreach box $owned {
      if {[overlaps $box [list [expr {[lindex $strip 0] - $spacing}] [lindex $strip 1] \
                                [expr {[lindex $strip 2] + $spacing}] [lindex $strip 3]]]} {
        set free 0
        break
      }
    }
    if {$free} {
      lassign $strip sx1 sy1 sx2 sy2
      set x1 [expr {min($x1, $sx1)}]
      set x2 [expr {max($x2, $sx2)}]
      incr opened_to_edge
    }
  }
  lappend openings [list $x1 $y1 $x2 $y2]
}
puts "reserved tracks: [llength $defined] open, $opened_to_edge ends opened to the die edge"

# ============================================================================
# Obstructions
# ============================================================================
# Every routing layer from Metal1 to TopMetal1 is covered over the L, less
# the signal pins with their spacing, the supply straps and, on Metal5, the
# reserved tracks. TopMetal2 and the notch stay free.
set obstructions {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $name]
  set layer_spacing [$layer getSpacing]
  set shapes [outline_set]
  dict for {pin entry} $signal_pins {
    foreach shape [lindex $entry 2] {
      lassign $shape pin_layer x1 y1 x2 y2
      if {$pin_layer ne $name} continue
      set cut [odb::newSetFromRect [expr {$x1 - $layer_spacing}] [expr {$y1 - $layer_spacing}] \
                                   [expr {$x2 + $layer_spacing}] [expr {$y2 + $layer_spacing}]]
      set shapes [odb::subtractSet $shapes $cut]
    }
  }
  if {$name eq "TopMetal1"} {
    dict for {pin boxes} $straps {
      foreach box $boxes { set shapes [odb::subtractSet $shapes [odb::newSetFromRect {*}$box]] }
    }
  }
  if {$name eq "Metal5"} {
    foreach box $openings { set shapes [odb::subtractSet $shapes [odb::newSetFromRect {*}$box]] }
  }
  set rects {}
  foreach rect [odb::getRectangles $shapes] {
    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  dict set obstructions $name $rects
  puts "obstruction $name: [llength $rects] rectangles"
}

# ============================================================================
# LEF
# ============================================================================
set out [open $lef w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO $top"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $top 0 0 ;"
puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $out "  SYMMETRY X Y ;"

dict for {name entry} $signal_pins {
  lassign $entry direction use boxes
  if {$use ni {SIGNAL CLOCK ANALOG RESET SCAN TIEOFF}} { set use SIGNAL }
  if {$use in {RESET SCAN TIEOFF}} { set use SIGNAL }
  puts $out "  PIN $name"
  puts $out "    DIRECTION $direction ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  foreach shape $boxes {
    puts $out "      LAYER [lindex $shape 0] ;"
    puts $out [rect_line [lrange $shape 1 end]]
  }
  puts $out "    END"
  puts $out "  END $name"
}

dict for {name boxes} $straps {
  set use [expr {[lindex [dict get $supply_pins $name] 0] eq "POWER" ? "POWER" : "GROUND"}]
  puts $out "  PIN $name"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  puts $out "      LAYER TopMetal1 ;"
  foreach box $boxes { puts $out [rect_line $box] }
  puts $out "    END"
  puts $out "  END $name"
}

# The router judges spacing to an obstruction by its width. On Metal5 the
# block's metal beside a reserved track is a minimum-width wire, so the
# obstruction is given that width for the rules.
puts $out "  OBS"
puts $out "      LAYER OVERLAP ;"
foreach box $outline_rects { puts $out [rect_line $box] }
dict for {name rects} $obstructions {
  if {$name eq "Metal5"} {
    puts $out "      LAYER $name DESIGNRULEWIDTH [um [$metal5 getWidth]] ;"
  } else {
    puts $out "      LAYER $name ;"
  }
  foreach box $rects { puts $out [rect_line $box] }
}
puts $out "  END"
puts $out "END $top"
puts $out ""
puts $out "END LIBRARY"
close $out

puts "lef: $lef, [dict size $signal_pins] signal pins, [dict size $straps] supply pins"
