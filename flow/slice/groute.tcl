# ==============================================================================
# groute.tcl
# Global route and repair on routed estimates
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
source $::env(COMMON_FLOW)/port_buffers.tcl
set out $::env(SLICE_BUILD)

read_corners $repair_corners
read_db $out/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_dont_use $register_barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -verbose -congestion_report_file $out/reports/8_congestion.rpt
estimate_parasitics -global_routing
foreach corner $repair_corners {
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 > $out/reports/8_before_repair_$corner.txt
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $out/reports/8_before_repair_$corner.txt
}

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_repair_beside_port_buffers $hold_margin $hold_buffer_share $hold_cells $hold_barred_cells \
    $resizable_port_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/8_congestion_repaired.rpt

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db  $out/8_groute.odb
write_def $out/8_groute.def

# ------------------------------------------------------------------------------
# Timing on the routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area > $out/reports/8_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/8_limits.txt
foreach corner $repair_corners {
    set report $out/reports/8_timing_$corner.txt
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 > $report
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $out/reports/8_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $out/reports/8_hold_$corner.txt
}
report_tns -max -digits 1 >> $out/reports/8_area.txt
report_tns -min -digits 1 >> $out/reports/8_area.txt
