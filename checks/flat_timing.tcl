# ==============================================================================
# flat_timing.tcl
# Flat timing of the top with every slice, one corner
# ==============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# No LEF is read, so that the design is linked for timing alone and keeps
# its hierarchy, which read_spef -path needs. Cells without a Liberty view
# (taps) become empty boxes.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier kafue_perm

set slices [get_cells -filter "ref_name == perm_slice" *]
if {[llength $slices] != 8} {
    error "the top holds [llength $slices] slice instances, not 8"
}
foreach slice $slices {
    if {[llength [get_cells -quiet [get_full_name $slice]/*]] == 0} {
        error "[get_full_name $slice] is linked without its netlist"
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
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

# Midway between early and late, as the helper of the SDC measures it
proc clock_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Names of the flat design hold brackets, which a pattern would take as a set.
proc find_pin {name} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] != 1} {
        error "$name names [llength $pins] pins"
    }
    return $pins
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The helper's mean takes in the slices' registers too in the flat design, so
# the port budgets would count from a pin about 90 ps later than in the top's
# own sign-off. The reference session propagates the clocks and picks the top
# register nearest the mean of the top's own registers, and the timing session
# hands that pin to the SDC. Port delays move no clock arrival, so the
# reference session reads the SDC as it stands.
if {$::env(FLAT_STEP) eq "reference"} {
    foreach sdc $::env(FLAT_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    set arrivals {}
    foreach pin [rising_registers core_clk] {
        if {![string match g_slice* [get_full_name $pin]]} {
            dict set arrivals [get_full_name $pin] [clock_arrival $pin]
        }
    }
    if {[dict size $arrivals] == 0} {
        error "no top register takes core_clk"
    }
    set top_mean [mean [dict values $arrivals]]
    set ranked {}
    dict for {name time} $arrivals {
        lappend ranked [list [expr {abs($time - $top_mean)}] $name $time]
    }
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]

    set reference [open $out/reference.tsv w]
    puts $reference "pin\t[lindex $nearest 1]"
    puts $reference "arrival_ps\t[lindex $nearest 2]"
    puts $reference "top_mean_ps\t$top_mean"
    puts $reference "top_registers\t[dict size $arrivals]"
    close $reference
    exit
}

set reference [open $::env(FLAT_REFERENCE)]
set port_reference [dict get [read $reference] pin]
close $reference
set ::port_reference_pin [find_pin $port_reference]

# The helper measures the ring_clk mean only once the tree is marked as built.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Budgets taken against the port reference
write_sdc -digits 3 $out/constraints.sdc
set referenced 0
set constraints [open $out/constraints.sdc]
foreach line [split [read $constraints] \n] {
    if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]
        && [string first [lindex [split $port_reference /] 0] $line] >= 0} {
        incr referenced
    }
}
close $constraints

# A check that sources this file to share its timed design stops here.
if {[info exists ::flat_design_only] && $::flat_design_only} {
    return
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
# Spare registers hold their clock pins low by design and are not counted.
set registers 0
foreach pin [all_registers -clock_pins] {
    if {![regexp {(^|/)spare_} [get_full_name $pin]]} {
        incr registers
    }
}

# A driver whose net has no load is listed apart, since there is nothing to
# time on it and sign-off asks parasitics only of loaded nets.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded {}
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {![regexp {^\S+/\S+$} $line]} continue
    set net [get_nets -of_objects [find_pin $line]]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] == 0} {
        lappend unloaded $line
    } else {
        lappend unannotated $line
    }
}

# Clock arrival at the registers of each level, which the top's tree aims to
# bring together at the slice pins
set arrivals {top {} slice {}}
foreach pin [rising_registers core_clk] {
    set level [expr {[string match g_slice* [get_full_name $pin]] ? "slice" : "top"}]
    dict lappend arrivals $level [clock_arrival $pin]
}

set summary [open $out/summary.tsv.part w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "cells\t[llength [get_cells -hier *]]"
puts $summary "register_clock_pins\t$registers"
puts $summary "unclocked_register_pins\t[expr {$registers - [dict size $clocked]}]"
puts $summary "unannotated_drivers\t[join $unannotated { }]"
puts $summary "unloaded_drivers\t[join $unloaded { }]"
foreach level {top slice} {
    set times [dict get $arrivals $level]
    puts $summary "core_clk_arrival_${level}_ps\t[tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]"
}
set times [concat {*}[dict values $arrivals]]
puts $summary "core_clk_arrival_both_ps\t[tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]"
puts $summary "port_reference\t$port_reference [clock_arrival $::port_reference_pin]"
puts $summary "referenced_port_delays\t$referenced"
puts $summary "setup_wns_ps\t[sta::worst_slack -max]"
puts $summary "setup_tns_ps\t[sta::total_negative_slack -max]"
puts $summary "hold_wns_ps\t[sta::worst_slack -min]"
puts $summary "hold_tns_ps\t[sta::total_negative_slack -min]"
close $summary

# ------------------------------------------------------------------------------
# Boundary and port paths
# ------------------------------------------------------------------------------

set broadcast [get_pins {g_slice*u_slice/bc_table* g_slice*u_slice/bc_index* g_slice*u_slice/bc_old* g_slice*u_slice/bc_mask*}]
set valid     [get_pins {g_slice*u_slice/bc_valid}]
set results   [get_pins {g_slice*u_slice/rc_data*}]
set returns   [get_pins {g_slice*u_slice/lr_in* g_slice*u_slice/lr_out*}]
set gates     [get_cells -hier -filter "ref_name =~ ICG*"]
set enables   [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]

set groups [list \
    p0_to_p1    [list -through $broadcast] \
    valid_gate  [list -through $valid -to $enables] \
    p3_to_p4    [list -through $results] \
    load_return [list -through $returns] \
    inputs      [list -from [all_inputs -no_clocks]] \
    outputs     [list -to [all_outputs]]]

set boundary [open $out/boundary.tsv.part w]
puts $boundary "group\tcheck\tslack_ps\tstartpoint\tendpoint"
set paths [open $out/boundary_paths.txt w]
foreach {group filter} $groups {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$filter]
        if {[llength $ends] == 0} {
            puts $boundary "$group\t$check\tnone\t-\t-"
            continue
        }
        set end [lindex $ends 0]
        puts $boundary [join [list $group $check [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
        puts $paths "$group, $check"
        with_output_to_variable text {
            report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 {*}$filter
        }
        puts $paths $text
    }
}
close $paths
close $boundary

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/hold.txt
check_setup -verbose -no_clock -unconstrained_endpoints -loops > $out/check_setup.txt

# The tables appear under their own names only once the session has come
# this far, so a session that stops early leaves none to read.
file rename -force $out/summary.tsv.part $out/summary.tsv
file rename -force $out/boundary.tsv.part $out/boundary.tsv
