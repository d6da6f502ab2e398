# ==============================================================================
# routed_picture.tcl
# Picture of the routed slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 0.05 $::env(PICTURE)
