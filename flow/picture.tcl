# ============================================================================
# picture.tcl : layout pictures of a stage database
# ============================================================================
# PICTURE_DB names the database (the placed one by default), and with
# HEATMAP set the routing congestion of a fresh global route is drawn over it.
set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$::env(FLOW_DIR)/8_place.odb"}]
read_db $database

if {[info exists ::env(HEATMAP)]} {
  source $::env(FLOW_SCRIPTS)/route_layers.tcl
  global_route -allow_congestion
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Instances/*" visible false
}
save_image -resolution 2.0 $::env(PICTURE)
