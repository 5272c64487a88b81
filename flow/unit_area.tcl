# ============================================================================
# unit_area.tcl : cell area by unit and arm, portal crossings
# ============================================================================
read_db $::env(AREA_DB)
source [file dirname [info script]]/units.tcl

set block [ord::get_db_block]
lassign [strip_b $block] split strip_b_top
set units [unit_map $block]

proc value_or_zero {entry key} {
  return [expr {[dict exists $entry $key] ? [dict get $entry $key] : 0.0}]
}

proc arm_of {y} {
  return [expr {$y < $::split ? "lower" : "upper"}]
}

# ============================================================================
# Rows
# ============================================================================
# Free row area leaves out the placement blockages (keep-outs, portal, row
# ends), counted once where they overlap.
set row_area [dict create lower 0.0 upper 0.0]
set free_area [dict create lower 0.0 upper 0.0]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach row [$block getRows] {
  set box [$row getBBox]
  set arm [arm_of [$box yMin]]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
  dict set row_area $arm [expr {[dict get $row_area $arm] + [ord::dbu_to_microns $width] * $height}]

  set spans {}
  foreach blocked $blockages {
    if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} continue
    set x0 [expr {max([$blocked xMin], [$box xMin])}]
    set x1 [expr {min([$blocked xMax], [$box xMax])}]
    if {$x1 > $x0} { lappend spans [list $x0 $x1] }
  }
  set covered 0
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    set x0 [expr {max($x0, $reach)}]
    if {$x1 > $x0} {
      incr covered [expr {$x1 - $x0}]
      set reach $x1
    }
  }
  set free [ord::dbu_to_microns [expr {$width - $covered}]]
  dict set free_area $arm [expr {[dict get $free_area $arm] + $free * $height}]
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
set placed [dict create lower 0.0 upper 0.0]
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
  set arm [arm_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [cell_area $inst]
  dict update by_unit $unit entry {
    dict incr entry cells
    dict set entry total [expr {[value_or_zero $entry total] + $area}]
    dict set entry $arm [expr {[value_or_zero $entry $arm] + $area}]
  }
  dict set placed $arm [expr {[dict get $placed $arm] + $area}]
}

puts [format "%-18s %8s %12s %12s %12s %7s" unit cells "area um2" "lower um2" "upper um2" "lower"]
set total 0.0
foreach unit [concat $unit_names {{clock tree} other}] {
  if {![dict exists $by_unit $unit]} continue
  set entry [dict get $by_unit $unit]
  set lower [value_or_zero $entry lower]
  set upper [value_or_zero $entry upper]
  set sum [dict get $entry total]
  set total [expr {$total + $sum}]
  puts [format "%-18s %8d %12.0f %12.0f %12.0f %6.1f%%" $unit [dict get $entry cells] $sum $lower $upper \
    [expr {100.0 * $lower / $sum}]]
}
puts [format "%-18s %8s %12.0f" total "" $total]

# ============================================================================
# Arms
# ============================================================================
puts ""
puts [format "%-6s %12s %12s %12s %9s %9s" arm "rows um2" "free um2" "placed um2" "of rows" "of free"]
foreach arm {lower upper} {
  puts [format "%-6s %12.0f %12.0f %12.0f %8.1f%% %8.1f%%" $arm [dict get $row_area $arm] \
    [dict get $free_area $arm] [dict get $placed $arm] \
    [expr {100.0 * [dict get $placed $arm] / [dict get $row_area $arm]}] \
    [expr {100.0 * [dict get $placed $arm] / [dict get $free_area $arm]}]]
}

# Plan placements
# The clock tree and unmapped cells are shared in proportion to the
# mapped area, which is how the tree follows the registers.
set mapped 0.0
foreach unit $unit_names {
  if {[dict exists $by_unit $unit]} { set mapped [expr {$mapped + [dict get $by_unit $unit total]}] }
}
set without_multiplier [lsearch -all -inline -not $lower_units coef_multiplier]
set plans [list \
  plan $lower_units \
  "multiplier upper" $without_multiplier \
  "coef_unit upper" [lsearch -all -inline -not $without_multiplier u_coef_unit]]
puts ""
puts [format "%-18s %12s %12s %9s %9s" plan "lower um2" "upper um2" "lower" "upper"]
foreach {plan lower_set} $plans {
  set need [dict create lower 0.0 upper 0.0]
  foreach unit $unit_names {
    if {![dict exists $by_unit $unit]} continue
    set arm [expr {$unit in $lower_set ? "lower" : "upper"}]
    dict set need $arm [expr {[dict get $need $arm] + [dict get $by_unit $unit total]}]
  }
  set scale [expr {$total / $mapped}]
  set lower [expr {[dict get $need lower] * $scale}]
  set upper [expr {[dict get $need upper] * $scale}]
  puts [format "%-18s %12.0f %12.0f %8.1f%% %8.1f%%" $plan $lower $upper \
    [expr {100.0 * $lower / [dict get $row_area lower]}] [expr {100.0 * $upper / [dict get $row_area upper]}]]
}

# ============================================================================
# Lower portal
# ============================================================================
# A net crosses when it has pins below strip B and above it.
set crossing [dict create SIGNAL 0 CLOCK 0]
set crossing_by_unit {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set below 0
  set above 0
  set owners {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set y [$box yMin]
    } else {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$y < $split} { set below 1 }
    if {$y >= $strip_b_top} { set above 1 }
    if {[dict exists $units $inst]} { dict set owners [dict get $units $inst] 1 }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set y [[$pin getBBox] yMin]
      if {$y < $split} { set below 1 }
      if {$y >= $strip_b_top} { set above 1 }
    }
  }
  if {!($below && $above)} continue
  set type [expr {$type eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  dict incr crossing $type
  if {$type eq "SIGNAL"} { dict incr crossing_by_unit [join [lsort [dict keys $owners]] +] }
}
puts ""
puts "nets crossing the lower portal: [dict get $crossing SIGNAL] signal, [dict get $crossing CLOCK] clock"
foreach {owners count} [lsort -integer -decreasing -stride 2 -index 1 $crossing_by_unit] {
  puts [format "  %-48s %5d" [expr {$owners eq "" ? "(unmapped)" : $owners}] $count]
}
