# ============================================================================
# rule_report.tcl : manufacturability rules on a database
# ============================================================================
# Run as: CHECK_DB=build/flow/final.odb openroad -exit scripts/rule_report.tcl
# Prints one line a rule and RULES PASS or RULES FAIL, and exits 1 on a
# violation or on anything that cannot be read.
source [file join [file dirname [info script]] .. flow tracks.tcl]
source [file join [file dirname [info script]] .. flow clock_nets.tcl]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "RULES FAIL: no database (set CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
read_liberty $pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set metal5  [$tech findLayer Metal5]
set failed  0
set started [clock seconds]

proc report {rule text count} {
  if {$count eq "n/a"} {
    puts [format "rule %d %-52s not applicable: %s" $rule $text $::reason]
  } else {
    puts [format "rule %d %-52s %d violations" $rule $text $count]
    if {$count > 0} { set ::failed 1 }
  }
}

proc microns {args} {
  return [join [lmap value $args { format %.3f [ord::dbu_to_microns $value] }]]
}

# ============================================================================
# Metal of the block
# ============================================================================
# A shape is {layer x1 y1 x2 y2} in DBU with the layer by name. Block
# obstructions are routing blockages, not metal, and are not read.
set levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set levels [$layer getName] [$layer getRoutingLevel] }
}
set trunk_layers {Metal4 Metal5}
set metal5_level [dict get $levels Metal5]

# Metal boxes of a via about its origin.
set via_cache {}
proc via_boxes {via} {
  if {![dict exists $::via_cache $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $::levels $layer]} continue
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} { error "via [$via getName] has no metal" }
    dict set ::via_cache $via $boxes
  }
  return [dict get $::via_cache $via]
}

# Wire width of a layer under a path's rule, the layer's own without one.
set width_cache {}
proc wire_width {layer rule} {
  set key "$layer $rule"
  if {![dict exists $::width_cache $key]} {
    set width [$layer getWidth]
    if {$rule ne "NULL" && [$rule getNonDefaultRule] ne "NULL"} {
      set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
      if {$layer_rule ne "NULL"} { set width [$layer_rule getWidth] }
    }
    dict set ::width_cache $key $width
  }
  return [dict get $::width_cache $key]
}

# Box of a segment between two points, each end reaching its own extension
# past its point. A repeated point gives no box.
proc segment {x1 y1 extension1 x2 y2 extension2 half} {
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
  }
  if {$y1 == $y2 && $x1 != $x2} {
    return [list [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y1 + $half}]]
  }
  if {$x1 == $x2 && $y1 != $y2} {
    return [list [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x1 + $half}] [expr {$y2 + $extension2}]]
  }
  if {$x1 != $x2} { error "diagonal wire at [microns $x2 $y2]" }
  return {}
}

set opcodes [dict create \
  $odb::dbWireDecoder_PATH      path \
  $odb::dbWireDecoder_JUNCTION  junction \
  $odb::dbWireDecoder_SHORT     junction \
  $odb::dbWireDecoder_VWIRE     junction \
  $odb::dbWireDecoder_POINT     point \
  $odb::dbWireDecoder_POINT_EXT point \
  $odb::dbWireDecoder_VIA       via \
  $odb::dbWireDecoder_TECH_VIA  via \
  $odb::dbWireDecoder_RECT      patch \
  $odb::dbWireDecoder_RULE      rule \
  $odb::dbWireDecoder_END_DECODE end]
set decoder [odb::dbWireDecoder]

