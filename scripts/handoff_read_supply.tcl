# ============================================================================
# handoff_read_supply.tcl : netlist with supplies read back in OpenROAD
# ============================================================================
set top   $::env(DESIGN_TOP)
set views $::env(HANDOFF_DIR)
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# The supply pins of the cells are in their LEF views only.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }

# The Liberty views declare the supplies as pg_pin, which the Verilog reader
# does not take for ports, so its warnings on them are held back and the
# supply connections are counted in the text.
suppress_message STA 201

set netlist ${top}_pwr.v
if {[catch { read_verilog $views/$netlist; link_design $top } message]} {
  puts [format "%-14s %s  %s" "netlist pwr" FAIL "$netlist: $message"]
  exit 1
}
set block [ord::get_db_block]
set supplies [lsort [lmap name {VDD VSS} { expr {[$block findBTerm $name] ne "NULL" ? $name : [continue]} }]]
set file [open $views/$netlist]
set text [read $file]
close $file
set instances [llength [$block getInsts]]
set unconnected 0
foreach net {VDD VSS} {
  set connections [regexp -all "\\(\\s*$net\\s*\\)" $text]
  if {$connections < $instances} { incr unconnected [expr {$instances - $connections}] }
}
if {$supplies ne {VDD VSS} || $unconnected} {
  puts [format "%-14s %s  %s" "netlist pwr" FAIL "$netlist: supply ports [join $supplies {, }], $unconnected supply connections missing"]
  exit 1
}
puts [format "%-14s %s  %s" "netlist pwr" PASS \
  "$netlist: $instances instances, supply ports VDD and VSS, every instance on both"]
