# ==============================================================================
# finish.tcl
# Antenna check, fill and final database of the slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)

read_db $out/9_route.odb

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so this only guards
# against a LEF that gains them; the router cures what it finds while routing.
set antenna_violations [check_antennas -report_file $out/reports/10_antennas.txt]
if {$antenna_violations > 0} {
    error "$antenna_violations nets break the antenna rules ($out/reports/10_antennas.txt)"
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

drt::check_drc -output_file $out/reports/10_drc.rpt

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

# The database and the DEF are written before any extraction, which would drop
# the router's patches.
write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v
