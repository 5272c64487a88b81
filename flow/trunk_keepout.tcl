# ============================================================================
# trunk_keepout.tcl : trunk keep-outs and trunk wires drawn again
# ============================================================================
# The detailed router holds other nets only at the minimum spacing from
# FIXED wires, whatever their rule. Obstructions 0.21 um wider than each
# trunk shape on Metal4 and Metal5 hold them at the trunk spacing of 0.42
# um, and come out again once the router is done.
proc trunk_keepouts_add {block} {
  set tech [ord::get_db_tech]
  set made {}
  set file [open $::flow_dir/11_trunk_keepout.txt]
  while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    lappend made [odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2]
  }
  close $file
  puts "trunk keep-outs: [llength $made]"
  return $made
}

proc trunk_keepouts_remove {made} {
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
}

