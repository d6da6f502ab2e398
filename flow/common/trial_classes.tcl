# ==============================================================================
# trial_classes.tcl
# Timing by path class, placed behind a trial tree or routed
# ==============================================================================

set level   $::env(TRIAL_LEVEL)
set out     $::env(TRIAL_OUT)
set sdc     $::env(TRIAL_SDC)
if {$level eq "top"} {
    source $::env(TOP_FLOW)/settings.tcl
} else {
    source $::env(SLICE_FLOW)/settings.tcl
}
source $::env(COMMON_FLOW)/clock_class.tcl

# A routed database is timed on its own tree and parasitics, at one corner.
set routed [expr {[info exists ::env(TRIAL_SPEF)] && $::env(TRIAL_SPEF) ne ""}]
set corner [expr {[info exists ::env(TRIAL_CORNER)] ? $::env(TRIAL_CORNER) : "SS"}]
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {$level eq "top"} {
    read_liberty $::env(SLICE_LIB)
}
read_db $::env(TRIAL_DB)
read_sdc $sdc
source $platform_dir/setRC.tcl
if {$level eq "top"} {
    source $::env(TOP_FLOW)/wire_rc.tcl
}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Trial clock tree
# ------------------------------------------------------------------------------

# The tree is built only to estimate each register's clock; nothing is saved.
# The constraints are read again, so that the port budgets count from the
# mean arrival at the registers.
if {$routed} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(TRIAL_SPEF)
} else {
    clock_cells_to_class {core_clk ring_clk} $clock_class
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -max_skew $clock_max_skew -max_slew $clock_max_slew
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set gate_enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]

if {$level eq "top"} {
    set slice_inputs [get_pins -quiet {g_slice*u_slice/bc_table* g_slice*u_slice/bc_index* g_slice*u_slice/bc_old* g_slice*u_slice/bc_mask*}]
    set classes [list \
        "P0 opcode to old destination"  [list -from [get_ports iss_opcode]] \
        "P0 operand inputs"             [list -from [get_ports {iss_table_* iss_index* iss_mask*}]] \
        "P0 issue valid"                [list -from [get_ports iss_valid]] \
        "P0 to P1 broadcast"            [list -to $slice_inputs] \
        "P0 valid copies to bc_valid"   [list -to [get_pins -quiet {g_slice*u_slice/bc_valid}]] \
        "P3 through rc_data to P4"      [list -through [get_pins -quiet {g_slice*u_slice/rc_data*}]] \
        "P4 to res ports"               [list -to [get_ports res_*]] \
        "load-return in"                [list -from [get_ports lr_in*]] \
        "load-return out"               [list -to [get_ports lr_out*]] \
        "clock-gate enables"            [list -to $gate_enables] \
        "ring to core crossings"        [list -from [get_clocks ring_clk] -to [get_clocks core_clk]] \
        "core to ring crossings"        [list -from [get_clocks core_clk] -to [get_clocks ring_clk]] \
        "ring ports"                    [list -through [get_ports {ring_in_* ring_out_*}]] \
        "scan ports"                    [list -through [get_ports {scan_in* scan_out*}]] \
        "resets"                        [list -from [get_ports {core_rst_n ring_rst_n}]] \
        "all paths"                     {} \
    ]
} else {
    set p1 [get_cells -quiet {table_p1* index_p1*}]
    set p2 [get_cells -quiet {u_first_select.*_p2*}]
    set p3 [get_cells -quiet {u_second_select.result_p3*}]
    set classes [list \
        "broadcast pins to P1"          [list -from [get_ports {bc_table* bc_index* bc_old* bc_mask*}]] \
        "bc_valid to P1"                [list -from [get_ports bc_valid]] \
        "P1 to P2 decode, first select" [list -from $p1 -to $p2] \
        "P2 to P3 second select, merge" [list -from $p2 -to $p3] \
        "P3 to rc_data pins"            [list -to [get_ports rc_data*]] \
        "load-return in"                [list -from [get_ports lr_in*]] \
        "load-return out"               [list -to [get_ports lr_out*]] \
        "clock-gate enables"            [list -to $gate_enables] \
        "ring to core crossings"        [list -from [get_clocks ring_clk] -to [get_clocks core_clk]] \
        "ring ports"                    [list -through [get_ports {ring_in_* ring_out_*}]] \
        "scan ports"                    [list -through [get_ports {scan_in* scan_out*}]] \
        "reset"                         [list -from [get_ports {core_rst_n ring_rst_n}]] \
        "all paths"                     {} \
    ]
}

# A class whose pattern matched nothing is reported as such, never as met.
set table [open $out.txt w]
set paths_file [open $out.paths.txt w]
puts $table [format "%-32s %10s %8s   %s" "class" "worst ps" "failing" "worst path"]
foreach {name arguments} $classes {
    set empty 0
    foreach {option objects} $arguments {
        if {[llength $objects] == 0} {
            set empty 1
        }
    }
    if {$empty} {
        puts $table [format "%-32s %10s %8s   %s" $name "no object" "-" ""]
        continue
    }
    set worst [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
    if {[llength $worst] == 0} {
        puts $table [format "%-32s %10s %8s   %s" $name "no path" "-" ""]
        continue
    }
    set worst_path ""
    set worst_slack 1e9
    foreach path $worst {
        set slack [get_property $path slack]
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst_path $path
        }
    }
    set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0 {*}$arguments]
    set endpoints [dict create]
    foreach path $failing {
        dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
    set start [get_full_name [get_property $worst_path startpoint]]
    set end [get_full_name [get_property $worst_path endpoint]]
    puts $table [format "%-32s %10.1f %8d   %s -> %s" $name $worst_slack [dict size $endpoints] $start $end]
    puts $paths_file "==== $name"
    close $paths_file
    report_checks -path_delay max {*}$arguments -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $out.paths.txt
    set paths_file [open $out.paths.txt a]
}
close $paths_file
close $table
