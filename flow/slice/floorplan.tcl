# ==============================================================================
# floorplan.tcl
# Outline, rows, tracks, taps and pins of the slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The scan swap comes after the floorplan, so its growth is counted here: each
# flop that goes on a chain takes the area of its scan twin.
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    foreach {plain scan} $scan_map {
        if {[string match ${plain}_* $name]} {
            set excluded 0
            foreach pattern $scan_exclude {
                if {[string match $pattern [$inst getName]]} {
                    set excluded 1
                }
            }
            if {!$excluded} {
                set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
                set growth [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
                set scan_growth [expr {$scan_growth + $growth}]
                incr flops
            }
        }
    }
}

set core_edge [expr {sqrt(($cell_area + $scan_growth) / $core_utilization)}]
set core_edge [expr {round($core_edge / $edge_grid) * $edge_grid}]
set die_edge  [expr {$core_edge + 2 * $core_margin}]
set core_high [expr {$core_margin + $core_edge}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_edge $die_edge] \
    -core_area [list $core_margin $core_margin $core_high $core_high]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $out/reports/2_outline.txt w]
puts $report [format "%-28s %10.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %10.1f um2 (%d flops)" "scan swap growth" $scan_growth $flops]
puts $report [format "%-28s %10.3f um" "core edge" $core_edge]
puts $report [format "%-28s %10.3f um" "die edge" $die_edge]
puts $report [format "%-28s %10.1f %%" "starting utilization" [expr {100.0 * ($cell_area + $scan_growth) / ($core_edge * $core_edge)}]]
close $report

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The pin script needs the ports, the outline and the track grids.
set tech [[ord::get_db] getTech]
set dump [open $out/2_ports.txt w]
puts $dump "die [lmap v [list 0 0 $die_edge $die_edge] {format %.4f $v}]"
puts $dump "core [lmap v [list $core_margin $core_margin $core_high $core_high] {format %.4f $v}]"
foreach layer_name {M3 M4 M5 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    puts $dump "track $layer_name x [lmap v [$grid getGridX] {expr {$v / double($dbu)}}]"
    puts $dump "track $layer_name y [lmap v [$grid getGridY] {expr {$v / double($dbu)}}]"
}
foreach bterm [$block getBTerms] {
    puts $dump "port [$bterm getName] [$bterm getIoType]"
}
close $dump

exec python3 $::env(SLICE_FLOW)/place_pins.py \
    --settings $::env(SLICE_FLOW)/settings.tcl \
    --floorplan $out/2_ports.txt \
    --tcl $out/2_pins.tcl \
    --report $out/reports/2_pin_density.txt
source $out/2_pins.tcl

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db  $out/2_floorplan.odb
write_def $out/2_floorplan.def
