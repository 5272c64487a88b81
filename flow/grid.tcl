# ============================================================================
# grid.tcl : power grid and reserved Metal5 tracks
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/tracks.tcl
load_stage 3_pins

set block [ord::get_db_block]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================
# Rails on Metal1 and the block's supply pins on TopMetal1 straps, VDD and
# VSS 50.4 apart. Each crossing of a rail and a strap of its net gets a via
# stack up to TopMetal1.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.28 -spacing 47.12 \
  -pitch 100.8 -offset 20.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ============================================================================
# Macro grids
# ============================================================================
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 and block Metal1 to
# Metal4, so Metal5 straps cross their pins on the rails' lattice: VSS on
# odd and VDD on even multiples of 3.78. A macro row's grid starts on the
# first lattice line whose strap lies wholly on the macros, with that line's
# net. The halo is zero because the rows run up to the macros.
set strap_width 0.62
set row_height  3.78
set strap_pitch [expr {2 * $row_height}]
set strap_gap   [expr {$row_height - $strap_width}]

proc macro_start {inst} {
  set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
  set line [expr {int(ceil(($y + $::strap_width / 2) / $::row_height - 1e-9))}]
  set offset [expr {$line * $::row_height - $y}]
  return [list [format %.3f $offset] [expr {$line % 2 ? "GROUND" : "POWER"}]]
}

set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict lappend macro_rows [macro_start $inst] [$inst getName]
}

set grid_number 0
dict for {start names} $macro_rows {
  lassign $start offset first_net
  set grid macro_grid_$grid_number
  define_pdn_grid -name $grid -macro -instances $names -grid_over_boundary -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -spacing $strap_gap \
    -pitch $strap_pitch -offset $offset -starts_with $first_net
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  incr grid_number
}

# Trimming would shorten the macro straps to their last via and open wider
# gaps at the macro edges.
pdngen -skip_trim

# ============================================================================
# Rail straps
# ============================================================================
# Every Metal1 rail gets a Metal5 strap of its own net right above it, as
# wide as the TopVia1 pad, so its via stacks lie inside the strap. pdngen
# does not stack two parallel layers, so the straps are drawn here along
# each followpin.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set half_strap [expr {[ord::microns_to_dbu $strap_width] / 2}]
set rail_straps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal1} continue
      lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set straps [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    lassign $rail x1 y1 x2 y2
    set centre [expr {($y1 + $y2) / 2}]
    odb::dbSBox_create $straps $metal5 $x1 [expr {$centre - $half_strap}] \
      $x2 [expr {$centre + $half_strap}] STRIPE
    incr rail_straps
  }
}
puts "rail straps: $rail_straps"

# Rows end on the site grid and macros do not, and pdngen's via pads can
# stick out past a macro edge. So a strap can stop short of the next strap
# on its line, or end a little before its neighbours. Breaks under 2 um are
# closed and ends are pulled out flush with the neighbouring lines or the
# core's vertical edges, or the wider gap would reserve a track that runs
# into a strap end.
set lines {}
foreach net_name {VDD VSS} {
  foreach strap [metal5_straps_of [$block findNet $net_name]] {
    lassign $strap x1 y1 x2 y2
    dict lappend lines [expr {($y1 + $y2) / 2}] [list $x1 $x2]
  }
}
set reach_limit [ord::microns_to_dbu 2.0]
set lattice     [ord::microns_to_dbu $row_height]
set core        [$block getCoreArea]
set core_edges  [list [$core xMin] [$core xMax]]
foreach row [$block getRows] {
  lappend core_edges [[$row getBBox] xMin] [[$row getBBox] xMax]
}
set core_edges [lsort -integer -unique $core_edges]
set added {}
dict for {centre pieces} $lines {
  set merged [merged_spans $pieces]
  set neighbours {}
  foreach side [list [expr {$centre - $lattice}] [expr {$centre + $lattice}]] {
    if {[dict exists $lines $side]} { lappend neighbours {*}[merged_spans [dict get $lines $side]] }
  }
  foreach span $merged next [lrange $merged 1 end] {
    lassign $span x1 x2
    if {$next ne "" && [lindex $next 0] - $x2 < $reach_limit} {
      lappend added [list $centre $x2 [lindex $next 0]]
    }
    foreach edge $core_edges {
      if {$edge > $x2 && $edge - $x2 < $reach_limit} { lappend added [list $centre $x2 $edge] }
      if {$edge < $x1 && $x1 - $edge < $reach_limit} { lappend added [list $centre $edge $x1] }
    }
    foreach other $neighbours {
      lassign $other left right
      if {$left <= $x2 && $right > $x2 && $right - $x2 < $reach_limit} {
        lappend added [list $centre $x2 $right]
      }
      if {$right >= $x1 && $left < $x1 && $x1 - $left < $reach_limit} {
        lappend added [list $centre $left $x1]
      }
    }
  }
}

set closed 0
set nets_by_parity [list [$block findNet VDD] [$block findNet VSS]]
set extensions [dict create]
foreach piece $added {
  lassign $piece centre x1 x2
  if {$x2 <= $x1} continue
  set net [lindex $nets_by_parity [expr {($centre / $lattice) % 2}]]
  if {![dict exists $extensions $net]} { dict set extensions $net [odb::dbSWire_create $net ROUTED] }
  odb::dbSBox_create [dict get $extensions $net] $metal5 $x1 [expr {$centre - $half_strap}] \
    $x2 [expr {$centre + $half_strap}] STRIPE
  incr closed
}
puts "strap breaks closed: $closed"

# Every Metal5 strap must lie on the lattice with its own net.
set lattice [ord::microns_to_dbu $row_height]
set misplaced 0
foreach net_name {VDD VSS} {
  set parity [expr {$net_name eq "VDD" ? 0 : 1}]
  foreach strap [metal5_straps_of [$block findNet $net_name]] {
    lassign $strap x1 y1 x2 y2
    set centre [expr {($y1 + $y2) / 2}]
    if {$centre % $lattice || ($centre / $lattice) % 2 != $parity} {
      puts "off the lattice: $net_name $strap"
      incr misplaced
    }
  }
}
if {$misplaced} { error "grid: $misplaced Metal5 straps off the rail lattice" }

# ============================================================================
# Reserved tracks
# ============================================================================
# Every fourth Metal5 track between two straps belongs to the chip's trim and
# sensor lines. Routing obstructions of minimum width on those tracks keep
# the router off them and its wires at Metal5 spacing.
set reserved [reserved_tracks $block]
foreach box $reserved {
  lassign $box x1 y1 x2 y2
  odb::dbObstruction_create $block $metal5 $x1 $y1 $x2 $y2
}
puts "reserved track obstructions: [llength $reserved]"

save_stage 4_grid
