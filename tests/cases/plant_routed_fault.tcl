# ============================================================================
# plant_routed_fault.tcl : routed database copy with one rule fault
# ============================================================================
# Run as: CHECK_DB=route.odb FAULT_DB=copy.odb FAULT=<case> openroad -exit plant_routed_fault.tcl
source [file join [file dirname [info script]] .. .. flow tracks.tcl]
source [file join [file dirname [info script]] .. .. flow clock_nets.tcl]

read_db $::env(CHECK_DB)
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
read_liberty $pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set fault  $::env(FAULT)

# A routed signal net off the clock network, whose wire takes the extra metal.
proc signal_net {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { return $net }
  }
  error "no routed signal net"
}

proc add_segment {net layer x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
  puts [format "planted %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] [$layer getName] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}

# The reserved track nearest the middle of the die, as {x1 y1 x2 y2}.
proc middle_track {block} {
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  return [lindex [lsort -integer -index 1 [lmap box [reserved_tracks $block] {
    list $box [expr {abs([lindex $box 1] - $middle)}]
  }]] 0 0]
}

# The first vertical trunk segment on a layer at least 2 um long, as
# {net x1 y1 x2 y2}.
proc trunk_segment {block layer} {
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [trunk_nets $block] {
    if {[$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        if {[$shape getDY] >= [ord::microns_to_dbu 2.0]} {
          return [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  error "no trunk segment on [$layer getName]"
}

proc routed_trunk {block} {
  foreach net [trunk_nets $block] {
    if {[$net getWire] ne "NULL"} { return $net }
  }
  error "no routed trunk net"
}

# Metal5 boxes of the block as {x1 y1 x2 y2}: wires, special wires, fill
# and pins. A via that reaches Metal5 counts with its whole box.
proc metal5_boxes {block} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          set shape [$piece cget -shape]
          set via [expr {[$shape isVia] ? [$shape getTechVia] : "NULL"}]
          if {[$shape isVia] && $via eq "NULL"} { set via [$shape getVia] }
          if {[on_metal5 $shape $via]} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set via [expr {[$box isVia] ? [$box getTechVia] : "NULL"}]
        if {[$box isVia] && $via eq "NULL"} { set via [$box getBlockVia] }
        if {[on_metal5 $box $via]} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ne "Metal5"} continue
    set box [$fill getRect]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "Metal5"} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc on_metal5 {box via} {
  if {$via eq "NULL"} { return [expr {[[$box getTechLayer] getName] eq "Metal5"}] }
  return [expr {"Metal5" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
}

# Start point {x y} of a wire of the given length on the track below a
# reserved track, with no other Metal5 within twice the spacing of it. The
# search adds 0.5 um for the router's patches, which are not read, and takes
# the reserved tracks from the middle of the die outward.
proc beside_track {block length} {
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set half   [expr {[$metal5 getWidth] / 2}]
  set reach  [expr {2 * [$metal5 getSpacing] + [ord::microns_to_dbu 0.5] + $half}]
  set boxes  [metal5_boxes $block]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set tracks [lsort -integer -index 1 [lmap box [reserved_tracks $block] {
    list $box [expr {abs([lindex $box 1] - $middle)}]
  }]]

  foreach entry $tracks {
    lassign [lindex $entry 0] tx1 ty1 tx2 ty2
    set y [expr {($ty1 + $ty2) / 2 - [$metal5 getPitch]}]
    set taken {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y2 <= $y - $reach || $y1 >= $y + $reach} continue
      lappend taken [list [expr {$x1 - $reach}] [expr {$x2 + $reach}]]
    }
    set start [expr {$tx1 + $half}]
    set end   [expr {$tx2 - $half}]
    foreach span [concat [merged_spans $taken] [list [list $end $end]]] {
      lassign $span low high
      if {min($low, $end) - $start >= $length} { return [list $start $y] }
      set start [expr {max($start, $high)}]
    }
  }
  error "no clear stretch beside a reserved track"
}

set length [ord::microns_to_dbu 2.0]
switch $fault {
  track_wire {
    # A signal wire along the centre of a reserved track.
    lassign [middle_track $block] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    add_segment [signal_net $block] $metal5 $x $y [expr {$x + $length}] $y
  }
  track_near {
    # A minimum signal wire 0.20 um above a reserved track, 0.01 um short of
    # the Metal5 spacing.
    lassign [middle_track $block] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set gap [expr {[$metal5 getSpacing] - [ord::microns_to_dbu 0.01]}]
    set y [expr {$y2 + $gap + [$metal5 getWidth] / 2}]
    add_segment [signal_net $block] $metal5 $x $y [expr {$x + $length}] $y
  }
  trunk_metal3 {
    # A Metal3 jog on a trunk net, from the middle of one of its Metal4 wires.
    lassign [trunk_segment $block $metal4] net x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    add_segment $net $metal3 $x $y [expr {$x + $length}] $y
  }
  trunk_patch {
    # A Metal2 rectangle of 2 by 0.2 um on a trunk net, drawn as a patch
    # from the middle of one of its Metal4 wires, outside every via pad.
    lassign [trunk_segment $block $metal4] net x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer Metal2] ROUTED
    $encoder addPoint $x $y
    $encoder addRect 0 -100 $length 100
    $encoder end
    puts [format "planted %s Metal2 patch at (%.3f %.3f)" [$net getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  trunk_single {
    # A signal wire on the next Metal4 track beside a trunk wire, 0.28 um from
    # it where the trunk needs 0.42 um.
    lassign [trunk_segment $block $metal4] net x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2 + [$metal4 getPitch]}]
    set y [expr {($y1 + $y2) / 2}]
    add_segment [signal_net $block] $metal4 $x [expr {$y - $length / 2}] $x [expr {$y + $length / 2}]
  }
  trunk_track {
    # A trunk wire on Metal5 on the track below a reserved track, 0.22 um
    # from it and clear of all other metal. Only the reserved-track clause
    # of rule 1 can see it.
    lassign [beside_track $block $length] x y
    add_segment [routed_trunk $block] $metal5 $x $y [expr {$x + $length}] $y
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_DB)
