# ============================================================================
# pins.tcl : port placement on the top edge and the notch
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 2_scan

set block [ord::get_db_block]

# Corners of the die outline, in micrometres
proc die_corners {} {
  set points [[$::block getDieAreaPolygon] getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]]
  }
  return $corners
}

proc macro_edge {name side} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "pins: no macro $name" }
  return [ord::dbu_to_microns [[$inst getBBox] $side]]
}

# Ports of one group in name order, bus bits by index
proc ports_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend found [list $index $name]
  }
  if {![llength $found]} { error "pins: no port matches $pattern" }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# ============================================================================
# Top edge
# ============================================================================
# The controller sits above the block, so the configuration, clock, reset and
# test ports enter through the portal between weight1 and weight2 on Metal4,
# two tracks apart, with core_clk in the middle.
set top_ports [concat \
  [ports_matching scan_in*] \
  [ports_matching test_mode] \
  [ports_matching scan_en] \
  [ports_matching cfg_req_valid] \
  [ports_matching cfg_req_first] \
  [ports_matching cfg_req_ready] \
  [ports_matching cfg_req_data*] \
  [ports_matching core_rst_n] \
  [ports_matching core_clk] \
  [ports_matching cfg_rsp_valid] \
  [ports_matching cfg_rsp_ready] \
  [ports_matching cfg_rsp_first] \
  [ports_matching cfg_rsp_data*] \
  [ports_matching scan_out*]]

set die_top       [ord::dbu_to_microns [[$block getDieArea] yMax]]
set portal_left   [macro_edge weight1.macro xMax]
set portal_right  [macro_edge weight2.macro xMin]
set top_pitch     0.96
set top_span      [expr {([llength $top_ports] - 1) * $top_pitch}]
set top_first     [expr {0.48 * round(($portal_left + $portal_right - $top_span) / 2 / 0.48)}]

set x $top_first
foreach port $top_ports {
  place_pin -pin_name $port -layer Metal4 -location [list $x [expr {$die_top - 0.5}]] \
    -pin_size {0.2 1.0}
  set x [expr {$x + $top_pitch}]
}

# ============================================================================
# Notch edge
# ============================================================================
# The converter block sits in the notch, so the sample ports face it on the
# lower arm's right edge above weight4, on Metal3 at two tracks. audio_clk
# takes the first free Metal5 track above a rail, clear of the reserved
# tracks.
set notch_ports [concat \
  [lreverse [ports_matching pcm_out_data*]] \
  [ports_matching pcm_out_valid] \
  [ports_matching audio_rst_n] \
  [ports_matching pcm_in_valid] \
  [ports_matching pcm_in_data*]]

# The notch's inner vertical edge rises from the one bottom corner right of
# the origin.
set notch_edge 0
foreach corner [die_corners] {
  lassign $corner x y
  if {$y == 0 && $x > $notch_edge} { set notch_edge $x }
}
set side_pitch  0.84
set side_first  235.62

set y $side_first
foreach port $notch_ports {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$notch_edge - 0.5}] $y] \
    -pin_size {1.0 0.2}
  set y [expr {$y + $side_pitch}]
}

set audio_clock_rail 249.48
place_pin -pin_name audio_clk -layer Metal5 \
  -location [list [expr {$notch_edge - 0.5}] [expr {$audio_clock_rail + 0.84}]] -pin_size {1.0 0.2}

# Every port must be placed by now.
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no place" }
}

save_stage 3_pins
