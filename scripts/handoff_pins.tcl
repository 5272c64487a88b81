# ============================================================================
# handoff_pins.tcl : pin table of the integration notes
# ============================================================================
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts stderr "handoff_pins: no database (set CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# Edges of the die polygon, each {name orientation coordinate}
set points [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
set edges {}
for {set index 0} {$index < [$points size]} {incr index} {
  set from [$points get $index]
  set to [$points get [expr {($index + 1) % [$points size]}]]
  if {[$from getX] == [$to getX] && [$from getY] != [$to getY]} {
    set x [$from getX]
    set name [expr {$x == [$die xMin] ? "left" : ($x == [$die xMax] ? "right" : "notch")}]
    lappend edges [list $name vertical $x]
  } elseif {[$from getY] == [$to getY] && [$from getX] != [$to getX]} {
    set y [$from getY]
    set name [expr {$y == [$die yMax] ? "top" : ($y == [$die yMin] ? "bottom" : "notch top")}]
    lappend edges [list $name horizontal $y]
  }
}

# One row for each port, or for each bus whose bits stand at one pitch
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge "inside"
  foreach candidate $edges {
    lassign $candidate name orientation at
    if {($orientation eq "vertical" && ([$box xMin] == $at || [$box xMax] == $at)) ||
        ($orientation eq "horizontal" && ([$box yMin] == $at || [$box yMax] == $at))} {
      set edge $name
      set along [expr {$orientation eq "vertical" ? "y" : "x"}]
      set position [expr {$orientation eq "vertical" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {$edge eq "inside"} { error "handoff_pins: [$bterm getName] lies on no die edge" }
  set name [$bterm getName]
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict lappend rows $name [list $index [string tolower [$bterm getIoType]] $layer $edge $along $position]
}

proc position_text {bits} {
  if {[llength $bits] == 1} {
    lassign [lindex $bits 0] - - - - along position
    return [list "" "$along = [um $position]"]
  }
  set sorted [lsort -integer -index 0 $bits]
  lassign [lindex $sorted 0] low direction layer edge along first
  lassign [lindex $sorted end] high - - - - last
  set pitch [expr {([lindex $sorted 1 5] - $first)}]
  foreach bit [lrange $sorted 1 end] previous [lrange $sorted 0 end-1] {
    if {[lindex $bit 5] - [lindex $previous 5] != $pitch} { return {} }
  }
  return [list "\[$high:$low\]" "$along = [um $first] (bit $low) to [um $last], [um [expr {abs($pitch)}]] pitch"]
}

set table {}
dict for {name bits} $rows {
  lassign [lindex $bits 0] - direction layer edge
  set text [position_text $bits]
  if {$text eq ""} {
    foreach bit $bits {
      lassign $bit index direction layer edge along position
      lappend table [list "$name\[$index\]" $direction $layer $edge "$along = [um $position]" $position]
    }
  } else {
    lassign $text range where
    lappend table [list "$name$range" $direction $layer $edge $where [lindex [lsort -real -index 5 $bits] 0 5]]
  }
}
set table [lsort -index 3 -decreasing [lsort -real -index 5 $table]]

set widths {22 9 7 6 44}
set rule [join [lmap width $widths { string repeat "=" $width }] "  "]
puts $rule
puts [format "%-22s  %-9s  %-7s  %-6s  %s" Port Direction Layer Edge "Position (um)"]
puts $rule
foreach row $table {
  lassign $row name direction layer edge where
  puts [string trimright [format "%-22s  %-9s  %-7s  %-6s  %s" $name $direction $layer $edge $where]]
}
puts $rule
