# ==============================================================================
# hold_cells.tcl
# Hold cells of the slice counted by path class
# ==============================================================================

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Delay cells and buffers carry a path through unchanged; anything else ends it.
proc passes {inst} {
    regexp {^(HB|BUF)} [[$inst getMaster] getName]
}

# A register's class is its pipeline stage, read from its name (table_p1,
# candidate_p2 and so on). The load-return, ring and synchronizer flops are
# classed by their group.
proc register_name {inst} {
    set name [$inst getName]
    if {[regexp {_p(\d)\y} $name -> stage]} {
        return "P$stage"
    }
    foreach {pattern group} {*u_load_return.* lr *u_ring_node.* ring *_sync.* synchronizer} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return register
}

proc end_name {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
        set register [register_name $inst]
        switch -- $pin {
            SI      { return "$register scan input" }
            SE      { return "$register scan enable" }
            default { return $register }
        }
    }
    if {[regexp {^ICG} $master]} {
        return "clock gate $pin"
    }
    return "logic"
}

proc port_name {bterm} {
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} name
    return "port $name"
}

# A path that enters or leaves a hold cell through logic is followed through
# the logic cone to the registers and ports that bound it. A cone too large
# to follow says so in its class.
proc sequential {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} [[$inst getMaster] getName]
}

proc cone_starts {inst} {
    set starts {}
    set seen [dict create $inst 1]
    set front [list $inst]
    while {[llength $front] > 0 && [dict size $seen] < 5000} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                lappend starts [port_name $bterm]
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set next [$driver getInst]
                if {[sequential $next]} {
                    lappend starts [end_name $driver]
                } elseif {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend front $next
                }
            }
        }
    }
    if {[llength $front] > 0} {
        lappend starts "cone cut short"
    }
    return [lsort -unique $starts]
}

proc cone_ends {inst} {
    set ends {}
    set seen [dict create $inst 1]
    set front [list $inst]
    while {[llength $front] > 0 && [dict size $seen] < 5000} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        foreach output [$current getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                lappend ends [port_name $bterm]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set next [$iterm getInst]
                if {[sequential $next]} {
                    lappend ends [end_name $iterm]
                } elseif {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend front $next
                }
            }
        }
    }
    if {[llength $front] > 0} {
        lappend ends "cone cut short"
    }
    return [lsort -unique $ends]
}

proc source_of {inst} {
    set seen 0
    while {[passes $inst] && $seen < 100} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return [port_name [lindex [$net getBTerms] 0]]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst [$driver getInst]
        if {![passes $inst]} {
            if {[sequential $inst]} {
                return [end_name $driver]
            }
            return "[join [cone_starts $inst] {, }] via logic"
        }
        incr seen
    }
    return "long chain"
}

proc sinks_of {inst} {
    set ends {}
    set front [list $inst]
    while {[llength $front] > 0} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend ends [port_name $bterm]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set next [$iterm getInst]
            if {[passes $next]} {
                lappend front $next
            } elseif {[sequential $next]} {
                lappend ends [end_name $iterm]
            } else {
                lappend ends {*}[cone_ends $next]
            }
        }
    }
    return [lsort -unique $ends]
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

# The cells that hold repair names as hold cells, as the top counts them. The
# port buffers that the repair after the tree resized into the delay family
# are listed apart, so that the two kinds add up to every delay cell of the
# slice.
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match hold* $name]} {
        set kind "hold cell"
    } elseif {[string match HB* $master]} {
        set kind "resized buffer"
    } else {
        continue
    }
    set class "[source_of $inst] -> [join [sinks_of $inst] {, }]"
    dict incr counts [list $kind $class]
}

set out [open $::env(HOLD_REPORT) w]
puts $out "cells\tkind\tpath class"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lassign $key kind class
    puts $out "$count\t$kind\t$class"
}
close $out

