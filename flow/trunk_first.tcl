# ============================================================================
# trunk_first.tcl : trunk nets routed alone, as a trial
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 11_groute
set block [ord::get_db_block]

# Fill
# Plain fill only, placed before routing. The kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ============================================================================
# Trunk guides
# ============================================================================
source $::env(FLOW_SCRIPTS)/clock_nets.tcl
set trunk_guides {}
set file [open $::flow_dir/11_trunk_guides.txt]
while {[gets $file line] >= 0} {
  dict lappend trunk_guides [lindex $line 0] [lrange $line 1 end]
}
close $file

# A guide is kept as {layer via_layer x1 y1 x2 y2 congested to_term jumper}.
proc guide_entries {net} {
  set entries {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend entries [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $entries
}

proc set_guides {net entries} {
  set tech [ord::get_db_tech]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $entries {
    lassign $entry layer via x1 y1 x2 y2 congested to_term jumper
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

# Variants of the trial: TRUNK_PIN_GUIDES=0 drops the Metal2 and Metal3
# guides at the pins, and TRUNK_RULE=0 routes without the trunk rule.
set pin_guides [expr {[info exists ::env(TRUNK_PIN_GUIDES)] ? $::env(TRUNK_PIN_GUIDES) : 1}]
set trunk_rule [expr {[info exists ::env(TRUNK_RULE)] ? $::env(TRUNK_RULE) : 1}]

set replaced 0
dict for {name entries} $trunk_guides {
  if {!$pin_guides} {
    set entries [lsearch -all -inline -not -regexp $entries {^Metal[23] }]
  }
  set_guides [$block findNet $name] $entries
  incr replaced [llength $entries]
}
puts "trunk guides: $replaced on [dict size $trunk_guides] nets"

# ============================================================================
# Trunk nets alone
# ============================================================================
# The trunk nets are routed on an empty die, to see whether the other nets
# push them onto Metal2 and Metal3. Every other signal net is marked special
# for this pass, which the router leaves alone once its guides are taken
# off, and gets its guides back before the database is written.
source $::env(FLOW_SCRIPTS)/route_layers.tcl
set trunk_names {}
foreach net [trunk_nets $block] {
  dict set trunk_names [$net getName] 1
  if {!$trunk_rule} { $net setNonDefaultRule NULL }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk_names [$net getName]]} continue
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  lappend held $net [guide_entries $net]
  set_guides $net {}
  $net setSpecial
}
puts "nets held back: [expr {[llength $held] / 2}]"

detailed_route \
  -output_drc $::flow_dir/12_trunk_first_drc.rpt \
  -droute_end_iter $::env(ROUTE_PASSES) \
  -verbose 1

foreach {net entries} $held {
  $net clearSpecial
  set_guides $net $entries
}

save_stage 12_trunk_first
