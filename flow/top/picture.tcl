# ==============================================================================
# picture.tcl
# Layout picture of a saved stage
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

set options {}
if {!$::env(PICTURE_SUPPLY)} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
foreach layer $::env(PICTURE_HIDE) {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
