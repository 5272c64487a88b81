# ============================================================================
# picture.tcl : layout picture of a stage database
# ============================================================================
# PICTURE_DB names the database, the placed one by default. PICTURE_AREA
# (x1 y1 x2 y2 in um) draws only that window, at 10 nm a pixel.
set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$::env(FLOW_DIR)/8_place.odb"}]
read_db $database
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -area $::env(PICTURE_AREA) -resolution 0.01 $::env(PICTURE)
} else {
  save_image -resolution 2.0 $::env(PICTURE)
}
