# ============================================================================
# stitch.tcl : eight scan chains by location
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 5_global

set block  [ord::get_db_block]
set chains 8

# ============================================================================
# Scan flops
# ============================================================================
# A scan flop is any placed cell with the scan data and enable pins.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chains} { error "stitch: only [llength $flops] scan flops" }

# ============================================================================
# Order
# ============================================================================
# The flops are walked in bands of 40 um, left to right and back again, and
# the walk is cut into eight runs of equal length, so every chain stays in
# one part of the die.
set band [ord::microns_to_dbu 40.0]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

set total [llength $walk]
set runs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  lappend runs [lrange $walk $first $last]
}

# A chain must not end on the first stage of a synchronizer, whose output is
# settling in functional mode; such a flop trades places with its neighbour.
proc first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set run [lindex $runs $chain]
  set end [expr {[llength $run] - 1}]
  for {set look $end} {$look > 0 && [first_stage [lindex $run $look]]} {incr look -1} {}
  if {$look != $end} {
    set swapped [lindex $run $look]
    lset run $look [lindex $run $end]
    lset run $end $swapped
    lset runs $chain $run
  }
}

# ============================================================================
# Connections
# ============================================================================
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set enable [port_net scan_en]
set chain_file [open $::flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst [lindex $runs $chain] {
    attach [$inst findITerm SCE] $enable
    attach [$inst findITerm SCD] $previous
    set previous [output_net $inst]
    puts $chain_file "$chain [$inst getName]"
  }

  # The RTL ties scan_out low; the port now takes the last flop's output.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  # Synthesis named the tie net after the port, which it no longer reaches.
  if {$tied ne "NULL" && [$tied getName] eq [$bterm getName]} {
    $tied rename "scan_out_tie_$chain"
  }

  # A tie cell left without loads goes too.
  if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  puts "chain $chain: [llength [lindex $runs $chain]] flops"
}
close $chain_file

save_stage 6_stitch
