# ==============================================================================
# report.tcl
# Congestion and clock-gate timing of the placed slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)

foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $out/6_detail.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

global_route -verbose -allow_congestion -congestion_report_file $out/reports/6_congestion_cells.rpt
estimate_parasitics -global_routing
report_wns -digits 1 > $out/reports/6_routed_estimate.txt
report_tns -digits 1 >> $out/reports/6_routed_estimate.txt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $out/reports/6_routed_estimate.txt

# ------------------------------------------------------------------------------
# Clock gates behind a trial tree
# ------------------------------------------------------------------------------

# The tree is built here only to see how early each gate gets the clock; it is
# not saved. The constraints are read again, so that the port budgets count
# from the mean arrival at the registers.
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects $gates -filter "name == ENA"] \
    -group_path_count 5 -digits 1 > $out/reports/6_gating_ideal.txt

clock_tree_synthesis
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set report [open $out/reports/6_gating_tree.txt w]
puts $report [format "%-40s %12s %12s" "clock gate" "clock (ps)" "ENA slack"]
foreach gate $gates {
    set name [get_full_name $gate]
    set clock_pin [get_pins $name/CLK]
    set enable_pin [get_pins $name/ENA]
    set latency [get_property $clock_pin arrival_max_rise]
    set slack [get_property $enable_pin slack_max]
    puts $report [format "%-40s %12.1f %12.1f" $name $latency $slack]
}
close $report
report_checks -path_delay max -through [get_pins -of_objects $gates -filter "name == ENA"] \
    -group_path_count 5 -format full_clock_expanded -digits 1 >> $out/reports/6_gating_tree.txt
report_clock_latency > $out/reports/6_clock_latency.txt
report_wns -digits 1 > $out/reports/6_tree_estimate.txt
report_tns -digits 1 >> $out/reports/6_tree_estimate.txt
