# ==============================================================================
# stitch.tcl
# Top segments of the 33 scan chains, stitched by place
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out $::env(TOP_BUILD)

read_db $out/4_1_global.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$flop getName]_scan]
        $pin connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Slice chains
# ------------------------------------------------------------------------------

# The slice reports its chains as: chain, clock, flops, wire, first .. last.
set slice_chains {}
set report [open $::env(SLICE_CHAINS)]
while {[gets $report line] >= 0} {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s} $line -> number clock flops]} {
        dict set slice_chains $number [list $clock $flops]
    }
}
close $report
if {[dict size $slice_chains] != 5} {
    error "expected five slice chains in $::env(SLICE_CHAINS), found [dict size $slice_chains]"
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {(\d+)} [$inst getName] -> index
        dict set slices $index $inst
    }
}

# ------------------------------------------------------------------------------
# Top scan flops by clock
# ------------------------------------------------------------------------------

# A flop's clock is the port that its clock pin reaches back through clock
# gates and buffers.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    switch [clock_root $inst] {
        ring_clk { lappend ring_flops $inst }
        core_clk { lappend core_flops $inst }
        default  { error "scan flop [$inst getName] has no clock port behind it" }
    }
}

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# Chain k < 32 is core chain k % 4 of slice k / 4 and a segment of top core
# flops. Chain 32 is the ring-clock flops of the top and of every slice, then
# a lockup latch and the remaining top core flops.
set ring_chain  32
set slice_ring_length [lindex [dict get $slice_chains 4] 1]
set total [expr {[llength $ring_flops] + [llength $core_flops] + $slice_count * $slice_ring_length}]
for {set k 0} {$k < $ring_chain} {incr k} {
    incr total [lindex [dict get $slice_chains [expr {$k % 4}]] 1]
}
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

set segment_sizes {}
set used 0
for {set k 0} {$k < $chain_count} {incr k} {
    set target [expr {$base + ($k < $extra ? 1 : 0)}]
    if {$k == $ring_chain} {
        set size [expr {$target - [llength $ring_flops] - $slice_count * $slice_ring_length}]
    } else {
        set size [expr {$target - [lindex [dict get $slice_chains [expr {$k % 4}]] 1]}]
    }
    if {$size < 0} {
        error "chain $k would need $size top flops; the slice chains are too long to balance"
    }
    dict set segment_sizes $k $size
    incr used $size
}
if {$used != [llength $core_flops]} {
    error "segments take $used top core flops of [llength $core_flops]"
}

# ------------------------------------------------------------------------------
# Segments by place
# ------------------------------------------------------------------------------

# Core flops are dealt out from west to east: the tail of chain 32 takes the
# west logic, then the four chains of each slice take the flops under it.
set ordered [lmap item [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [centre $flop] 0] $flop}]] {lindex $item 1}]
set start 0
set segments {}
foreach k [concat $ring_chain [lsearch -all -inline -not -exact [lsort -integer [dict keys $segment_sizes]] $ring_chain]] {
    set size [dict get $segment_sizes $k]
    dict set segments $k [lrange $ordered $start [expr {$start + $size - 1}]]
    incr start $size
}

# Nearest neighbour from the pin that feeds the segment
proc route_order {flops origin} {
    set order {}
    set here $origin
    while {[llength $flops] > 0} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set d [distance $here [centre [lindex $flops $i]]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set here [centre $flop]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

proc chain_through {flops first_net} {
    set net $first_net
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }
    return $net
}

# Moves every reader of a net but the given pin onto another net.
proc move_readers {from to keep} {
    foreach iterm [$from getITerms] {
        if {$iterm eq $keep || [$iterm isOutputSignal]} {
            continue
        }
        $iterm disconnect
        $iterm connect $to
    }
    if {[$from getBTermCount] > 0} {
        error "net [$from getName] still reaches a port; the port buffers must come first"
    }
}

# ------------------------------------------------------------------------------
# Chains 0 to 31
# ------------------------------------------------------------------------------

for {set k 0} {$k < $ring_chain} {incr k} {
    set slice [dict get $slices [expr {$k / 4}]]
    set pin [$slice findITerm "scan_out\[[expr {$k % 4}]\]"]
    set flops [dict get $segments $k]
    if {[llength $flops] == 0} {
        continue
    }
    set net [$pin getNet]
    set order [route_order $flops [centre $pin]]
    set readers [odb::dbNet_create $block scan_segment_$k]
    move_readers $net $readers $pin
    set last [chain_through $order $net]
    foreach iterm [$readers getITerms] {
        $iterm disconnect
        $iterm connect $last
    }
    odb::dbNet_destroy $readers
    dict set segments $k $order
}

# ------------------------------------------------------------------------------
# Chain 32
# ------------------------------------------------------------------------------

set first_ring_pin [[dict get $slices 0] findITerm "scan_in\[4\]"]
set ring_net [$first_ring_pin getNet]
set port [$block findBTerm "scan_in\[$ring_chain\]"]
set ring_order [route_order $ring_flops [centre $port]]
$first_ring_pin disconnect
set last [chain_through $ring_order $ring_net]
$first_ring_pin connect $last

# The lockup latch holds the last ring-clock bit through the high phase of
# ring_clk, so the first core flop after it takes the bit on the next edge.
set last_ring_pin [[dict get $slices [expr {$slice_count - 1}]] findITerm "scan_out\[4\]"]
set net [$last_ring_pin getNet]
set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_$ring_chain]
lassign [centre $last_ring_pin] x y
$latch setLocation $x [expr {$y - round(2.0 * $dbu)}]
$latch setPlacementStatus PLACED
set readers [odb::dbNet_create $block scan_segment_$ring_chain]
move_readers $net $readers $last_ring_pin
[$latch findITerm D] connect $net
[$latch findITerm CLK] connect [[$block findBTerm ring_clk] getNet]
set latch_net [odb::dbNet_create $block scan_lockup_${ring_chain}_q]
[$latch findITerm Q] connect $latch_net
set order [route_order [dict get $segments $ring_chain] [centre $latch]]
set last [chain_through $order $latch_net]
foreach iterm [$readers getITerms] {
    $iterm disconnect
    $iterm connect $last
}
odb::dbNet_destroy $readers
dict set segments $ring_chain $order

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Trace and report
# ------------------------------------------------------------------------------