# Shapes of a routed wire as {kind layer x1 y1 x2 y2}, the kind being wire,
# via or patch. With a layer list only those layers are kept. A point without
# its own extension reaches half the wire width. The decoder's getRect cannot
# be called from Tcl, so a patch (the router's RECT) is read from the raw
# entries at the decoder's index.
proc wire_shapes {wire {keep {}}} {
  set decoder $::decoder
  $decoder begin $wire
  set shapes {}
  set previous {}
  set layer NULL
  set rule NULL
  while 1 {
    set opcode [$decoder next]
    if {![dict exists $::opcodes $opcode]} continue
    switch [dict get $::opcodes $opcode] {
      end break
      path {
        set layer [$decoder getLayer]
        set rule NULL
        set previous {}
      }
      junction {
        set layer [$decoder getLayer]
        set rule NULL
        lassign [$wire getCoord [$decoder getJunctionValue]] x y
        set previous [list $x $y [expr {[wire_width $layer $rule] / 2}]]
      }
      rule {
        set rule [$decoder getRule]
      }
      point {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension [expr {[wire_width $layer $rule] / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        set name [$layer getName]
        if {[llength $previous] && (![llength $keep] || $name in $keep)} {
          set box [segment {*}$previous $x $y $extension [expr {[wire_width $layer $rule] / 2}]]
          if {[llength $box]} { lappend shapes [list wire $name {*}$box] }
        }
        set previous [list $x $y $extension]
      }
      via {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        foreach box [via_boxes $via] {
          lassign $box name x1 y1 x2 y2
          if {[llength $keep] && $name ni $keep} continue
          lappend shapes [list via $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
        set layer [$decoder getLayer]
        set previous [list $x $y [expr {[wire_width $layer $rule] / 2}]]
      }
      patch {
        set name [$layer getName]
        if {[llength $keep] && $name ni $keep} continue
        set index [$decoder getJunctionId]
        lassign [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }] left bottom right top
        lassign $previous x y
        lappend shapes [list patch $name [expr {$x + $left}] [expr {$y + $bottom}] \
          [expr {$x + $right}] [expr {$y + $top}]]
      }
    }
  }
  return $shapes
}

# ============================================================================
# Trunk nets
# ============================================================================
# A trunk net may have wires on Metal4 and Metal5 only. Vias and the
# router's patches below Metal4 form the stacks down to its pins and are
# allowed, and nothing may go above Metal5.
proc inside_pad {pads layer x1 y1 x2 y2} {
  if {![dict exists $pads $layer]} { return 0 }
  foreach pad [dict get $pads $layer] {
    lassign $pad px1 py1 px2 py2
    if {$px1 <= $x1 && $py1 <= $y1 && $x2 <= $px2 && $y2 <= $py2} { return 1 }
  }
  return 0
}

set trunks [trunk_nets $block]
set trunk_names {}
set trunk_shapes {}
set off_layer {}
set unrouted_trunks {}
set routed_trunks 0
set unread {}
foreach net $trunks {
  set name [$net getName]
  dict set trunk_names $name 1
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend unrouted_trunks $name }
    continue
  }
  incr routed_trunks
  if {[catch { wire_shapes $wire } shapes]} {
    dict set unread $name $shapes
    continue
  }
  # A patch below Metal4 is pin access only inside a via pad of its net
  set pads {}
  foreach shape $shapes {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind eq "via"} { dict lappend pads $layer [list $x1 $y1 $x2 $y2] }
  }
  foreach shape $shapes {
    lassign $shape kind layer x1 y1 x2 y2
    if {$layer in $trunk_layers} {
      lappend trunk_shapes [list $layer $x1 $y1 $x2 $y2 $name]
    } elseif {[dict get $levels $layer] > $metal5_level || $kind eq "wire"} {
      lappend off_layer [list $name {*}$shape]
    } elseif {$kind eq "patch" && ![inside_pad $pads $layer $x1 $y1 $x2 $y2]} {
      lappend off_layer [list $name {*}$shape]
    }
  }
}

# Trunk shapes are entered in every bucket within twice the spacing of
# them, so a shape of another net looks only at the buckets it covers.
set bucket_size [ord::microns_to_dbu 10.0]
set trunk_clearance {}
foreach layer $trunk_layers {
  dict set trunk_clearance $layer [expr {2 * [[$tech findLayer $layer] getSpacing]}]
}
set trunk_buckets {}
set index 0
foreach shape $trunk_shapes {
  lassign $shape layer x1 y1 x2 y2
  set reach [dict get $trunk_clearance $layer]
  for {set bx [expr {($x1 - $reach) / $bucket_size}]} {$bx <= ($x2 + $reach) / $bucket_size} {incr bx} {
    for {set by [expr {($y1 - $reach) / $bucket_size}]} {$by <= ($y2 + $reach) / $bucket_size} {incr by} {
      dict lappend trunk_buckets "$layer $bx $by" $index
    }
  }
  incr index
}

