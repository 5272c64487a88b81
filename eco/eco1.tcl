# ============================================================================
# eco1.tcl : release 1.3 logic change on the routed database
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage final
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/clock_nets.tcl
source $::env(FLOW_SCRIPTS)/trunk_keepout.tcl
source $::env(FLOW_SCRIPTS)/trunk_wires.tcl
set block   [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

set prefix eco1_
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ============================================================================
# Queries
# ============================================================================
# Registers keep their RTL names through synthesis, with a suffix for the
# flop kind. Every query must find exactly one object.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match "${name}\$*" [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Nets and cells share one name space in the netlist, so nets end in _net.
proc new_net {name} {
  set net [odb::dbNet_create $::block $::prefix${name}_net]
  if {$net eq "NULL"} {
    error "eco: net $::prefix${name}_net exists"
  }
  touch $net
  return $net
}

# A new cell with its pins on the given nets, placed later beside its anchors
set new_cells {}
set anchors [dict create]
proc new_cell {name master pins anchor} {
  set lib_master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $lib_master $::prefix$name]
  if {$inst eq "NULL"} {
    error "eco: cell $::prefix$name exists"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_cells $inst
  dict set ::anchors [$inst getName] $anchor
  return $inst
}

# The register's D pin moves to a new net, which the returned old net feeds
# through the new gate.
proc cut_d {inst name} {
  set old [pin_net $inst D]
  touch $old
  set iterm [$inst findITerm D]
  $iterm disconnect
  set net [new_net $name]
  $iterm connect $net
  return [list $old $net]
}

# ============================================================================
# Select buffers
# ============================================================================
set busy_register [register engine_busy]
set busy          [pin_net $busy_register Q]
set busy_root     [new_net busy_root]
set busy_copy     {}
foreach copy {0 1 2} {
  lappend busy_copy [new_net busy_$copy]
}

# ============================================================================
# Disabled hop's sequencer step
# ============================================================================
# hop_state goes from HOP_IDLE (0) to HOP_WAIT_PASS (4) on a sampling point
# with engine_enable low. Only bit 2 differs from release 1.2's next state,
# which is 0 there.
set state_registers {}
foreach bit {0 1 2} {
  lappend state_registers [register u_nn_engine.hop_state_${bit}_]
}
set state_2     [lindex $state_registers 2]
set idle_off    [new_net idle_off]
set sample_off  [new_net sample_off]
lassign [cut_d $state_2 hop_state_2_next] state_old state_new
new_cell idle_off sg13g2_nor4_1 [list \
  A [pin_net [lindex $state_registers 0] Q] B [pin_net [lindex $state_registers 1] Q] \
  C [pin_net $state_2 Q] D [pin_net [register engine_enable] Q] Y $idle_off] $state_2
new_cell sample_off sg13g2_and3_1 [list \
  A $idle_off B [pin_net [register hop_end] Q] C [pin_net [register pass_done] Q] X $sample_off] $state_2
new_cell hop_state_2_next sg13g2_or2_1 [list A $state_old B $sample_off X $state_new] $state_2

# ============================================================================
# Hop slot and ramp figure
# ============================================================================
foreach bit {0 1 2} {
  set slot [register hop_slot_${bit}_]
  lassign [cut_d $slot hop_slot_${bit}_next] slot_old slot_new
  new_cell hop_slot_${bit}_hold sg13g2_mux2_1 [list \
    A0 [pin_net $slot Q] A1 $slot_old S $busy_root X $slot_new] $slot
}

set ramp_figure [$block findNet u_nn_engine.ramp_figure]
if {$ramp_figure eq "NULL"} {
  error "eco: no net u_nn_engine.ramp_figure"
}
touch $ramp_figure
set ramp_gated [new_net ramp_figure]
set ramp_loads {}
foreach iterm [$ramp_figure getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ramp_loads [$iterm getInst]
    $iterm disconnect
    $iterm connect $ramp_gated
  }
}
puts "eco: [llength $ramp_loads] loads of u_nn_engine.ramp_figure moved"
new_cell ramp_figure sg13g2_and2_1 [list A $ramp_figure B $busy_root X $ramp_gated] [lindex $ramp_loads 0]

# ============================================================================
# Impulse targets
# ============================================================================
# Bit 16 takes target_send while engine_busy is low. target_send already
# drives 8 pins, so its inverter's output serves: busy & h | ~(busy | ~send).
set send [$block findNet target_send]
set send_inverted {}
foreach iterm [$send getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    lappend send_inverted [pin_net [$iterm getInst] Y]
  }
}
if {[llength $send_inverted] != 1} {
  error "eco: [llength $send_inverted] inverters on target_send"
}
set send_off [new_net send_off]

for {set bit 0} {$bit < 20} {incr bit} {
  set target [register target_value_${bit}_]
  set select [lindex $busy_copy [expr {$bit / 7}]]
  lassign [cut_d $target target_value_${bit}_next] word_old word_new
  if {$bit == 16} {
    new_cell send_off sg13g2_nor2_1 [list A $select B [lindex $send_inverted 0] Y $send_off] $target
    new_cell target_value_16_select sg13g2_a21o_1 [list A1 $select A2 $word_old B1 $send_off X $word_new] $target
  } else {
    new_cell target_value_${bit}_select sg13g2_and2_1 [list A $word_old B $select X $word_new] $target
  }
}

