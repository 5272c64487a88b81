# ============================================================================
# floorplan.tcl : L outline, rows, tracks and macro placement
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl

read_verilog $flow_dir/synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)
wire_estimates

# ABC buffers
# Synthesis buffers for its own load model, and the placer's repair does
# better from the bare netlist. No clock tree exists yet, so every buffer can go.
remove_buffers

# ============================================================================
# Outline
# ============================================================================
# Sizes are micrometres on the 0.48 site and 3.78 row grid.
#   die            5896 sites x 277 rows                   = 2830.08 x 1047.06
#   lower arm      full height, 4230 sites                  = 2030.40 wide
#   notch          lower right, 1666 sites x 106 rows       =  799.68 x 400.68
#   core inset     8 sites at the sides, one row top and bottom
# A row is nine Metal5 tracks, and the core starts one row up, so every rail
# lies on a Metal5 track.
set die_width    2830.08
set die_height   1047.06
set arm_width    2030.40
set notch_height 400.68
set inset_x      3.84
set inset_y      3.78

set die_outline [list \
  0          0 \
  $arm_width 0 \
  $arm_width $notch_height \
  $die_width $notch_height \
  $die_width $die_height \
  0          $die_height]

set core_left   $inset_x
set core_right  [expr {$die_width - $inset_x}]
set core_bottom $inset_y
set core_top    [expr {$die_height - $inset_y}]
set arm_right   [expr {$arm_width - $inset_x}]
set notch_top   [expr {$notch_height + $inset_y}]
set core_outline [list \
  $core_left  $core_bottom \
  $arm_right  $core_bottom \
  $arm_right  $notch_top \
  $core_right $notch_top \
  $core_right $core_top \
  $core_left  $core_top]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site CoreSite

# ============================================================================
# Tracks
# ============================================================================
# Tracks on the cells' grid: 0.48 across vertical layers, 0.42 along
# horizontal ones, both from the die origin.
make_tracks Metal1    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal2    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal3    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal4    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal5    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ============================================================================
# Macros
# ============================================================================
# Every macro stands on an edge of the core with its pins facing the one
# band of logic between the macro rows. Each bank pairs weight k on the top
# edge with weight k+3 below it.
#   top edge       history, weight0, weight1, portal, weight2 (R0, pins down)
#   lower arm      weight3, state, weight4 on its bottom edge (MX, pins up)
#   notch          weight5 on the notch's top edge (MX, pins up)
# Macro edges stand half a row off the 3.78 lattice, so no strap of a macro
# grid straddles one. The first macro of a row stands three sites in from
# the core's edge.
set block [ord::get_db_block]
set macro_gap    10.0
set portal_width 96.0
set edge_offset  1.44
set row_half     1.89

proc macro_named {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}

proc width_of {name} {
  return [ord::dbu_to_microns [[[macro_named $name] getMaster] getWidth]]
}

proc height_of {name} {
  return [ord::dbu_to_microns [[[macro_named $name] getMaster] getHeight]]
}

proc put_macro {name x y orient} {
  # The lower-left corner of the placed box lands on the given point in any
  # orientation.
  set inst [macro_named $name]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  set dx [expr {[ord::microns_to_dbu $x] - [$box xMin]}]
  set dy [expr {[ord::microns_to_dbu $y] - [$box yMin]}]
  lassign [$inst getLocation] location_x location_y
  $inst setLocation [expr {$location_x + $dx}] [expr {$location_y + $dy}]
  $inst setPlacementStatus FIRM
}

# Top edge, left to right
set top_y [expr {$core_top - $row_half}]
set x [expr {$core_left + $edge_offset}]
foreach name {history weight0 weight1 portal weight2} {
  if {$name eq "portal"} {
    set portal_left $x
    set x [expr {$x + $portal_width}]
    set portal_right $x
    continue
  }
  put_macro $name $x [expr {$top_y - [height_of $name]}] R0
  set x [expr {$x + [width_of $name] + ($name in {history weight0} ? $macro_gap : 0)}]
}

