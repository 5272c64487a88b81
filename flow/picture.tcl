# ============================================================================
# picture.tcl : placement picture of the placed database
# ============================================================================
read_db $::env(FLOW_DIR)/8_place.odb
save_image -resolution 2.0 $::env(PICTURE)
