# ==============================================================================
# finish.tcl
# Antenna check, fill and the final database of the top
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/summary.tcl
set out     $::env(TOP_BUILD)
set reports $out/reports

read_db $out/8_route.odb
set_thread_count $route_threads

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, and the slice's LEF none
# for its pins, so this guards only against a LEF that gains them.
set antenna_nets [check_antennas -report_file $reports/9_antennas.txt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules ($reports/9_antennas.txt)"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Router's check
# ------------------------------------------------------------------------------

drt::check_drc -output_file $reports/9_drc.rpt
cell_summary $reports/9_cells.txt

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

# The database and the DEF are written before any extraction, which would drop
# the router's patches.
write_db      $out/9_finish.odb
write_def     $out/9_finish.def
write_verilog $out/9_finish.v