# Trunk shapes of another net closer than twice the spacing to a shape.
# A pair of two trunk nets is counted from the net with the lower name.
proc trunk_neighbours {layer x1 y1 x2 y2 owner} {
  set found {}
  set reach [dict get $::trunk_clearance $layer]
  set own_trunk [dict exists $::trunk_names $owner]
  for {set bx [expr {$x1 / $::bucket_size}]} {$bx <= $x2 / $::bucket_size} {incr bx} {
    for {set by [expr {$y1 / $::bucket_size}]} {$by <= $y2 / $::bucket_size} {incr by} {
      if {![dict exists $::trunk_buckets "$layer $bx $by"]} continue
      foreach index [dict get $::trunk_buckets "$layer $bx $by"] {
        if {[dict exists $found $index]} continue
        lassign [lindex $::trunk_shapes $index] tlayer tx1 ty1 tx2 ty2 net
        if {$net eq $owner || ($own_trunk && [string compare $owner $net] > 0)} continue
        set dx [expr {max(0, $tx1 - $x2, $x1 - $tx2)}]
        set dy [expr {max(0, $ty1 - $y2, $y1 - $ty2)}]
        if {$dx * $dx + $dy * $dy < $reach * $reach} {
          dict set found $index [expr {hypot($dx, $dy)}]
        }
      }
    }
  }
  return $found
}

# ============================================================================
# Reserved tracks
# ============================================================================
# Every Metal5 shape of the block, supply or signal, must keep Metal5
# spacing from the minimum wire on each reserved track.
set reserved [reserved_tracks $block]
set row_bucket [ord::microns_to_dbu 3.78]
set reserved_buckets {}
foreach box $reserved {
  lassign $box x1 y1 x2 y2
  dict lappend reserved_buckets [expr {$y1 / $row_bucket}] $box
}

proc spacing_to_track {shape_width run} {
  return [$::metal5 getSpacing [expr {max($shape_width, [$::metal5 getWidth])}] $run]
}

proc near_reserved {sx1 sy1 sx2 sy2} {
  set width [expr {min($sx2 - $sx1, $sy2 - $sy1)}]
  set first [expr {($sy1 - $::row_bucket) / $::row_bucket - 1}]
  set last  [expr {($sy2 + $::row_bucket) / $::row_bucket + 1}]
  for {set bucket $first} {$bucket <= $last} {incr bucket} {
    if {![dict exists $::reserved_buckets $bucket]} continue
    foreach box [dict get $::reserved_buckets $bucket] {
      lassign $box rx1 ry1 rx2 ry2
      set dx [expr {max(0, $rx1 - $sx2, $sx1 - $rx2)}]
      set dy [expr {max(0, $ry1 - $sy2, $sy1 - $ry2)}]
      if {$dx == 0 && $dy == 0} { return 1 }
      if {$dx == 0} {
        set run [expr {min($sx2, $rx2) - max($sx1, $rx1)}]
        if {$dy < [spacing_to_track $width $run]} { return 1 }
      } elseif {$dy == 0} {
        set run [expr {min($sy2, $ry2) - max($sy1, $ry1)}]
        if {$dx < [spacing_to_track $width $run]} { return 1 }
      } elseif {hypot($dx, $dy) < [$::metal5 getSpacing]} {
        return 1
      }
    }
  }
  return 0
}

# Trunk shapes beside reserved tracks
# The chip routes a minimum wire of another net on every reserved track, so
# a trunk shape on Metal5 must keep twice the spacing from each track box,
# measured corner to corner as for the pairs of rule 1.
proc reserved_distance {x1 y1 x2 y2 reach} {
  set nearest {}
  set first [expr {($y1 - $reach) / $::row_bucket - 1}]
  set last  [expr {($y2 + $reach) / $::row_bucket + 1}]
  for {set bucket $first} {$bucket <= $last} {incr bucket} {
    if {![dict exists $::reserved_buckets $bucket]} continue
    foreach box [dict get $::reserved_buckets $bucket] {
      lassign $box rx1 ry1 rx2 ry2
      set dx [expr {max(0, $rx1 - $x2, $x1 - $rx2)}]
      set dy [expr {max(0, $ry1 - $y2, $y1 - $ry2)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $reach && ($nearest eq "" || $distance < $nearest)} {
        set nearest $distance
      }
    }
  }
  return $nearest
}

set beside_reserved {}
set reserved_reach [dict get $trunk_clearance Metal5]
foreach shape $trunk_shapes {
  lassign $shape layer x1 y1 x2 y2 net
  if {$layer ne "Metal5"} continue
  set distance [reserved_distance $x1 $y1 $x2 $y2 $reserved_reach]
  if {$distance ne ""} { lappend beside_reserved [list {*}$shape $distance] }
}

# ============================================================================
# Judging the metal
# ============================================================================
# Every Metal4 and Metal5 shape of the block is tried against the trunk
# shapes, and every Metal5 shape against the reserved tracks.
set close_pairs {}
set pair_count 0
set metal5_shapes 0
set near_count 0
set near_shapes {}

proc judge {layer x1 y1 x2 y2 owner} {
  if {$layer eq "Metal5"} {
    incr ::metal5_shapes
    if {[near_reserved $x1 $y1 $x2 $y2]} {
      incr ::near_count
      if {[llength $::near_shapes] < 10} { lappend ::near_shapes [list $owner $x1 $y1 $x2 $y2] }
    }
  }
  if {![llength $::trunk_shapes]} return
  dict for {index distance} [trunk_neighbours $layer $x1 $y1 $x2 $y2 $owner] {
    incr ::pair_count
    if {[llength $::close_pairs] < 10} {
      lappend ::close_pairs [list [lindex $::trunk_shapes $index] $owner $x1 $y1 $x2 $y2 $distance]
    }
  }
}

# Routed wires
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  if {[catch { wire_shapes $wire $trunk_layers } shapes]} {
    dict set unread [$net getName] $shapes
    continue
  }
  foreach shape $shapes {
    judge {*}[lrange $shape 1 end] [$net getName]
  }
}

