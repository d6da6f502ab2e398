# ==============================================================================
# threshold.tcl
# Leakage recovery by threshold swaps on the routed top
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/summary.tcl
source $::env(COMMON_FLOW)/clock_class.tcl
source $::env(COMMON_FLOW)/speed_up.tcl
set out     $::env(TOP_BUILD)
set reports $out/reports

read_corners $repair_corners
read_db $out/10_eco.odb
set ::clock_tree_built 1
set ::port_hold_credit $hold_port_credit
set ::boundary_hold_aim $hold_boundary_aim
set ::port_setup_credit $setup_port_credit
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_thread_count $route_threads

set block [ord::get_db_block]
set db    [ord::get_db]

# The ECO's layout as sign-off extracts it. The swaps keep every wire, and
# the few nets that are routed again below are not timed afresh.
read_spef $out/10_eco_extracted.spef

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# Every SLVT and LVT logic cell outside the clock trees, whose class holds
# the two levels' insertion together. The spares are RVT already, and fill
# leaks nothing. A cell never ends faster than the class it was routed in.
lassign [clock_network {core_clk ring_clk}] clock_cells clock_nets
set candidates {}
set routed_class [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L)$} $master -> class] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master] && $inst ni $clock_cells} {
        lappend candidates $inst
        dict set routed_class $inst $class
    }
}
set class_rank {R 0 L 1 SL 2}

proc worst_setup {} {
    return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc worst_hold {} {
    return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# All candidates take the slower class at once. Then every path under the
# kept slack gives each swapped cell on it back its former class, round by
# round, until no path is under it.
set setup_before [worst_setup]
set hold_before  [worst_hold]
set class_of {}
foreach inst $candidates {
    dict set class_of $inst [dict get $routed_class $inst]
}
set rerouted {}

proc swap_to {inst class} {
    set master [twin $inst $class]
    if {![same_pins [$inst getMaster] $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend ::rerouted [$iterm getNet]
            }
        }
    }
    if {![$inst swapMaster $master]} {
        error "[$inst getName] could not take [$master getName]"
    }
    dict set ::class_of $inst $class
}

proc restore_paths {from to} {
    set restored 0
    for {set round 0} {$round < 20} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $::threshold_keep_slack \
            -group_path_count 2000 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            break
        }
        set changed 0
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[dict exists $::class_of $inst] && [dict get $::class_of $inst] eq $from
                    && [dict get $::class_rank $to] <= [dict get $::class_rank [dict get $::routed_class $inst]]} {
                    swap_to $inst $to
                    incr changed
                }
            }
        }
        puts "threshold: round $round, [llength $ends] paths under $::threshold_keep_slack ps, $changed cells back to $to"
        incr restored $changed
        if {$changed == 0} {
            break
        }
    }
    return $restored
}

foreach {class fallback} $threshold_steps {
    foreach inst $candidates {
        if {[dict get $class_of $inst] eq $fallback} {
            swap_to $inst $class
        }
    }
    restore_paths $class $fallback
}
restore_paths L SL

# Paths still under the kept slack take faster twins of their own cells,
# hold cells and flops included, as long as hold keeps its margin at FF.
set sped [speed_up_paths $threshold_keep_slack $post_hold_margin $clock_cells $reports/11_speed_up.txt]
puts "threshold: $sped cells on slow paths in a faster class"
foreach inst $candidates {
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> class
    dict set class_of $inst $class
}

set setup_after [worst_setup]
set hold_after  [worst_hold]
if {$setup_after < $threshold_keep_slack && $setup_after < $setup_before} {
    error "threshold swaps leave setup at [format %.1f $setup_after] ps"
}

# ------------------------------------------------------------------------------
# Wires of changed pins
# ------------------------------------------------------------------------------

set rerouted [lsort -unique $rerouted]
if {[llength $rerouted] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    remove_fillers
    global_route -start_incremental
    foreach net $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_time_limit $route_time_limit -output_drc $reports/11_threshold_drc.rpt -verbose 1
    filler_placement $filler_cells
    global_connect
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set counts {SL 0 L 0 R 0}
dict for {inst class} $class_of {
    dict incr counts $class
}
set report [open $reports/11_threshold.txt w]
set routed_counts {SL 0 L 0}
dict for {inst class} $routed_class {
    dict incr routed_counts $class
}
puts $report [format "%-34s %8d" "candidates (SLVT, no clock cell)" [dict get $routed_counts SL]]
puts $report [format "%-34s %8d" "candidates (LVT, no clock cell)" [dict get $routed_counts L]]
foreach class {SL L R} {
    puts $report [format "%-34s %8d" "left in class $class" [dict get $counts $class]]
}
puts $report [format "%-34s %8d" "nets routed again" [llength $rerouted]]
puts $report [format "%-34s %8d" "cells sped up on slow paths" $sped]
puts $report [format "%-34s %8.1f ps -> %.1f ps" "worst setup slack" $setup_before $setup_after]
puts $report [format "%-34s %8.1f ps -> %.1f ps" "worst hold slack" $hold_before $hold_after]
close $report
puts [exec cat $reports/11_threshold.txt]

check_placement -verbose
cell_summary $reports/11_cells.txt

write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v
