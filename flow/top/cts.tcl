# ==============================================================================
# cts.tcl
# Clock trees of the top, slice aim and post-tree repair
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/summary.tcl
source $::env(TOP_FLOW)/repair.tcl
source $::env(COMMON_FLOW)/clock_class.tcl
set out     $::env(TOP_BUILD)
set reports $out/reports

read_corners $repair_corners
read_db $out/4_place.odb
set ::port_hold_credit $hold_port_credit
set ::boundary_hold_aim $hold_boundary_aim
set ::port_setup_credit $setup_port_credit
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source $::env(TOP_FLOW)/wire_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $route_threads
set_dont_use $dont_use
set_dont_use $register_barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {(\d+)} [$inst getName] -> index
        dict set slices $index $inst
    }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Placement repair sizes the clock gates from any class. They take the
# tree's class before the builder balances with their delay.
clock_cells_to_class {core_clk ring_clk} $clock_class

# One call builds both trees. The slice clock pins carry their insertion
# delay in the views, so the builder hangs them early on the trunk.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# A clock net that still drives sinks straight from its source gets a buffer,
# because sign-off asks for a built tree on every clock, however small.
foreach clock_net [get_nets -of_objects [get_ports {core_clk ring_clk}]] {
    set net [$block findNet [get_full_name $clock_net]]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct > 0} {
        insert_buffer -net [$net getName] -buffer_cell $clock_tap_buffer \
            -buffer_name clock_root -net_name clock_root
        puts "clock net [$net getName]: $direct sinks on the source, buffered"
    }
}

# ------------------------------------------------------------------------------
# Slice aim
# ------------------------------------------------------------------------------

# The insertion delay of a slice clock pin, as its view gives it: the mean of
# the rising min and max clock tree paths, at the slew on the pin.
proc view_insertion {corner clock_pin slew} {
    set file [open $::env(SLICE_VIEWS)/${::slice_master}_$corner.lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock_pin\")" $text]
    if {$start < 0} {
        error "the $corner view has no pin $clock_pin"
    }
    set total 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at end] -> template values]} {
            error "the $corner view gives no $kind for $clock_pin"
        }
        set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "the $corner view has no index for template $template"
        }
        set index  [split $index ,]
        set values [split $values ,]
        set value  [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set s0 [lindex $index [expr {$i - 1}]]
            set s1 [lindex $index $i]
            if {$slew <= $s1} {
                set v0 [lindex $values [expr {$i - 1}]]
                set v1 [lindex $values $i]
                set value [expr {$v0 + ($v1 - $v0) * (max($slew, $s0) - $s0) / ($s1 - $s0)}]
                break
            }
        }
        set total [expr {$total + $value}]
    }
    return [expr {$total / 2.0}]
}

