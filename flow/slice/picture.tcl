# ==============================================================================
# picture.tcl
# Placement pictures of the slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.05 $out/reports/6_placement.png

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
save_image -resolution 0.05 $out/reports/6_grid.png
