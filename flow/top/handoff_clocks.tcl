# ==============================================================================
# handoff_clocks.tcl
# Clock arrival at every register of the block, one corner
# ==============================================================================

foreach name {TOP_FLOW CLOCKS_CORNER CLOCKS_TOP_NETLIST CLOCKS_SLICE_NETLIST CLOCKS_TOP_SPEF CLOCKS_SLICE_SPEF CLOCKS_SDC CLOCKS_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_clocks: $name is not set"
    }
}
source $::env(TOP_FLOW)/settings.tcl
set corner $::env(CLOCKS_CORNER)
foreach name {CLOCKS_TOP_NETLIST CLOCKS_SLICE_NETLIST CLOCKS_TOP_SPEF CLOCKS_SLICE_SPEF CLOCKS_SDC} {
    if {![file exists $::env($name)]} {
        error "handoff_clocks: missing $::env($name)"
    }
}

# ------------------------------------------------------------------------------
# Both levels flat at one corner
# ------------------------------------------------------------------------------

# No LEF is read, so that the design keeps its hierarchy for read_spef -path.
# The slices are timed by their own netlist and parasitics, not by a view.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(CLOCKS_TOP_NETLIST)
read_verilog $::env(CLOCKS_SLICE_NETLIST)
link_design -hier kafue_perm

set slices [get_cells -filter "ref_name == $slice_master" *]
if {[llength $slices] != $slice_count} {
    error "handoff_clocks: the top holds [llength $slices] slices, not $slice_count"
}
read_spef $::env(CLOCKS_TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(CLOCKS_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CLOCKS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Rising-edge registers of both levels and the slice clock pins. Clock gates
# are no sinks.
file mkdir [file dirname $::env(CLOCKS_TABLE)]
set table [open $::env(CLOCKS_TABLE) w]
puts $table "kind\tclock\tpin\tcell\tearly_ps\tlate_ps"
set rows 0
foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set name [get_full_name $pin]
        set kind [expr {[string match g_slice* $name] ? "slice register" : "register"}]
        puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $kind [get_name $clock] $name $master \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        incr rows
    }
}
foreach clock_name {core_clk ring_clk} {
    foreach slice $slices {
        # Instance names hold brackets, which a pattern would take as a set.
        set pin [get_pins [string map {[ \\[ ] \\]} [get_full_name $slice]]/$clock_name]
        puts $table [format "slice pin\t%s\t%s\t%s\t%.3f\t%.3f" $clock_name [get_full_name $pin] $slice_master \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        incr rows
    }
}
puts $table "rows\t-\t-\t-\t$rows\t$rows"
close $table

puts "handoff_clocks: flat at $corner, $rows rows"
