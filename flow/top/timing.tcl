# ==============================================================================
# timing.tcl
# Placed timing of the top at the slow corner
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
set mode    $::env(TIMING_MODE)

read_db $out/4_place.odb
foreach lib $slow_libs {
    read_liberty $lib
}
set slice_views 0
if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
    read_liberty $::env(SLICE_LIB)
    set slice_views 1
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source $::env(TOP_FLOW)/wire_rc.tcl
set_thread_count $pnr_threads

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open $reports/5_${mode}_summary.txt w]
puts $summary [format "%-28s %s" "mode" $mode]
puts $summary [format "%-28s %s" "slice views" [expr {$slice_views ? $::env(SLICE_LIB) : "none (black box)"}]]
puts $summary [format "%-28s %10.1f ps" "setup wns" [sta::worst_slack -max]]
puts $summary [format "%-28s %10.1f ps" "setup tns" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %10.1f ps" "hold wns" [sta::worst_slack -min]]

# Path groups of the floorplan
proc group_slack {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        puts $::summary [format "%-28s %10s" $label "no path"]
        return
    }
    puts $::summary [format "%-28s %10.1f ps" $label [get_property [lindex $paths 0] slack]]
}

set slice_inputs [get_pins -quiet {g_slice*u_slice/bc_*}]
set slice_results [get_pins -quiet {g_slice*u_slice/rc_data*}]
set p4 [get_cells -quiet {u_result_stage.g_group*result_p4*}]
group_slack "P0 to P1 (slice view)" -to $slice_inputs

# Against the split of the specification the top owns 650 ps of the table
# broadcast, 550 ps of the index, old and mask paths and 250 ps of
# bc_valid, and the slice owns the rest.
proc budget_slack {label pins budget} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -to $pins]
    if {[llength $paths] == 0} {
        puts $::summary [format "%-28s %10s" $label "no path"]
        return
    }
    set arrival [get_property [lindex $paths 0] arrival]
    set slack [expr {$budget - 30.0 - $arrival}]
    puts $::summary [format "%-28s %10.1f ps (arrival %.1f of %.0f)" $label $slack $arrival $budget]
}
if {$mode eq "func"} {
    budget_slack "P0 to P1 (top budget)" [get_pins -quiet {g_slice*u_slice/bc_table*}] 650
    budget_slack "P0 to P1 local (top budget)" [get_pins -quiet {g_slice*u_slice/bc_index* g_slice*u_slice/bc_old* g_slice*u_slice/bc_mask*}] 550
    budget_slack "bc_valid (top budget)" [get_pins -quiet {g_slice*u_slice/bc_valid}] 250
}
group_slack "P3 to P4 (slice results)" -from $slice_results
group_slack "opcode fan-out" -from [get_ports iss_opcode]
group_slack "issue valid" -from [get_ports iss_valid]
group_slack "operand inputs" -from [get_ports {iss_table_* iss_index* iss_mask*}]
group_slack "results out" -to [get_ports res_*]
group_slack "load return" -through [get_ports {lr_in* lr_out*}]
close $summary

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts {}
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set inst_name [$inst getName]
    if {$name eq $slice_master} {
        dict incr counts slices
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    switch -glob -- $inst_name {
        broadcast_*   { dict incr counts "broadcast repeaters" }
        port_buffer*  { dict incr counts "port buffers" }
        scan_lockup_* { dict incr counts "lockup latches" }
        default {
            switch -glob -- $name {
                SDF*            { dict incr counts "scan flops" }
                DFF*            { dict incr counts "plain flops" }
                ICG*            { dict incr counts "clock gates" }
                BUF* - HB* - INV* - CKINV* { dict incr counts "other buffers and inverters" }
                default         { dict incr counts "logic" }
            }
        }
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set report [open $reports/5_${mode}_cells.txt w]
puts $report [format "%-30s %8d" "standard cells" $cells]
dict for {kind count} $counts {
    puts $report [format "  %-28s %8d" $kind $count]
}
puts $report [format "%-30s %8.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-30s %8.1f um2" "cell area" $cell_area]
puts $report [format "%-30s %8.1f %%" "row utilization" [expr {100.0 * $cell_area / $row_area}]]
close $report

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_${mode}_setup_worst.txt
report_checks -path_delay max -to $slice_inputs -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/5_${mode}_setup_p0_p1.txt
report_checks -path_delay max -from $slice_results -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/5_${mode}_setup_p3_p4.txt
report_checks -path_delay max -from [get_ports iss_opcode] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/5_${mode}_setup_opcode.txt
report_checks -path_delay max -from [get_ports iss_valid] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/5_${mode}_setup_valid.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_${mode}_hold_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_${mode}_limits.txt
report_design_area > $reports/5_${mode}_area.txt
check_setup -verbose > $reports/5_${mode}_check_setup.txt