# Each chain is walked from its input port to its output port; a slice pin
# counts the flops of that slice chain. Buffers are passed through, and of
# several buffers on a net the one that leads on to a scan pin or an output
# port is taken, since a flop's output net also feeds its function.
proc scan_step {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            return [list scan $inst [[$inst findITerm QN] getNet]]
        }
        if {$master eq $::slice_master && [regexp {^scan_in\[(\d+)\]$} $pin -> j]} {
            return [list "slice $j" $inst [[$inst findITerm "scan_out\[$j\]"] getNet]]
        }
        if {$master eq $::lockup_cell && $pin eq "D"} {
            return [list latch $inst [[$inst findITerm Q] getNet]]
        }
    }
    return {}
}

proc reaches_scan {net depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    if {[llength [scan_step $net]] > 0} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|CKBUF)} $master]} {
            if {[reaches_scan [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc trace {number} {
    set net [[$::block findBTerm "scan_in\[$number\]"] getNet]
    set top 0
    set slice_flops 0
    set latches 0
    set clocks {}
    for {set step 0} {$step < 20000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list $top $slice_flops $latches $clocks]
            }
        }
        set found [scan_step $net]
        if {[llength $found] > 0} {
            lassign $found kind inst next
            switch -glob $kind {
                scan {
                    incr top
                    lappend clocks [clock_root $inst]
                }
                slice* {
                    set j [lindex $kind 1]
                    incr slice_flops [lindex [dict get $::slice_chains $j] 1]
                    lappend clocks [lindex [dict get $::slice_chains $j] 0]
                }
                latch {
                    incr latches
                }
            }
            set net $next
            continue
        }
        set next ""
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|CKBUF)} $master]} {
                set candidate [[[$iterm getInst] findITerm Y] getNet]
                if {[reaches_scan $candidate 32]} {
                    set next $candidate
                    break
                }
            }
        }
        if {$next eq ""} {
            error "chain $number stops at net [$net getName]"
        }
        set net $next
    }
    error "chain $number does not end"
}

set report [open $out/4_2_chains.rpt w]
puts $report [format "%-6s %8s %8s %8s %8s   %s" chain slice top latches total "clock changes"]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lassign [trace $k] top slice_flops latches clocks
    set changes 0
    set previous ""
    foreach clock $clocks {
        if {$previous ne "" && $clock ne $previous} {
            incr changes
        }
        set previous $clock
    }
    if {$changes != $latches} {
        error "chain $k changes clock $changes times but holds $latches lockup latches"
    }
    set length [expr {$top + $slice_flops}]
    lappend lengths $length
    puts $report [format "%-6d %8d %8d %8d %8d   %d" $k $slice_flops $top $latches $length $changes]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts $report ""
puts $report "scan flops: [expr {[llength $ring_flops] + [llength $core_flops]}] at the top ([llength $ring_flops] on ring_clk), [expr {$total - [llength $ring_flops] - [llength $core_flops]}] in the slices"
puts $report "chain lengths: $shortest to $longest"
close $report
if {$longest - $shortest > 1} {
    error "chains differ by [expr {$longest - $shortest}] flops"
}

write_db  $out/4_2_stitched.odb
write_def $out/4_2_stitched.def
