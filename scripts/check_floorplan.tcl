# ============================================================================
# check_floorplan.tcl : placed database against the floorplan and scan plan
# ============================================================================
# Run as: CHECK_DB=build/flow/8_place.odb openroad -exit scripts/check_floorplan.tcl
# The start area and the chain list are read beside the database unless
# START_AREA or SCAN_CHAINS names them.

# ============================================================================
# Targets
# ============================================================================
# Micrometres. The outline is the L's die, its notch at the lower right.
set die_width           2830.08
set die_height          1047.06
set arm_width           2030.40
set notch_height        400.68
set inset_x             3.84
set inset_y             3.78
set site_width          0.48
set row_height          3.78

# Macro rows, left to right, with the space between neighbours
set macro_rows {
  top    {history 10.0 weight0 10.0 weight1 96.0 weight2}
  bottom {weight3 10.0 state 10.0 weight4}
  notch  {weight5}
}
set row_orient          {top R0 bottom MX notch MX}
set edge_reach          3.0
set portal_left         weight1
set portal_right        weight2
set notch_macro         weight4

# Keep-outs
set keep_out_x          4.8
set keep_out_y          7.56
set portal_width        96.0
set sliver_limit        20.0

# Ports by side and layer
set top_ports           {cfg_* core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
set top_layer           Metal4
set notch_ports         {pcm_* audio_rst_n}
set notch_layer         Metal3
set notch_clock_ports   {audio_clk}
set notch_clock_layer   Metal5
set supply_layer        TopMetal1
set signal_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}

# Scan and utilization
# 8,198 flops do not split into eight equal chains, so lengths may differ
# by one.
set chains              8
set chain_spread        1
set target_utilization  52.0
set utilization_low     51.5
set utilization_high    52.5

# ============================================================================
# Inputs
# ============================================================================
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FLOORPLAN FAIL: no database (set CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set flow_dir   [file dirname $::env(CHECK_DB)]
set area_file  [expr {[info exists ::env(START_AREA)]  ? $::env(START_AREA)  : [file join $flow_dir start_area.txt]}]
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : [file join $flow_dir scan_chains.txt]}]

set block  [ord::get_db_block]
set failed 0

proc verdict {name ok text} {
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { set ::failed 1 }
}

# A check that stops on an error fails with the error as its text.
proc check {name body} {
  if {[catch { uplevel #0 $body } message]} {
    verdict $name 0 "error: [lindex [split $message \n] 0]"
  }
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

proc box_of {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc points_of {polygon} {
  set points [$polygon getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
  }
  if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }

  # The core polygon carries a point at every row, so points on a straight
  # side are dropped.
  set kept {}
  set count [llength $corners]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $corners [expr {($index + $count - 1) % $count}]] px py
    lassign [lindex $corners $index] x y
    lassign [lindex $corners [expr {($index + 1) % $count}]] nx ny
    if {($px == $x && $x == $nx) || ($py == $y && $y == $ny)} continue
    lappend kept [list $x $y]
  }
  return $kept
}

proc same_corners {a b} {
  return [expr {[lsort -unique $a] eq [lsort -unique $b]}]
}

# True when every point of the region lies in one of the rectangles. The
# region is cut along every rectangle edge and each piece tested at its
# centre.
proc covered {region rectangles} {
  lassign $region x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach rectangle $rectangles {
    lassign $rectangle rx1 ry1 rx2 ry2
    foreach x [list $rx1 $rx2] { if {$x > $x1 && $x < $x2} { lappend xs $x } }
    foreach y [list $ry1 $ry2] { if {$y > $y1 && $y < $y2} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      set inside 0
      foreach rectangle $rectangles {
        lassign $rectangle rx1 ry1 rx2 ry2
        if {$x > $rx1 && $x < $rx2 && $y > $ry1 && $y < $ry2} { set inside 1; break }
      }
      if {!$inside} { return 0 }
    }
  }
  return 1
}

# Standard cells inside a region, by name
proc cells_in {region} {
  set found {}
  foreach cell $::cells {
    if {[overlaps $region [lrange $cell 0 3]]} { lappend found [lindex $cell 4] }
  }
  return $found
}

proc cells_text {found} {
  if {![llength $found]} { return "no cells inside" }
  return "[llength $found] cells inside: [join [lrange $found 0 2] {, }]"
}

proc region_text {region} {
  lassign $region x1 y1 x2 y2
  return [format "(%.2f %.2f %.2f %.2f)" [um $x1] [um $y1] [um $x2] [um $y2]]
}

# ============================================================================
# Database contents
# ============================================================================
set macros {}
set cells  {}
# Fill cells carry no logic and fill every free site, keep-outs included.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [regsub {\.macro$} [$inst getName] ""] $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells [list {*}[box_of [$inst getBBox]] [$inst getName]]
  }
}

