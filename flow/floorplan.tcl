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

# Start utilization counts this netlist, before scan and repair.
set start_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set start_area [expr {$start_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set area_file [open $flow_dir/start_area.txt w]
puts $area_file [format "%.1f" $start_area]
close $area_file

# ============================================================================
# Outline
# ============================================================================
# All sizes are micrometres on the 0.48 site and 3.78 row grid.
#   weight strip   3 x 784.48 + 96 (portal) + 40          = 2489.44
#   die width      strip + 2 x 5.2 clearance              = 2499.84 (5208 sites)
#   die height     317 rows                               = 1198.26
#   upper arm      full width, 185 rows                   =  699.30 high
#   lower arm      2708 sites wide, 132 rows              = 1299.84 x 498.96
#   notch          lower right, for the converter block   = 1200.00 x 498.96
#   core inset     8 sites at the sides, one row top and bottom
# A row is nine Metal5 tracks, and the core starts one row up, so every rail
# lies on a Metal5 track.
set die_width    2499.84
set die_height   1198.26
set arm_width    1299.84
set notch_height 498.96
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
# Strip A runs along the top edge with its pins down, strip B faces it across
# the lane channel with its pins up, and the gaps of the two strips line up.
# The first gap of each strip (96) is a portal, the second (40) a slot.
set weight_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set state_master   RM_IHPSG13_1P_256x32_c2_bm_bist
set history_master RM_IHPSG13_1P_256x16_c2_bm_bist
set weight_width   784.48
set weight_height  191.34
set channel_height 305.12
set portal_width   96.0
set slot_width     40.0

# Strip A stands half a row below the core's top edge. With both macro edges
# off the 3.78 lattice, no strap of a macro grid straddles a macro edge.
set strip_left   5.28
set strip_a_y    [expr {$core_top - 1.89 - $weight_height}]
set strip_b_y    [expr {$strip_a_y - $channel_height - $weight_height}]
set column_x [list \
  $strip_left \
  [expr {$strip_left + $weight_width + $portal_width}] \
  [expr {$strip_left + 2 * $weight_width + $portal_width + $slot_width}]]

proc macro_by_master {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  # An MX macro keeps its lower-left corner at the given point.
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  set dx [expr {[ord::microns_to_dbu $x] - [$box xMin]}]
  set dy [expr {[ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setLocation [expr {[lindex [$inst getLocation] 0] + $dx}] [expr {[lindex [$inst getLocation] 1] + $dy}]
  $inst setPlacementStatus FIRM
}

for {set column 0} {$column < 3} {incr column} {
  put_macro [macro_by_master $weight_master "weight$column.*"] \
    [lindex $column_x $column] $strip_a_y R0
  put_macro [macro_by_master $weight_master "weight[expr {$column + 3}].*"] \
    [lindex $column_x $column] $strip_b_y MX
}

# state sits against the lower portal, history to its left, both pins down
# and right under strip B.
set state_width   416.64
set history_width 236.8
set small_height  118.78
set lower_portal_x [expr {$strip_left + $weight_width}]
set state_x   [expr {$lower_portal_x - $state_width}]
set history_x [expr {$state_x - $history_width}]
set small_y   [expr {$strip_b_y - $small_height}]
put_macro [macro_by_master $state_master "state.*"]     $state_x   $small_y R0
put_macro [macro_by_master $history_master "history.*"] $history_x $small_y R0

# ============================================================================
# Keep-outs
# ============================================================================
# Rows run right up to the macros, so that their rails and Metal5 straps
# continue the macro grids' lattice without a wider gap. Placement blockages
# keep two rows above and below every macro and ten sites beside it free of
# cells, for pin access and the capture registers' first wiring.
cut_rows -halo_width_x 0 -halo_width_y 0 -row_min_width 9.6

set keep_out_x 4.8
set keep_out_y 7.56
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $keep_out_x)}] \
    [expr {max($core_bottom, [ord::dbu_to_microns [$box yMin]] - $keep_out_y)}] \
    [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $keep_out_x)}] \
    [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $keep_out_y)}]]
}

# The lower portal carries about 340 nets between the arms on its 200
# Metal2 and 200 Metal4 tracks, so it holds no cells, whose pins would take
# those tracks.
set portal_left  [expr {$strip_left + $weight_width}]
set portal_right [expr {$portal_left + $portal_width}]
create_blockage -region [list $portal_left $strip_b_y $portal_right [expr {$strip_b_y + $weight_height}]]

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
