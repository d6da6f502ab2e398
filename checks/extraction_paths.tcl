# ==============================================================================
# extraction_paths.tcl
# Paths to the slices' broadcast pins on given parasitics
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set corner $::env(TIMING_CORNER)
set spef   $::env(PATHS_SPEF)
set report $::env(PATHS_REPORT)

if {![file exists $spef]} {
    error "extraction paths: SPEF $spef is missing"
}

# One corner in the session, as sign-off times it
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_thread_count $route_threads

read_spef $spef

# Worst path to each broadcast pin of a slice
set pins [get_pins {g_slice*u_slice/bc_table* g_slice*u_slice/bc_index* g_slice*u_slice/bc_valid}]
if {[llength $pins] == 0} {
    error "extraction paths: no broadcast pin found"
}
report_checks -path_delay max -to $pins -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
    -format full -fields {input_pin} -digits 3 > $report
puts "extraction paths: written to $report"