set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} { lappend blockages [box_of [$blockage getBBox]] }
}

set die  [$block getDieArea]
set core [$block getCoreArea]

proc macro_box {name} {
  if {![dict exists $::macros $name]} { error "no macro $name" }
  return [box_of [[dict get $::macros $name] getBBox]]
}

# ============================================================================
# Outline
# ============================================================================
check outline {
  set expected [list \
    {0 0} [list [dbu $arm_width] 0] [list [dbu $arm_width] [dbu $notch_height]] \
    [list [dbu $die_width] [dbu $notch_height]] [list [dbu $die_width] [dbu $die_height]] \
    [list 0 [dbu $die_height]]]
  set corners [points_of [$block getDieAreaPolygon]]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  foreach corner $corners {
    lassign $corner x y
    if {$x > 0 && $y > 0 && $x < $notch_x && $y < [$die yMax]} { set notch_x $x; set notch_y $y }
  }
  set notch [expr {$notch_x < [$die xMax] ? [format "notch %.2f x %.2f at x %.2f" \
    [um [expr {[$die xMax] - $notch_x}]] [um $notch_y] [um $notch_x]] : "no notch"}]
  verdict outline [same_corners $corners $expected] \
    [format "%d corners, box %.2f x %.2f, %s" [llength $corners] [um [$die dx]] [um [$die dy]] $notch]
}

check core {
  set left   [dbu $inset_x]
  set bottom [dbu $inset_y]
  set right  [dbu [expr {$die_width - $inset_x}]]
  set top    [dbu [expr {$die_height - $inset_y}]]
  set arm    [dbu [expr {$arm_width - $inset_x}]]
  set step   [dbu [expr {$notch_height + $inset_y}]]
  set expected [list [list $left $bottom] [list $arm $bottom] [list $arm $step] \
    [list $right $step] [list $right $top] [list $left $top]]
  set core_ok [same_corners [points_of [$block getCoreAreaPolygon]] $expected]

  # Rows on the site and row grid, inside the L
  set row_faults 0
  foreach row [$block getRows] {
    set site [$row getSite]
    lassign [box_of [$row getBBox]] x1 y1 x2 y2
    set limit [expr {$y1 < $step ? $arm : $right}]
    if {[$site getWidth] != [dbu $site_width] || [$site getHeight] != [dbu $row_height]
        || ($y1 - $bottom) % [dbu $row_height] != 0 || ($x1 - $left) % [dbu $site_width] != 0
        || $x1 < $left || $x2 > $limit || $y1 < $bottom || $y2 > $top} {
      incr row_faults
    }
  }
  verdict core [expr {$core_ok && !$row_faults && [llength [$block getRows]]}] \
    [format "inset %.2f / %.2f, %s, %d rows, %d off the %.2f x %.2f grid or outside the L" \
      [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
      [expr {$core_ok ? "L core" : "core not the inset L"}] [llength [$block getRows]] $row_faults \
      $site_width $row_height]
}

# ============================================================================
# Macros
# ============================================================================
check macro_rows {
  set expected {}
  set faults {}
  set summary {}
  dict for {row sequence} $macro_rows {
    set text $row
    for {set index 0} {$index < [llength $sequence]} {incr index 2} {
      set name [lindex $sequence $index]
      lappend expected $name
      if {![dict exists $macros $name]} { lappend faults "$name missing"; continue }
      append text " $name"
      if {$index + 2 < [llength $sequence]} {
        set space [lindex $sequence [expr {$index + 1}]]
        set next  [lindex $sequence [expr {$index + 2}]]
        if {![dict exists $macros $next]} continue
        set width [um [expr {[lindex [macro_box $next] 0] - [lindex [macro_box $name] 2]}]]
        append text [format " %.2f" $width]
        if {abs($width - $space) > 0.01} { lappend faults [format "%s to %s %.2f" $name $next $width] }
      }
    }
    lappend summary $text
  }
  foreach name [dict keys $macros] {
    if {$name ni $expected} { lappend faults "$name not planned" }
  }
  verdict macro_rows [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults ", "] : [join $summary ", "]}]
}

