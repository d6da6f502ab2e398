# ==============================================================================
# congestion.tcl
# Congestion map of the globally routed slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The viewer cannot read the router's database, so the map comes from a route
# of its own on the same placement, layers and adjustment, without timing.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::fit
save_image -area $area -width 1000 $out/reports/8_congestion.png

gui::set_display_controls "Heat Maps/Routing Congestion" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1000 $out/reports/8_placement.png
exit
