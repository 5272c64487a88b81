# ============================================================================
# picture.tcl : layout picture of a stage database
# ============================================================================
# PICTURE_DB names the database, the placed one by default.
set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$::env(FLOW_DIR)/8_place.odb"}]
read_db $database
save_image -resolution 2.0 $::env(PICTURE)
