# ==============================================================================
# global_route.tcl
# Global route of the top and repair on its wires
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/summary.tcl
source $::env(TOP_FLOW)/repair.tcl
set out     $::env(TOP_BUILD)
set reports $out/reports

read_corners $repair_corners
read_db $out/6_cts.odb
set ::port_hold_credit $hold_port_credit
set ::boundary_hold_aim $hold_boundary_aim
set ::port_setup_credit $setup_port_credit
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_thread_count $route_threads
set_dont_use $dont_use
set_dont_use $register_barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $final_route_adjustment

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# No -allow_congestion: a route that ends with overflow stops the stage.
global_route -congestion_iterations $route_iterations -verbose

estimate_parasitics -global_routing
foreach corner $repair_corners {
    set report $reports/7_before_repair_$corner.txt
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 > $report
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
}

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------

# The hold cells of the tree stage are held, and the design repair runs only
# where the routes break a slew, load or fanout limit. That repair also
# sharpens every edge into or over the slices, which no limit asks for: here
# it rebuffered 1,600 operand inputs behind their hold cells, and 2,000 of
# them then missed hold by 64 ps.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "hold cells held: $held"

global_route -start_incremental
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "limits missed on the routes: $limit_misses"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_limits_before.txt
# A few trunk drivers may land just over a limit on the routes. Those drivers
# go up one size, rather than letting the design repair rebuffer every edge.
for {set round 0} {$round < 3 && $limit_misses > 0} {incr round} {
    stronger_limit_drivers $reports/7_limits_round.txt
    estimate_parasitics -global_routing
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts "limits missed on the routes after round [expr {$round + 1}]: $limit_misses"
}
# No cell is made smaller, so that the slack of the tree stage's hold cells
# stays where it was.
repair_timing -setup -setup_margin $post_setup_margin -skip_buffer_removal -skip_last_gasp \
    -skip_size_down

# The global route prices the long clock nets of the top's deep branches late
# (the P4 registers 89 ps late at FF against the routed tree), which showed
# false hold misses on every P3 to P4 path and took 2,000 hold cells that the
# routed top then carried 80 ps too many. Hold is repaired on the placement
# estimate of the tree stage, whose clock arrivals match the routed tree.
source $::env(TOP_FLOW)/wire_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
unset_dont_use $hold_cells
guarded_hold_repair
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/7_congestion.rpt

global_connect

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db     $out/7_groute.odb
write_def    $out/7_groute.def
write_guides $out/7_groute.guide

# ------------------------------------------------------------------------------
# Timing on the routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
cell_summary $reports/7_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_limits.txt
foreach corner $repair_corners {
    set report $reports/7_timing_$corner.txt
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 > $report
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/7_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/7_hold_$corner.txt
}
report_tns -max -digits 1 >> $reports/7_timing_SS.txt
report_tns -min -digits 1 >> $reports/7_timing_FF.txt
