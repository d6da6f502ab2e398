# ==============================================================================
# detail.tcl
# Repair of the placed top and detailed placement
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out $::env(TOP_BUILD)

read_db $out/4_2_stitched.odb
foreach lib $slow_libs {
    read_liberty $lib
}
if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
    read_liberty $::env(SLICE_LIB)
}
set ::port_hold_credit $hold_port_credit
set ::boundary_hold_aim $hold_boundary_aim
set ::port_setup_credit $setup_port_credit
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source $::env(TOP_FLOW)/wire_rc.tcl
set_thread_count $pnr_threads

set_dont_use $dont_use
set_dont_use $register_barred_cells
source $::env(TOP_FLOW)/lanes.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in the functional mode, so
# they are buffered only when asked for.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
spine_lanes
detailed_placement

# Timing is repaired from the lane rows. The repair removes no buffers, so the
# broadcast repeaters stay, and those it adds to a trunk join its row.
estimate_parasitics -placement
if {$repair_timing} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
spine_lanes
hold_lane_groups

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db  $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v
