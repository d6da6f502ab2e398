# ==============================================================================
# metal_eco.tcl
# Spare rewiring, routing and fill of a metal-only ECO
# ==============================================================================

source $::env(ECO_SETTINGS)
source $::env(ECO_EDITS_TCL)

# ------------------------------------------------------------------------------
# Timing of the rewired loads
# ------------------------------------------------------------------------------

# One corner a session, on extracted wires, as sign-off times it
if {$::env(ECO_STEP) eq "timing"} {
    set corner $::env(ECO_CORNER)
    read_corners [list $corner]
    read_db $::env(ECO_DB)
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

    if {[llength $eco_loads] == 0} {
        error "the edits rewire no load, so no path is timed"
    }
    set report [open $::env(ECO_TIMING_OUT) w]
    foreach pin $eco_loads {
        foreach check {max min} {
            set paths [find_timing_paths -through [get_pins $pin] -path_delay $check -group_path_count 1]
            if {[llength $paths] == 0} {
                error "no timed path runs through $pin"
            }
            set path [lindex $paths 0]
            puts $report [format "%-6s %-5s %10.1f  %s  %s to %s" $corner \
                [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] $pin \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }

    # Paths through the untouched nets that the router rewired
    set rewired {}
    if {[info exists ::env(ECO_UNTOUCHED)] && [file exists $::env(ECO_UNTOUCHED)]} {
        set handle [open $::env(ECO_UNTOUCHED)]
        set rewired [split [string trim [read $handle]] "\n"]
        close $handle
    }
    foreach name $rewired {
        set net [get_nets -quiet $name]
        if {[llength $net] == 0} {
            error "the rewired net $name is not in the design"
        }
        foreach check {max min} {
            set paths [find_timing_paths -through $net -path_delay $check -group_path_count 1]
            if {[llength $paths] == 0} {
                error "no timed path runs through the rewired net $name"
            }
            set path [lindex $paths 0]
            puts $report [format "%-6s %-5s %10.1f  %s  %s to %s" $corner \
                [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] "net:$name" \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $report
    exit
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

set work    $::env(ECO_WORK)
set reports $::env(ECO_REPORTS)

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# The top routes its last pass at full capacity, the slice at its only one.
if {[info exists final_route_adjustment]} {
    set route_adjustment $final_route_adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

global_route -start_incremental

foreach name $eco_nets {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
}

# Each pin must stand on the net that the DEF gave, so that a database from
# another build stops the stage before any change. Spares and their tie nets
# are usually dont_touch, which the database enforces on every connection:
# the flag is lifted for the edit and set again after it.
set held {}
foreach change $eco_changes {
    lassign $change cell_name pin_name before after
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL"} {
        error "the database has no cell $cell_name"
    }
    set iterm [$cell findITerm $pin_name]
    set net   [$iterm getNet]
    set found [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$found ne $before} {
        error "$cell_name/$pin_name is on net '$found' in the database, '$before' in the DEF"
    }
    set target [$block findNet $after]
    foreach object [list $cell $net $target] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$net ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $target
}
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}

foreach name $eco_touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $eco_changes] pin changes, [llength $eco_touched] nets routed anew"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/route_drc.rpt -verbose 1

# No cell has moved, so the start's fill still closes every row. A filler
# placed here would be an added cell, which the check after the run fails.
filler_placement $filler_cells
global_connect
check_placement -verbose

set antenna_nets [check_antennas -report_file $reports/antennas.txt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules ($reports/antennas.txt)"
}
drt::check_drc -output_file $reports/drc.rpt

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

# The database and the DEF are written before any extraction, which would drop
# the router's patches.
write_db      $work/final.odb
write_def     $work/final.def
write_verilog $work/final.v
