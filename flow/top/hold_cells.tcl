# ==============================================================================
# hold_cells.tcl
# Hold cells of the top counted by path class
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Hold cells, port hold cells and the buffers between them carry a path
# through unchanged; anything else ends it.
proc passes {inst} {
    regexp {^(HB|BUF)} [[$inst getMaster] getName]
}

proc end_name {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq $::slice_master} {
        regsub {\[\d+\]$} $pin {} pin
        return "slice $pin"
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
        set kind [expr {$pin eq "SI" ? "scan input" : "register"}]
        return $kind
    }
    if {[regexp {^ICG} $master]} {
        return "clock gate"
    }
    return "logic"
}

proc port_name {bterm} {
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} name
    regsub {_(a|b)$} $name {} name
    return "port $name"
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
            return [end_name $driver]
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
            } else {
                lappend ends [end_name $iterm]
            }
        }
    }
    return [lsort -unique $ends]
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

# The cells that the repair and the tree stage name as hold cells, as the
# cell summary counts them
set counts {}
set classes {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] && ![string match port_hold* [$inst getName]]} {
        continue
    }
    set class "[source_of $inst] -> [join [sinks_of $inst] {, }]"
    dict incr counts $class
    lappend classes [list [$inst getName] $class]
}

# Each hold cell with its class, for the power of each class
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
    set list [open $::env(HOLD_LIST) w]
    puts $list "instance\tpath class"
    foreach entry $classes {
        puts $list [join $entry "\t"]
    }
    close $list
}

set out [open $::env(HOLD_REPORT) w]
puts $out "cells\tpath class"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $out "$count\t$class"
}
close $out
