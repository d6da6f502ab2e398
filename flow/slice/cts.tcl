# ==============================================================================
# cts.tcl
# Clock trees and post-tree repair of the slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
source $::env(COMMON_FLOW)/port_buffers.tcl
set out $::env(SLICE_BUILD)

read_corners $repair_corners
read_db $out/6_detail.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_dont_use $register_barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

source $::env(COMMON_FLOW)/clock_class.tcl

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The gates come from the RTL as RVT, and the builder balances with their
# delay, so they take the tree's class first.
clock_cells_to_class {core_clk ring_clk} $clock_class

# Both trees are built in one call. The clock gates are the kit's ICGs from
# the RTL, and the trees below them are balanced against the free branches.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $out/reports/7_cts.txt

# ------------------------------------------------------------------------------
# Clock cells beside the straps
# ------------------------------------------------------------------------------

# The rails are fed only where an M5 strap pair crosses them, and a clock
# buffer's own current makes most of its drop. Each clock buffer and gate
# therefore moves sideways to the middle of the nearest pair, at most half a
# strap pitch, which keeps it within reach of its sinks.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strap_layer [[[ord::get_db] getTech] findLayer M5]

set columns {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $strap_layer && [$box getDY] > [$box getDX]} {
                lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] $net_name]
            }
        }
    }
}
set columns [lsort -integer -index 0 -unique $columns]

set pairs {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lassign $left left_x left_net
    lassign $right right_x right_net
    if {$left_net ne $right_net && $right_x - $left_x < $strap_pitch * $dbu / 4} {
        lappend pairs [expr {($left_x + $right_x) / 2}]
    }
}

set moved 0
foreach inst [$block getInsts] {
    set clock_cell [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    if {!$clock_cell} {
        continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest [lindex $pairs 0]
    foreach pair $pairs {
        if {abs($pair - $centre) < abs($nearest - $centre)} {
            set nearest $pair
        }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $nearest - $centre}] $y
    incr moved
}
puts "moved $moved clock cells beside the M5 strap pairs"
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en is left free here, so that the shift paths of the chains get hold
# repair too. Sign-off holds it at 0 and 1 in its two modes.
unset_case_analysis [get_ports $scan_enable_port]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_repair_beside_port_buffers $hold_margin $hold_buffer_share $hold_cells $hold_barred_cells \
    $resizable_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Tree held
# ------------------------------------------------------------------------------

# Repair sizes gates and buffers from any class. They return to the tree's
# class and are then held, so that later repair cannot move one register
# group against the top's tree.
lassign [clock_cells_to_class {core_clk ring_clk} $clock_class] held_cells held_nets
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
puts "clock network held: [llength $held_cells] cells, [llength $held_nets] nets"

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db      $out/7_cts.odb
write_def     $out/7_cts.def
write_verilog $out/7_cts.v

# ------------------------------------------------------------------------------
# Timing behind the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area > $out/reports/7_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/7_limits.txt
foreach corner $repair_corners {
    set report $out/reports/7_timing_$corner.txt
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 > $report
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $out/reports/7_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $out/reports/7_hold_$corner.txt
}
