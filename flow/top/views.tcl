# ==============================================================================
# views.tcl
# LEF and timing views of the top for hand-off
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out  $::env(TOP_BUILD)
set view $::env(VIEW)
file mkdir $out/handoff

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
    read_db $out/final.odb
    write_abstract_lef -bloat_occupied_layers $out/handoff/kafue_perm.lef
} else {

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

    # One corner in the session and no driving cell on the ports, so that the
    # view carries neither the slow clock-to-output nor the input buffer's
    # delay. The slices enter by their own view of the same corner.
    foreach lib [corner_libs $view] {
        read_liberty $lib
    }
    read_liberty $::env(SLICE_VIEWS)/${slice_master}_$view.lib
    read_db $out/final.odb
    set ::writing_views 1
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

    write_timing_model -library_name kafue_perm_$view $out/handoff/kafue_perm_$view.lib
}