check orientation {
  set faults {}
  dict for {row sequence} $macro_rows {
    foreach {name space} $sequence {
      set orient [[dict get $macros $name] getOrient]
      if {$orient ne [dict get $row_orient $row]} { lappend faults "$name $orient" }
    }
  }
  verdict orientation [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults ", "] : "top row R0, bottom row and notch MX"}]
}

# Each row stands on its own core edge, and the notch macro right of the
# lower arm.
check macro_edges {
  set core_box [box_of $core]
  set step [dbu [expr {$notch_height + $inset_y}]]
  set arm  [dbu [expr {$arm_width - $inset_x}]]
  set worst 0
  set faults {}
  dict for {row sequence} $macro_rows {
    foreach {name space} $sequence {
      lassign [macro_box $name] x1 y1 x2 y2
      switch $row {
        top    { set distance [expr {[$core yMax] - $y2}] }
        bottom { set distance [expr {$y1 - [$core yMin]}] }
        notch  { set distance [expr {$x1 >= $arm ? $y1 - $step : -1}] }
      }
      set inside [expr {$x1 >= [$core xMin] && $x2 <= [$core xMax] && $y1 >= [$core yMin] && $y2 <= [$core yMax]
        && ($x2 <= $arm || $y1 >= $step)}]
      if {$distance < 0 || $distance > [dbu $edge_reach] || !$inside} {
        lappend faults [format "%s %.2f from its edge%s" $name [um $distance] [expr {$inside ? "" : ", outside the core"}]]
      }
      set worst [expr {max($worst, $distance)}]
    }
  }
  verdict macro_edges [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults ", "] : [format "every macro within %.2f of its core edge" [um $worst]]}]
}

# ============================================================================
# Keep-outs
# ============================================================================
check keep_outs {
  set open {}
  set intruders {}
  dict for {name inst} $macros {
    lassign [macro_box $name] x1 y1 x2 y2
    set region [list \
      [expr {max([$core xMin], $x1 - [dbu $keep_out_x])}] [expr {max([$core yMin], $y1 - [dbu $keep_out_y])}] \
      [expr {min([$core xMax], $x2 + [dbu $keep_out_x])}] [expr {min([$core yMax], $y2 + [dbu $keep_out_y])}]]
    if {![covered $region $blockages]} { lappend open $name }
    lappend intruders {*}[cells_in $region]
  }
  set intruders [lsort -unique $intruders]
  verdict keep_outs [expr {![llength $open] && ![llength $intruders]}] \
    [format "%.2f x %.2f around %d macros, %s, %s" $keep_out_x $keep_out_y [dict size $macros] \
      [expr {[llength $open] ? "no blockage at [join $open {, }]" : "blocked"}] [cells_text $intruders]]
}

