# ==============================================================================
# pdn.tcl
# Power grid of the slice, M1 to M6
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)

read_db $out/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# The M6 straps are the block pins, so the top can drop onto them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $strap_pitch -offset $m6_strap_offset

# Hot band: one more strap pair halfway between the stock pairs. The pin
# script leaves the same M5 tracks free, so the two must agree.
proc band_straps {offset length band} {
    set half [expr {$::strap_pitch / 2}]
    set first ""
    set count 0
    for {set x [expr {$offset + $half}]} {$x < $length} {set x [expr {$x + $::strap_pitch}]} {
        if {$x >= [lindex $band 0] * $length && $x <= [lindex $band 1] * $length} {
            if {$first eq ""} {
                set first $x
            }
            incr count
        }
    }
    return [list $first $count]
}

lassign [band_straps $m5_strap_offset $core_width $hot_band_x] band_offset band_count
if {$band_count > 0} {
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
        -pitch $strap_pitch -offset $band_offset -number_of_straps $band_count
}
lassign [band_straps $m6_strap_offset $core_height $hot_band_y] band_offset band_count
if {$band_count > 0} {
    add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
        -pitch $strap_pitch -offset $band_offset -number_of_straps $band_count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db  $out/3_pdn.odb
write_def $out/3_pdn.def
