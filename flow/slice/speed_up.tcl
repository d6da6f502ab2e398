# ==============================================================================
# speed_up.tcl
# Faster twins on the routed slice's slow paths
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
source $::env(COMMON_FLOW)/clock_class.tcl
source $::env(COMMON_FLOW)/speed_up.tcl
set out $::env(SLICE_BUILD)

read_corners $repair_corners
read_db $out/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

lassign [clock_network {core_clk ring_clk}] clock_cells clock_nets
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The swaps are chosen on extracted wires and written out as a list, which
# the finish stage applies to the routed database. This session saves no
# database, because extraction drops the router's patches from it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/9_speed_up.spef
read_spef $out/9_speed_up.spef
set sped [speed_up_paths $speed_up_slack $hold_margin $clock_cells $out/reports/9_speed_up.txt]

set swaps [open $out/9_speed_up.tcl w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before [$inst getName]]} {
        puts $swaps [list [$inst getName] [dict get $before [$inst getName]] $master]
    }
}
close $swaps
puts "speed-up: $sped cells on slow paths in a faster class"
puts [exec cat $out/reports/9_speed_up.txt]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $out/reports/9_speed_up_paths.txt
