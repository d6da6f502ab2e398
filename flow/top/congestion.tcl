# ==============================================================================
# congestion.tcl
# Congestion map of the globally routed top
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF_FILE)

# The viewer cannot open the router's database, so the map comes from a
# route of its own on the same placement, layers and capacity, without
# timing.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $final_route_adjustment
global_route -allow_congestion

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set whole [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $whole -width 2000 $::env(PICTURE_DIR)/7_congestion.png

# The west end holds the ring node, counter and resets, the tightest spot.
save_image -area {0 0 70 42} -width 1400 $::env(PICTURE_DIR)/7_congestion_west.png
exit
