# ==============================================================================
# repair.tcl
# Hold repair that keeps the issue fan-out trees clear
# ==============================================================================

# Trunk nets of the buffer tree behind an input port: those whose loads are
# all buffers or inverters. The leaf nets, which reach the gates, stay free.
proc fanout_tree_nets {port_name} {
    set block [ord::get_db_block]
    set front [list [[$block findBTerm $port_name] getNet]]
    set nets {}
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net in $nets} {
            continue
        }
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set trunk 0
            }
        }
        if {$trunk} {
            lappend nets $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend front [$output getNet]
            }
        }
    }
    return $nets
}

# The opcode and valid trees each reach hundreds of registers across the
# spine. Hold repair pads the short branches of such a tree by putting delay
# on its trunk, which every far branch then pays at setup, or at the D pins
# of the old-destination registers, which the far opcode branch pays too.
# With the trunks and those D nets held, the delay goes on the short leaf
# that needs it.
proc guarded_hold_repair {} {
    set block [ord::get_db_block]
    set held {}
    foreach port $::hold_guard_ports {
        lappend held {*}[fanout_tree_nets $port]
    }
    foreach pin [get_pins $::hold_guard_pins] {
        lappend held [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    }
    set guarded {}
    foreach net $held {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend guarded $net
        }
    }
    puts "hold repair: [llength $guarded] nets of the issue trees held"
    repair_timing -hold -hold_margin $::post_hold_margin -max_buffer_percent $::hold_buffer_share
    foreach net $guarded {
        $net setDoNotTouch 0
    }
}