# A macro whose inner edge lies less than 0.5 inside a row boundary has that
# row's rail next to it (M1.b), so it moves towards its core edge until the
# inner edge stands half a row off the lattice (history and state).
proc clear_of_rails {name} {
  set inst [macro_named $name]
  set box  [$inst getBBox]
  set low  [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  set row  3.78
  if {[$inst getOrient] eq "R0"} {
    set below [expr {floor($low / $row + 1e-9) * $row}]
    if {$low - $below >= 0.5} return
    set shift [expr {$below + $row / 2 - $low}]
  } else {
    set above [expr {ceil($high / $row - 1e-9) * $row}]
    if {$above - $high >= 0.5} return
    set shift [expr {$above - $row / 2 - $high}]
  }
  put_macro $name [ord::dbu_to_microns [$box xMin]] [expr {$low + $shift}] [$inst getOrient]
}
clear_of_rails history

# Lower arm's bottom edge, left to right
set bottom_y [expr {$core_bottom + $row_half}]
set x [expr {$core_left + $edge_offset}]
foreach name {weight3 state weight4} {
  put_macro $name $x $bottom_y MX
  set x [expr {$x + [width_of $name] + $macro_gap}]
}

clear_of_rails state

# Notch's top edge, near the right end
# A TopMetal1 strap of the grid (3.28 wide, every 100.8 from 20 in from the
# core's edge) that straddles a macro edge gets the via arrays of both grids
# there, which broke TV1.a and TV1.b at weight5's left edge. weight5 moves
# left by whole sites until its left edge clears every strap by 0.5.
set weight5_x [expr {$core_right - $edge_offset - [width_of weight5]}]
while {1} {
  set offset [expr {fmod($weight5_x - $core_left - 20.0, 100.8)}]
  if {$offset > 1.64 + 0.5 && $offset < 100.8 - 1.64 - 0.5} break
  set weight5_x [expr {$weight5_x - 0.48}]
}
put_macro weight5 $weight5_x [expr {$notch_top + $row_half}] MX

# ============================================================================
# Keep-outs
# ============================================================================
# Rows stop one site short of the macros, because a Metal1 rail that runs
# up to a macro breaks M1.b against the macro's own Metal1. Placement blockages
# keep two rows above and below every macro and ten sites beside it free of
# cells, for pin access and the capture registers' first wiring.
cut_rows -halo_width_x 0.48 -halo_width_y 0 -row_min_width 9.6

set keep_out_x 4.8
set keep_out_y 7.56
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  lappend macro_boxes [list $x1 $y1 $x2 $y2]
  create_blockage -region [list \
    [expr {max($core_left, $x1 - $keep_out_x)}] [expr {max($core_bottom, $y1 - $keep_out_y)}] \
    [expr {min($core_right, $x2 + $keep_out_x)}] [expr {min($core_top, $y2 + $keep_out_y)}]]
}

# Gaps between macros
# Two macros of one row that face each other across less than the portal's
# width enclose a gap, which holds no cells up to the lower of the two. The
# portal holds none either, because the configuration pins' wires take its
# tracks.
set gaps 0
foreach left $macro_boxes {
  foreach right $macro_boxes {
    lassign $left  lx1 ly1 lx2 ly2
    lassign $right rx1 ry1 rx2 ry2
    set width [expr {$rx1 - $lx2}]
    if {$width <= 0 || $width > $portal_width + 0.01} continue
    if {$ly2 <= $ry1 || $ry2 <= $ly1} continue
    create_blockage -region [list $lx2 [expr {max($ly1, $ry1)}] $rx1 [expr {min($ly2, $ry2)}]]
    incr gaps
  }
}
puts "gaps between macros: $gaps"

# Slivers
# A space narrower than 20 um between a macro and the core's edge holds no
# cells. The edges are the core outline's segments.
set sliver_limit 20.0
set slivers 0
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  # Left and right: the core's vertical edges at the macro's height
  if {$x1 - $core_left > 0 && $x1 - $core_left < $sliver_limit} {
    create_blockage -region [list $core_left $y1 $x1 $y2]
    incr slivers
  }
  set right_edge [expr {$y1 < $notch_top ? $arm_right : $core_right}]
  if {$right_edge - $x2 > 0 && $right_edge - $x2 < $sliver_limit} {
    create_blockage -region [list $x2 $y1 $right_edge $y2]
    incr slivers
  }
  # Top and bottom: the core's horizontal edges under the macro's width
  set bottom_edge [expr {$x1 >= $arm_right ? $notch_top : $core_bottom}]
  if {$y1 - $bottom_edge > 0 && $y1 - $bottom_edge < $sliver_limit} {
    create_blockage -region [list $x1 $bottom_edge $x2 $y1]
    incr slivers
  }
  if {$core_top - $y2 > 0 && $core_top - $y2 < $sliver_limit} {
    create_blockage -region [list $x1 $y2 $x2 $core_top]
    incr slivers
  }
}
puts "slivers: $slivers"

# A padded cell at the end of a row would have no site beside it, so the
# first and last site of every row stay empty. Ends on one vertical line
# share one blockage.
set site_width 0.48
set row_ends {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  dict lappend row_ends "left [$box xMin]"  [list [$box yMin] [$box yMax]]
  dict lappend row_ends "right [$box xMax]" [list [$box yMin] [$box yMax]]
}
dict for {end spans} $row_ends {
  lassign $end side x
  set x [ord::dbu_to_microns $x]
  set x1 [expr {$side eq "left" ? $x : $x - $site_width}]
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $runs] && [lindex $span 0] <= [lindex $runs end 1]} {
      lset runs end 1 [expr {max([lindex $runs end 1], [lindex $span 1])}]
    } else {
      lappend runs $span
    }
  }
  foreach run $runs {
    create_blockage -region [list $x1 [ord::dbu_to_microns [lindex $run 0]] \
      [expr {$x1 + $site_width}] [ord::dbu_to_microns [lindex $run 1]]]
  }
}

save_stage 1_floorplan