# Two macros that face each other across no more than the portal's width
# enclose a gap over their common height.
check gaps {
  set boxes [lmap name [dict keys $macros] { list $name {*}[macro_box $name] }]
  set found {}
  set open {}
  set intruders {}
  foreach left $boxes {
    foreach right $boxes {
      lassign $left  left_name  lx1 ly1 lx2 ly2
      lassign $right right_name rx1 ry1 rx2 ry2
      set width [expr {$rx1 - $lx2}]
      if {$width <= 0 || $width > [dbu $portal_width] + 10 || $ly2 <= $ry1 || $ry2 <= $ly1} continue
      set region [list $lx2 [expr {max($ly1, $ry1)}] $rx1 [expr {min($ly2, $ry2)}]]
      lappend found [format "%s-%s %.2f" $left_name $right_name [um $width]]
      if {![covered $region $blockages]} { lappend open "$left_name-$right_name" }
      foreach cell [cells_in $region] { lappend intruders "$cell $left_name-$right_name" }
    }
  }
  verdict gaps [expr {[llength $found] && ![llength $open] && ![llength $intruders]}] \
    [format "%d gaps (%s), %s, %s" [llength $found] [join $found ", "] \
      [expr {[llength $open] ? "no blockage at [join $open {, }]" : "blocked"}] [cells_text $intruders]]
}

# A space narrower than the limit between a macro side and the nearest core
# edge that faces it is a sliver.
check slivers {
  set edges [points_of [$block getCoreAreaPolygon]]
  set segments {}
  foreach start $edges end [concat [lrange $edges 1 end] [list [lindex $edges 0]]] {
    lappend segments [list {*}$start {*}$end]
  }
  set found 0
  set open {}
  set intruders {}
  dict for {name inst} $macros {
    lassign [macro_box $name] x1 y1 x2 y2
    set left -1; set right -1; set below -1; set above -1
    foreach segment $segments {
      lassign $segment sx1 sy1 sx2 sy2
      if {$sx1 == $sx2 && max($sy1, $sy2) > $y1 && min($sy1, $sy2) < $y2} {
        if {$sx1 <= $x1 && $sx1 > $left} { set left $sx1 }
        if {$sx1 >= $x2 && ($right < 0 || $sx1 < $right)} { set right $sx1 }
      }
      if {$sy1 == $sy2 && max($sx1, $sx2) > $x1 && min($sx1, $sx2) < $x2} {
        if {$sy1 <= $y1 && $sy1 > $below} { set below $sy1 }
        if {$sy1 >= $y2 && ($above < 0 || $sy1 < $above)} { set above $sy1 }
      }
    }
    set regions {}
    if {$left  >= 0} { lappend regions [list $left $y1 $x1 $y2] }
    if {$right >= 0} { lappend regions [list $x2 $y1 $right $y2] }
    if {$below >= 0} { lappend regions [list $x1 $below $x2 $y1] }
    if {$above >= 0} { lappend regions [list $x1 $y2 $x2 $above] }
    foreach region $regions {
      lassign $region rx1 ry1 rx2 ry2
      set width [expr {min($rx2 - $rx1, $ry2 - $ry1)}]
      if {$width <= 0 || $width >= [dbu $sliver_limit]} continue
      incr found
      if {![covered $region $blockages]} { lappend open "$name [region_text $region]" }
      foreach cell [cells_in $region] { lappend intruders "$cell beside $name" }
    }
  }
  verdict slivers [expr {![llength $open] && ![llength $intruders]}] \
    [format "%d under %.0f um, %s, %s" $found $sliver_limit \
      [expr {[llength $open] ? "no blockage at [join $open {, }]" : "blocked"}] [cells_text $intruders]]
}

