# ==============================================================================
# place.tcl
# Global placement and scan stitching of the slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)

foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $out/4_scan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The clusters go in after global placement, on the registers that they
# serve, and are fixed before detailed placement legalises round them. Set
# before global placement, the byte cluster did not hold the ring node: the
# node's byte registers moved up to 8 um between builds.
source $::env(COMMON_FLOW)/register_places.tcl
set ring  [register_places ring $spare_ring_registers]

# The grid's rows are spaced like its columns, each in the middle of its
# quarter of the core, so that no register is farther than half a pitch in
# each direction from a cluster. With the lowest row on the P1 registers
# along the south edge (4.6 um in) and the highest as far inside the north
# edge, the rows stood 15.6 um apart against 14 um for the columns, and a
# P2 register between four clusters was 15.17 um from the nearest spare
# flop, over the limit of 15 um (run signoff-3.0-11).
set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
lassign $spare_grid columns rows
set spare_clusters {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend spare_clusters [list grid \
            [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $columns) / double($dbu)}] \
            [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $rows) / double($dbu)}]]
    }
}
lappend spare_clusters [list byte {*}[dict get $ring centroid]]
set spare_report $out/reports/5_spares.txt
source $::env(COMMON_FLOW)/spares.tcl

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set scan_report $out/reports/5_scan_chains.txt
source $::env(COMMON_FLOW)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -buffer_cell $buffer_cell

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db      $out/5_place.odb
write_def     $out/5_place.def
write_verilog $out/5_place.v
