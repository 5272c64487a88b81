# ============================================================================
# cts.tcl : core_clk trunk by script, leaf trees below it
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 8_place
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/clock_nets.tcl
source $::env(FLOW_SCRIPTS)/groups.tcl

set block [ord::get_db_block]

proc new_cell {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_output {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm $pin] connect $net
  return $net
}

proc move_loads {loads net} {
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend loads [list $x $y $iterm]
  }
  return $loads
}

# ============================================================================
# Leaf cells
# ============================================================================
# A clock gate drives at most five registers within 80 um (half perimeter),
# because sg13g2_slgcp_1 reaches the 150 ps clock-pin slew limit at the
# typical corner at about 35 fF, five scan flops with their wire. Each gate
# of the RTL is split into twins on the same enable, one for each group of
# its registers. The free registers get a leaf buffer for each group of up
# to eight, so gated and free registers sit at the same depth below the
# taps. The gates of the SRAM clocks stay as they are.
set gate_size   5
set buffer_size 8
set leaf_span   80.0

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
set twins 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads [loads_of $output]
  if {![llength $loads]} continue
  if {[[[[lindex $loads 0 2] getInst] getMaster] isBlock]} continue

  set groups [compact_groups $loads $gate_size $leaf_span]
  $gate setLocation {*}[lmap value [centre [lindex $groups 0]] { ord::microns_to_dbu $value }]
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set twin [new_cell "[$gate getName]_$number" sg13g2_slgcp_1 {*}[centre $group]]
    foreach pin {CLK GATE SCE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    move_loads $group [new_output $twin GCLK "[$output getName]_$number"]
    incr twins
  }
}
puts "clock gate twins: $twins"

set core_clk [[$block findBTerm core_clk] getNet]
$core_clk setSigType CLOCK

# Free registers of core_clk. Gates, the SRAM clock gates and the test clock
# multiplexer stay on the net as leaf cells themselves.
set free_loads {}
foreach load [loads_of $core_clk] {
  set master [[[lindex $load 2] getInst] getMaster]
  if {[$master getName] in {sg13g2_slgcp_1 sg13g2_mux2_2}} continue
  lappend free_loads $load
}
set leaf_buffers 0
foreach group [compact_groups $free_loads $buffer_size $leaf_span] {
  set buffer [new_cell clock_leaf_$leaf_buffers sg13g2_buf_2 {*}[centre $group]]
  [$buffer findITerm A] connect $core_clk
  move_loads $group [new_output $buffer X clock_leaf_${leaf_buffers}_clk]
  incr leaf_buffers
}
puts "leaf buffers: $leaf_buffers"
set leaves [loads_of $core_clk]

# ============================================================================
# Trunk
# ============================================================================
# core_clk comes down the portal on Metal4 to a hub buffer below it. The hub
# drives four branch buffers along the middle of the band, three over the
# lower arm and one over the notch, and each branch drives the taps nearest
# to it. The leaf cells are split into sixteen groups of equal size, about
# 350 um apart, with a tap at each centre, so every tap gets a tree of equal
# depth.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set portal_x [ord::dbu_to_microns [[$clock_pin getBBox] xMin]]
set arm_middle_y   523.0
set notch_middle_y 724.0

set hub [new_cell clock_hub sg13g2_buf_16 $portal_x 830.0]
[$hub findITerm A] connect $core_clk
set hub_net [new_output $hub X clock_hub_clk]
set branches {}
foreach {name x y} [list \
    clock_west   350.0  $arm_middle_y \
    clock_middle 1050.0 $arm_middle_y \
    clock_east   1750.0 $arm_middle_y \
    clock_notch  2430.0 $notch_middle_y] {
  set branch [new_cell $name sg13g2_buf_16 $x $y]
  [$branch findITerm A] connect $hub_net
  new_output $branch X ${name}_clk
  lappend branches [list $x $y $branch]
}

set taps 16
set size [expr {int(ceil([llength $leaves] / double($taps)))}]
set tap_nets {}
set number 0
foreach group [compact_groups $leaves $size] {
  lassign [centre $group] x y
  set nearest ""
  set best 1e12
  foreach entry $branches {
    lassign $entry branch_x branch_y branch
    set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $branch
    }
  }
  set tap [new_cell clock_tap_$number sg13g2_buf_8 $x $y]
  [$tap findITerm A] connect [[$nearest findITerm X] getNet]
  set net [new_output $tap X clock_tap_${number}_clk]
  move_loads $group $net
  lappend tap_nets [$net getName]
  puts [format "%-14s %-14s %4d leaves at %8.2f %8.2f" [$tap getName] [$nearest getName] [llength $group] $x $y]
  incr number
}

detailed_placement -max_displacement {2000 400}
foreach name {clock_hub clock_west clock_middle clock_east clock_notch} {
  [$block findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Trees between taps and leaf cells
# ============================================================================
# Fanout is held to the kit's limit of 8 at every level. The tree takes no
# sg13g2_buf_16, since 2,000 of them at 12 um each made the legalizer move
# logic cells by 16 um on average.
set audio_clock [[[$block findInst audio_clock_mux.mux] findITerm X] getNet]

# The SRAM clock gates stay on their taps, so the SRAM clock pins are
# balanced with the registers. Their input hold times of 0.85 to 1.08 ns at
# the slow corner are met by delay cells in hold repair.
clock_tree_synthesis \
  -clk_nets [join [concat $tap_nets [list [$audio_clock getName]]] " "] \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none
wire_estimates

detailed_placement -max_displacement {2000 400}
check_placement -verbose

mark_clock_nets $block
save_stage 9_cts

# ============================================================================
# Report
# ============================================================================
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
puts "== timing"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