# ============================================================================
# Weights busy
# ============================================================================
# STATUS BUSY and the weight load check take engine_busy & ~hop_state[2],
# low in HOP_WAIT_PASS (4) and HOP_TAP_LOAD (5). Their gates are the loads
# of engine_busy whose fanout reaches only configuration port registers.
proc fanout_registers {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master] || [string match RM_* $master]} {
        lappend found [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set weights_busy [new_net weights_busy]
set port_loads 0
foreach iterm [$busy getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match $prefix* [$inst getName]]} continue
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set port 0
  set other 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach name [fanout_registers [$output getNet]] {
      if {[string match u_cfg_port.* $name]} { incr port } else { incr other }
    }
  }
  if {$port > 0 && $other > 0} {
    error "eco: [$inst getName] on engine_busy reaches $port port and $other other registers"
  }
  if {$port > 0} {
    $iterm disconnect
    $iterm connect $weights_busy
    incr port_loads
  }
}
if {$port_loads != 2} {
  error "eco: $port_loads loads of engine_busy reach only the configuration port, 2 expected"
}
touch $busy
new_cell weights_busy sg13g2_nor2b_1 [list A [pin_net $state_2 Q] B_N $busy Y $weights_busy] $weights_busy

# ============================================================================
# c ring place after reset
# ============================================================================
# c_place resets to 32. Bit 5 keeps its reset flop and holds the bit
# inverted, with an inverter on each side, as synthesis maps a register
# that resets to 1. The scan path stays on the stored value.
set place_5 [register u_coef_unit.c_place_5_]
lassign [cut_d $place_5 c_place_5_next] place_old place_new
new_cell c_place_5_next sg13g2_inv_1 [list A $place_old Y $place_new] $place_5

set place_stored [pin_net $place_5 Q]
touch $place_stored
set place_true [new_net c_place_5]
set place_loads 0
foreach iterm [$place_stored getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    $iterm disconnect
    $iterm connect $place_true
    incr place_loads
  }
}
puts "eco: $place_loads loads of u_coef_unit.c_place_5_ moved"
new_cell c_place_5 sg13g2_inv_1 [list A $place_stored Y $place_true] $place_true

# buffers last, at the middle of their loads
foreach copy {0 1 2} {
  new_cell busy_$copy sg13g2_buf_2 [list A $busy_root X [lindex $busy_copy $copy]] [lindex $busy_copy $copy]
}
new_cell busy_root sg13g2_buf_2 [list A $busy X $busy_root] $busy_root

foreach net [dict values $touched] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr sinks }
  }
  if {$sinks > 8} {
    error "eco: [$net getName] drives $sinks pins"
  }
}
puts "eco: [llength $new_cells] new cells, [dict size $touched] nets with changed pins"

# ============================================================================
# Placement
# ============================================================================
# Each new cell goes to the middle of its anchor: a placed cell, or the
# loads of a net. The fill in 40 by 16 um around it comes out, every start
# cell is locked, and the legalizer moves only the new cells into free
# sites. With 16 by 8 um, in trial eco-trial1, two cells beside hop_state
# found room only 180 um away.
proc middle {anchor} {
  set xs 0
  set ys 0
  set count 0
  if {[string match *dbNet* $anchor]} {
    set insts {}
    foreach iterm [$anchor getITerms] {
      if {[$iterm isInputSignal]} { lappend insts [$iterm getInst] }
    }
  } else {
    set insts [list $anchor]
  }
  foreach inst $insts {
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set dbu [$block getDbUnitsPerMicron]
set fill_removed 0
foreach inst $new_cells {
  lassign [middle [dict get $anchors [$inst getName]]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set x1 [expr {$x - 20 * $dbu}]
  set x2 [expr {$x + 20 * $dbu}]
  set y1 [expr {$y - 8 * $dbu}]
  set y2 [expr {$y + 8 * $dbu}]
  foreach fill [$block getInsts] {
    if {![string match sg13g2_fill_* [[$fill getMaster] getName]]} continue
    set box [$fill getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      odb::dbInst_destroy $fill
      incr fill_removed
    }
  }
}
puts "eco: $fill_removed fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set cells_file [open $eco_dir/eco_cells.txt w]
foreach inst $new_cells {
  lassign [middle [dict get $anchors [$inst getName]]] x y
  set box [$inst getBBox]
  set moved [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
  puts $cells_file [format "%-32s %-16s %10.2f %10.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $moved]
}
close $cells_file

# ============================================================================
# Routing
# ============================================================================
set destroyed 0
foreach net [dict values $touched] {
  if {[$net getSigType] ne "SIGNAL"} {
    error "eco: [$net getName] is a [$net getSigType] net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed"
global_route -end_incremental -allow_congestion

set keepouts [trunk_keepouts_add $block]
detailed_route \
  -output_drc $eco_dir/eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_PASSES) \
  -verbose 1
trunk_keepouts_remove $keepouts
trunk_wires_draw $block

# ============================================================================
# Antennas
# ============================================================================
# As in the eco stage of the flow: diodes beside the gates of any net over
# the ratio, the trunk wires drawn again, and the touched nets routed again.
set round 0
while {[check_antennas] && $round < 4} {
  incr round
  puts "antenna round $round"
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  trunk_wires_draw $block
  detailed_placement
  foreach inst [concat $held $locked] {
    $inst setPlacementStatus PLACED
  }
  set keepouts [trunk_keepouts_add $block]
  detailed_route \
    -output_drc $eco_dir/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_PASSES) \
    -verbose 1
  trunk_keepouts_remove $keepouts
}

# ============================================================================
# Fill and database
# ============================================================================
filler_placement -prefix ${prefix}FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $eco_dir/eco_antenna.rpt
mark_clock_nets $block

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    incr added
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added (fill included), $resized resized"

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def

# ============================================================================
# Extracted timing
# ============================================================================
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef

set report $eco_dir/final_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 >> $report
puts "== timing"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
