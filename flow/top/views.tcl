# ==============================================================================
# views.tcl
# LEF and timing views of the top for hand-off
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out  $::env(TOP_BUILD)
set view $::env(VIEW)
set work $out/handoff/$view
file mkdir $work

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
    read_db $out/final.odb
    write_abstract_lef -bloat_occupied_layers $out/handoff/kafue_perm.lef

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# One corner in the session and no driving cell on the ports, so that the
# model carries neither the slow clock-to-output nor the input buffer's
# delay. The slices enter by their own view of the same corner.
} elseif {$::env(VIEW_STEP) eq "model"} {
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
    write_spef $work/layout.spef
    write_timing_model -library_name kafue_perm_$view $work/kafue_perm_${view}_model.lib
    exec python3 $::env(COMMON_FLOW)/view_timing.py ports --lib $work/kafue_perm_${view}_model.lib \
        --ports $work/ports.tsv --wrapper $work/kafue_perm_wrapper.v --keep core_rst_n ring_rst_n

# ------------------------------------------------------------------------------
# The layout's own pin timing
# ------------------------------------------------------------------------------

# As for the slice, the model leaves out the top's own clock tree, so each
# port is timed from the clock pin on the routed top and the model is moved
# to those figures.
} elseif {$::env(VIEW_STEP) eq "layout"} {
    foreach lib [corner_libs $view] {
        read_liberty $lib
    }
    read_liberty $::env(SLICE_VIEWS)/${slice_master}_$view.lib
    read_db $out/final.odb
    set ::writing_views 1
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $work/layout.spef
    source $::env(COMMON_FLOW)/port_timing.tcl
    write_clock_periods $work/clocks.tsv
    write_port_timing $work/ports.tsv $work/layout.tsv
    write_register_arrival $work/layout_registers.tsv [list $slice_master]
    write_input_capacitance $work/layout_capacitance.tsv

# ------------------------------------------------------------------------------
# The view's own figures
# ------------------------------------------------------------------------------

# The top's constraints name slice pins, which the wrapper lacks, so the
# view is probed under its clocks and derates alone.
} else {
    foreach lib [corner_libs $view] {
        read_liberty $lib
    }
    source $::env(COMMON_FLOW)/port_timing.tcl
    probe_view $::env(PROBE_LIB) $work/kafue_perm_wrapper.v "" $work/clocks.tsv $work/ports.tsv $::env(PROBE_OUT)
}
