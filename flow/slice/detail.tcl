# ==============================================================================
# detail.tcl
# Repair, detailed placement and placed timing of the slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)

foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $out/5_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Ring node held
# ------------------------------------------------------------------------------

# The byte cluster of spares stands on the ring node's registers as global
# placement left them. Repair after the tree moved those registers 9 um off
# the cluster (run closure-4), so they are locked where they now stand.
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $spare_ring_registers {
        if {[string match $pattern $plain]} {
            $inst setPlacementStatus LOCKED
            incr locked
            break
        }
    }
}
if {$locked == 0} {
    error "no ring node register matches $spare_ring_registers"
}
puts "ring node: $locked registers locked"

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db      $out/6_detail.odb
write_def     $out/6_detail.def
write_verilog $out/6_detail.v

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

# Clocks are ideal here; the tree comes later.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/reports/6_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/6_hold.txt
report_worst_slack -max -digits 1 > $out/reports/6_summary.txt
report_worst_slack -min -digits 1 >> $out/reports/6_summary.txt
report_wns -digits 1 >> $out/reports/6_summary.txt
report_tns -digits 1 >> $out/reports/6_summary.txt
report_design_area >> $out/reports/6_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_limits.txt