# Special wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in $trunk_layers} {
          judge $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      foreach part [via_boxes $via] {
        lassign $part layer x1 y1 x2 y2
        if {$layer in $trunk_layers} {
          judge $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] [$net getName]
        }
      }
    }
  }
}

# Fill
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer ni $trunk_layers} continue
  set box [$fill getRect]
  judge $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] fill
}

# Block pins
foreach bterm [$block getBTerms] {
  set owner [expr {[$bterm getNet] ne "NULL" ? [[$bterm getNet] getName] : [$bterm getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $trunk_layers} {
        judge $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
      }
    }
  }
}

# Instance pins and obstructions
# Of the kit's masters only the SRAMs have metal on Metal4 or Metal5. A pin
# shape belongs to the net on its pin, an obstruction to no net.
set master_shapes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set shapes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq "NULL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $trunk_layers} { lappend shapes [list {} $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL"} continue
          set layer [[$box getTechLayer] getName]
          if {$layer in $trunk_layers} { lappend shapes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
      }
    }
    if {[llength $shapes]} { dict set master_shapes [$master getName] $shapes }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_shapes [$master getName]]} continue
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    dict set unread [$inst getName] "orientation $orient"
    continue
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  foreach shape [dict get $master_shapes [$master getName]] {
    lassign $shape pin layer x1 y1 x2 y2
    if {$flip_x} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    if {$flip_y} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    set owner "[$inst getName] obstruction"
    if {$pin ne ""} {
      set iterm [$inst findITerm $pin]
      set owner [expr {[$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : "[$inst getName]/$pin"}]
    }
    judge $layer [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}] $owner
  }
}

# ============================================================================
# Rule 1: clock trunks on Metal4 and Metal5 at double spacing
# ============================================================================
# Counted are trunk shapes off Metal4 and Metal5, pairs of a trunk shape and
# other metal closer than twice the minimum spacing, trunk shapes as close to
# a reserved track, and unrouted trunks.
set rule1 "clock trunks on Metal4/Metal5 at double spacing"
if {!$routed_nets} {
  set reason "[llength $trunks] trunk nets, none routed yet"
  report 1 $rule1 n/a
} else {
  set trunk_violations [expr {[llength $off_layer] + $pair_count + [llength $beside_reserved] \
    + [llength $unrouted_trunks]}]
  report 1 $rule1 $trunk_violations
  puts [format "       %d trunk nets, %d routed, %d Metal4/Metal5 trunk shapes" \
    [llength $trunks] $routed_trunks [llength $trunk_shapes]]
  puts [format "       %d shapes off Metal4/Metal5, %d pairs below %.2f um, %d unrouted" \
    [llength $off_layer] $pair_count [ord::dbu_to_microns [dict get $trunk_clearance Metal5]] \
    [llength $unrouted_trunks]]
  puts [format "       %d trunk shapes below %.2f um from a reserved track" \
    [llength $beside_reserved] [ord::dbu_to_microns $reserved_reach]]
  set by_layer {}
  foreach shape $off_layer {
    dict incr by_layer [lindex $shape 2]
  }
  if {[dict size $by_layer]} { puts "       off Metal4/Metal5 by layer: $by_layer" }
  set longest [lsort -integer -decreasing -index end [lmap shape $off_layer {
    lassign $shape net kind layer x1 y1 x2 y2
    list {*}$shape [expr {max($x2 - $x1, $y2 - $y1)}]
  }]]
  foreach shape [lrange $longest 0 9] {
    lassign $shape net kind layer x1 y1 x2 y2
    puts "       $net $kind on $layer ([microns $x1 $y1]) ([microns $x2 $y2])"
  }
  foreach pair $close_pairs {
    lassign $pair trunk owner x1 y1 x2 y2 distance
    lassign $trunk layer tx1 ty1 tx2 ty2 net
    puts [format "       %s %s (%s) (%s), %.3f um from %s" $net $layer \
      [microns $tx1 $ty1] [microns $tx2 $ty2] [ord::dbu_to_microns [expr {round($distance)}]] $owner]
  }
  foreach shape [lrange $beside_reserved 0 9] {
    lassign $shape layer x1 y1 x2 y2 net distance
    puts [format "       %s %s (%s) (%s), %.3f um from a reserved track" $net $layer \
      [microns $x1 $y1] [microns $x2 $y2] [ord::dbu_to_microns [expr {round($distance)}]]]
  }
  foreach net [lrange $unrouted_trunks 0 9] {
    puts "       $net not routed"
  }
}

