# ============================================================================
# repair.tcl : port buffers and electrical repair after stitching
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 6_stitch
source $::env(FLOW_SCRIPTS)/groups.tcl

# Port buffers
# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole die, so the
# macros' tied BIST and delay pins get a tie cell of their own nearby.
# The flops without a reset hold RESET_B high through the same tie cell.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */[file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 5.0 $library/$tie
}

# Tie sharing
# repair_tie_fanout gives each of about 6,500 tied pins its own cell. Pins
# whose cells lie within 40 um of each other then share one, up to the
# fanout limit of 8.
set block [ord::get_db_block]
set removed 0
foreach {master pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [$inst getLocation] x y
    lappend ties [list $x $y $inst]
  }
  foreach group [compact_groups $ties 8 40.0] {
    set shared [[[lindex $group 0 2] findITerm $pin] getNet]
    foreach item [lrange $group 1 end] {
      set inst [lindex $item 2]
      set net [[$inst findITerm $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $shared
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "tie cells shared away: $removed"

# Slew, capacitance and fanout
# Wire parasitics come from the placement from here on.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
puts "after repair_design"
report_worst_slack -max -digits 3

# Setup
# Placement must end within 5% of the period, so the worst paths are sized
# here against the placement parasitics. New buffers are left out, because
# chains of them were strung along side paths and then torn apart by
# legalization. Hold waits for the tree.
repair_timing -setup -setup_margin 0.0 -skip_buffering -max_passes 20

save_stage 7_repair
