# ============================================================================
# check_floorplan.tcl : placed database against the floorplan and scan plan
# ============================================================================
# Run as: CHECK_DB=build/flow/8_place.odb openroad -exit scripts/check_floorplan.tcl
# Prints PASS or FAIL for each check, then FLOORPLAN PASS or FLOORPLAN FAIL,
# and exits 1 on any failure, a missing input included.
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FLOORPLAN FAIL: no database (set CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set flow_dir [file dirname $::env(CHECK_DB)]

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set failed 0

proc verdict {name ok text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { set ::failed 1 }
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ============================================================================
# Targets
# ============================================================================
set target_utilization  52.0
set utilization_band    4.0
set keep_out_x          4.8
set keep_out_y          7.56
set portal_width        96.0
set slot_width          40.0
set channel_height      305.12
set chains              8

# ============================================================================
# Outline
# ============================================================================
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }
set die [$block getDieArea]
set notch_x 0
set notch_y 0
foreach corner $corners {
  lassign $corner x y
  if {$y == 0 && $x > $notch_x} { set notch_x $x }
  if {$x == [$die xMax] && ($notch_y == 0 || $y < $notch_y)} { set notch_y $y }
}
verdict outline [expr {[llength $corners] == 6 && $notch_x > 0 && $notch_x < [$die xMax] && $notch_y > 0}] \
  [format "%d corners, box %.2f x %.2f, notch %.2f x %.2f" [llength $corners] \
    [um [$die dx]] [um [$die dy]] [um [expr {[$die xMax] - $notch_x}]] [um $notch_y]]

# ============================================================================
# Macros
# ============================================================================
proc macro {name} {
  set inst [$::block findInst $name.macro]
  if {$inst eq "NULL"} { error "check_floorplan: no macro $name" }
  return $inst
}

set orientation_faults {}
foreach name {weight0 weight1 weight2 state history} {
  if {[[macro $name] getOrient] ne "R0"} { lappend orientation_faults "$name [[macro $name] getOrient]" }
}
foreach name {weight3 weight4 weight5} {
  if {[[macro $name] getOrient] ne "MX"} { lappend orientation_faults "$name [[macro $name] getOrient]" }
}
verdict orientation [expr {![llength $orientation_faults]}] \
  [expr {[llength $orientation_faults] ? $orientation_faults : "strip A and the small macros R0, strip B MX"}]

set box {}
foreach name {weight0 weight1 weight2 weight3 weight4 weight5 state history} {
  dict set box $name [[macro $name] getBBox]
}
proc edge {name side} { return [um [[dict get $::box $name] $side]] }

set gaps [list \
  [expr {[edge weight1 xMin] - [edge weight0 xMax]}] \
  [expr {[edge weight2 xMin] - [edge weight1 xMax]}] \
  [expr {[edge weight4 xMin] - [edge weight3 xMax]}] \
  [expr {[edge weight5 xMin] - [edge weight4 xMax]}]]
set aligned 1
foreach column {0 1 2} {
  if {[edge weight$column xMin] != [edge weight[expr {$column + 3}] xMin]} { set aligned 0 }
}
set channel [expr {[edge weight0 yMin] - [edge weight3 yMax]}]
set strips_ok [expr {$aligned
  && abs([lindex $gaps 0] - $portal_width) < 0.01 && abs([lindex $gaps 1] - $slot_width) < 0.01
  && abs([lindex $gaps 2] - $portal_width) < 0.01 && abs([lindex $gaps 3] - $slot_width) < 0.01
  && abs($channel - $channel_height) < 0.01
  && [um [$die yMax]] - [edge weight0 yMax] < 10.0}]
verdict strips $strips_ok [format "gaps %.2f %.2f / %.2f %.2f, channel %.2f, columns %s" \
  {*}$gaps $channel [expr {$aligned ? "aligned" : "not aligned"}]]

set lower_ok [expr {[edge state yMax] <= [edge weight3 yMin] && [edge history yMax] <= [edge weight3 yMin]
  && [edge state xMax] <= [edge weight3 xMax] && [edge history xMax] <= [edge state xMin]
  && [edge state yMax] > [um $notch_y] - 10.0}]
verdict small_macros $lower_ok [format "state (%.2f %.2f) history (%.2f %.2f), lower portal at %.2f" \
  [edge state xMin] [edge state yMin] [edge history xMin] [edge history yMin] [edge weight3 xMax]]

# ============================================================================
# Keep-outs
# ============================================================================
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  dict for {name macro_box} $box {
    if {[$cell xMax] > [$macro_box xMin] - [ord::microns_to_dbu $keep_out_x]
        && [$cell xMin] < [$macro_box xMax] + [ord::microns_to_dbu $keep_out_x]
        && [$cell yMax] > [$macro_box yMin] - [ord::microns_to_dbu $keep_out_y]
        && [$cell yMin] < [$macro_box yMax] + [ord::microns_to_dbu $keep_out_y]} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {!$intruders}] "$intruders cells within $keep_out_x x $keep_out_y of a macro"

# ============================================================================
# Pins
# ============================================================================
# Top pins in the upper portal on the top edge, sample pins on the notch's
# inner edge on Metal3, audio_clk there on Metal5.
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net_type [$bterm getSigType]
  if {$net_type in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
  foreach bpin $pins {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[string match pcm_* $name] || $name eq "audio_rst_n"} {
        set ok [expr {[$pin_box xMax] == $notch_x && [$pin_box yMax] <= $notch_y && $layer eq "Metal3"}]
      } elseif {$name eq "audio_clk"} {
        set ok [expr {[$pin_box xMax] == $notch_x && [$pin_box yMax] <= $notch_y && $layer eq "Metal5"}]
      } else {
        set ok [expr {[$pin_box yMax] == [$die yMax]
          && [um [$pin_box xMin]] >= [edge weight0 xMax] && [um [$pin_box xMax]] <= [edge weight1 xMin]
          && $layer in {Metal2 Metal4}}]
      }
      if {!$ok} { lappend misplaced "$name $layer" }
    }
  }
}
verdict pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "top portal and notch edge"}]

