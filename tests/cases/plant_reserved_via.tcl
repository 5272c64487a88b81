# ============================================================================
# plant_reserved_via.tcl : grid copy with a via on a reserved track
# ============================================================================
# Run as: CHECK_DB=grid.odb FAULT_DB=copy.odb openroad -exit plant_reserved_via.tcl
source [file join [file dirname [info script]] .. .. flow tracks.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A Metal4 to Metal5 via of VSS, centred on the reserved track nearest the
# middle of the die, as a careless strap or a stray repair would leave it.
set reserved [reserved_tracks $block]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set nearest [lindex [lsort -integer -index 1 [lmap box $reserved {
  list $box [expr {abs([lindex $box 1] - $middle)}]
}]] 0 0]
lassign $nearest x1 y1 x2 y2
set x [expr {($x1 + $x2) / 2}]
set y [expr {($y1 + $y2) / 2}]

set via [[ord::get_db_tech] findVia Via4_YX]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire $via $x $y STRIPE
puts "planted Via4_YX at ([ord::dbu_to_microns $x] [ord::dbu_to_microns $y])"

write_db $::env(FAULT_DB)
