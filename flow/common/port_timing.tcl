# ==============================================================================
# port_timing.tcl
# Pin-referenced timing of every constrained port
# ==============================================================================

# The ports file has one line a clock ("clock NAME SLEW") and one a port
# ("port NAME DIRECTION CLOCK SLEW_OR_LOAD"). Every port is timed from the
# clock edge at its clock port, with no uncertainty and no outside delay, so
# that an input's figures are its setup and hold times at the pin and an
# output's its late and early delay from the clock pin. The OCV derates of the
# session's constraints stay in force.
proc write_port_timing {ports_file out_file} {
    set file [open $ports_file]
    set lines [split [string trim [read $file]] "\n"]
    close $file

    set_clock_uncertainty 0 [all_clocks]
    set ports {}
    foreach line $lines {
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
            clock {
                lassign $fields - clock slew
                set_input_transition $slew [get_ports $clock]
            }
            port {
                lassign $fields - name direction clock value
                set port [get_ports [string map {[ \\[ ] \\]} $name]]
                if {[llength $port] != 1} {
                    error "port $name is not in the design"
                }
                if {$direction eq "input"} {
                    set_input_delay 0 -clock $clock $port
                    set_input_transition $value $port
                } else {
                    set_output_delay 0 -clock $clock $port
                    set_load $value $port
                }
                lappend ports [list $name $direction $clock $port]
            }
            default {
                error "unreadable line in $ports_file: $line"
            }
        }
    }

    set out [open $out_file w]
    puts $out "port\tedge\tlate\tearly"
    foreach entry $ports {
        lassign $entry name direction clock port
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set late_slack  [get_property $port slack_max_$edge]
            set early_slack [get_property $port slack_min_$edge]
            set late  none
            set early none
            if {[string is double -strict $late_slack] && abs($late_slack) < 1e20} {
                set late [format %.3f [expr {$period - $late_slack}]]
            }
            if {[string is double -strict $early_slack] && abs($early_slack) < 1e20} {
                set early [format %.3f [expr {$direction eq "input" ? -$early_slack : $early_slack}]]
            }
            puts $out "$name\t$edge\t$late\t$early"
        }
    }
    close $out
}

# Earliest and latest arrival of each clock edge at the registers of each
# clock, at the clock slew that the ports file gives. The falling edge counts
# from half a period. A block's own clock pins are no registers here.
proc write_register_arrival {out_file {blocks {}}} {
    set out [open $out_file w]
    puts $out "clock\tedge\tearly\tlate\tregisters"
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            set early inf
            set late -inf
            set count 0
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                set master [get_property [get_property $pin instance] ref_name]
                if {[string match ICG* $master] || $master in $blocks} {
                    continue
                }
                set offset [expr {$edge eq "fall" ? [get_property $clock period] / 2.0 : 0.0}]
                set early [expr {min($early, [get_property $pin arrival_min_$edge] - $offset)}]
                set late  [expr {max($late, [get_property $pin arrival_max_$edge] - $offset)}]
                incr count
            }
            if {$count == 0} {
                error "clock [get_name $clock] reaches no register"
            }
            puts $out [format "%s\t%s\t%.3f\t%.3f\t%d" [get_name $clock] $edge $early $late $count]
        }
    }
    close $out
}

# Whole capacitance of the net behind every input, wire included, which the
# view writer leaves out (2.2 fF on core_clk against 11 fF on the layout)
proc write_input_capacitance {out_file} {
    set out [open $out_file w]
    puts $out "port\tcapacitance"
    foreach port [all_inputs] {
        set net [get_nets -quiet -of_objects $port]
        if {[llength $net] == 1} {
            puts $out [format "%s\t%.4f" [get_full_name $port] [get_property $net capacitance]]
        }
    }
    close $out
}

# Period of every clock, for a session that has only a view
proc write_clock_periods {out_file} {
    set out [open $out_file w]
    puts $out "clock\tperiod"
    foreach clock [all_clocks] {
        puts $out "[get_name $clock]\t[get_property $clock period]"
    }
    close $out
}

# A view's own figures: the view's cell alone in a wrapper, every pin on a
# port of the same name. The timer derates the view's delay arcs by the OCV
# of the level's constraints as a top level would, and leaves its setup and
# hold tables as they stand. A level whose constraints name inner pins is
# probed under its clocks and the specification's 5% derates alone.
proc probe_view {view_lib wrapper sdc clocks_file ports_file out_file} {
    read_liberty $view_lib
    read_verilog $wrapper
    link_design [file rootname [file tail $wrapper]]
    if {$sdc ne ""} {
        set ::writing_views 1
        read_sdc $sdc
    } else {
        set file [open $clocks_file]
        foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
            lassign [split $line "\t"] clock period
            create_clock -name $clock -period $period [get_ports $clock]
        }
        close $file
        set_timing_derate -early -cell_delay 0.95
        set_timing_derate -late  -cell_delay 1.05
        set_timing_derate -early -net_delay  0.95
        set_timing_derate -late  -net_delay  1.05
    }
    set_propagated_clock [all_clocks]
    write_port_timing $ports_file $out_file
}
