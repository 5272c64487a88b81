# ============================================================================
# cts.tcl : core_clk trunk, unit gate twins and leaf trees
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

proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# A copy of a gate on the same enable and test enable. A tied enable gets a
# tie cell of its own beside the copy.
proc twin_of {gate name x y} {
  set twin [new_cell $name sg13g2_slgcp_1 $x $y]
  foreach pin {CLK SCE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  set enable [[$gate findITerm GATE] getNet]
  set tie ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  if {$tie eq ""} {
    [$twin findITerm GATE] connect $enable
  } else {
    set tie_cell [new_cell ${name}_tie [[[$tie getInst] getMaster] getName] $x [expr {$y + 3.78}]]
    set tie_net [odb::dbNet_create $::block ${name}_enable]
    [$tie_cell findITerm [[$tie getMTerm] getName]] connect $tie_net
    [$twin findITerm GATE] connect $tie_net
  }
  return $twin
}

# ============================================================================
# Unit and open gates
# ============================================================================
# The unit gates and the open gates are found by name, and every one must
# sit on core_clk, which drives nothing else. The test clock multiplexer
# takes the top open gate's clock.
set core_clk [[$block findBTerm core_clk] getNet]
$core_clk setSigType CLOCK
set root_pattern {(^|\.)(unit|open)_gate\.gate$}

set unit_gates {}
set open_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {![regexp $root_pattern [$inst getName] -> - kind]} continue
  if {[[$inst findITerm CLK] getNet] ne $core_clk} {
    error "[$inst getName] is not clocked by core_clk"
  }
  lappend ${kind}_gates $inst
}
set root_gates [concat $unit_gates $open_gates]
puts "unit gates: [llength $unit_gates], open gates: [llength $open_gates]"

set strays {}
foreach load [loads_of $core_clk] {
  set inst [[lindex $load 2] getInst]
  if {$inst ni $root_gates} { lappend strays [$inst getName] }
}
if {[llength $strays]} {
  error "core_clk drives [llength $strays] cells besides the unit and open gates: [lrange $strays 0 9]"
}

# ============================================================================
# Fine gates
# ============================================================================
# A fine gate drives at most 30 fF of register clock pins and wire at the
# typical corner. sg13g2_slgcp_1 gives about 4 ps per fF there and reaches
# 140 ps of clock-pin slew at about 32 fF, so 30 fF keeps 2 fF of margin.
# Each gate of the RTL is split into twins on the same enable, one for each
# group of its registers. The SRAM clock gates stay as they are.
set gate_limit 30.0

# The estimate must not read below the extracted load. Leaf nets route on
# Metal2 and Metal3 at 0.17 to 0.18 fF/um (wire_estimates in setup.tcl), but
# Steiner branches and pin access add to the half perimeter. On the typical
# SPEF of run release-1.1 all 2,113 fine gate nets lay at or below 1.0 fF
# plus 0.26 fF per um of half perimeter (gate pin included), the median net
# at 0.18 fF per um, so that envelope is the estimate.
set wire_base   1.0
set wire_per_um 0.26

# Clock pin capacitance of each register master at the typical corner, in
# fF. The upper end of the rise range is taken, which the timer uses for
# the slew. Clock gates are not registers.
proc typical_pin_caps {pin_name} {
  set file [open $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  set caps {}
  set cell ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin eq $pin_name && [regexp {^\s*rise_capacitance_range\s*\(\s*[0-9.eE+-]+\s*,\s*([0-9.eE+-]+)} $line -> value]} {
      dict set caps $cell [expr {$value * 1000.0}]
      set pin ""
    }
  }
  close $file
  return [dict filter $caps script {cell value} { expr {![string match *lgcp* $cell]} }]
}
set clock_pin_caps [typical_pin_caps CLK]

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# Register clock pins of a gate's output as {x y iterm load}
proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![dict exists $::clock_pin_caps [$master getName]]} {
      error "[[$iterm getInst] getName] ([$master getName]) on [$net getName] has no CLK pin capacitance"
    }
    lappend loads [list {*}[pin_point $iterm] $iterm [dict get $::clock_pin_caps [$master getName]]]
  }
  return $loads
}

