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

# Regions keep a sink on its own side of the macro walls. The lower arm and
# the lower half of the lower portal form one region, the rest of the upper
# arm the other.
set region_split 600.0

proc region_of {inst} {
  set y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
  return [expr {$y < $::region_split ? "lower" : "upper"}]
}

proc loads_by_region {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict lappend loads [region_of $inst] [list $x $y $iterm]
  }
  return $loads
}

# ============================================================================
# Leaf cells
# ============================================================================
# Every register hangs from a leaf cell with at most eight registers close
# by. A clock gate is split into twins on the same enable, one for each group
# of its registers, and the free registers get a leaf buffer per group. Gated
# and free registers then sit at the same depth below the taps, and no gated
# branch crosses the lower portal. The gates of the SRAM clocks stay as
# they are. A group spans at most 80 um (half perimeter), because a twin of
# sg13g2_slgcp_1 on scattered registers took 0.9 ns at the slow corner.
set leaf_size 8
set leaf_span 80.0

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
set twins 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set by_region [loads_by_region $output]
  if {![dict size $by_region]} continue
  set first [lindex [dict values $by_region] 0 0 2]
  if {[[[$first getInst] getMaster] isBlock]} continue

  set groups {}
  dict for {region loads} $by_region {
    lappend groups {*}[compact_groups $loads $leaf_size $leaf_span]
  }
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
set free {}
foreach iterm [$core_clk getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in {sg13g2_slgcp_1 sg13g2_mux2_2}} continue
  lappend free $iterm
}
set leaf_buffers 0
set free_loads {}
foreach iterm $free {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend free_loads [region_of [$iterm getInst]] [list $x $y $iterm]
}
dict for {region loads} $free_loads {
  foreach group [compact_groups $loads $leaf_size $leaf_span] {
    set buffer [new_cell clock_leaf_$leaf_buffers sg13g2_buf_2 {*}[centre $group]]
    [$buffer findITerm A] connect $core_clk
    move_loads $group [new_output $buffer X clock_leaf_${leaf_buffers}_clk]
    incr leaf_buffers
  }
}
puts "leaf buffers: $leaf_buffers"
set leaves [loads_by_region $core_clk]

# ============================================================================
# Trunk
# ============================================================================
# The hub stands at the foot of the upper portal, so core_clk runs down the
# portal on Metal4 from the pin. Four branches leave it: west and east along
# the channel on Metal5, middle for the portal and the channel centre, and
# lower at the foot of the lower portal, which holds no cells. Each branch
# drives the taps of its region.
# The leaf cells of each region are split into eight groups of equal size
# with a tap at each centre, so that every tap gets a tree of equal depth.
set portal_x  837.76
set channel_y 848.0

set hub    [new_cell clock_hub    sg13g2_buf_16 $portal_x 973.0]
set west   [new_cell clock_west   sg13g2_buf_16 420.0     $channel_y]
set middle [new_cell clock_middle sg13g2_buf_16 $portal_x 900.0]
set east   [new_cell clock_east   sg13g2_buf_16 1680.0    $channel_y]
set lower  [new_cell clock_lower  sg13g2_buf_16 $portal_x 490.0]
[$hub findITerm A] connect $core_clk
set hub_net [new_output $hub X clock_hub_clk]
foreach branch [list $west $middle $east $lower] {
  [$branch findITerm A] connect $hub_net
  new_output $branch X [$branch getName]_clk
}

set west_limit 700.0
set east_limit 1200.0
set taps_per_region 8

set tap_nets {}
dict for {region loads} $leaves {
  set size [expr {int(ceil([llength $loads] / double($taps_per_region)))}]
  set number 0
  foreach group [compact_groups $loads $size] {
    lassign [centre $group] x y
    if {$region eq "lower"} {
      set branch $lower
    } elseif {$x < $west_limit} {
      set branch $west
    } elseif {$x < $east_limit} {
      set branch $middle
    } else {
      set branch $east
    }
    set tap [new_cell clock_tap_${region}_$number sg13g2_buf_8 $x $y]
    [$tap findITerm A] connect [[$branch findITerm X] getNet]
    set net [new_output $tap X clock_tap_${region}_${number}_clk]
    move_loads $group $net
    lappend tap_nets [$net getName]
    puts [format "%-20s %-14s %4d leaves at %8.2f %8.2f" [$tap getName] [$branch getName] [llength $group] $x $y]
    incr number
  }
}

detailed_placement -max_displacement {2000 400}
foreach name {clock_hub clock_west clock_middle clock_east clock_lower} {
  [$block findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Trees between taps and leaf cells
# ============================================================================
# Fanout is held to the kit's limit of 8 at every level. The tree takes no
# sg13g2_buf_16, since 2,000 of them at 12 um each made the legalizer move
# logic cells by 16 um on average.
set audio_clock [[[$block findInst audio_clock_mux.mux] findITerm X] getNet]

# The SRAM clock gates leave the tap nets while the trees are built and then
# hang from their tap through one buffer each, so the SRAM clock pins come
# about 0.4 ns early at the slow corner. Their input hold times are 0.85 to
# 1.01 ns there, and the read path gains the same amount. Straight on the tap
# they came 0.6 ns ahead of the latest register, past the skew limit.
set sram_gates {}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set clock [$gate findITerm CLK]
      lappend sram_gates [list $clock [$clock getNet]]
      $clock disconnect
    }
  }
}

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

set number 0
foreach entry $sram_gates {
  lassign $entry clock net
  lassign [[$clock getInst] getLocation] x y
  set buffer [new_cell clock_sram_$number sg13g2_buf_4 [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  [$buffer findITerm A] connect $net
  $clock connect [new_output $buffer X clock_sram_${number}_clk]
  incr number
}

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
