# ============================================================================
# trunk_lift.tcl : trunk jogs moved up to Metal4, as a trial
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 12_trunk_first
source $::env(FLOW_SCRIPTS)/clock_nets.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Every trunk wire on Metal2 or Metal3 is drawn again on Metal4 at the same
# place, and each point where the trunk now changes layer gets a straight
# via stack. Metal2 stays only on top of a Via1, where the stack leaves the
# pin. The router's patches are kept.
set metal4     [$tech findLayer Metal4]
set trunk_rule [[$block findNonDefaultRule trunk_rule] getLayerRule $metal4]
set levels     {Metal1 1 Metal2 2 Metal3 3 Metal4 4 Metal5 5}
set layer_of   {1 Metal1 2 Metal2 3 Metal3 4 Metal4 5 Metal5}
set stack_vias [dict create 1 [$tech findVia Via1_XY] 2 [$tech findVia Via2_YX] \
  3 [$tech findVia Via3_XY] 4 [$tech findVia Via4_YX]]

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

# Items of a wire:
#   segment {layer rule x1 y1 extension1 x2 y2 extension2}
#   via     {x y bottom_level top_level via block_or_tech}
#   patch   {layer x y left bottom right top}
proc wire_items {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set layer NULL
  set rule NULL
  set previous {}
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
        set previous [list $x $y {}]
      }
      rule {
        set rule [$decoder getRule]
      }
      point {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension {}
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $previous]} {
          lappend items [list segment [$layer getName] $rule {*}$previous $x $y $extension]
        }
        set previous [list $x $y $extension]
      }
      via {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        set bottom [dict get $::levels [[$via getBottomLayer] getName]]
        set top    [dict get $::levels [[$via getTopLayer] getName]]
        set kind [expr {$opcode == $odb::dbWireDecoder_VIA ? "block" : "tech"}]
        lappend items [list via $x $y $bottom $top $via $kind]
        set layer [$decoder getLayer]
        set previous [list $x $y {}]
      }
      patch {
        set index [$decoder getJunctionId]
        set box [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
        lassign $previous x y
        lappend items [list patch [$layer getName] $x $y {*}$box]
      }
    }
  }
  return $items
}

proc add_level {key level} {
  if {[dict exists $::point_levels $key]} {
    dict set ::point_levels $key [lsort -integer -unique [concat [dict get $::point_levels $key] $level]]
  } else {
    dict set ::point_levels $key [list $level]
  }
}

set lifted_nets 0
set lifted 0
foreach net [trunk_nets $block] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set items [wire_items $wire]
  if {![llength [lsearch -all -regexp $items {^segment Metal[23] }]]} continue

  # Points where the trunk changes layer
  set pin_stacks {}
  set old_vias {}
  foreach item $items {
    lassign $item kind x y bottom top via via_kind
    if {$kind ne "via"} continue
    if {$bottom == 1} { dict set pin_stacks "$x $y" 1 }
    dict set old_vias "$x $y $bottom" [list $via $via_kind]
  }
  set ::point_levels {}
  set segments {}
  foreach item $items {
    switch [lindex $item 0] {
      segment {
        lassign $item kind layer rule x1 y1 extension1 x2 y2 extension2
        if {$layer in {Metal2 Metal3}} {
          set layer Metal4
          set rule $trunk_rule
          incr lifted
        }
        lappend segments [list $layer $rule $x1 $y1 $extension1 $x2 $y2 $extension2]
        if {$layer eq "Metal4"} {
          add_level "$x1 $y1" 4
          add_level "$x2 $y2" 4
        }
      }
      via {
        lassign $item kind x y bottom top
        foreach level [list $bottom $top] {
          if {$level == 3 || ($level == 2 && ![dict exists $pin_stacks "$x $y"])} { set level 4 }
          add_level "$x $y" $level
        }
      }
    }
  }

  # New wire
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach segment $segments {
    lassign $segment layer rule x1 y1 extension1 x2 y2 extension2
    if {$rule eq "NULL"} {
      $encoder newPath [$tech findLayer $layer] ROUTED
    } else {
      $encoder newPath [$tech findLayer $layer] ROUTED $rule
    }
    if {$extension1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $extension1 }
    if {$extension2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $extension2 }
  }
  dict for {key point_level_list} $::point_levels {
    lassign $key x y
    set low  [lindex $point_level_list 0]
    set high [lindex $point_level_list end]
    for {set level $low} {$level < $high} {incr level} {
      $encoder newPath [$tech findLayer [dict get $layer_of $level]] ROUTED
      $encoder addPoint $x $y
      if {[dict exists $old_vias "$x $y $level"]} {
        lassign [dict get $old_vias "$x $y $level"] via via_kind
        if {$via_kind eq "block"} { $encoder addVia $via } else { $encoder addTechVia $via }
      } else {
        $encoder addTechVia [dict get $stack_vias $level]
      }
    }
  }
  foreach item $items {
    if {[lindex $item 0] ne "patch"} continue
    lassign $item kind layer x y left bottom right top
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    $encoder addRect $left $bottom $right $top
  }
  $encoder end
  incr lifted_nets
}
puts "trunk nets lifted: $lifted_nets, wires moved to Metal4: $lifted"
save_stage 12_trunk_lift
