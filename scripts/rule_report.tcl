# ============================================================================
# rule_report.tcl : manufacturability rules on a database
# ============================================================================
# Run as: CHECK_DB=build/flow/4_grid.odb openroad -exit scripts/rule_report.tcl
# Prints one line a rule and RULES PASS or RULES FAIL, and exits 1 on a
# violation or on a rule that cannot be judged.
source [file join [file dirname [info script]] .. flow tracks.tcl]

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

proc report {rule text count} {
  if {$count eq "n/a"} {
    puts [format "rule %d %-52s not applicable: %s" $rule $text $::reason]
  } else {
    puts [format "rule %d %-52s %d violations" $rule $text $count]
    if {$count > 0} { set ::failed 1 }
  }
}

proc liberty_pin {iterm} {
  set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  return [lindex [get_lib_pins -quiet */$name] 0]
}

# ============================================================================
# Rule 1: clock trunks on Metal4 and Metal5 at double spacing
# ============================================================================
# A trunk net is a clock net that drives a buffer, an inverter, a multiplexer
# or a clock gate, that is any cell that passes the clock on.
set clock_nets {}
foreach port {core_clk audio_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} { lappend clock_nets [$bterm getNet] }
}
set trunks {}
set seen {}
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set pin [liberty_pin $iterm]
    if {$pin ne "" && [get_property $pin is_register_clock]} continue
    lappend trunks $net
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
set trunks [lsort -unique $trunks]

set routed_trunks 0
set trunk_violations 0
set allowed_layers {Metal4 Metal5 Via4}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_trunks
  set rule [$net getNonDefaultRule]
  set doubled 0
  if {$rule ne "NULL"} {
    set doubled 1
    foreach layer {Metal4 Metal5} {
      set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < 2 * [[$tech findLayer $layer] getSpacing]} {
        set doubled 0
      }
    }
  }
  if {!$doubled} { incr trunk_violations }
}
if {!$routed_trunks} {
  set reason "[llength $trunks] trunk nets, none routed yet"
  report 1 "clock trunks on Metal4/Metal5 at double spacing" n/a
} else {
  report 1 "clock trunks on Metal4/Metal5 at double spacing" $trunk_violations
}

# ============================================================================
# Rule 2: one empty site beside padded cells
# ============================================================================
# Padded cells are flops, latches and clock gates (a Liberty clock pin) and
# cells with five or more signal pins. Fill and decap cells count as empty.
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
  if {[$master getType] ne "CORE"} continue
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
    puts [format "       %s at (%.3f %.3f)" $name [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y]]
  }
}

# ============================================================================
# Rule 3: reserved Metal5 tracks
# ============================================================================
# Every Metal5 shape of the block, supply or signal, must keep Metal5
# spacing from the minimum wire on each reserved track.
set reserved [reserved_tracks $block]
set bucket_size [ord::microns_to_dbu 3.78]
set buckets {}
foreach box $reserved {
  lassign $box x1 y1 x2 y2
  dict lappend buckets [expr {$y1 / $bucket_size}] $box
}

set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $metal5} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] ne $metal5} continue
        lappend shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] [$net getName]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
}

# Routed signal wires are read from the database's wire paths; a net with
# wiring that cannot be read leaves the rule unjudged.
set unread_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { incr unread_wires }
}

# Masters with Metal5 geometry would add instance shapes; the kit's cells and
# SRAMs have none, and any other master stops the check.
set metal5_masters 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $metal5} { incr metal5_masters }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq $metal5} { incr metal5_masters }
        }
      }
    }
  }
}

proc spacing_to_track {shape_width run} {
  return [$::metal5 getSpacing [expr {max($shape_width, [$::metal5 getWidth])}] $run]
}

set near_reserved 0
set offenders {}
foreach shape $shapes {
  lassign $shape sx1 sy1 sx2 sy2 owner
  set width [expr {min($sx2 - $sx1, $sy2 - $sy1)}]
  set first [expr {($sy1 - $bucket_size) / $bucket_size - 1}]
  set last  [expr {($sy2 + $bucket_size) / $bucket_size + 1}]
  set hit 0
  for {set bucket $first} {$bucket <= $last && !$hit} {incr bucket} {
    if {![dict exists $buckets $bucket]} continue
    foreach box [dict get $buckets $bucket] {
      lassign $box rx1 ry1 rx2 ry2
      set dx [expr {max(0, $rx1 - $sx2, $sx1 - $rx2)}]
      set dy [expr {max(0, $ry1 - $sy2, $sy1 - $ry2)}]
      if {$dx == 0 && $dy == 0} {
        set hit 1
      } elseif {$dx == 0} {
        set run [expr {min($sx2, $rx2) - max($sx1, $rx1)}]
        if {$dy < [spacing_to_track $width $run]} { set hit 1 }
      } elseif {$dy == 0} {
        set run [expr {min($sy2, $ry2) - max($sy1, $ry1)}]
        if {$dx < [spacing_to_track $width $run]} { set hit 1 }
      } elseif {hypot($dx, $dy) < [$::metal5 getSpacing]} {
        set hit 1
      }
      if {$hit} break
    }
  }
  if {$hit} {
    incr near_reserved
    if {[llength $offenders] < 10} { lappend offenders $shape }
  }
}

if {$unread_wires || $metal5_masters} {
  puts [format "rule 3 %-52s cannot be judged: %d routed signal nets, %d masters with Metal5" \
    "reserved Metal5 tracks kept clear" $unread_wires $metal5_masters]
  set failed 1
} else {
  report 3 "reserved Metal5 tracks kept clear" $near_reserved
  puts "       [llength $reserved] reserved track pieces, [llength $shapes] Metal5 shapes checked"
  foreach shape $offenders {
    lassign $shape x1 y1 x2 y2 owner
    puts [format "       %s (%.3f %.3f) (%.3f %.3f)" $owner \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
      [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
  }
}

# ============================================================================
# Rule 4: this report
# ============================================================================
puts [format "rule 4 %-52s %s" "rule report on the database" $::env(CHECK_DB)]

if {$failed} {
  puts "RULES FAIL"
  exit 1
}
puts "RULES PASS"
