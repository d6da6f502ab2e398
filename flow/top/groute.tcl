# ==============================================================================
# groute.tcl
# Global route of the placed top and the spine's overflow
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out $::env(TOP_BUILD)
set reports $out/reports

read_db $out/4_place.odb
foreach lib $slow_libs {
    read_liberty $lib
}
if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
    read_liberty $::env(SLICE_LIB)
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_thread_count $pnr_threads

# The spine is sized for the broadcast at the planned share of each layer, so
# the router gets no more than that share.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/5_congestion.rpt

estimate_parasitics -global_routing
set summary [open $reports/5_groute_summary.txt w]
puts $summary [format "%-28s %10.1f ps" "setup wns" [sta::worst_slack -max]]
puts $summary [format "%-28s %10.1f ps" "setup tns" [sta::total_negative_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/5_groute_setup.txt

write_guides $out/5_groute.guide
write_db $out/5_groute.odb
