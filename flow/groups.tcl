# ============================================================================
# groups.tcl : compact groups of nearby cells
# ============================================================================

# Items as {x y object}, in DBU, split at the median of the longer side until
# no group has more than size members or spans more than span micrometres
# (half perimeter).
proc compact_groups {loads size {span 1e9}} {
  if {[llength $loads] < 2} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && [ord::dbu_to_microns [expr {$width + $height}]] <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [compact_groups [lrange $sorted 0 $half-1] $size $span] \
    [compact_groups [lrange $sorted $half end] $size $span]]
}

proc centre {group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  return [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
    [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
}

# Items as {x y object load}, with x and y in DBU and the load in fF, split
# at the median of the longer side until every group's pin load plus its
# wire, wire_base fF and wire_per_um fF for each micrometre of half
# perimeter, is at most limit fF.
proc load_groups {loads limit wire_base wire_per_um} {
  if {[llength $loads] < 2} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set total [expr {$wire_base + $wire_per_um * [ord::dbu_to_microns [expr {$width + $height}]]}]
  foreach load $loads { set total [expr {$total + [lindex $load 3]}] }
  if {$total <= $limit} { return [list $loads] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 $half-1] $limit $wire_base $wire_per_um] \
    [load_groups [lrange $sorted $half end] $limit $wire_base $wire_per_um]]
}