# ============================================================================
# Routing layers
# ============================================================================
# Signals stay on Metal1 to Metal5, supply pins are on TopMetal1 and the
# block leaves TopMetal2 to the chip.
set top_metal2 [$tech findLayer TopMetal2]
set layer_faults {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $top_metal2} { lappend layer_faults "[$net getName] on TopMetal2" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { lappend layer_faults "[$bterm getName] pin on $layer" }
      } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend layer_faults "[$bterm getName] pin on $layer"
      }
    }
  }
}
verdict layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? [lrange $layer_faults 0 5] : "signal pins Metal2 to Metal5, supply pins TopMetal1, no TopMetal2"}]

# ============================================================================
# Utilization
# ============================================================================
# Standard-cell area over the L's core area less the macros, at the start
# (the synthesized netlist without synthesis buffers, as the floorplan stage
# recorded it) and as placed.
proc core_width_at {y} {
  # The die's x extent at height y, less the core inset at both sides
  set right 0
  foreach corner $::corners next [concat [lrange $::corners 1 end] [list [lindex $::corners 0]]] {
    lassign $corner x1 y1
    lassign $next x2 y2
    if {$x1 == $x2 && $y >= min($y1, $y2) && $y < max($y1, $y2)} { set right [expr {max($right, $x1)}] }
  }
  return [expr {$right - 2 * [[$::block getCoreArea] xMin]}]
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_area 0.0
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $row_height} {
  set core_area [expr {$core_area + double([core_width_at [expr {$y + $row_height / 2}]]) * $row_height}]
}
set macro_area 0.0
dict for {name macro_box} $box {
  set macro_area [expr {$macro_area + double([$macro_box getDX]) * [$macro_box getDY]}]
}
set free_area [expr {($core_area - $macro_area) / 1e6}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
set placed_utilization [expr {100.0 * $cell_area / $free_area}]

set start_area ""
set area_file [file join $flow_dir start_area.txt]
if {[file exists $area_file]} {
  set stream [open $area_file]
  set start_area [string trim [read $stream]]
  close $stream
}
if {$start_area eq ""} {
  verdict utilization 0 "no start area in $flow_dir"
} else {
  set start_utilization [expr {100.0 * $start_area / $free_area}]
  verdict utilization [expr {abs($start_utilization - $target_utilization) <= $utilization_band}] \
    [format "start %.1f%% (target %.0f%% +- %.0f), placed %.1f%%, free area %.0f um2" \
      $start_utilization $target_utilization $utilization_band $placed_utilization $free_area]
}

# ============================================================================
# Scan chains
# ============================================================================
# Each chain runs from scan_in[k] through SCD and Q to scan_out[k]; every
# scan flop is on one chain, the lengths differ by one at most, the enable is
# scan_en and no chain ends on a synchronizer's first stage.
# Hold repair puts delay cells on the chains, so they pass like buffers.
proc passes_data {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc source_port {net depth} {
  # The port that drives the net, directly or through buffers.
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

set scan_flops 0
set wrong_enable 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  incr scan_flops
  if {[$sce getNet] eq "NULL" || [source_port [$sce getNet] 0] ne "scan_en"} { incr wrong_enable }
}

proc ends_at {net port} {
  # True when the net reaches the port, directly or through buffers.
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [passes_data $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [ends_at [$output getNet] $port]} { return 1 }
      }
    }
  }
  return 0
}

proc next_flop {net depth} {
  # The scan flop whose SCD the net reaches, directly or through buffers.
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

set lengths {}
set chain_faults {}
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next [next_flop $net 0]
    if {$next eq "" || $length > $scan_flops} break
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  incr on_chains $length
  if {$last eq "" || ![ends_at $net "scan_out\[$chain\]"]} { lappend chain_faults "chain $chain open" }
  if {$last ne "" && [string match *stage1* [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set chains_ok [expr {![llength $chain_faults] && $on_chains == $scan_flops && $spread <= 1 && !$wrong_enable && $scan_flops > 0}]
verdict scan_chains $chains_ok [format "%d chains of %s, %d of %d scan flops, %d off scan_en %s" \
  [llength $lengths] [lsort -unique $lengths] $on_chains $scan_flops $wrong_enable $chain_faults]

# ============================================================================
# Verdict
# ============================================================================
if {$failed} {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"
