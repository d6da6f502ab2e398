# ==============================================================================
# speed_up.tcl
# Threshold recovery and faster twins on the routed slice's paths
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
source $::env(COMMON_FLOW)/clock_class.tcl
source $::env(COMMON_FLOW)/speed_up.tcl
source $::env(COMMON_FLOW)/port_buffers.tcl
set out $::env(SLICE_BUILD)

read_corners $repair_corners
read_db $out/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

lassign [clock_network {core_clk ring_clk}] clock_cells clock_nets
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The swaps are chosen on extracted wires and written out as a list, which
# the finish stage applies to the routed database. This session saves no
# database, because extraction drops the router's patches from it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/9_speed_up.spef
read_spef $out/9_speed_up.spef

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# Candidates are the SLVT cells outside the clock trees, and the port
# buffers of the classes that the settings name, whose slower twins have the
# same pins, so that the finish stage can apply the swaps to the routed
# database without routing again. Spares are RVT already and fill leaks
# nothing.
proc worst_setup {} {
    return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
proc worst_hold {} {
    return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

set port_cells [dict create]
foreach inst [port_buffers {}] {
    dict set port_cells $inst 1
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![string match $threshold_port_kept [$bterm getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict unset port_cells [$iterm getInst]
    }
}
set class_rank {R 0 L 1 SL 2}
set candidates {}
set routed_class [dict create]
set unmatched 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> class] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    if {$inst in $clock_cells || [$inst isDoNotTouch]} {
        continue
    }
    if {$class eq "L" && !([dict exists $port_cells $inst] && "L" in $threshold_port_classes)} {
        continue
    }
    set twins_match 1
    foreach slower [lrange {L R} [expr {$class eq "L"}] end] {
        if {[catch {twin $inst $slower} other] || ![same_pins $master $other]} {
            set twins_match 0
        }
    }
    if {$twins_match} {
        lappend candidates $inst
        dict set routed_class $inst $class
    } else {
        incr unmatched
    }
}

set class_of $routed_class

proc swap_class {inst class} {
    if {![$inst swapMaster [twin $inst $class]]} {
        error "threshold: [$inst getName] could not take its $class twin"
    }
    dict set ::class_of $inst $class
}

# Every path under the kept slack gives each candidate on it that sits in
# class $from its former class $to, round by round, until none is left. A
# cell never ends faster than the class it was routed in.
proc restore_paths {from to keep} {
    set restored 0
    for {set round 0} {$round < 20} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $keep -group_path_count 2000 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            break
        }
        set changed 0
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[dict exists $::class_of $inst] && [dict get $::class_of $inst] eq $from
                    && [dict get $::class_rank $to] <= [dict get $::class_rank [dict get $::routed_class $inst]]} {
                    swap_class $inst $to
                    incr changed
                }
            }
        }
        puts "threshold: round $round, [llength $ends] paths under $keep ps, $changed cells back to $to"
        incr restored $changed
        if {$changed == 0} {
            break
        }
    }
    return $restored
}

set setup_before [worst_setup]
set hold_before  [worst_hold]
foreach {class fallback} $threshold_steps {
    foreach inst $candidates {
        if {[dict get $class_of $inst] eq $fallback} {
            swap_class $inst $class
        }
    }
    restore_paths $class $fallback $threshold_keep_slack
}
restore_paths L SL $threshold_keep_slack
set setup_recovered [worst_setup]
set hold_recovered  [worst_hold]
if {$setup_recovered < $threshold_keep_slack && $setup_recovered < $setup_before - 1.0} {
    error "threshold swaps leave setup at [format %.1f $setup_recovered] ps, from [format %.1f $setup_before] ps"
}

set counts {SL 0 L 0 R 0}
dict for {inst class} $class_of {
    dict incr counts $class
}
set routed_counts {SL 0 L 0}
dict for {inst class} $routed_class {
    dict incr routed_counts $class
}
set report [open $out/reports/9_threshold.txt w]
puts $report [format "%-40s %8d" "candidates (SLVT, no clock cell)" [dict get $routed_counts SL]]
puts $report [format "%-40s %8d" "candidates (LVT port buffers)" [dict get $routed_counts L]]
puts $report [format "%-40s %8d" "candidates without same-pin twins" $unmatched]
foreach class {SL L R} {
    puts $report [format "%-40s %8d" "left in class $class" [dict get $counts $class]]
}
puts $report [format "%-40s %8.1f ps -> %.1f ps" "worst setup slack" $setup_before $setup_recovered]
puts $report [format "%-40s %8.1f ps -> %.1f ps" "worst hold slack" $hold_before $hold_recovered]
close $report
puts [exec cat $out/reports/9_threshold.txt]

# ------------------------------------------------------------------------------
# Faster twins on slow paths
# ------------------------------------------------------------------------------

set sped [speed_up_paths $speed_up_slack $hold_margin $clock_cells $out/reports/9_speed_up.txt]

set swaps [open $out/9_speed_up.tcl w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before [$inst getName]]} {
        puts $swaps [list [$inst getName] [dict get $before [$inst getName]] $master]
    }
}
close $swaps
puts "speed-up: $sped cells on slow paths in a faster class"
puts [exec cat $out/reports/9_speed_up.txt]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $out/reports/9_speed_up_paths.txt
