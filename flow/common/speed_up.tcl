# ==============================================================================
# speed_up.tcl
# Threshold twins and the speed-up of slow paths on a routed level
# ==============================================================================

proc twin {inst class} {
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem current
    set master [[ord::get_db] findMaster $stem$class]
    if {$master eq "NULL"} {
        error "[[$inst getMaster] getName] has no twin in class $class"
    }
    return $master
}

# A swap keeps the footprint only where every pin shape is the same, so
# that no wire needs routing again.
proc same_pins {from to} {
    foreach mterm [$from getMTerms] {
        set other [$to findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set others {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $shapes] ne [lsort $others]} {
            return 0
        }
    }
    return [expr {[$from getWidth] == [$to getWidth] && [$from getHeight] == [$to getHeight]}]
}

# ------------------------------------------------------------------------------
# Speed-up of slow paths
# ------------------------------------------------------------------------------

# Every cell on a path under the target slack at the slow corner takes its
# next faster twin of the same pins (RVT to LVT, LVT to SLVT), so that no
# wire moves. A round whose swaps put a hold path under the floor takes
# those cells back. Clock cells, the slices and the spares are left alone.
# The design must be timed at both corners, and the proc returns the count
# of cells that stay faster.
proc speed_up_paths {target hold_floor kept report_file} {
    set faster {R L L SL}
    set original [dict create]
    set report [open $report_file w]
    puts $report [format "%-6s %8s %8s %8s %10s %10s" round paths swapped undone "setup ps" "hold ps"]
    for {set round 0} {$round < 8} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $target -group_path_count 2000 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            break
        }
        set previous [dict create]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {$inst eq "NULL" || $inst in $kept || [dict exists $previous $inst] || [$inst isDoNotTouch]} {
                    continue
                }
                set master [$inst getMaster]
                if {![regexp {_ASAP7_75t_(R|L)$} [$master getName] -> class]} {
                    continue
                }
                set next [twin $inst [dict get $faster $class]]
                if {![same_pins $master $next]} {
                    continue
                }
                dict set previous $inst $master
                if {![dict exists $original $inst]} {
                    dict set original $inst [$master getName]
                }
                $inst swapMaster $next
            }
        }
        if {[dict size $previous] == 0} {
            break
        }
        set undone 0
        foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 2000 -endpoint_path_count 1] {
            foreach pin [[$path path] pins] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {$inst eq "NULL" || ![dict exists $previous $inst] || $inst in $kept} {
                    continue
                }
                set master [dict get $previous $inst]
                $inst swapMaster $master
                lappend kept $inst
                if {[$master getName] eq [dict get $original $inst]} {
                    dict unset original $inst
                }
                incr undone
            }
        }
        puts $report [format "%-6d %8d %8d %8d %10.1f %10.1f" $round [llength $ends] [dict size $previous] $undone \
            [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
        if {$undone == [dict size $previous]} {
            break
        }
    }
    set counts [dict create]
    dict for {inst master} $original {
        regexp {_75t_([A-Z]+)$} $master -> from
        regexp {_75t_([A-Z]+)$} [[$inst getMaster] getName] -> to
        dict incr counts "$from to $to"
    }
    dict for {change count} $counts {
        puts $report [format "%-24s %8d" $change $count]
    }
    close $report
    return [dict size $original]
}
