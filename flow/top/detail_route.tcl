# ==============================================================================
# detail_route.tcl
# Detailed route of the top
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out     $::env(TOP_BUILD)
set reports $out/reports

read_corners $repair_corners
read_db $out/7_groute.odb
set ::clock_tree_built 1
set ::port_hold_credit $hold_port_credit
set ::boundary_hold_aim $hold_boundary_aim
set ::port_setup_credit $setup_port_credit
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/8_route_drc.rpt -verbose 1

write_db  $out/8_route.odb
write_def $out/8_route.def
