# ============================================================================
# macro_output_load.tcl : SRAM output loads against their limits
# ============================================================================
# Run as: CHECK_DB=... SPEF=... [LOAD_MARGIN=15] openroad -exit scripts/macro_output_load.tcl
# Lists the ten SRAM output pins with the highest load at the slow corner,
# from the extracted parasitics, and fails when any pin has less headroom
# than LOAD_MARGIN percent of its limit.
foreach name {CHECK_DB SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "MACRO LOAD FAIL: no $name"
    exit 1
  }
}
set margin [expr {[info exists ::env(LOAD_MARGIN)] ? $::env(LOAD_MARGIN) : 15}]
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set limits {}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  set path $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty $path
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {bus\(A_DOUT\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
    puts "MACRO LOAD FAIL: no A_DOUT capacitance limit in $path"
    exit 1
  }
  dict set limits $macro [expr {$limit * 1000.0}]
}
read_db $::env(CHECK_DB)
if {[catch { read_spef $::env(SPEF) } message]} {
  puts "MACRO LOAD FAIL: parasitics not read: $message"
  exit 1
}

# Load of each driven output pin: pin capacitance of the loads and the
# extracted wire, as the timer sums them
set scene [sta::cmd_scene]
set rows {}
set unread 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $limits $master]} {
    puts "MACRO LOAD FAIL: no limit for $master"
    exit 1
  }
  foreach pin [get_pins -quiet [$inst getName]/A_DOUT*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[catch { expr {[$net capacitance $scene max] * 1e15} } load]} {
      incr unread
      continue
    }
    lappend rows [list [get_full_name $pin] $load [dict get $limits $master]]
  }
}
if {!$unread && ![llength $rows]} {
  puts "MACRO LOAD FAIL: no SRAM output pin found"
  exit 1
}

puts [format "%-32s %10s %10s %9s" pin "load (fF)" "limit (fF)" headroom]
set short 0
set index 0
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row name load limit
  set headroom [expr {100.0 * ($limit - $load) / $limit}]
  if {$headroom < $margin} { incr short }
  if {[incr index] <= 10} {
    puts [format "%-32s %10.2f %10.2f %8.1f%%" $name $load $limit $headroom]
  }
}
puts "pins: [llength $rows], below the $margin% headroom: $short, unread: $unread"
if {$short || $unread} {
  puts "MACRO LOAD FAIL"
  exit 1
}
puts "MACRO LOAD PASS"
