# ==============================================================================
# timing.tcl
# Routed timing of the slice at one corner
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out    $::env(SLICE_BUILD)
set corner $::env(TIMING_CORNER)
set stage  $::env(TIMING_STAGE)
set mode   $::env(TIMING_MODE)

# One corner in the session, as sign-off times it.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The database is only read here, because extraction drops the router's
# patches from it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${stage}_${mode}_$corner.spef
read_spef $out/${stage}_${mode}_$corner.spef

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set prefix $out/reports/${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
report_check_types -clock_gating_setup -clock_gating_hold -min_pulse_width > ${prefix}_checks.txt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1 > ${prefix}_summary.txt
report_tns -max -digits 1 >> ${prefix}_summary.txt
report_worst_slack -min -digits 1 >> ${prefix}_summary.txt
report_tns -min -digits 1 >> ${prefix}_summary.txt
report_clock_skew -digits 1 >> ${prefix}_summary.txt
report_clock_latency -digits 1 >> ${prefix}_summary.txt

# Arrival and slew at the register clock pins, rising edge
set summary [open ${prefix}_summary.txt a]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set slews {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend latencies [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max_rise]
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $summary [format "%-24s %8.1f to %.1f ps at %d registers" "$name arrival" $low $high [llength $latencies]]
    puts $summary [format "%-24s %8.1f ps" "$name largest pin slew" [tcl::mathfunc::max {*}$slews]]
}
close $summary
