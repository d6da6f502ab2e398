# ==============================================================================
# floorplan.tcl
# Outline, slice row, rows, tracks and taps of the top
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out $::env(TOP_BUILD)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_verilog $::env(NETLIST)
link_design kafue_perm

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ------------------------------------------------------------------------------
# Slices by query
# ------------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "slice instance [$inst getName] carries no index"
    }
    lappend slices [list $index $inst]
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != $slice_count} {
    error "found [llength $slices] instances of $slice_master, expected $slice_count"
}

set master       [[lindex $slices 0 1] getMaster]
set slice_width  [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Heights count in rows from the bottom of the core.
set spine_height [expr {$spine_rows * $row_height}]
set spine_top    [expr {$core_margin + $spine_height}]
set slice_y      [expr {$core_margin + [snap_up [expr {$spine_height + $slice_halo_south}] $row_height]}]
set slice_y      [expr {floor($slice_y / $macro_y_grid + 1e-9) * $macro_y_grid}]
if {$slice_y < $spine_top + $row_height} {
    error "slice row at $slice_y um leaves no halo above the spine"
}
set slice_top    [expr {$core_margin + [snap_up [expr {$slice_y - $core_margin + $slice_height}] $row_height]}]
set strip_y      [expr {$core_margin + [snap_up [expr {$slice_top - $core_margin + $slice_halo_north}] $row_height]}]
set core_top     [expr {$strip_y + $strip_rows * $row_height}]
set die_height   [expr {$core_top + $core_margin}]

set slice_pitch  [snap_up [expr {$slice_width + $channel_target}] $macro_x_grid]
set slice_x0     [snap_up [expr {$core_margin + $edge_target}] $macro_x_grid]
set die_width    [snap_up [expr {2 * $slice_x0 + ($slice_count - 1) * $slice_pitch + $slice_width}] $site_width]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top] \
    -site      $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Slice row
# ------------------------------------------------------------------------------

foreach entry $slices {
    lassign $entry index inst
    set x [expr {$slice_x0 + $index * $slice_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# The band of the slices gets no rows at all, so the channels stay plain and no
# short row beside a slice is left without a tap.
set band_low  [to_dbu $spine_top]
set band_high [to_dbu $strip_y]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
        odb::dbRow_destroy $row
    }
}

# ------------------------------------------------------------------------------
# Taps and layers
# ------------------------------------------------------------------------------

# The halos are already cut out of the rows, so the tap step must cut nothing.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   0 \
    -halo_width_y   0

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------------------

set channel [expr {$slice_pitch - $slice_width}]
set report [open $out/2_1_floorplan.rpt w]
puts $report [format "%-18s %10.3f x %.3f um" "die"   $die_width $die_height]
puts $report [format "%-18s %10.3f x %.3f um" "slice" $slice_width $slice_height]
puts $report [format "%-18s %10.3f um" "slice pitch"  $slice_pitch]
puts $report [format "%-18s %10.3f um" "channel"      $channel]
puts $report [format "%-18s %10.3f um" "west edge"    $slice_x0]
puts $report [format "%-18s %10.3f um" "core margin"  $core_margin]
puts $report [format "%-18s %10.3f um" "spine rows"   $spine_height]
puts $report [format "%-18s %10.3f um" "slice bottom" $slice_y]
puts $report [format "%-18s %10.3f um" "strip rows"   [expr {$core_top - $strip_y}]]
puts $report [format "%-18s %10.2f"    "aspect"       [expr {$die_width / $die_height}]]
foreach entry $slices {
    lassign $entry index inst
    set box [$inst getBBox]
    puts $report [format "%-18s %10.3f %10.3f %s" "slice $index" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getName]]
}
close $report

write_db  $out/2_1_floorplan.odb
write_def $out/2_1_floorplan.def
