# ==============================================================================
# view_points.tcl
# Slew and load at every pin of each slice copy
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_OUT)

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
read_db $::env(VIEW_TOP_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_TOP_SPEF)

# ------------------------------------------------------------------------------
# Operating points
# ------------------------------------------------------------------------------

# An input's point is the larger of its two slews, an output's the whole
# capacitance of the net it drives, wire included.
set slices [get_cells -filter "ref_name == $slice_master" *]
if {[llength $slices] != 8} {
    error "the top holds [llength $slices] slice copies, not 8"
}
foreach slice $slices {
    regexp {(\d+)} [get_full_name $slice] -> index
    set file [open $out/points_$index.tsv w]
    puts $file "# [get_full_name $slice] at $corner"
    foreach pin [get_pins -of_objects $slice] {
        set name [string range [get_full_name $pin] [string length [get_full_name $slice]]+1 end]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set rise [get_property $pin slew_max_rise]
            set fall [get_property $pin slew_max_fall]
            if {![string is double -strict $rise] || ![string is double -strict $fall]} {
                continue
            }
            puts $file [format "%s\t%.3f" $name [expr {max($rise, $fall)}]]
        } else {
            puts $file [format "%s\t%.3f" $name [get_property $net capacitance]]
        }
    }
    close $file
}
