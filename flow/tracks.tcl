# ============================================================================
# tracks.tcl : reserved Metal5 tracks between the power straps
# ============================================================================

# Metal5 wires of one supply net, as {x1 y1 x2 y2} in DBU. All of them lie
# along the rail lattice, short bridges between two straps included.
proc metal5_straps_of {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "Metal5"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}

proc metal5_straps {block} {
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend straps {*}[metal5_straps_of $net]
    }
  }
  return $straps
}

# Merges overlapping y ranges of the straps that cover one x interval.
proc merged_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Reserved tracks as {x1 y1 x2 y2} boxes of minimum wire width, in DBU.
# In each gap between two straps, track 1 is the first on which a minimum
# wire keeps Metal5 spacing to the lower strap. Tracks 4, 8, 12 and on are
# reserved while a minimum wire on them still lies inside the gap.
proc reserved_tracks {block} {
  set layer [[ord::get_db_tech] findLayer Metal5]
  set half_width [expr {[$layer getWidth] / 2}]
  set tracks [lsort -integer [[$block findTrackGrid $layer] getGridY]]
  set straps [metal5_straps $block]
  if {![llength $straps]} { error "reserved_tracks: no Metal5 straps" }

  set edges {}
  foreach strap $straps { lappend edges [lindex $strap 0] [lindex $strap 2] }
  set edges [lsort -integer -unique $edges]

  set boxes {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} { lappend spans [list $y1 $y2] }
    }
    set spans [merged_spans $spans]
    set length [expr {$right - $left}]
    foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
      set lower_width [expr {[lindex $lower 1] - [lindex $lower 0]}]
      set clearance [$layer getSpacing $lower_width $length]
      set lowest [expr {[lindex $lower 1] + $clearance + $half_width}]
      set first [lsearch -sorted -integer -bisect $tracks [expr {$lowest - 1}]]
      incr first
      for {set index [expr {$first + 3}]} {$index < [llength $tracks]} {incr index 4} {
        set y [lindex $tracks $index]
        if {$y + $half_width > [lindex $upper 0]} break
        lappend boxes [list $left [expr {$y - $half_width}] $right [expr {$y + $half_width}]]
      }
    }
  }

  # Join pieces of one track that meet end to end.
  set joined {}
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    if {[llength $joined]} {
      lassign [lindex $joined end] x1 y1 x2 y2
      if {$y1 == [lindex $box 1] && $x2 == [lindex $box 0]} {
        lset joined end 2 [lindex $box 2]
        continue
      }
    }
    lappend joined $box
  }
  return $joined
}
