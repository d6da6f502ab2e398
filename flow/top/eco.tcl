# ==============================================================================
# eco.tcl
# Scan order of chain 32 mended on the routed top
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/summary.tcl
set out     $::env(TOP_BUILD)
set reports $out/reports

read_corners $repair_corners
read_db $out/9_finish.odb
set ::port_hold_credit $port_hold_credit
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_thread_count $route_threads
set_dont_use $dont_use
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
# Chain 32 as placed
# ------------------------------------------------------------------------------

# The placement stage stitched the top's ring-clock flops between scan_in[32]
# and slice 0, so slice 0's scan_in[4] hangs on the last of them. The RTL
# drives that pin from scan_in[32], and the equivalence checks compare slice
# inputs by their function with scan_en at 0, where the difference shows.
# The top's ring flops move behind slice 7 instead, ahead of the lockup latch.
proc scan_input_of {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {$depth > 0 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [scan_input_of [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set slice_first  [$block findInst "g_slice\\\[0\\\].u_slice"]
set slice_last   [$block findInst "g_slice\\\[[expr {$slice_count - 1}]\\\].u_slice"]
set first_pin    [$slice_first findITerm "scan_in\[4\]"]
set last_pin     [$slice_last findITerm "scan_out\[4\]"]
set latch        [$block findInst scan_lockup_32]
set ring_tail    [$first_pin getNet]
set slice_tail   [$last_pin getNet]
set first_scan   [scan_input_of [[$block findBTerm "scan_in\[32\]"] getNet] 16]
if {$first_scan eq ""} {
    error "scan_in\[32\] reaches no scan input"
}
set port_tail    [$first_scan getNet]
if {[[$latch findITerm D] getNet] ne $slice_tail} {
    error "the lockup latch is not behind slice [expr {$slice_count - 1}]"
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

$first_pin disconnect
$first_pin connect $port_tail
$first_scan disconnect
$first_scan connect $slice_tail
[$latch findITerm D] disconnect
[$latch findITerm D] connect $ring_tail

# The latch goes next to the last ring flop, whose bit it holds, and takes
# its clock from the same leaf of the ring_clk tree. The core flops that
# follow it are the west end's, so the repeaters that carried its output from
# slice 7 back west are taken out.
# Hold repair may have put buffers or delay cells after that flop, so its
# drivers are followed back to the register itself.
set ring_last [[$ring_tail getFirstOutput] getInst]
for {set depth 0} {$depth < 16 && [regexp {^(BUF|HB)} [[$ring_last getMaster] getName]]} {incr depth} {
    set ring_last [[[[$ring_last findITerm A] getNet] getFirstOutput] getInst]
}
if {[$ring_last findITerm CLK] eq "NULL"} {
    error "the ring chain before slice 0 ends on [$ring_last getName], not a register"
}
lassign [$ring_last getLocation] x y
$latch setLocation [expr {$x + [[$ring_last getMaster] getWidth]}] $y
set latch_clock [$latch findITerm CLK]
set old_leaf [$latch_clock getNet]
set new_leaf [[$ring_last findITerm CLK] getNet]
foreach net [list $old_leaf $new_leaf] {
    $net setDoNotTouch 0
}
$latch_clock disconnect
$latch_clock connect $new_leaf
foreach net [list $old_leaf $new_leaf] {
    $net setDoNotTouch 1
}

set latch_net [[$latch findITerm Q] getNet]
set removed 0
while {1} {
    set loads {}
    foreach iterm [$latch_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        break
    }
    set repeater [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$repeater getMaster] getName]]} {
        break
    }
    set next [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    foreach iterm [$next getITerms] {
        $iterm disconnect
        $iterm connect $latch_net
    }
    odb::dbNet_destroy $next
    incr removed
}
puts "chain 32: scan_in\[32\] to slice 0, slice [expr {$slice_count - 1}] to [[$first_scan getInst] getName],\
    [$ring_last getName] to the latch, $removed repeaters behind the latch removed"

# Only the latch and the cells that the repairs add may move.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $latch && $inst ni $stronger} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# The scan wire from slice 7 back to the west end is 450 um long, and the
# latch's new place shortens its paths, so slew and hold are repaired. The
# delay cells are barred from the slew repair, which took them for repeaters.
# The slew repair works on the chain's nets alone: on placement estimates it
# had also strung repeaters on routed nets that met their limits, which cost
# the iss_valid enables 78 ps.
estimate_parasitics -placement
set chain_nets [list $port_tail $slice_tail $ring_tail $latch_net]
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $net ni $chain_nets} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach net $held_nets {
    $net setDoNotTouch 0
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $post_hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Every net whose pins changed or moved is routed anew.
set touched [list $port_tail $slice_tail $ring_tail $latch_net $old_leaf]
foreach inst $stronger {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [$iterm getNet]
        }
    }
}
foreach iterm [$latch getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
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
