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

# The eco stage's antenna repair can destroy a trunk net's wire, diode or
# not, and the router cannot draw it again inside its own keep-outs. Every
# trunk wire is therefore drawn again from the trunk stage's list, and a
# diode on a trunk net comes out, since the drawn wire does not reach it.
proc trunk_wires_draw {block} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set file [open $::flow_dir/11_trunk_wires.txt]
  set drawn 0
  set lost 0
  set diodes 0
  set open_net 0
  while {[gets $file line] >= 0} {
    set fields [lassign $line op]
    switch -- $op {
      net {
        if {$open_net} {
          $encoder end
        }
        # The name is taken as written, since a Tcl list would drop the
        # backslashes of an escaped bus index (g_macro\[0\]).
        set name [string range $line 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "trunk_wires_draw: no net $name"
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            puts "WARNING: diode [$inst getName] taken off trunk net [$net getName]"
            $iterm disconnect
            odb::dbInst_destroy $inst
            incr diodes
          }
        }
        if {[$net getWire] eq "NULL"} {
          puts "trunk wire lost and drawn again: [$net getName]"
          incr lost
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

  # The list must be the database's trunk nets
  set rule [$block findNonDefaultRule trunk_rule]
  set trunks 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      incr trunks
    }
  }
  if {$drawn != $trunks} {
    error "trunk_wires_draw: $drawn nets in the list, $trunks trunk nets in the database"
  }
  puts "trunk wires drawn again: $drawn, of them lost: $lost, diodes taken off: $diodes"
}
