# ============================================================================
# handoff_read_abstract.tcl : abstract LEF and Liberty models read back
# ============================================================================
set top     $::env(DESIGN_TOP)
set views   $::env(HANDOFF_DIR)
set work    $::env(CHECK_WORK)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow fast}

proc result {view verdict text} {
  puts [format "%-14s %s  %s" $view $verdict $text]
}

# Port bits of the netlist, {name direction}
set ports {}
set list [open $work/ports.txt]
foreach line [split [string trim [read $list]] "\n"] {
  lassign $line name direction
  dict set ports $name [string toupper $direction]
}
close $list

# ============================================================================
# Abstract
# ============================================================================
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set lef_read [catch { read_lef $views/$top.lef } message]
set master [[ord::get_db] findMaster $top]

proc lef_problems {} {
  if {$::lef_read} { return [list "read_lef: $::message"] }
  if {$::master eq "NULL"} { return [list "no macro $::top"] }
  set problems {}
  if {[$::master getType] ne "BLOCK"} { lappend problems "class [$::master getType]" }

  set pins {}
  foreach mterm [$::master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort -unique $layers]]
  }
  dict for {name direction} $::ports {
    if {![dict exists $pins $name]} {
      lappend problems "no pin $name"
    } elseif {[lindex [dict get $pins $name] 0] ne $direction} {
      lappend problems "$name is [lindex [dict get $pins $name] 0], the netlist says $direction"
    } elseif {![llength [lindex [dict get $pins $name] 2]]} {
      lappend problems "$name has no shape"
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $pins $supply] || [lindex [dict get $pins $supply] 2] ne "TopMetal1"} {
      lappend problems "$supply not on TopMetal1 alone"
    }
  }
  set extra [expr {[dict size $pins] - [dict size $::ports] - 2}]
  if {$extra} { lappend problems "$extra pins beyond the netlist's ports and the supplies" }

  set covered {}
  foreach box [$::master getObstructions] { dict incr covered [[$box getTechLayer] getName] }
  foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $covered $layer]} { lappend problems "no obstruction on $layer" }
  }
  if {[dict exists $covered TopMetal2]} { lappend problems "obstruction on TopMetal2" }
  return $problems
}

set problems [lef_problems]
if {[llength $problems]} {
  result lef FAIL [join [lrange $problems 0 4] {; }]
} else {
  set size "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]]"
  result lef PASS "$top.lef: block $size um, [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstruction shapes"
}

# ============================================================================
# Liberty models on a chip that holds the block
# ============================================================================
define_corners {*}$corners
set models {}
foreach corner $corners {
  if {[catch { read_liberty -corner $corner $views/${top}_$corner.lib } message]} {
    dict set models $corner "read_liberty: $message"
  } else {
    dict set models $corner ""
  }
}

# The wrapper passes every port straight through to one instance.
set buses {}
set bits_of {}
dict for {name direction} $ports {
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set buses $name [string tolower $direction]
  if {$index ne ""} { dict lappend bits_of $name $index }
}
set wrapper [open $work/chip.v w]
puts $wrapper "module chip ([join [dict keys $buses] {, }]);"
dict for {name direction} $buses {
  if {[dict exists $bits_of $name]} {
    set bits [lsort -integer [dict get $bits_of $name]]
    puts $wrapper "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
  } else {
    puts $wrapper "  $direction $name;"
  }
}
set connections [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }]
puts $wrapper "  $top block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

if {$lef_read || $master eq "NULL"} {
  foreach corner $corners {
    if {[dict get $models $corner] eq ""} { dict set models $corner "no abstract to link against" }
  }
} else {
  read_verilog $work/chip.v
  link_design chip
  create_clock -name core_clk  -period 8.68   [get_ports core_clk]
  create_clock -name audio_clk -period 488.28 [get_ports audio_clk]
  set_clock_groups -asynchronous -group core_clk -group audio_clk
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk audio_clk}} continue
    set clock [expr {[string match pcm_* $name] || $name eq "audio_rst_n" ? "audio_clk" : "core_clk"}]
    set_input_delay 0 -clock $clock $port
  }
  foreach port [all_outputs] {
    set clock [expr {[string match pcm_* [get_full_name $port]] ? "audio_clk" : "core_clk"}]
    set_output_delay 0 -clock $clock $port
  }
}

foreach corner $corners {
  set problem [dict get $models $corner]
  if {$problem eq ""} {
    set paths [find_timing_paths -corner $corner -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    set min_paths [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 -endpoint_path_count 1]
    set linked 0
    foreach pin [get_pins -quiet block/*] {
      if {[get_full_name $pin] ni {block/VDD block/VSS}} { incr linked }
    }
    if {$linked != [dict size $ports]} {
      set problem "$linked of [dict size $ports] ports reach the model"
    } elseif {![llength $paths] || ![llength $min_paths]} {
      set problem "no timed path through the model"
    } else {
      result "liberty $corner" PASS "${top}_$corner.lib: [llength $paths] setup and [llength $min_paths] hold endpoints on a chip around the block"
      continue
    }
  }
  result "liberty $corner" FAIL $problem
}
