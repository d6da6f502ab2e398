# ==============================================================================
# pdn.tcl
# Power grid of the top and its bump feed points
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out $::env(TOP_BUILD)

read_db $out/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Every strap pair is drawn as VDD at the offset and VSS half a pitch later.
proc strap_pair {grid spec args} {
    lassign $spec layer width pitch offset
    set spacing [expr {$pitch / 2.0 - $width}]
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset {*}$args
}

# The block pins are the M9 straps, which the bumps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins

strap_pair core $grid_m5
strap_pair core $grid_m7
strap_pair core $grid_m8
strap_pair core $grid_m9

# M6 is a trunk layer of the spine, so it carries only a few pairs there and
# one pair in the north strip, which has no other way up to M7.
set spine_height [expr {$spine_rows * $row_height}]
lassign $grid_m6 layer width pitch offset
set spine_pairs [expr {int(floor(($spine_height - $offset - $pitch / 2.0 - $width) / $pitch)) + 1}]
strap_pair core $grid_m6 -number_of_straps $spine_pairs

# Offsets count from the bottom of the core.
set strip_height [expr {$strip_rows * $row_height}]
set core         [$block getCoreArea]
set strip_offset [expr {([$core yMax] - [$core yMin]) / double($dbu) - $strip_height}]
add_pdn_stripe -grid core -layer M6 -width $width \
    -spacing [expr {$strip_height / 2.0 - $width}] -pitch $strip_height \
    -offset [expr {$strip_offset + $strip_height / 4.0 - $width / 2.0}] -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# ------------------------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------------------------

# The slices bring their own grid up to M6 straps; the top lands M7 on them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
    -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]

pdngen

# Straps that reach the die edge on lower layers also come out as pin shapes;
# the pin is drawn anew from its M9 shapes alone, since the bumps feed the
# block there only.
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] eq "M9"} {
                    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
            set pin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $pin {*}$shape
            }
            $pin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------

# Bumps stand on a 50 um array centred on the block, VDD and VSS alternating
# in both directions. Each bump is modelled by points on the M9 straps of its
# net that run under its pad.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_top   [expr {[[$block getDieArea] yMax] / double($dbu)}]
set columns   [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows      [expr {int(floor(($die_top - $pad_size) / $bump_pitch)) + 1}]
set bump_x0   [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set bump_y0   [expr {($die_top - ($rows - 1) * $bump_pitch) / 2.0}]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $net_name [list \
                [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
                [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
        }
    }
}

set bump_report [open $out/3_bumps.rpt w]
puts $bump_report [format "%-6s %-4s %9s %9s %7s %7s" bump net x_um y_um straps points]
set sources {VDD {} VSS {}}
set bump 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set cx [expr {$bump_x0 + $column * $bump_pitch}]
        set cy [expr {$bump_y0 + $row * $bump_pitch}]
        set half [expr {$pad_size / 2.0}]
        set strap_count 0
        set point_count 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap x y_low y_high
            if {abs($x - $cx) > $half} {
                continue
            }
            incr strap_count
            for {set y [expr {$cy - $half + $feed_step / 2.0}]} {$y < $cy + $half} {set y [expr {$y + $feed_step}]} {
                if {$y >= $y_low && $y <= $y_high} {
                    dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x $y]
                    incr point_count
                }
            }
        }
        if {$point_count == 0} {
            error "bump $bump ($net_name at $cx $cy) lands on no M9 strap"
        }
        puts $bump_report [format "%-6d %-4s %9.3f %9.3f %7d %7d" $bump $net_name $cx $cy $strap_count $point_count]
        incr bump
    }
}
close $bump_report

set toml [open $out/power_sources.toml w]
puts $toml "# Generated by flow/top/pdn.tcl"
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
    puts $toml "sources.$net_name = \["
    puts $toml "    [join [dict get $sources $net_name] ",\n    "],"
    puts $toml "\]"
}
close $toml

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db  $out/3_pdn.odb
write_def $out/3_pdn.def
