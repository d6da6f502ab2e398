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

# The port budgets of the SDC refer to the mean clock arrival, which the
# helper measures only once the tree is marked as built. In the flat design
# that mean takes in the slices' registers too, which the top's own sign-off
# cannot see, so port paths move with the slices' clock arrival.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
set registers [llength [all_registers -clock_pins]]

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^\S+/\S+$} $line]} {
        lappend unannotated $line
    }
}

# Clock arrival at the registers of each level, which the top's tree aims to
# bring together at the slice pins
set arrivals {top {} slice {}}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set level [expr {[string match g_slice* [get_full_name $pin]] ? "slice" : "top"}]
    dict lappend arrivals $level [get_property $pin arrival_max_rise]
}

set summary [open $out/summary.tsv.part w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "cells\t[llength [get_cells -hier *]]"
puts $summary "register_clock_pins\t$registers"
puts $summary "unclocked_register_pins\t[expr {$registers - [dict size $clocked]}]"
puts $summary "unannotated_drivers\t[join $unannotated { }]"
foreach level {top slice} {
    set times [dict get $arrivals $level]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $summary "core_clk_arrival_${level}_ps\t[tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]"
}
puts $summary "setup_wns_ps\t[sta::worst_slack -max]"
puts $summary "setup_tns_ps\t[sta::total_negative_slack -max]"
puts $summary "hold_wns_ps\t[sta::worst_slack -min]"
puts $summary "hold_tns_ps\t[sta::total_negative_slack -min]"
close $summary

# ------------------------------------------------------------------------------
# Boundary paths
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
    load_return [list -through $returns]]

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
