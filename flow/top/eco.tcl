# ==============================================================================
# eco.tcl
# Routed limit drivers and hold mended on the top
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/summary.tcl
set out     $::env(TOP_BUILD)
set reports $out/reports

read_corners $repair_corners
read_db $out/9_finish.odb
set ::port_hold_credit $hold_port_credit
set ::boundary_hold_aim $hold_boundary_aim
set ::port_setup_credit $setup_port_credit
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_thread_count $route_threads
set_dont_use $dont_use
set_dont_use $register_barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $final_route_adjustment

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Limits on the routed wires
# ------------------------------------------------------------------------------

# The estimates of global route miss a few long trunks that the routed wires
# put just over the slew limit. Their drivers go up one size here, on the
# extracted wires, and their nets are routed anew with the edits.
source $::env(TOP_FLOW)/repair.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/10_eco_routed.spef
read_spef $out/10_eco_routed.spef
set stronger {}
foreach name [stronger_limit_drivers $reports/10_limits_routed.txt] {
    lappend stronger [$block findInst $name]
}

# ------------------------------------------------------------------------------
# Chain 32 as stitched
# ------------------------------------------------------------------------------

# The placement stage stitches chain 32 in the RTL's order, so slice 0's
# scan_in[4] must hang on scan_in[32] through its port buffer and any hold
# cells, with no flop between them.
set first_pin [[$block findInst "g_slice\\\[0\\\].u_slice"] findITerm "scan_in\[4\]"]
set net [$first_pin getNet]
for {set depth 0} {$depth < 16 && [$net getBTermCount] == 0} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set net [[[$driver getInst] findITerm A] getNet]
}
if {[$net getBTermCount] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[32\]"} {
    error "slice 0's scan_in\[4\] is not driven from scan_in\[32\]; chain 32 is out of the RTL's order"
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Only the cells that the repair adds may move.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $stronger} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# The stronger drivers are faster, so hold is repaired again.
estimate_parasitics -placement
unset_dont_use $hold_cells
aimed_hold_repair
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Every net whose pins changed or moved is routed anew.
set touched {}
foreach inst $stronger {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [$iterm getNet]
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [$iterm getNet]
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets routed anew"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Route, fill and save
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/10_eco_drc.rpt -verbose 1

filler_placement $filler_cells
global_connect
check_placement -verbose

set antenna_nets [check_antennas -report_file $reports/10_antennas.txt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules ($reports/10_antennas.txt)"
}
drt::check_drc -output_file $reports/10_drc.rpt
cell_summary $reports/10_cells.txt

# The database and the DEF are written before any extraction, which would drop
# the router's patches.
write_db      $out/10_eco.odb
write_def     $out/10_eco.def
write_verilog $out/10_eco.v
