# ==============================================================================
# port_buffers.tcl
# Port buffers held through hold repair
# ==============================================================================

# Buffers whose input or output net reaches a port of the level, but for
# the ports that match one of the patterns given
proc port_buffers {free_ports} {
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set free 0
        foreach pattern $free_ports {
            if {[string match $pattern [$bterm getName]]} {
                set free 1
            }
        }
        if {$free} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $inst ni $buffers} {
                lappend buffers $inst
            }
        }
    }
    return $buffers
}

# Repair would size a port buffer into a delay cell, which then drives the
# whole wire between the pin and its register: an HB1 took 116 ps at a slew
# of 222 ps on an lr_in path of the slice at SS, and setup repair had sized
# output buffers down to an HB1 for area. The delay cells are therefore free
# in hold repair alone, as at the top, and the port buffers are held through
# it, so that the delay goes on cells of its own behind them.
proc hold_repair_beside_port_buffers {margin share delay_cells barred_cells free_ports} {
    set held {}
    foreach inst [port_buffers $free_ports] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "hold repair: [llength $held] port buffers held"
    unset_dont_use $delay_cells
    set_dont_use $barred_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $share
    unset_dont_use $barred_cells
    set_dont_use $delay_cells
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}
