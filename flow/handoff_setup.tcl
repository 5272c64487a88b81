# ============================================================================
# handoff_setup.tcl : parasitics for the hand-off views
# ============================================================================
set top     $::env(DESIGN_TOP)
set out_dir $::env(HANDOFF_DIR)

# The views take the extracted SPEF of each corner. HANDOFF_PARASITICS=placement
# takes wire estimates instead, to try the scripts on a database that is not
# routed yet, and the read-back check fails a hand-off made that way.
proc handoff_parasitics {view corners} {
  set source [expr {[info exists ::env(HANDOFF_PARASITICS)] ? $::env(HANDOFF_PARASITICS) : "spef"}]
  if {$source eq "spef"} {
    foreach corner $corners {
      set spef $::out_dir/${::top}_$corner.spef
      if {![file exists $spef]} { error "handoff: no SPEF $spef" }
      if {[llength $corners] > 1} {
        read_spef -corner $corner $spef
      } else {
        read_spef $spef
      }
    }
  } elseif {$source eq "placement"} {
    if {[info commands wire_estimates] ne ""} {
      wire_estimates
    } else {
      set_wire_rc -signal -layer Metal3
      set_wire_rc -clock -layer Metal4
    }
    estimate_parasitics -placement
  } else {
    error "handoff: HANDOFF_PARASITICS must be spef or placement, not $source"
  }
  set record [open $::out_dir/parasitics.txt a]
  puts $record "$view $source"
  close $record
}
