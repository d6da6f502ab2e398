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
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set trunk 0
            }
        }
        if {$trunk} {
            lappend nets $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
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

# A trunk net that also feeds gates directly would be left free, and hold
# repair would then pad it for the near gates, which puts the delay on every
# far branch at setup (80 ps on the opcode to the old-destination registers
# of the far lane groups). Those gates move behind a buffer of their own, so
# that the trunk is held and the pad goes on their short leaf.
proc split_mixed_nets {port_name} {
    set block [ord::get_db_block]
    set front [list [[$block findBTerm $port_name] getNet]]
    set seen {}
    set split 0
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        set gates {}
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                incr buffers
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            } elseif {![$inst isDoNotTouch]} {
                lappend gates [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
        # A leaf of many gates gets a strong buffer: the split runs again in
        # the route stage's hold repair, after its setup repair, and a BUFx2
        # there drove 25 old-destination selects with 98 ps that no later
        # stage sized up.
        if {$buffers > 0 && [llength $gates] > 0} {
            set cell [expr {[llength $gates] > $::guard_leaf_loads ? $::guard_leaf_strong_cell : $::guard_leaf_cell}]
            insert_buffer -load_pins [get_pins $gates] -buffer_cell $cell \
                -buffer_name guard_leaf -net_name guard_leaf
            incr split
        }
    }
    return $split
}

# The opcode and valid trees each reach hundreds of registers across the
# spine. Hold repair pads the short branches of such a tree by putting delay
# on its trunk, which every far branch then pays at setup, or at the D pins
# of the old-destination registers, which the far opcode branch pays too.
# With the trunks and those D nets held, the delay goes on the short leaf
# that needs it.
proc guarded_hold_repair {} {
    set block [ord::get_db_block]
    set split 0
    foreach port $::hold_guard_ports {
        incr split [split_mixed_nets $port]
    }
    puts "hold repair: $split mixed trunk nets split"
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
    aimed_hold_repair
    foreach net $guarded {
        $net setDoNotTouch 0
    }
}

# The boundary aim is a hold uncertainty on the clock pins of the P4
# registers, so their scan inputs took it too, since repair leaves scan_en
# free: 470 of the 511 hold cells on the top's scan inputs in release 3.0
# stood before P4 scan inputs (run hold-3.1-0). Hold repair therefore runs
# with those checks left out, and then once more without the aim on those
# clock pins, as the constraints give them outside the layout.
proc aimed_hold_repair {} {
    set registers [get_cells {u_result_stage.g_group*.result_p4*}]
    set clock_pins [get_pins -of_objects $registers -filter "name == CLK"]
    set_disable_timing -from CLK -to SI $registers
    repair_timing -hold -hold_margin $::post_hold_margin -max_buffer_percent $::hold_buffer_share
    unset_disable_timing -from CLK -to SI $registers
    if {[info exists ::boundary_hold]} {
        unset_clock_uncertainty -hold $clock_pins
        repair_timing -hold -hold_margin $::post_hold_margin -max_buffer_percent $::hold_buffer_share
        set_clock_uncertainty -hold $::boundary_hold $clock_pins
    }
}

# The next size of a buffer or inverter in the same class
proc stronger_cell {master} {
    set sizes {1 2 3 4 4f 5 6 6f 8 10 11 12 12f 13 16f 20 24}
    if {![regexp {^(BUF|INV)x([0-9]+f?)(_ASAP7_75t_.*)$} $master -> family size class]} {
        return ""
    }
    set next [lsearch -exact $sizes $size]
    foreach candidate [lrange $sizes [expr {$next + 1}] end] {
        if {[[ord::get_db] findMaster ${family}x$candidate$class] ne "NULL"} {
            return ${family}x$candidate$class
        }
    }
    return ""
}

# Drivers of the nets that miss a slew, load or fanout limit go up one size.
# Returns the cells that changed.
proc stronger_limit_drivers {report_file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
    set file [open $report_file]
    set report [read $file]
    close $file
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {[llength $pin] != 1} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set name [get_full_name [get_cells -of_objects $driver]]
            if {$name ni $drivers} {
                lappend drivers $name
            }
        }
    }
    set changed {}
    foreach name $drivers {
        set cell [get_cells [string map {[ \\[ ] \\]} $name]]
        set master [get_property $cell ref_name]
        set stronger [stronger_cell $master]
        if {$stronger eq ""} {
            puts "limit driver $name ($master) has no stronger size"
            continue
        }
        replace_cell $cell $stronger
        lappend changed $name
        puts "limit driver $name: $master -> $stronger"
    }
    return $changed
}