# Mean arrival at the top registers under each slice, out to the middle of
# the channels beside it. The property names the corner: the late arrival is
# the slow corner's, the early one the fast corner's.
proc register_means {clock_name property} {
    set block [ord::get_db_block]
    set sums {}
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock_name} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set nearest 0
        set best inf
        dict for {index slice} $::slices {
            set slice_box [$slice getBBox]
            set distance [expr {abs(([$slice_box xMin] + [$slice_box xMax]) / 2 - $x)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        dict lappend sums $nearest [get_property $pin $property]
    }
    # A slice with no registers of this clock under it is aimed at the mean
    # of them all (the ring registers sit at the west end).
    set all {}
    dict for {index values} $sums {
        lappend all {*}$values
    }
    set means {}
    dict for {index slice} $::slices {
        set values [expr {[dict exists $sums $index] ? [dict get $sums $index] : $all}]
        dict set means $index [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# How far the slice's own registers come after the top registers under it, at
# one corner: pin arrival plus view insertion less the top's mean, plus the
# corner's routed offset.
proc aim_error {pin_name corner means index} {
    set pin [get_pins $pin_name]
    set edge [expr {$corner eq "SS" ? "max" : "min"}]
    set arrival   [get_property $pin arrival_${edge}_rise]
    set insertion [view_insertion $corner [lindex [split $pin_name /] end] [get_property $pin slew_${edge}_rise]]
    set offset [dict get $::slice_aim_offset [lindex [split $pin_name /] end] $corner]
    set error  [expr {$arrival + $insertion - [dict get $means $index] + $offset}]
    return [list $error $arrival $insertion]
}

# Both trees are SLVT and scale together, so one aim holds at SS and FF. The
# slice pins hang on the builder's leaves with no tap of their own, because a
# tap after the builder only makes the slices late (12 ps at SS flat). A
# delay cell goes right below a slice pin, one at a time, while the mean of
# the slice's slow and fast errors is more than half the window early.
proc aim_slices {clock_pin clock_name report} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set slow_means [register_means $clock_name arrival_max_rise]
    set fast_means [register_means $clock_name arrival_min_rise]
    dict for {index slice} $::slices {
        set pin_name "[$slice getName]/$clock_pin"
        for {set step 0} {$step < 8} {incr step} {
            lassign [aim_error $pin_name SS $slow_means $index] slow_error slow_arrival slow_insertion
            lassign [aim_error $pin_name FF $fast_means $index] fast_error fast_arrival fast_insertion
            puts $report [format "%-10s %5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %6d" $clock_pin $index \
                $slow_arrival $slow_insertion [dict get $slow_means $index] $slow_error \
                $fast_arrival $fast_insertion $fast_error $step]
            if {($slow_error + $fast_error) / 2.0 >= -$::slice_aim_window / 2.0 || $step == 7} {
                break
            }
            set box [[$slice findITerm $clock_pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            set y [expr {[$box yMin] / double($::dbu) - 2.0}]
            insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $::clock_delay_cell \
                -location [list $x $y] -buffer_name ${clock_pin}_aim_$index -net_name ${clock_pin}_aim_$index
            detailed_placement
            estimate_parasitics -placement
        }
    }
}

# Where the slices' registers are late at both corners, the slices cannot be
# hung earlier than the builder put them, so the top's own registers of that
# clock wait instead: one delay cell in front of each leaf buffer that drives
# them, as long as the mean errors of all slices stay above the window.
proc aim_top_registers {clock_pin clock_name report} {
    set block [ord::get_db_block]
    for {set step 0} {$step < 4} {incr step} {
        estimate_parasitics -placement
        set slow_means [register_means $clock_name arrival_max_rise]
        set fast_means [register_means $clock_name arrival_min_rise]
        set slow_sum 0.0
        set fast_sum 0.0
        dict for {index slice} $::slices {
            set pin_name "[$slice getName]/$clock_pin"
            set slow_sum [expr {$slow_sum + [lindex [aim_error $pin_name SS $slow_means $index] 0]}]
            set fast_sum [expr {$fast_sum + [lindex [aim_error $pin_name FF $fast_means $index] 0]}]
        }
        set slow_error [expr {$slow_sum / [dict size $::slices]}]
        set fast_error [expr {$fast_sum / [dict size $::slices]}]
        puts $report [format "%-10s %5s %9.1f %9.1f %6d" $clock_pin top $slow_error $fast_error $step]
        if {min($slow_error, $fast_error) <= $::slice_aim_window / 2.0} {
            return
        }
        set leaves {}
        foreach pin [get_pins -hierarchical */CLK] {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock_name} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm CLK] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getInst] ni $leaves} {
                    lappend leaves [$iterm getInst]
                }
            }
        }
        foreach leaf $leaves {
            if {![string match BUF* [[$leaf getMaster] getName]]} {
                error "top register leaf [$leaf getName] is no buffer"
            }
            foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                    error "top register leaf [$leaf getName] also drives a slice"
                }
            }
            lassign [$leaf getLocation] x y
            insert_buffer -load_pins [get_pins "[$leaf getName]/A"] -buffer_cell $::clock_delay_cell \
                -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
                -buffer_name ${clock_pin}_top_aim -net_name ${clock_pin}_top_aim
        }
        detailed_placement
    }
}

set aim [open $reports/6_slice_aim.txt w]
puts $aim "Estimated wires. Error is pin arrival plus view insertion less the mean"
puts $aim "arrival at the top registers under the slice; steps are delay cells."
puts $aim [format "%-10s %5s %9s %9s %9s %9s %9s %9s %9s %6s" clock slice \
    SS_pin SS_view SS_top SS_error FF_pin FF_view FF_error steps]
aim_slices core_clk core_clk $aim
aim_slices ring_clk ring_clk $aim
puts $aim [format "%-10s %5s %9s %9s %6s" clock level SS_error FF_error steps]
aim_top_registers core_clk core_clk $aim
aim_top_registers ring_clk ring_clk $aim
close $aim

# ------------------------------------------------------------------------------
# Clock buffers out of dense rows
# ------------------------------------------------------------------------------

# A clock buffer in a full stretch of row shares its rails with many
# switching cells. Where a row within reach is emptier around the same x,
# the buffer moves there; the move is at most a few rows, so its wires hardly
# change.
proc row_share {row_y x_low x_high} {
    set used 0
    foreach span [dict get $::row_cells $row_y] {
        lassign $span low high
        if {$high > $x_low && $low < $x_high} {
            incr used [expr {min($high, $x_high) - max($low, $x_low)}]
        }
    }
    return [expr {double($used) / ($x_high - $x_low)}]
}

