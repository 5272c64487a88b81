# ============================================================================
# scan_fault.tcl : stitched copy with a broken scan chain or reset bypass
# ============================================================================
# Run as: CHECK_DB=db.odb FAULT_DB=copy.odb SCAN_FAULT=swap|break|bypass openroad -exit scan_fault.tcl
# A swap exchanges two neighbours on chain 3, so the chain keeps its length
# and only the flop states show it. A break bypasses one flop of chain 3.
# A bypass fault holds the core reset synchronizer's test multiplexer on the
# synchronizer, so a zero shifted through it resets the core.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc scan_input {inst} { return [[$inst findITerm SCD] getNet] }
proc scan_output {inst} { return [[$inst findITerm Q] getNet] }

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Three neighbours on chain 3 from its 100th flop, joined directly
proc neighbours {} {
  set names {}
  set stream [open [file join [file dirname $::env(CHECK_DB)] scan_chains.txt]]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] == 3} { lappend names [lindex [split $line] 1] }
  }
  close $stream
  for {set position 100} {$position < [llength $names] - 2} {incr position} {
    set trio [lmap name [lrange $names $position [expr {$position + 2}]] { $::block findInst $name }]
    if {"NULL" in $trio} { error "scan_fault: chain 3 flop not found" }
    lassign $trio a b c
    if {[scan_input $b] eq [scan_output $a] && [scan_input $c] eq [scan_output $b]} {
      return [list $position {*}$trio]
    }
  }
  error "scan_fault: no directly joined neighbours on chain 3"
}

switch $::env(SCAN_FAULT) {
  swap {
    lassign [neighbours] position a b c
    move_pin $b SCD [scan_input $a]
    move_pin $a SCD [scan_output $b]
    move_pin $c SCD [scan_output $a]
    puts "chain 3 positions $position and [expr {$position + 1}] swapped: [$a getName], [$b getName]"
  }
  break {
    lassign [neighbours] position a b c
    move_pin $c SCD [scan_output $a]
    puts "chain 3 position [expr {$position + 1}] bypassed: [$b getName]"
  }
  bypass {
    set stage2 [$block findNet core_reset_sync.stage2]
    if {$stage2 eq "NULL"} { error "scan_fault: no net core_reset_sync.stage2" }
    set mux ""
    foreach iterm [$stage2 getITerms] {
      if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
        set mux [$iterm getInst]
      }
    }
    if {$mux eq ""} { error "scan_fault: no test multiplexer after core_reset_sync.stage2" }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
    $tie setLocation {*}[$mux getLocation]
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block scan_fault_low]
    [$tie findITerm L_LO] connect $low
    move_pin $mux S $low
    puts "[$mux getName] held on core_reset_sync.stage2"
  }
  default { error "scan_fault: SCAN_FAULT must be swap, break or bypass" }
}
write_db $::env(FAULT_DB)
