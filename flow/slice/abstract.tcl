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

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

# One corner in the session, and no driving cell on the ports, so that the
# view carries neither the slow clock-to-output nor the input buffer's delay.
} elseif {$::env(ABSTRACT_STEP) eq "model"} {
    foreach lib [corner_libs $view] {
        read_liberty $lib
    }
    read_db $out/$stage.odb
    set ::writing_views 1

    # Behind the tree the port budgets count from the mean arrival and the
    # clocks are propagated. The routed stage is extracted.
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
    set work $out/abstract/$view
    file mkdir $work
    if {$routed} {
        write_spef $work/layout.spef
    }
    write_timing_model -library_name perm_slice_$view $out/abstract/perm_slice_${view}_model.lib
    exec python3 $::env(COMMON_FLOW)/view_timing.py ports --lib $out/abstract/perm_slice_${view}_model.lib \
        --ports $work/ports.tsv --wrapper $work/perm_slice_wrapper.v

# ------------------------------------------------------------------------------
# The layout's own pin timing
# ------------------------------------------------------------------------------

# The written arcs leave out part of the slice's own clock tree, by an amount
# that differs by pin (167 ps on lr_out at SS), so each port is also timed
# from the clock pin on the layout, and the view is moved to those figures.
# The model writer leaves the timer in a state of its own, so this is a
# session of its own.
} elseif {$::env(ABSTRACT_STEP) eq "layout"} {
    foreach lib [corner_libs $view] {
        read_liberty $lib
    }
    read_db $out/$stage.odb
    set work $out/abstract/$view
    set ::writing_views 1
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $work/layout.spef
    source $::env(COMMON_FLOW)/port_timing.tcl
    set ports [expr {[info exists ::env(ABSTRACT_PORTS)] ? $::env(ABSTRACT_PORTS) : "$work/ports.tsv"}]
    set timing [expr {[info exists ::env(ABSTRACT_TIMING)] ? $::env(ABSTRACT_TIMING) : "$work/layout.tsv"}]
    write_port_timing $ports $timing
    write_register_arrival [file rootname $timing]_registers.tsv
    write_input_capacitance [file rootname $timing]_capacitance.tsv
    report_checks -path_delay max -to [get_ports {lr_out[16]}] -format full_clock_expanded -digits 1 > $work/lr_out.txt
    report_checks -path_delay min -from [get_ports {lr_in[16]}] -format full_clock_expanded -digits 1 > $work/lr_in.txt

# ------------------------------------------------------------------------------
# The view's own figures
# ------------------------------------------------------------------------------

} else {
    foreach lib [corner_libs $view] {
        read_liberty $lib
    }
    set work $out/abstract/$view
    source $::env(COMMON_FLOW)/port_timing.tcl
    set ports [expr {[info exists ::env(ABSTRACT_PORTS)] ? $::env(ABSTRACT_PORTS) : "$work/ports.tsv"}]
    probe_view $::env(PROBE_LIB) $work/perm_slice_wrapper.v $::env(SDC_FILE) "" $ports $::env(PROBE_OUT)
}