# ============================================================================
# Pins
# ============================================================================
proc port_group {name} {
  foreach group {top notch notch_clock} {
    foreach pattern [set ::${group}_ports] {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return ""
}

check pin_edges {
  set points    [points_of [$block getDieAreaPolygon]]
  set notch_x   [tcl::mathfunc::max {*}[lmap point $points { expr {[lindex $point 1] == 0 ? [lindex $point 0] : 0} }]]
  set notch_top [tcl::mathfunc::min {*}[lmap point $points { expr {[lindex $point 0] == [$die xMax] ? [lindex $point 1] : [$die yMax]} }]]
  set portal_x1 [lindex [macro_box $portal_left] 2]
  set portal_x2 [lindex [macro_box $portal_right] 0]
  set floor     [lindex [macro_box $notch_macro] 3]
  set misplaced {}
  set counts {top 0 notch 0 notch_clock 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name  [$bterm getName]
    set group [port_group $name]
    if {$group eq ""} { lappend misplaced "$name in no group"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    foreach bpin $pins {
      foreach pin_box [$bpin getBoxes] {
        lassign [box_of $pin_box] x1 y1 x2 y2
        if {$group eq "top"} {
          set ok [expr {$y2 == [$die yMax] && $x1 >= $portal_x1 && $x2 <= $portal_x2}]
        } else {
          set ok [expr {$x2 == $notch_x && $y1 >= $floor && $y2 <= $notch_top}]
        }
        if {!$ok} { lappend misplaced [format "%s at (%.2f %.2f)" $name [um $x1] [um $y1]] }
      }
    }
    dict incr counts $group
  }
  verdict pin_edges [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : [format \
      "%d in the top portal (%.2f to %.2f), %d on the notch edge above %.2f" [dict get $counts top] \
      [um $portal_x1] [um $portal_x2] [expr {[dict get $counts notch] + [dict get $counts notch_clock]}] [um $floor]]}]
}

check pin_layers {
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layer $supply_layer
    } else {
      set group [port_group $name]
      if {$group eq ""} { lappend faults "$name in no group"; continue }
      set layer [set ${group}_layer]
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set actual [[$pin_box getTechLayer] getName]
        if {$actual ne $layer} { lappend faults "$name on $actual" }
      }
    }
  }
  set faults [lsort -unique $faults]
  verdict pin_layers [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] ", "] : \
      "top $top_layer, notch $notch_layer, audio_clk $notch_clock_layer, supply $supply_layer"}]
}

# ============================================================================
# Routing layers
# ============================================================================
# Signal wires stay on Metal1 to Metal5. No wire of the block, supply
# included, is on TopMetal2.
check route_layers {
  set decoder [odb::dbWireDecoder]
  set routed 0
  set faults {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] ni $signal_layers} {
          lappend faults "[$net getName] on [$layer getName]"
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getName] eq "TopMetal2" || (!$supply && [$layer getName] ni $signal_layers)} {
          lappend faults "[$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
  set faults [lsort -unique $faults]
  set text [expr {$routed ? "$routed routed signal nets on Metal1 to Metal5" : "no signal wires yet"}]
  verdict route_layers [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] nets: [join [lrange $faults 0 4] {, }]" : "$text, nothing on TopMetal2"}]
}

