# ============================================================================
# trunk_guides.tcl : trunk-net guides on Metal4 and Metal5
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 11_groute
source $::env(FLOW_SCRIPTS)/clock_nets.tcl
set block [ord::get_db_block]

# The global router leaves the clock layer range off trunk nets that also
# reach a clock gate, so about a fifth of them get Metal2 and Metal3 guides.
# A second global route with every net on Metal4 and Metal5 gives the trunk
# guides; only those are kept, and the route stage puts them in place of
# the first route's. Congestion is allowed because the other nets are
# routed here only to load the layers.
foreach net [trunk_nets $block] {
  $net setNonDefaultRule NULL
}
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
global_route -allow_congestion -congestion_iterations 5

set out [open $::flow_dir/11_trunk_guides.txt w]
set count 0
foreach net [trunk_nets $block] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    incr count
  }
}
close $out
puts "trunk guides written: $count"
