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
