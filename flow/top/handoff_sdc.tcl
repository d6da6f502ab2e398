# ==============================================================================
# handoff_sdc.tcl
# Port delays of one mode and corner for the stand-alone SDC
# ==============================================================================

foreach name {TOP_FLOW SLICE_VIEWS HANDOFF_STEP HANDOFF_MODE HANDOFF_CORNER HANDOFF_SDC HANDOFF_ODB HANDOFF_SPEF HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_sdc: $name is not set"
    }
}
source $::env(TOP_FLOW)/settings.tcl
set step   $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)
set slice_view $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
foreach file [list $slice_view $::env(HANDOFF_SDC) $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF)] {
    if {![file exists $file]} {
        error "handoff_sdc: missing $file"
    }
}
file mkdir $out

# ------------------------------------------------------------------------------
# Routed top at one corner
# ------------------------------------------------------------------------------

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $slice_view
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
puts "handoff_sdc: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff_sdc: read"
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_sdc -digits 4 $out/timer.sdc

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------

# The project's SDC counts each budget from the clock at one reference
# register. Its early and late arrival turn the budgets into delays from the
# clock port, and the mean over the top's own registers goes into the header.
if {$step eq "project"} {
    set timer_sdc [open $out/timer.sdc]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $timer_sdc]]]
    close $timer_sdc

    set table [open $out/references.tsv w]
    puts $table "kind\tclock\tname\tearly_ps\tlate_ps\tcount"
    foreach words $references {
        regexp {\{([^\}]+)\}} $words -> name
        # Register names hold brackets, which a pattern would take as a set.
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            error "handoff_sdc: the reference pin $name names [llength $pin] pins"
        }
        puts $table [format "reference\t%s\t%s\t%.4f\t%.4f\t1" [get_name [get_property $pin clocks]] $name \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    foreach clock [all_clocks] {
        set early {}
        set late {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set master [get_property [get_property $pin instance] ref_name]
            if {$master eq $slice_master || [string match ICG* $master]} {
                continue
            }
            lappend early [get_property $pin arrival_min_rise]
            lappend late  [get_property $pin arrival_max_rise]
        }
        puts $table [format "mean\t%s\ttop registers\t%.4f\t%.4f\t%d" [get_name $clock] \
            [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
            [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [llength $early]]
    }
    close $table
}

# ------------------------------------------------------------------------------
# Port table
# ------------------------------------------------------------------------------

# Reconvergence credit is off while the table is taken. A budget counted from
# a reference register earns credit for the clock path that the register
# shares with the port's own register, which a plain number cannot carry, so
# the two SDCs agree on every delay only without it.
set ::sta_crpr_enabled 0

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc time_text {value} {
    if {[string is double -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}

set table [open $out/ports.tsv w]
puts $table "port\tdirection\tquantity\tvalue_ps"
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    if {$name in $clock_ports} {
        puts $table "$name\t$direction\tclock\t-"
        continue
    }
    set quantity [expr {$direction eq "input" ? "arrival" : "required"}]
    foreach side {max min} {
        foreach edge {rise fall} {
            puts $table "$name\t$direction\t${quantity}_${side}_$edge\t[time_text [get_property $port ${quantity}_${side}_$edge]]"
        }
    }
}
close $table

set summary [open $out/summary.tsv w]
puts $summary "quantity\tvalue_ps"
puts $summary "setup_wns\t[time_text [sta::worst_slack -max]]"
puts $summary "hold_wns\t[time_text [sta::worst_slack -min]]"
puts $summary "setup_tns\t[time_text [sta::total_negative_slack -max]]"
puts $summary "hold_tns\t[time_text [sta::total_negative_slack -min]]"
set ::sta_crpr_enabled 1
puts $summary "setup_wns_with_credit\t[time_text [sta::worst_slack -max]]"
puts $summary "hold_wns_with_credit\t[time_text [sta::worst_slack -min]]"
close $summary

# Port slacks with the credit, to show what the plain numbers give up
set table [open $out/credit.tsv w]
puts $table "port\tsetup_ps\thold_ps"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
        puts $table "$name\t[time_text [get_property $port slack_max]]\t[time_text [get_property $port slack_min]]"
    }
}
close $table

puts "handoff_sdc: $step step of $::env(HANDOFF_MODE) at $corner done"