# Splits a fine gate's registers into groups within the load limit, moves
# the gate to the centre of the first and gives each other group a twin at
# its centre. The placer had left a gate with one register 171 um from it.
proc split_gate {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set groups [load_groups [register_loads $output] $::gate_limit $::wire_base $::wire_per_um]
  $gate setLocation {*}[lmap value [centre [lindex $groups 0]] { ord::microns_to_dbu $value }]
  foreach group [lrange $groups 1 end] {
    set number [incr ::twin_number([$gate getName])]
    set twin [twin_of $gate "[$gate getName]_$number" {*}[centre $group]]
    move_loads $group [new_output $twin GCLK "[$output getName]_$number"]
  }
  return [expr {[llength $groups] - 1}]
}

# Fine gates and their twins, without the SRAM clock gates
proc fine_gate_list {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL" || [drives_macro $output] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    if {[regexp $::root_pattern [regsub {_tap[0-9]+$} [$inst getName] ""]]} continue
    lappend gates $inst
  }
  return $gates
}

# Pin and wire load of a gate's output with the gate where it stands
proc gate_load {gate} {
  set loads [register_loads [[$gate findITerm GCLK] getNet]]
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  lassign [pin_point [$gate findITerm GCLK]] x y
  lappend xs $x
  lappend ys $y
  set total [expr {$::wire_base + $::wire_per_um * [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] \
    - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  foreach load $loads { set total [expr {$total + [lindex $load 3]}] }
  return $total
}

set fine_gates {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst in $root_gates} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || ![llength [loads_of $output]]} continue
  if {[drives_macro $output]} {
    lappend sram_gates $inst
  } else {
    lappend fine_gates $inst
  }
}

set fine_twins 0
foreach gate $fine_gates {
  incr fine_twins [split_gate $gate]
}
puts "fine gates: [llength $fine_gates], twins: $fine_twins"

# An SRAM clock gate drives only its macro's clock pin, and the placer left
# some 300 um away from it (346 ps at weight3's A_CLK), so each one stands
# beside the pin, on the band's side of the halo.
foreach gate $sram_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [pin_point $iterm] x y
    set box [[$iterm getInst] getBBox]
    set side [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
    $gate setLocation $x [expr {$y + $side * [ord::microns_to_dbu 10.0]}]
  }
}
puts "SRAM clock gates: [llength $sram_gates]"

# Registers directly on a unit or open gate get a leaf buffer for each group
# of up to eight, so that they sit as deep below the tap as the gated ones.
# The test clock multiplexer is a leaf cell itself, like a fine gate.
set buffer_size 8
set leaf_span   80.0
set leaf_buffers 0
foreach gate $root_gates {
  set output [[$gate findITerm GCLK] getNet]
  set free_loads {}
  foreach load [loads_of $output] {
    set master [[[lindex $load 2] getInst] getMaster]
    if {![dict exists $clock_pin_caps [$master getName]]} continue
    lappend free_loads $load
  }
  if {![llength $free_loads]} continue
  foreach group [compact_groups $free_loads $buffer_size $leaf_span] {
    set buffer [new_cell clock_leaf_$leaf_buffers sg13g2_buf_2 {*}[centre $group]]
    [$buffer findITerm A] connect $output
    move_loads $group [new_output $buffer X clock_leaf_${leaf_buffers}_clk]
    incr leaf_buffers
  }
}
puts "leaf buffers: $leaf_buffers"

# ============================================================================
# Hub and branches
# ============================================================================
# core_clk comes down the portal on Metal4 to a hub buffer below it. The hub
# drives three branch buffers along the middle of the lower arm. The notch
# branch stands only 650 um from the hub and its taps were 0.28 ns ahead of
# the west taps at the slow corner, so it is fed from the east branch.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set portal_x [ord::dbu_to_microns [[$clock_pin getBBox] xMin]]
set arm_middle_y   523.0
set notch_middle_y 724.0

