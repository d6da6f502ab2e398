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
set south [register_places south $spare_south_registers]

# The highest row stands as far inside the north edge as the lowest stands
# inside the south edge. At 0.833 ns the load-return registers no longer
# stay along the north edge, where the rows were first anchored, and a grid
# drawn on them stood only in the south rows of the slice.
set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
lassign $spare_grid columns rows
set south_y [lindex [dict get $south median] 1]
set north_y [expr {([$core yMax] - [$core yMin]) / double($dbu) - $south_y + 2.0 * [$core yMin] / double($dbu)}]
set spare_clusters {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend spare_clusters [list grid \
            [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $columns) / double($dbu)}] \
            [expr {$south_y + $row * ($north_y - $south_y) / ($rows - 1)}]]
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
