# ============================================================================
# clock_skew.tcl : core_clk skew from the arrivals at the sinks
# ============================================================================
# Run as: CHECK_DB=db.odb SIGNOFF_MODE=func openroad -exit clock_skew.tcl,
# with FLOW_DIR, FLOW_SCRIPTS, FLOW_SDC and FLOW_THREADS as for the flow.
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "CLOCK SKEW FAIL: no database (set CHECK_DB)"
  exit 1
}
source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Parasitics
# A routed database is extracted, and a placed one gets wire estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The extraction reaches the timer only through a SPEF.
  write_spef $::env(SKEW_SPEF)
  read_spef $::env(SKEW_SPEF)
  puts "parasitics extracted from the routed wires"
} else {
  wire_estimates
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set clock      core_clk
set limit      0.6
set corners    {slow fast}

# ============================================================================
# Arrivals
# ============================================================================
# The latency of a sink at a corner is taken midway between its early and
# late arrival of the rising edge, so the derates do not count as skew.
# Each path's tag names its corner and clock.
proc arrivals {vertex} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* unclocked *" [$path tag]]} continue
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner name kind]} {
        incr ::unparsed
        if {$::unparsed <= 3} { puts "unread tag: [$path tag]" }
        continue
      }
      if {$name ne $::clock} continue
      if {$kind ne "prop"} { incr ::ideal }
      dict lappend found $corner [expr {[$path arrival] * 1e9}]
    }
    $paths finish
  }
  return [dict map {corner times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

set unparsed 0
set ideal    0
set other    0
set latency  {}
set kinds    {}
foreach pin [all_registers -clock_pins] {
  set master [[$pin instance] cell]
  if {[string match *lgcp* [$master name]]} continue
  set times [arrivals [lindex [$pin vertices] 0]]
  if {![dict size $times]} {
    incr other
    continue
  }
  set name [get_full_name $pin]
  dict set kinds $name [expr {[[[ord::get_db] findMaster [$master name]] isBlock] ? "macro" : "register"}]
  dict for {corner time} $times { dict set latency $corner $name $time }
}

# Every macro must be reached
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
puts "$other register clock pins on other clocks, $macros macros in the block"

# ============================================================================
# Skew
# ============================================================================
set failed 0
set summary {}
foreach corner $corners {
  if {![dict exists $latency $corner]} {
    puts "no $clock arrivals at corner $corner"
    set failed 1
    continue
  }
  set sinks [lsort -real -stride 2 -index 1 [dict get $latency $corner]]
  lassign [lrange $sinks 0 1] earliest early_time
  lassign [lrange $sinks end-1 end] latest late_time
  set skew [expr {$late_time - $early_time}]
  set registers 0
  set macro_times {}
  foreach {name time} $sinks {
    if {[dict get $kinds $name] eq "macro"} { lappend macro_times $time } else { incr registers }
  }
  puts [format "%-5s %5d registers, %d macros, latency %.3f to %.3f ns, skew %.3f ns" \
    $corner $registers [llength $macro_times] $early_time $late_time $skew]
  puts [format "      earliest %s (%.3f), latest %s (%.3f)" $earliest $early_time $latest $late_time]
  if {[llength $macro_times]} {
    puts [format "      macro clocks %.3f to %.3f ns" \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
  if {$skew > $limit || [llength $macro_times] != $macros} { set failed 1 }
  lappend summary [format "%.3f ns at %s" $skew $corner]
}

if {$unparsed || $ideal} {
  puts "CLOCK SKEW FAIL: $unparsed path tags not read, $ideal ideal arrivals"
  exit 1
}
if {$failed} {
  puts "CLOCK SKEW FAIL: [join $summary {, }], limit $limit ns"
  exit 1
}
puts "CLOCK SKEW PASS: [join $summary {, }], limit $limit ns"