set hub [new_cell clock_hub sg13g2_buf_16 $portal_x 830.0]
foreach gate $root_gates {
  [$gate findITerm CLK] disconnect
}
[$hub findITerm A] connect $core_clk
new_output $hub X clock_hub_clk
set branches {}
foreach {name x y feed} [list \
    clock_west   350.0  $arm_middle_y   clock_hub \
    clock_middle 1050.0 $arm_middle_y   clock_hub \
    clock_east   1750.0 $arm_middle_y   clock_hub \
    clock_notch  2430.0 $notch_middle_y clock_east] {
  set branch [new_cell $name sg13g2_buf_16 $x $y]
  [$branch findITerm A] connect [[[$block findInst $feed] findITerm X] getNet]
  new_output $branch X ${name}_clk
  lappend branches [list $x $y $branch]
}

# ============================================================================
# Taps
# ============================================================================
# The leaf cells of all units are split into sixteen groups of equal size,
# about 350 um apart, with a tap at each centre. A tap drives one twin of
# each unit or open gate that has leaf cells in its group, and the fanout
# limit of 8 allows at most eight. Where the lanes crowd more units into a
# group, the unit with the fewest leaf cells there moves them to the
# nearest group that already has that unit or still has room.
set taps      16
set tap_limit 8

set leaves {}
foreach gate $root_gates {
  foreach load [loads_of [[$gate findITerm GCLK] getNet]] {
    lappend leaves [list {*}$load $gate]
  }
}
set size [expr {int(ceil([llength $leaves] / double($taps)))}]
set tap_groups [compact_groups $leaves $size]

