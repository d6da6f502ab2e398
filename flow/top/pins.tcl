# ==============================================================================
# pins.tcl
# Places the ports written by the pin script
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out $::env(TOP_BUILD)

read_db $out/2_1_floorplan.odb

source $out/2_2_pins.tcl

set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "[llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}

write_db  $out/2_floorplan.odb
write_def $out/2_floorplan.def
