# ============================================================================
# power_groups.tcl : sign-off power grouped by clock tree level
# ============================================================================
# Run as: CHECK_DB=final.odb POWER_TABLE=instances.tsv openroad -exit
# power_groups.tcl, with FLOW_SCRIPTS and PDK_ROOT as for the flow.
foreach name {CHECK_DB POWER_TABLE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "POWER GROUPS FAIL: no file in $name"
    exit 1
  }
}
source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ============================================================================
# Clock network walk
# ============================================================================
# Each cell of the network is classed by the gates above it. A unit gate or
# open gate (and every twin of one) is found by its instance name, and every
# other sg13g2_slgcp_1 is a fine gate or an SRAM clock gate. A unit gate
# must sit on a tap, because release 1.1's engine has a fine gate of the
# same name. The hub, branch and tap buffers that the clock tree stage names
# are the tree above the unit gates.
proc gate_kind {name from} {
  if {$from eq "trunk" && [string match *unit_gate.* $name]} { return unit }
  if {$from eq "trunk" && [string match *open_gate.* $name]} { return open }
  return fine
}

set trunk_names {clock_hub clock_west clock_middle clock_east clock_notch}
set group [dict create]
set pending {}
foreach {port above} {core_clk none audio_clk audio} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "POWER GROUPS FAIL: no net on port $port"
    exit 1
  }
  lappend pending [list [$bterm getNet] $above port]
}
while {[llength $pending]} {
  lassign [lindex $pending 0] net above from
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $group $name]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} continue
    if {[$master isBlock]} {
      dict set group $name macro
      continue
    }
    set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      switch -- $above {
        audio   { dict set group $name audio }
        none    { dict set group $name free_register }
        open    { dict set group $name free_register }
        default { dict set group $name gated_register }
      }
      continue
    }

    # gates and buffers pass the clock on
    if {$above eq "audio" || [$master getName] eq "sg13g2_mux2_2"} {
      dict set group $name audio
      set below audio
    } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
      set kind [gate_kind $name $from]
      if {$kind eq "fine"} {
        dict set group $name [expr {$above in {none open} ? "free_gate" : "gated_gate"}]
        set below [expr {$above eq "unit" ? "unit" : "fine"}]
      } else {
        dict set group $name unit_gate
        set below $kind
      }
    } else {
      if {$above eq "none" && ($name in $trunk_names || [string match clock_tap_* $name])} {
        dict set group $name trunk
      } elseif {$above in {none open}} {
        dict set group $name free_tree
      } else {
        dict set group $name gated_tree
      }
      set below $above
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $below [dict get $group $name]]
      }
    }
  }
}

# ============================================================================
# Instance table
# ============================================================================
set rows {
  trunk          "Hub, branches and taps"
  unit_gate      "Unit and open gates"
  free_tree      "Leaf trees, open clock"
  gated_tree     "Leaf trees, gated clock"
  free_gate      "Fine gates, open clock"
  gated_gate     "Fine gates, gated clock"
  free_register  "Registers, open clock"
  gated_register "Registers, gated clock"
  audio          "Audio clock tree and registers"
  logic          "Logic and other cells"
  macro          "Macros"
}
foreach {key label} $rows {
  dict set cells $key 0
  dict set power $key 0.0
}

set table [open $::env(POWER_TABLE)]
set header [split [gets $table] \t]
if {[lrange $header 0 1] ne {instance cell} || [lindex $header end] ne "total_w"} {
  puts "POWER GROUPS FAIL: unexpected header: $header"
  exit 1
}
set total 0.0
set lines 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields end]]} {
    puts "POWER GROUPS FAIL: unparsed line: $line"
    exit 1
  }
  set name [lindex $fields 0]
  if {[dict exists $group $name]} {
    set key [dict get $group $name]
  } elseif {[string match RM_* [lindex $fields 1]]} {
    set key macro
  } else {
    set key logic
  }
  dict incr cells $key
  dict set power $key [expr {[dict get $power $key] + [lindex $fields end] * 1e3}]
  set total [expr {$total + [lindex $fields end] * 1e3}]
  incr lines
}
close $table
if {$lines == 0} {
  puts "POWER GROUPS FAIL: empty instance table"
  exit 1
}

puts [format "%-34s %8s %11s" Group Cells "Power (mW)"]
foreach {key label} $rows {
  puts [format "%-34s %8d %11.3f" $label [dict get $cells $key] [dict get $power $key]]
}
puts [format "%-34s %8d %11.3f" Total $lines $total]
puts "POWER GROUPS PASS: $lines instances grouped"
