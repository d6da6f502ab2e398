# ==============================================================================
# scan_swap.tcl
# Plain flops to their scan twins
# ==============================================================================

# Takes scan_map, scan_exclude and scan_report from the stage. The scan twin
# drives QN as the plain flop does, so the function is unchanged. SI and SE
# stay open until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set swapped  0
set excluded {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name ""
    foreach {plain scan} $scan_map {
        if {[string match ${plain}_* $master_name]} {
            set twin_name [string map [list $plain $scan] $master_name]
        }
    }
    if {$twin_name eq ""} {
        continue
    }

    set name [$inst getName]
    set keep 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        lappend excluded $name
        continue
    }

    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
        error "scan_swap: no scan twin $twin_name for $name"
    }

    # A new instance takes over the name and every net of the old one.
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    $inst rename ${name}__plain
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "scan_swap: $twin_name has no pin $pin"
        }
        $iterm connect $net
    }
    $scan_inst setLocation {*}$location
    if {$status ne "NONE"} {
        $scan_inst setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    incr swapped
}

global_connect

set report [open $scan_report w]
puts $report "swapped to scan flops   $swapped"
puts $report "kept plain              [llength $excluded]"
foreach name [lsort $excluded] {
    puts $report "  $name"
}
close $report
puts "scan_swap: $swapped flops swapped, [llength $excluded] kept plain"
