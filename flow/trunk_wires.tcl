# ============================================================================
# trunk_wires.tcl : trunk wires drawn again from the trunk stage's list
# ============================================================================
# The eco stage's antenna repair can destroy a trunk net's wire, diode or
# not, and the router cannot draw it again inside its own keep-outs
# (flow/trunk_keepout.tcl). Every trunk wire is therefore drawn again from
# the trunk stage's list. A diode on a trunk net that no via stack of the
# list lands in comes out, since the drawn wire does not reach it. A diode
# that the global-route stage's repair put on a trunk net stays: the trunk
# stage drew a stack into it, and without the diode that stack's Metal1
# pad is left below the minimum area (two such pads in run gate-r2).
proc trunk_wires_draw {block} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]

  # The list, net by net, with the Metal1 end of each via stack. A name is
  # taken as written, since a Tcl list would drop the backslashes of an
  # escaped bus index (g_macro\[0\]).
  set order {}
  set lines [dict create]
  set stacks [dict create]
  set name ""
  set metal1 0
  set file [open $::flow_dir/11_trunk_wires.txt]
  while {[gets $file line] >= 0} {
    if {[string match "net *" $line]} {
      set name [string range $line 4 end]
      lappend order $name
      dict set lines $name {}
      dict set stacks $name {}
      continue
    }
    if {$name eq ""} {
      error "trunk_wires_draw: a line before the first net: $line"
    }
    dict lappend lines $name $line
    set fields [lassign $line op]
    if {$op eq "path"} {
      set metal1 [expr {[lindex $fields 0] eq "Metal1"}]
    } elseif {$op eq "point" && $metal1} {
      dict lappend stacks $name $fields
      set metal1 0
    }
  }
  close $file

  set drawn 0
  set lost 0
  set diodes 0
  set kept 0
  foreach name $order {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk_wires_draw: no net $name"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
      set box [$inst getBBox]
      set reached 0
      foreach point [dict get $stacks $name] {
        lassign $point x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set reached 1
        }
      }
      if {$reached} {
        incr kept
        continue
      }
      puts "WARNING: diode [$inst getName] taken off trunk net $name"
      $iterm disconnect
      odb::dbInst_destroy $inst
      incr diodes
    }
    if {[$net getWire] eq "NULL"} {
      puts "trunk wire lost and drawn again: $name"
      incr lost
    } else {
      odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    foreach line [dict get $lines $name] {
      set fields [lassign $line op]
      switch -- $op {
        path  { $encoder newPath [$tech findLayer [lindex $fields 0]] FIXED }
        point { $encoder addPoint {*}$fields }
        via   { $encoder addTechVia [$tech findVia [lindex $fields 0]] }
        rect  { $encoder addRect {*}$fields }
        default { error "trunk_wires_draw: unknown line: $line" }
      }
    }
    $encoder end
    incr drawn
  }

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
  puts "trunk wires drawn again: $drawn, of them lost: $lost, diodes taken off: $diodes, diodes kept: $kept"
}
