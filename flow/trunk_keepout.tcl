# ============================================================================
# trunk_keepout.tcl : router keep-outs around the drawn trunk wires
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

# The antenna repair of the eco stage destroys the wire of each net that it
# gives a diode, so that the router draws it again, and the router cannot
# draw a trunk net inside its own keep-outs: in run trunk-r3 two trunk nets
# were left without wires. The trunk nets need no diode, since each sink's
# stack reaches Metal5 within its own approach, so any diode that the repair
# gives one is taken out, and every trunk wire is drawn again from the list
# that the trunk stage wrote.
proc trunk_diodes_remove {block} {
  set removed 0
  foreach name [trunk_wire_nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        puts "diode taken off trunk net $name: [$inst getName]"
        $iterm disconnect
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  puts "diodes taken off trunk nets: $removed"
  return $removed
}

proc trunk_wire_nets {} {
  set names {}
  set file [open $::flow_dir/11_trunk_wires.txt]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "net"} {
      lappend names [lindex $line 1]
    }
  }
  close $file
  return $names
}

proc trunk_wires_draw {block} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set file [open $::flow_dir/11_trunk_wires.txt]
  set drawn 0
  set missing 0
  set open_net 0
  while {[gets $file line] >= 0} {
    set fields [lassign $line op]
    switch -- $op {
      net {
        if {$open_net} {
          $encoder end
        }
        set net [$block findNet [lindex $fields 0]]
        if {$net eq "NULL"} {
          error "trunk_wires_draw: no net [lindex $fields 0]"
        }
        if {[$net getWire] eq "NULL"} {
          puts "trunk wire lost and drawn again: [$net getName]"
          incr missing
        } else {
          odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        set open_net 1
        incr drawn
      }
      path  { $encoder newPath [$tech findLayer [lindex $fields 0]] FIXED }
      point { $encoder addPoint {*}$fields }
      via   { $encoder addTechVia [$tech findVia [lindex $fields 0]] }
      rect  { $encoder addRect {*}$fields }
      default { error "trunk_wires_draw: unknown line: $line" }
    }
  }
  if {$open_net} {
    $encoder end
  }
  close $file
  puts "trunk wires drawn again: $drawn, of them lost: $missing"
}
