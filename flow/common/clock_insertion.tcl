# ==============================================================================
# clock_insertion.tcl
# Clock paths and hold paths of a routed level, one corner
# ==============================================================================

foreach name {CLOCK_STEP CLOCK_LEVEL CLOCK_CORNER CLOCK_LIBS CLOCK_SDC CLOCK_SLICE_NETLIST CLOCK_SLICE_SPEF CLOCK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_insertion: $name is not set"
    }
}
set step   $::env(CLOCK_STEP)
set level  $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set out    $::env(CLOCK_OUT)
if {$step ni {tree hold}} {
    error "clock_insertion: CLOCK_STEP is tree or hold, not $step"
}
if {$level ni {slice flat}} {
    error "clock_insertion: CLOCK_LEVEL is slice or flat, not $level"
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

# Linked from Liberty alone, without LEF, so that the flat design keeps the
# hierarchy that read_spef -path needs. Taps have no timing view and stay
# empty.
set inputs [list $::env(CLOCK_SLICE_NETLIST) $::env(CLOCK_SLICE_SPEF) {*}$::env(CLOCK_SDC)]
if {$level eq "flat"} {
    lappend inputs $::env(CLOCK_TOP_NETLIST) $::env(CLOCK_TOP_SPEF)
}
foreach input $inputs {
    if {![file exists $input]} {
        error "clock_insertion: missing $input"
    }
}

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_SLICE_NETLIST)
if {$level eq "flat"} {
    read_verilog $::env(CLOCK_TOP_NETLIST)
    link_design -hier kafue_perm
    set slices [get_cells -filter "ref_name == perm_slice" *]
    if {[llength $slices] != 8} {
        error "clock_insertion: the top holds [llength $slices] slices, not 8"
    }
    read_spef $::env(CLOCK_TOP_SPEF)
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(CLOCK_SLICE_SPEF)
    }
} else {
    link_design perm_slice
    set slices {}
    read_spef $::env(CLOCK_SLICE_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

proc rising_registers {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Flat, the mean arrival of the port budgets would take in the slices'
# registers. The budgets count from the top register nearest the mean of
# the top's own, as in the top's sign-off, so that pin is found first with
# the constraints as they stand and handed to them on the second reading.
set top_mean ""
if {$level eq "flat"} {
    foreach sdc $::env(CLOCK_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    set ranked {}
    set arrivals {}
    foreach pin [rising_registers core_clk] {
        if {![string match g_slice* [get_full_name $pin]]} {
            set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            lappend arrivals $time
            lappend ranked [list $time [get_full_name $pin] $pin]
        }
    }
    set top_mean [mean $arrivals]
    set ranked [lmap row $ranked {list [expr {abs([lindex $row 0] - $top_mean)}] {*}$row}]
    set ::port_reference_pin [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0 3]
}
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Session figures as the constraints give them
set header [open $out.session w]
puts $header "level\t$level"
puts $header "corner\t$corner"
puts $header "step\t$step"
puts $header "cells\t[llength [get_cells -hier *]]"
if {$level eq "flat"} {
    puts $header "port_reference\t[get_full_name $::port_reference_pin]"
    puts $header "top_mean_ps\t$top_mean"
}
puts $header "hold_wns_ps\t[sta::worst_slack -min]"
puts $header "setup_wns_ps\t[sta::worst_slack -max]"
close $header

# The insertion is measured without the 5% derates. Early and late still
# part by the kit's pin capacitance ranges, so the late path is the one
# listed. Sign-off's latency, the mean of early and late, stays within a
# picosecond of the derated one.
if {$step eq "tree"} {
    foreach side {-early -late} {
        set_timing_derate $side -cell_delay 1.0
        set_timing_derate $side -net_delay 1.0
    }
}

# Hold repair ran with scan_en free, so that the shift paths were repaired
# too. Its paths are timed the same way here.
if {$step eq "hold"} {
    unset_case_analysis [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------

# The late clock path of a register, pin by pin, from a path that it
# launches or, failing that, from a hold check that it captures. A path under
# -ignore_clock_latency shows no clock path, so it is passed over.
proc clock_lines {text name} {
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s+-?[\d.]+\s+-?[\d.]+ } $line]} {
            lappend lines $line
        }
        if {[string first " $name " $line] >= 0} {
            break
        }
    }
    if {[lsearch -glob $lines "* (in)"] < 0 || [string first " $name " [lindex $lines end]] < 0} {
        return ""
    }
    return [join $lines \n]
}

proc report_clock_path {pin} {
    set name [get_full_name $pin]
    with_output_to_variable text {
        report_checks -path_delay max -from $pin -unconstrained -format full_clock_expanded \
            -fields {input_pins slew} -digits 3
    }
    set lines [clock_lines $text $name]
    if {$lines ne ""} {
        return $lines
    }
    set inputs [get_pins -of_objects [get_property $pin instance] -filter "direction == input"]
    with_output_to_variable text {
        report_checks -path_delay min -to $inputs -format full_clock_expanded -fields {input_pins slew} -digits 3
    }
    set at [string first "data arrival time" $text]
    return [clock_lines [string range $text [expr {$at < 0 ? 0 : $at}] end] $name]
}

if {$step eq "tree"} {
    set paths [open $out.part w]
    set count 0
    foreach pin [rising_registers core_clk] {
        set name [get_full_name $pin]
        set owner [expr {[string match g_slice* $name] ? "slice" : ($level eq "flat" ? "top" : "slice")}]
        puts $paths [format "== register %s %s %.3f %.3f" $owner $name \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        set lines [report_clock_path $pin]
        if {$lines eq ""} {
            puts $paths "-- no clock path"
        } else {
            puts $paths $lines
        }
        incr count
    }
    foreach slice $slices {
        set pin [get_pins [string map {[ \\[ ] \\]} [get_full_name $slice]]/core_clk]
        puts $paths [format "== slice_pin %s %.3f %.3f" [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    puts $paths "== end $count"
    close $paths
}

# ------------------------------------------------------------------------------
# Hold paths
# ------------------------------------------------------------------------------

# The worst hold path through each cell of the level itself that matches
# the cell names or the masters
if {$step eq "hold"} {
    set names   [expr {[info exists ::env(CLOCK_HOLD_NAMES)] ? $::env(CLOCK_HOLD_NAMES) : ""}]
    set masters [expr {[info exists ::env(CLOCK_HOLD_MASTERS)] ? $::env(CLOCK_HOLD_MASTERS) : ""}]
    set cells {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set wanted 0
        foreach pattern $names {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        foreach pattern $masters {
            if {[string match $pattern $master]} {
                set wanted 1
            }
        }
        if {$wanted} {
            lappend cells [list $name $master]
        }
    }
    if {[llength $cells] == 0} {
        error "clock_insertion: no cell matches $names or $masters"
    }

    set paths [open $out.part w]
    foreach row [lsort -index 0 -dictionary $cells] {
        lassign $row name master
        puts $paths "== cell $name $master"
        with_output_to_variable text {
            report_checks -path_delay min -through [get_pins [string map {[ \\[ ] \\]} $name]/Y] \
                -format full_clock_expanded -fields {input_pins slew} -digits 3
        }
        puts $paths $text
    }
    puts $paths "== end [llength $cells]"
    close $paths
}

# The table appears under its own name only once the session has come this
# far, so a session that stops early leaves none to read.
file rename -force $out.part $out
