# ==============================================================================
# clock_class.tcl
# Clock network cells in one threshold class
# ==============================================================================

# Cells met from the clock ports through buffers, inverters and clock gates,
# and the nets between them. Registers and hardened blocks end the walk.
proc clock_network {ports} {
    set block [ord::get_db_block]
    set nets {}
    set cells {}
    set front {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL"} {
            lappend front [$bterm getNet]
        }
    }
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net in $nets} {
            continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV|ICG|HB)} $master]} {
                continue
            }
            if {$inst ni $cells} {
                lappend cells $inst
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    return [list $cells $nets]
}

# Every clock cell moves to its twin of the same size in the class (R, L or
# SL). The twins share footprint and pins, so placement and wiring stand.
proc clock_cells_to_class {ports class} {
    set db [ord::get_db]
    lassign [clock_network $ports] cells nets
    set swapped 0
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem current]} {
            error "clock cell [$inst getName] is a $name, which has no threshold class"
        }
        if {$current eq $class} {
            continue
        }
        set twin [$db findMaster $stem$class]
        if {$twin eq "NULL"} {
            error "$name has no twin in class $class"
        }
        if {![$inst swapMaster $twin]} {
            error "[$inst getName] could not take $stem$class"
        }
        incr swapped
    }
    puts "clock cells in class $class: [llength $cells], $swapped swapped"
    return [list $cells $nets]
}
