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
# Spare cells
# ------------------------------------------------------------------------------

set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
lassign $spare_grid columns rows
set spare_centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend spare_centres [list \
            [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $columns) / double($dbu)}] \
            [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $rows) / double($dbu)}]]
    }
}
set spare_report $out/reports/5_spares.txt
source $::env(COMMON_FLOW)/spares.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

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
