# ============================================================================
# unit_area.tcl : cell area by unit and by region of the band
# ============================================================================
read_db $::env(AREA_DB)
source [file dirname [info script]]/units.tcl

set block [ord::get_db_block]
set units [unit_map $block]

# ============================================================================
# Regions
# ============================================================================
# The band is split at a third of the die's width, at the notch's inner
# edge, and below the band's middle over the lower arm between the middle
# of the remaining width and the notch edge.
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set notch_x    0.0
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getY] == 0} { set notch_x [expr {max($notch_x, [ord::dbu_to_microns [$point getX]])}] }
}
set third_x    [expr {$die_width / 3.0}]
set right_x    [expr {($third_x + $notch_x) / 2.0}]

# The band over the lower arm runs from the top of weight3 to the bottom of
# weight0.
set band_bottom [ord::dbu_to_microns [[[$block findInst weight3.macro] getBBox] yMax]]
set band_top    [ord::dbu_to_microns [[[$block findInst weight0.macro] getBBox] yMin]]
set middle_y    [expr {($band_bottom + $band_top) / 2.0}]
set regions {left middle "lower right" "over notch"}

proc region_of {x y} {
  if {$x >= $::notch_x} { return "over notch" }
  if {$x < $::third_x} { return left }
  if {$x >= $::right_x && $y < $::middle_y} { return "lower right" }
  return middle
}

# Free row area of each region: rows less placement blockages, split at the
# region edges
set cuts [list $third_x $right_x $notch_x]
set free_area [dict create]
foreach region $regions { dict set free_area $region 0.0 }
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set spans [list [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]]
  foreach blocked $blockages {
    if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} continue
    set bx0 [ord::dbu_to_microns [$blocked xMin]]
    set bx1 [ord::dbu_to_microns [$blocked xMax]]
    set next {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$bx1 <= $sx0 || $bx0 >= $sx1} { lappend next $span; continue }
      if {$bx0 > $sx0} { lappend next [list $sx0 $bx0] }
      if {$bx1 < $sx1} { lappend next [list $bx1 $sx1] }
    }
    set spans $next
  }
  foreach span $spans {
    lassign $span sx0 sx1
    set edges [lsort -real [concat [list $sx0 $sx1] [lmap cut $cuts { expr {$cut > $sx0 && $cut < $sx1 ? $cut : [continue]} }]]]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set region [region_of [expr {($left + $right) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      dict set free_area $region [expr {[dict get $free_area $region] + ($right - $left) * ($y1 - $y0)}]
    }
  }
}

# ============================================================================
# Cells
# ============================================================================
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [$iterm getInst] 1 }
  }
}

set by_unit {}
set placed [dict create]
foreach region $regions { dict set placed $region 0.0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  if {[dict exists $units $inst]} {
    set unit [dict get $units $inst]
  } elseif {[dict exists $clock_cells $inst]} {
    set unit "clock tree"
  } else {
    set unit "other"
  }
  set box [$inst getBBox]
  set region [region_of [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set area [cell_area $inst]
  dict update by_unit $unit entry {
    dict incr entry cells
    dict set entry total [expr {[dict exists $entry total] ? [dict get $entry total] + $area : $area}]
    dict set entry $region [expr {[dict exists $entry $region] ? [dict get $entry $region] + $area : $area}]
  }
  dict set placed $region [expr {[dict get $placed $region] + $area}]
}

# ============================================================================
# Tables
# ============================================================================
puts [format "%-16s %7s %10s %10s %10s %12s %11s" unit cells "area um2" "left" "middle" "lower right" "over notch"]
foreach unit [concat $unit_names {{clock tree} other}] {
  if {![dict exists $by_unit $unit]} continue
  set entry [dict get $by_unit $unit]
  set line [format "%-16s %7d %10.0f" $unit [dict get $entry cells] [dict get $entry total]]
  foreach region $regions {
    set share [expr {[dict exists $entry $region] ? 100.0 * [dict get $entry $region] / [dict get $entry total] : 0.0}]
    append line [format " %9.1f%%" $share]
  }
  puts $line
}

set total_free 0.0
set total_placed 0.0
foreach region $regions {
  set total_free   [expr {$total_free + [dict get $free_area $region]}]
  set total_placed [expr {$total_placed + [dict get $placed $region]}]
}
set average [expr {100.0 * $total_placed / $total_free}]
puts ""
puts [format "%-12s %12s %12s %8s %8s" region "free um2" "cells um2" density "to mean"]
foreach region $regions {
  set density [expr {100.0 * [dict get $placed $region] / [dict get $free_area $region]}]
  puts [format "%-12s %12.0f %12.0f %7.1f%% %+7.1f" $region [dict get $free_area $region] \
    [dict get $placed $region] $density [expr {$density - $average}]]
}
puts [format "%-12s %12.0f %12.0f %7.1f%%" band $total_free $total_placed $average]
puts [format "regions: left below x %.2f, lower right from x %.2f below y %.2f, notch from x %.2f" \
  $third_x $right_x $middle_y $notch_x]
