# ============================================================================
# units.tcl : standard cells attributed to their units
# ============================================================================
set unit_names {u_pcm_port u_warp_line u_warp_fir u_band_analysis u_coef_unit
  coef_multiplier u_nn_engine g_lane u_weight_path u_cfg_port state history}

# Planned arm of each unit
set lower_units {u_pcm_port u_warp_line u_warp_fir u_band_analysis u_coef_unit
  coef_multiplier state history}

# The c ring, the multiplier pipeline and the write-back of u_coef_unit,
# which can be placed apart from the rest of the unit
set multiplier_registers {c_ring* c_gate* c_place* sum_* diff_* fetch_* operand_*
  product_* partial_gate* result_* acc* even_* latest* exp_*}

proc unit_of_name {name} {
  set head [lindex [split $name .] 0]
  regsub {\\?\[.*} $head {} head
  if {$head ni $::unit_names || [string first . $name] < 0} { return "" }
  if {$head eq "u_coef_unit"} {
    set local [string range $name [string length u_coef_unit.] end]
    foreach pattern $::multiplier_registers {
      if {[string match $pattern $local]} { return coef_multiplier }
    }
  }
  return $head
}

# ============================================================================
# Propagation
# ============================================================================
# Cells named after a unit (its registers and clock gates) seed the map.
# Every other cell then takes, round by round, the unit that most of its
# already mapped neighbours belong to. Clock, supply and scan nets and nets
# of more than 40 pins (reset, enables, ties) carry no unit, because they
# join registers of every unit.
proc unit_map {block} {
  set units {}
  set neighbours {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} { dict set units $inst $unit }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] in {CLOCK POWER GROUND}} continue
    set members {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      lappend members $inst
    }
    if {[llength $members] < 2 || [llength $members] > 40} continue
    foreach inst $members {
      foreach other $members {
        if {$other ne $inst} { dict lappend neighbours $inst $other }
      }
    }
  }

  set pending [lmap inst [dict keys $neighbours] {
    if {[dict exists $units $inst]} continue
    set inst
  }]
  while {[llength $pending]} {
    set found {}
    set waiting {}
    foreach inst $pending {
      set votes {}
      foreach other [dict get $neighbours $inst] {
        if {[dict exists $units $other]} { dict incr votes [dict get $units $other] }
      }
      if {![dict size $votes]} {
        lappend waiting $inst
        continue
      }
      set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
      lappend found $inst $best
    }
    if {![llength $found]} break
    dict for {inst unit} $found { dict set units $inst $unit }
    set pending $waiting
  }
  return [capture_side $block $units]
}

# ============================================================================
# Capture side
# ============================================================================
# Neighbour votes split a deep cone between two units, and a path through
# it then crossed the lower portal several times. A logic cell therefore
# goes with the registers that capture its output: each cell passes the
# share of units among the registers and macros it reaches on to the cells
# that drive it, from the registers backwards. Cells that reach no register
# keep their neighbour vote.
proc capture_side {block units} {
  set seeded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set unit [expr {[string match weight* [$inst getName]] ? "u_weight_path" : [unit_of_name [$inst getName]]}]
      if {$unit eq ""} { regsub {\..*} [$inst getName] {} unit }
      dict set seeded $inst $unit
    } elseif {[unit_of_name [$inst getName]] ne ""} {
      dict set seeded $inst [unit_of_name [$inst getName]]
    }
  }

  set sinks {}
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {CLOCK POWER GROUND}} continue
    set from {}
    set to {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {![dict exists $seeded $inst]} { lappend from $inst }
      } elseif {[[$iterm getMTerm] getName] ni {SCD SCE}} {
        lappend to $inst
      }
    }
    foreach inst $from {
      foreach sink $to {
        dict lappend sinks $inst $sink
        if {![dict exists $seeded $sink]} { dict lappend drivers $sink $inst }
      }
    }
  }

  # Cells are taken once every logic cell that they drive has its share.
  set open {}
  set ready {}
  dict for {inst targets} $sinks {
    set count 0
    foreach sink $targets {
      if {![dict exists $seeded $sink]} { incr count }
    }
    dict set open $inst $count
    if {!$count} { lappend ready $inst }
  }
  set shares {}
  while {[llength $ready]} {
    set inst [lindex $ready end]
    set ready [lrange $ready 0 end-1]
    set votes {}
    foreach sink [dict get $sinks $inst] {
      if {[dict exists $seeded $sink]} {
        dict set votes [dict get $seeded $sink] \
          [expr {([dict exists $votes [dict get $seeded $sink]] ? [dict get $votes [dict get $seeded $sink]] : 0.0) + 1.0}]
      } elseif {[dict exists $shares $sink]} {
        dict for {unit share} [dict get $shares $sink] {
          dict set votes $unit [expr {([dict exists $votes $unit] ? [dict get $votes $unit] : 0.0) + $share}]
        }
      }
    }
    set total 0.0
    dict for {unit vote} $votes { set total [expr {$total + $vote}] }
    if {$total > 0} {
      dict set shares $inst [dict map {unit vote} $votes { expr {$vote / $total} }]
      set best [lindex [lsort -real -decreasing -stride 2 -index 1 $votes] 0]
      if {$best in $::unit_names} { dict set units $inst $best }
    }
    if {[dict exists $drivers $inst]} {
      foreach driver [dict get $drivers $inst] {
        dict incr open $driver -1
        if {[dict get $open $driver] == 0} { lappend ready $driver }
      }
    }
  }
  return $units
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
