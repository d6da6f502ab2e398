# ==============================================================================
# port_credit.tcl
# Clock reconvergence credit of each port class at one corner
# ==============================================================================

foreach name {TOP_FLOW SLICE_VIEWS SDC CREDIT_DB CREDIT_SPEF CREDIT_CORNER CREDIT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_credit: $name is not set"
    }
}
source $::env(TOP_FLOW)/settings.tcl
set corner $::env(CREDIT_CORNER)

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
read_db $::env(CREDIT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CREDIT_SPEF)

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# The project's SDC counts each port delay from a reference register, so the
# timer credits the clock path that the reference shares with the register at
# the other end. A stand-alone SDC gives the delay as a plain number, which
# loses that credit. The credit of a path is its hold slack with the credit
# less its slack without, and a class asks for the largest of its paths.
set core_scan_in {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
}
set classes [list \
    iss          [list -from [get_ports iss_*]] \
    res          [list -to [get_ports res_*]] \
    lr_in        [list -from [get_ports lr_in*]] \
    lr_out       [list -to [get_ports lr_out*]] \
    ring_in      [list -from [get_ports ring_in_*]] \
    ring_out     [list -to [get_ports ring_out_*]] \
    scan_in      [list -from [get_ports $core_scan_in]] \
    scan_in_ring [list -from [get_ports {scan_in[32]}]] \
    scan_out     [list -to [get_ports scan_out*]] \
]

proc path_slacks {arguments} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint {*}$arguments] {
        set key "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
        dict set slacks $key [get_property $path slack]
    }
    return $slacks
}

set with_credit [dict create]
foreach {class arguments} $classes {
    dict set with_credit $class [path_slacks $arguments]
}
set ::sta_crpr_enabled 0
set without_credit [dict create]
foreach {class arguments} $classes {
    dict set without_credit $class [path_slacks $arguments]
}
set ::sta_crpr_enabled 1

# A class with no path is an error, never a credit of 0.
set table [open $::env(CREDIT_OUT) w]
puts $table [format "%-14s %6s %8s %12s %12s   %s" class corner paths "credit ps" "worst hold" "path of the largest credit"]
foreach {class arguments} $classes {
    set on [dict get $with_credit $class]
    set off [dict get $without_credit $class]
    if {[dict size $on] == 0} {
        error "port_credit: no hold path in class $class"
    }
    set credit 0.0
    set largest ""
    set worst 1e9
    dict for {key slack} $on {
        if {![dict exists $off $key]} {
            error "port_credit: path $key has no slack without the credit"
        }
        set difference [expr {$slack - [dict get $off $key]}]
        if {$difference > $credit} {
            set credit $difference
            set largest $key
        }
        set worst [expr {min($worst, $slack)}]
    }
    puts $table [format "%-14s %6s %8d %12.1f %12.1f   %s" $class $corner [dict size $on] $credit $worst $largest]
}
close $table
