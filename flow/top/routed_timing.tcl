# ==============================================================================
# routed_timing.tcl
# Routed timing of the top at one mode and corner
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/summary.tcl
set out     $::env(TOP_BUILD)
set corner  $::env(TIMING_CORNER)
set mode    $::env(TIMING_MODE)
set prefix  $out/reports/final_${mode}_$corner

# One corner in the session, as sign-off times it; the slice by its view of
# that corner.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_thread_count $route_threads

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Sign-off's extraction of the final layout, one file for every corner
read_spef $out/final_extracted.spef

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
report_check_types -clock_gating_setup -clock_gating_hold -min_pulse_width -violators > ${prefix}_checks.txt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open ${prefix}_summary.txt w]
puts $summary [format "%-24s %s %s" "mode and corner" $mode $corner]
puts $summary [format "%-24s %10.1f ps" "setup wns" [sta::worst_slack -max]]
puts $summary [format "%-24s %10.1f ps" "setup tns" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %10.1f ps" "hold wns" [sta::worst_slack -min]]
puts $summary [format "%-24s %10.1f ps" "hold tns" [sta::total_negative_slack -min]]
puts $summary [format "%-24s %10d" "setup ends missed" [sta::endpoint_violation_count max]]
puts $summary [format "%-24s %10d" "hold ends missed" [sta::endpoint_violation_count min]]
close $summary
report_checks -path_delay max -format slack_only -digits 1 >> ${prefix}_summary.txt
report_checks -path_delay min -format slack_only -digits 1 >> ${prefix}_summary.txt
clock_summary ${prefix}_clocks.txt ${prefix}_clock_pins.txt
report_clock_latency -include_internal_latency -digits 1 >> ${prefix}_clocks.txt
