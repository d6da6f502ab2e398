# ==============================================================================
# abstract.tcl
# LEF and timing views of the slice for the top
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out   $::env(SLICE_BUILD)
set view  $::env(ABSTRACT_VIEW)
set stage $::env(ABSTRACT_STAGE)
file mkdir $out/abstract

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# M1 to M6 are the slice's own, so the abstract blocks them whole but for the
# pins; the top routes over the slice on M7 only.
if {$view eq "lef"} {
    read_db $out/$stage.odb
    write_abstract_lef -bloat_occupied_layers $out/abstract/perm_slice.lef
} else {

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

    # One corner in the session, and no driving cell on the ports, so that the
    # view carries neither the slow clock-to-output nor the input buffer's delay.
    foreach lib [corner_libs $view] {
        read_liberty $lib
    }
    read_db $out/$stage.odb
    set ::writing_views 1

    # Behind the tree the port budgets count from the mean arrival and the
    # clocks are propagated, so the view carries the slice's own insertion
    # delay. The routed stage is extracted.
    set routed [expr {$stage eq "final"}]
    set ::clock_tree_built $routed
    read_sdc $::env(SDC_FILE)
    if {$routed} {
        set_propagated_clock [all_clocks]
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }

    write_timing_model -library_name perm_slice_$view $out/abstract/perm_slice_$view.lib
}