# ============================================================================
# Rule 2: one empty site beside padded cells
# ============================================================================
# Padded cells are flops, latches and clock gates (a Liberty clock pin) and
# cells with five or more signal pins. Fill and decap cells count as empty,
# and antenna diodes as occupied.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      incr signals
      set pin [lindex [get_lib_pins -quiet */[$master getName]/[$mterm getName]] 0]
      if {$pin ne "" && [get_property $pin is_clock]} { set clocked 1 }
    }
    if {$clocked || $signals >= 5} { dict set padded_masters [$master getName] 1 }
  }
}

set site_width 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
}
set cells {}
set padded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_ANTENNACELL}} continue
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
  if {[dict exists $padded_masters [$master getName]]} {
    lappend padded [list [$box yMin] [$box xMin] [$box xMax] [$inst getName]]
  }
}

proc site_free {y x1 x2} {
  set in_row 0
  if {[dict exists $::rows $y]} {
    foreach span [dict get $::rows $y] {
      if {[lindex $span 0] <= $x1 && [lindex $span 1] >= $x2} { set in_row 1 }
    }
  }
  if {!$in_row} { return 0 }
  set spans [dict get $::sorted_cells $y]
  set index [lsearch -sorted -integer -index 0 -bisect $spans [expr {$x2 - 1}]]
  for {set look $index} {$look >= 0 && $look > $index - 4} {incr look -1} {
    lassign [lindex $spans $look] left right
    if {$left < $x2 && $right > $x1} { return 0 }
  }
  return 1
}

if {![llength $padded]} {
  set reason "no placed cells"
  report 2 "one empty site beside padded cells" n/a
} else {
  set sorted_cells [dict map {y spans} $cells { lsort -integer -index 0 $spans }]
  set crowded 0
  set crowded_cells {}
  foreach cell $padded {
    lassign $cell y x1 x2 name
    if {![site_free $y [expr {$x1 - $site_width}] $x1] || ![site_free $y $x2 [expr {$x2 + $site_width}]]} {
      incr crowded
      if {[llength $crowded_cells] < 10} { lappend crowded_cells $cell }
    }
  }
  report 2 "one empty site beside padded cells" $crowded
  foreach cell $crowded_cells {
    lassign $cell y x1 x2 name
    puts "       $name at ([microns $x1 $y])"
  }
}

# ============================================================================
# Rule 3: reserved Metal5 tracks
# ============================================================================
report 3 "reserved Metal5 tracks kept clear" $near_count
puts "       [llength $reserved] reserved track pieces, $metal5_shapes Metal5 shapes checked"
foreach shape $near_shapes {
  lassign $shape owner x1 y1 x2 y2
  puts "       $owner ([microns $x1 $y1]) ([microns $x2 $y2])"
}

# ============================================================================
# Rule 4: this report
# ============================================================================
# A net whose wire cannot be decoded, or a macro turned other than R0, MX,
# MY or R180, leaves rules 1 and 3 unjudged.
if {[dict size $unread]} {
  puts "       [dict size $unread] nets or instances could not be read:"
  foreach name [lrange [dict keys $unread] 0 9] { puts "       $name: [dict get $unread $name]" }
  set failed 1
}
puts [format "rule 4 %-52s %s, %d routed nets, %d s" "rule report on the database" \
  $::env(CHECK_DB) $routed_nets [expr {[clock seconds] - $started}]]

if {$failed} {
  puts "RULES FAIL"
  exit 1
}
puts "RULES PASS"