proc units_of {group} {
  set units {}
  foreach leaf $group { dict lappend units [lindex $leaf 3] $leaf }
  return $units
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set moved 0
while 1 {
  set crowded -1
  for {set index 0} {$index < [llength $tap_groups]} {incr index} {
    if {[dict size [units_of [lindex $tap_groups $index]]] > $tap_limit} {
      set crowded $index
      break
    }
  }
  if {$crowded < 0} break

  set units [units_of [lindex $tap_groups $crowded]]
  set smallest ""
  dict for {gate items} $units {
    if {$smallest eq "" || [llength $items] < [llength [dict get $units $smallest]]} { set smallest $gate }
  }
  set items [dict get $units $smallest]
  set from [centre [lindex $tap_groups $crowded]]
  set target -1
  set best 1e12
  for {set index 0} {$index < [llength $tap_groups]} {incr index} {
    if {$index == $crowded} continue
    set other [units_of [lindex $tap_groups $index]]
    if {![dict exists $other $smallest] && [dict size $other] >= $tap_limit} continue
    set distance [distance $from [centre [lindex $tap_groups $index]]]
    if {$distance < $best} {
      set best $distance
      set target $index
    }
  }
  if {$target < 0} { error "no tap has room for [$smallest getName]" }
  set kept {}
  foreach leaf [lindex $tap_groups $crowded] {
    if {[lindex $leaf 3] ne $smallest} { lappend kept $leaf }
  }
  lset tap_groups $crowded $kept
  lset tap_groups $target [concat [lindex $tap_groups $target] $items]
  incr moved [llength $items]
  puts [format "moved %3d leaf cells of %s from tap %d to tap %d (%.0f um)" \
    [llength $items] [$smallest getName] $crowded $target $best]
}

# Twins beside each tap. Each gate keeps its own instance at the tap with
# the most of its leaf cells.
set home {}
for {set index 0} {$index < [llength $tap_groups]} {incr index} {
  dict for {gate items} [units_of [lindex $tap_groups $index]] {
    if {![dict exists $home $gate] || [llength $items] > [lindex [dict get $home $gate] 1]} {
      dict set home $gate [list $index [llength $items]]
    }
  }
}

set tree_nets {}
set twin_counts {unit 0 open 0}
for {set index 0} {$index < [llength $tap_groups]} {incr index} {
  set group [lindex $tap_groups $index]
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
  set tap [new_cell clock_tap_$index sg13g2_buf_8 $x $y]
  [$tap findITerm A] connect [[$nearest findITerm X] getNet]
  set tap_net [new_output $tap X clock_tap_${index}_clk]

  set offset 0
  dict for {gate items} [units_of $group] {
    incr offset
    set side [expr {$offset % 2 ? 1 : -1}]
    set twin_x [expr {$x + $side * 12.0 * (($offset + 1) / 2)}]
    if {[lindex [dict get $home $gate] 0] == $index} {
      set twin $gate
      $twin setLocation [ord::microns_to_dbu $twin_x] [ord::microns_to_dbu $y]
      set net [[$twin findITerm GCLK] getNet]
    } else {
      set twin [twin_of $gate "[$gate getName]_tap$index" $twin_x $y]
      set net [new_output $twin GCLK "[[[$gate findITerm GCLK] getNet] getName]_tap$index"]
      move_loads $items $net
    }
    [$twin findITerm CLK] connect $tap_net
    $net setSigType CLOCK
    lappend tree_nets [$net getName]
    dict incr twin_counts [expr {[regexp {(^|\.)open_gate\.gate} [$gate getName]] ? "open" : "unit"}]
  }
  puts [format "%-14s %-14s %4d leaves, %d twins at %8.2f %8.2f" [$tap getName] [$nearest getName] \
    [llength $group] [dict size [units_of $group]] $x $y]
}
puts "leaf cells moved between taps: $moved"
puts "twins of unit gates: [dict get $twin_counts unit], of open gates: [dict get $twin_counts open]"

detailed_placement -max_displacement {2000 400}

# Legalization moves a fine gate off the centre of its registers, so each
# group is measured again with the gate where it stands, and split once more
# where it is over the limit.
for {set round 1} {$round <= 3} {incr round} {
  set split 0
  set moved_gates 0
  foreach gate [fine_gate_list] {
    if {[gate_load $gate] <= $gate_limit} continue
    set output [[$gate findITerm GCLK] getNet]
    set loads [register_loads $output]
    if {[llength $loads] < 2} {
      $gate setLocation {*}[lmap value [centre $loads] { ord::microns_to_dbu $value }]
      incr moved_gates
      continue
    }
    set sorted [lsort -integer -index 0 $loads]
    set half [expr {[llength $sorted] / 2}]
    set number [incr ::twin_number([regsub {_[0-9]+$} [$gate getName] ""])]
    set group [lrange $sorted $half end]
    set twin [twin_of $gate "[regsub {_[0-9]+$} [$gate getName] ""]_$number" {*}[centre $group]]
    move_loads $group [new_output $twin GCLK "[regsub {_[0-9]+$} [$output getName] ""]_$number"]
    incr split
  }
  puts "round $round: $split fine gate groups over $gate_limit fF split again, $moved_gates gates moved to their register"
  if {!$split && !$moved_gates} break
  incr fine_twins $split
  detailed_placement -max_displacement {2000 400}
}
foreach name {clock_hub clock_west clock_middle clock_east clock_notch} {
  [$block findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Trees between twins and leaf cells
# ============================================================================
# Fanout is held to the kit's limit of 8 at every level. The tree takes no
# sg13g2_buf_16, since 2,000 of them at 12 um each made the legalizer move
# logic cells by 16 um on average.
set audio_clock [[[$block findInst audio_clock_mux.mux] findITerm X] getNet]

# The SRAM clock gates are leaf cells like the fine gates, so the SRAM clock
# pins are balanced with the registers. Their input hold times of 0.85 to
# 1.08 ns at the slow corner are met by delay cells in hold repair.
clock_tree_synthesis \
  -clk_nets [join [concat $tree_nets [list [$audio_clock getName]]] " "] \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none
wire_estimates

# The tree builder puts each root buffer at the centre of its tree. A twin
# that drove one 212 um away took 0.32 ns at the slow corner, against
# 0.18 ns for a twin with its load beside it, so every root buffer is moved
# beside its twin.
foreach name $tree_nets {
  set net [$block findNet $name]
  set loads [loads_of $net]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0 2] getInst]
  if {![string match clkbuf* [$root getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set twin [$iterm getInst] }
  }
  lassign [$twin getLocation] x y
  $root setLocation $x [expr {$y - [ord::microns_to_dbu 3.78]}]
}

# ============================================================================
# Equal depth
# ============================================================================
# The tree builder sizes each leaf tree by its own sinks, so a twin with a
# few leaf cells gets fewer levels than one with a hundred. Buffers are
# added at the output of each shallow twin until every leaf cell sits at the
# same depth below its tap.
proc tree_depths {net depth} {
  set depths {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {[string match clkbuf* [$inst getName]]} {
      lappend depths {*}[tree_depths [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } else {
      lappend depths $depth
    }
  }
  return $depths
}

set deepest 0
set tree_depth {}
foreach name $tree_nets {
  set depths [tree_depths [$block findNet $name] 0]
  set low  [tcl::mathfunc::min {*}$depths]
  set high [tcl::mathfunc::max {*}$depths]
  if {$low != $high} { puts "uneven tree below $name: $low to $high levels" }
  dict set tree_depth $name $high
  set deepest [expr {max($deepest, $high)}]
}

set padding_buffers 0
foreach name $tree_nets {
  set net [$block findNet $name]
  set missing [expr {$deepest - [dict get $tree_depth $name]}]
  if {!$missing} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set twin [$iterm getInst] }
  }
  lassign [$twin getLocation] x y
  for {set level 0} {$level < $missing} {incr level} {
    set loads [loads_of $net]
    set buffer [new_cell clkbuf_pad_$padding_buffers sg13g2_buf_4 \
      [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.78 * ($level + 1)}]]
    set output [new_output $buffer X clkbuf_pad_${padding_buffers}_clk]
    move_loads $loads $output
    [$buffer findITerm A] connect $net
    incr padding_buffers
  }
}
puts "leaf tree depth: $deepest levels of buffers, padding buffers: $padding_buffers"

detailed_placement -max_displacement {2000 400}
check_placement -verbose

# ============================================================================
# Depth
# ============================================================================
# Every core_clk register and SRAM clock pin must sit at the same level
# below its tap, with the tap at level 0 and the twins at level 1. Registers
# behind the test clock multiplexer are counted apart.
proc sink_depths {net depth domain} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} continue
    if {[$master isBlock] || [dict exists $::clock_pin_caps [$master getName]]} {
      dict incr ::depths "$domain [expr {$depth + 1}]"
      continue
    }
    if {$inst eq [$::block findInst audio_clock_mux.mux]} { set domain audio }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        sink_depths [$output getNet] [expr {$depth + 1}] $domain
      }
    }
  }
}

set depths {}
for {set index 0} {$index < $taps} {incr index} {
  sink_depths [$block findNet clock_tap_${index}_clk] 0 core_clk
}
dict for {key count} $depths {
  puts [format "%-8s sinks at level %2d: %5d" {*}$key $count]
}
if {[llength [lsearch -all [dict keys $depths] core_clk*]] != 1} {
  error "core_clk sinks at more than one depth below the taps"
}

set loads [lmap gate [fine_gate_list] { gate_load $gate }]
puts [format "fine gate loads: %d gates, at most %.1f fF, %d over %.0f fF" [llength $loads] \
  [tcl::mathfunc::max {*}$loads] [llength [lmap load $loads { expr {$load > $gate_limit ? 1 : [continue]} }]] $gate_limit]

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