# ============================================================================
# Scan chains
# ============================================================================
# The netlist must follow the chain list: from scan_in[k] through SCD and Q
# to scan_out[k], every scan flop on one chain, every enable on scan_en and
# no chain ending on a synchronizer's first stage. Hold repair puts delay
# cells on the chains, so they pass like buffers.
proc passes_data {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc source_port {net depth} {
  if {$depth > 20} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [passes_data $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [source_port [$input getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return ""
}

proc ends_at {net port depth} {
  if {$depth > 20} { return 0 }
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [passes_data $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [ends_at [$output getNet] $port [expr {$depth + 1}]]} { return 1 }
      }
    }
  }
  return 0
}

proc next_flop {net depth} {
  if {$depth > 20} { return "" }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [passes_data $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_flop [$output getNet] [expr {$depth + 1}]]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}

check scan_chains {
  if {![file exists $chain_file]} { error "no chain list $chain_file" }
  set listed {}
  set stream [open $chain_file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
      close $stream
      error "unparsed chain list line: $line"
    }
    dict lappend listed $chain $name
  }
  close $stream

  set scan_flops 0
  set wrong_enable 0
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    incr scan_flops
    if {[$sce getNet] eq "NULL" || [source_port [$sce getNet] 0] ne "scan_en"} { incr wrong_enable }
  }

  set faults {}
  set lengths {}
  set on_chains 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $listed $chain]} { lappend faults "chain $chain not listed"; continue }
    set names [dict get $listed $chain]
    lappend lengths [llength $names]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend faults "chain $chain has no scan_in"; continue }
    set net [$port getNet]
    set traced {}
    while {[llength $traced] <= $scan_flops} {
      set next [next_flop $net 0]
      if {$next eq ""} break
      lappend traced [$next getName]
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} break
    }
    incr on_chains [llength $traced]
    if {$traced ne $names} {
      set position 0
      while {[lindex $traced $position] eq [lindex $names $position]} { incr position }
      lappend faults [format "chain %d leaves the list at flop %d of %d (%d traced)" \
        $chain $position [llength $names] [llength $traced]]
    } elseif {$net eq "NULL" || ![ends_at $net "scan_out\[$chain\]" 0]} {
      lappend faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[string match *stage1* [lindex $names end]]} { lappend faults "chain $chain ends on [lindex $names end]" }
  }
  foreach chain [dict keys $listed] {
    if {![string is integer $chain] || $chain < 0 || $chain >= $chains} { lappend faults "chain $chain not planned" }
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  if {$spread > $chain_spread} { lappend faults "lengths differ by $spread" }
  if {$on_chains != $scan_flops} { lappend faults "[expr {$scan_flops - $on_chains}] scan flops off the chains" }
  if {$wrong_enable} { lappend faults "$wrong_enable off scan_en" }
  if {!$scan_flops} { lappend faults "no scan flops" }
  verdict scan_chains [expr {![llength $faults]}] \
    [format "%d chains of %s, %d of %d scan flops on them%s" [llength $lengths] [join [lsort -unique $lengths] " and "] \
      $on_chains $scan_flops [expr {[llength $faults] ? ", [join [lrange $faults 0 3] {, }]" : ", as listed"}]]
}

# ============================================================================
# Utilization
# ============================================================================
# Standard-cell area over the L's core area less the macros. The start
# figure is judged and the placed one given for information.
check utilization {
  set corners [points_of [$block getCoreAreaPolygon]]
  set twice 0.0
  foreach start $corners end [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
    lassign $start x1 y1
    lassign $end x2 y2
    set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
  }
  set core_area [expr {abs($twice) / 2.0 / 1e6}]
  set macro_area 0.0
  dict for {name inst} $macros {
    lassign [macro_box $name] x1 y1 x2 y2
    set macro_area [expr {$macro_area + double($x2 - $x1) * ($y2 - $y1) / 1e6}]
  }
  set free_area [expr {$core_area - $macro_area}]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
  }
  set placed_utilization [expr {100.0 * $cell_area / $free_area}]

  if {![file exists $area_file]} { error "no start area $area_file" }
  set stream [open $area_file]
  set start_area [string trim [read $stream]]
  close $stream
  if {![string is double -strict $start_area]} { error "unparsed start area '$start_area'" }

  set start_utilization [expr {100.0 * $start_area / $free_area}]
  verdict utilization [expr {$start_utilization >= $utilization_low && $start_utilization <= $utilization_high}] \
    [format "start %.2f%% (target %.0f%%, %.1f to %.1f), placed %.2f%%, free area %.0f um2" \
      $start_utilization $target_utilization $utilization_low $utilization_high $placed_utilization $free_area]
}

# ============================================================================
# Verdict
# ============================================================================
if {$failed} {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"