set rows {}
foreach row [$block getRows] {
    lappend rows [[$row getBBox] yMin]
}
set rows [lsort -integer -unique $rows]
set row_cells {}
foreach y $rows {
    dict set row_cells $y {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[dict exists $row_cells [$box yMin]]} {
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set row_pitch [expr {round($row_height * $dbu)}]
set half_window [expr {round($clock_row_window * $dbu / 2)}]

set clock_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
        continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend clock_cells $inst
    }
}

set moved 0
foreach inst $clock_cells {
    set box [$inst getBBox]
    set x_low  [expr {([$box xMin] + [$box xMax]) / 2 - $half_window}]
    set x_high [expr {$x_low + 2 * $half_window}]
    set here [row_share [$box yMin] $x_low $x_high]
    if {$here <= $clock_row_share} {
        continue
    }
    set best_y [$box yMin]
    set best $here
    for {set step -$clock_row_reach} {$step <= $clock_row_reach} {incr step} {
        set y [expr {[$box yMin] + $step * $row_pitch}]
        if {$step == 0 || $y ni $rows} {
            continue
        }
        set share [row_share $y $x_low $x_high]
        if {$share < $best} {
            set best $share
            set best_y $y
        }
    }
    if {$best_y != [$box yMin]} {
        $inst setLocation [$box xMin] $best_y
        dict lappend row_cells $best_y [list [$box xMin] [$box xMax]]
        incr moved
    }
}
puts "clock cells: [llength $clock_cells], $moved moved to emptier rows"
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Tree held
# ------------------------------------------------------------------------------

# Timing repair would otherwise size the clock gates and buffers for useful
# skew, which moved port registers up to 70 ps off their mean at the slow
# corner, against the 30 ps that sign-off allows.
lassign [clock_cells_to_class {core_clk ring_clk} $clock_class] held_cells held_nets
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
puts "clock network held: [llength $held_cells] cells, [llength $held_nets] nets"

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::port_hold_credit $hold_port_credit
set ::boundary_hold_aim $hold_boundary_aim
set ::port_setup_credit $setup_port_credit
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# scan_en is left free here, so that the shift paths of the chains get hold
# repair too. Sign-off holds it at 0 and 1 in its two modes.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The north strip was a fence for the north port buffers while placing. Hold
# repair puts cells on those nets too, and with the fence standing they land
# in the spine, 58 um away across the slices. The fence goes, so that they
# stay in the strip next to the pins that they feed.
set strip [$block findRegion north_strip]
foreach inst [$strip getRegionInsts] {
    $strip removeInst $inst
}
odb::dbRegion_destroy $strip

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $post_setup_margin -skip_buffer_removal -skip_last_gasp

# The hold cells of a port stand at the middle of its loads, so that the
# port's strong outside driver takes the long wire from the edge and the
# weak delay cells drive only the short stubs.
proc load_centre {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

set padded 0
foreach port [expr {[llength $port_hold_ports] > 0 ? [get_ports $port_hold_ports] : {}}] {
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set centre [load_centre $net]
    foreach cell $port_hold_cells {
        insert_buffer -net [$net getName] -buffer_cell $cell -location $centre \
            -buffer_name port_hold -net_name port_hold
        incr padded
    }
}
puts "port hold cells: $padded"

# Sign-off wants a buffer between every switching input and the gates it
# feeds, and synthesis left a few ports (resets, iss_valid, ring bits) on
# gates. Each gets a buffer at its pin; ports into registers or hold cells
# need none.
set core [$block getCoreArea]
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|HB|INV|SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
    lappend buffered [$bterm getName]
}
puts "port buffers added: [llength $buffered] ([join $buffered {, }])"
detailed_placement
estimate_parasitics -placement

# The hold cells are free only for hold repair. With them free in the design
# repair above, slew repair chose HB1xp67 delay cells as repeaters on long
# nets, which put 800 ps on the global override's path to the lane-group
# clock gates.
unset_dont_use $hold_cells
guarded_hold_repair
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db      $out/6_cts.odb
write_def     $out/6_cts.def
write_verilog $out/6_cts.v

# ------------------------------------------------------------------------------
# Timing behind the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $reports/6_cts.txt
cell_summary $reports/6_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_limits.txt
foreach corner $repair_corners {
    set report $reports/6_timing_$corner.txt
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 > $report
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
    report_tns -max -digits 1 >> $report
    report_tns -min -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $report
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $reports/6_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $reports/6_hold_$corner.txt
}
