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

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc by_x {flops} {
    lmap item [lsort -integer -index 0 [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]] {lindex $item 1}
}

# Chain 32 takes the core flops of the west logic. Each lane group holds more
# top flops than its four segments take, so the rest of each band, the flops
# nearest the middle of the spine, go to chain 32 as well.
set west_core {}
set lane_flops {}
foreach flop $core_flops {
    set west 0
    foreach pattern $west_patterns {
        if {[string match $pattern [plain_name $flop]]} {
            set west 1
        }
    }
    if {$west} {
        lappend west_core $flop
    } else {
        lappend lane_flops $flop
    }
}

set die [$block getDieArea]
set bounds {}
for {set i 0} {$i < $slice_count} {incr i} {
    set box [[dict get $slices $i] getBBox]
    if {$i == 0} {
        set low [$die xMin]
    } else {
        set low [expr {([[[dict get $slices [expr {$i - 1}]] getBBox] xMax] + [$box xMin]) / 2}]
    }
    if {$i == $slice_count - 1} {
        set high [$die xMax]
    } else {
        set high [expr {([$box xMax] + [[[dict get $slices [expr {$i + 1}]] getBBox] xMin]) / 2}]
    }
    dict set bounds $i [list $low $high]
}

set spine_middle [expr {[[$block getCoreArea] yMin] + round($spine_rows * $row_height * $dbu / 2)}]
set segments {}
set extras {}
for {set i 0} {$i < $slice_count} {incr i} {
    lassign [dict get $bounds $i] low high
    set group {}
    foreach flop $lane_flops {
        set x [lindex [centre $flop] 0]
        if {$x >= $low && $x < $high} {
            lappend group $flop
        }
    }
    set group [by_x $group]
    set wanted 0
    for {set j 0} {$j < 4} {incr j} {
        incr wanted [dict get $segment_sizes [expr {4 * $i + $j}]]
    }
    set spare_flops [expr {[llength $group] - $wanted}]
    if {$spare_flops < 0} {
        error "slice $i has [llength $group] top flops under it, fewer than the $wanted of its four segments"
    }

    # Bands of equal count by x, each giving its share of the rest to chain 32
    set start 0
    for {set j 0} {$j < 4} {incr j} {
        set k [expr {4 * $i + $j}]
        set share [expr {($spare_flops * ($j + 1)) / 4 - ($spare_flops * $j) / 4}]
        set size [expr {[dict get $segment_sizes $k] + $share}]
        set band [lrange $group $start [expr {$start + $size - 1}]]
        incr start $size
        set keyed [lmap flop $band {list [expr {abs([lindex [centre $flop] 1] - $spine_middle)}] $flop}]
        set keyed [lsort -integer -index 0 $keyed]
        foreach item [lrange $keyed 0 [expr {$share - 1}]] {
            lappend extras [lindex $item 1]
        }
        dict set segments $k [lmap item [lrange $keyed $share end] {lindex $item 1}]
    }
}
set west_segment [concat $west_core $extras]
if {[llength $west_segment] != [dict get $segment_sizes $ring_chain]} {
    error "chain $ring_chain takes [llength $west_segment] top core flops, not [dict get $segment_sizes $ring_chain]"
}
puts "stitch: chain $ring_chain takes [llength $west_core] core flops of the west logic and [llength $extras] of the lane groups"

# Nearest neighbour from a point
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

proc nearest {flops point} {
    set best ""
    set best_distance inf
    foreach flop $flops {
        set d [distance $point [centre $flop]]
        if {$d < $best_distance} {
            set best $flop
            set best_distance $d
        }
    }
    return $best
}

# Serpentine down strips of four rows. Strips count from the lowest flop, so
# that the bottom strip runs west to east.
proc serpentine_down {flops} {
    set strip [expr {round(4 * $::row_height * $::dbu)}]
    set bottom [tcl::mathfunc::min {*}[lmap flop $flops {lindex [centre $flop] 1}]]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {($y - $bottom) / $strip}]
        lappend keyed [list [expr {-$row}] [expr {$row % 2 == 0 ? $x : -$x}] $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# A table register drives its trunk, which the repair shields from any other
# load by a buffer, so no trunk register ends a chain at its port.
source $::env(TOP_FLOW)/lanes.tcl
set trunk_registers {}
foreach tree [trunk_trees] {
    dict set trunk_registers [lindex $tree 1] 1
}

proc port_end {flops port} {
    set candidates {}
    foreach flop $flops {
        if {![dict exists $::trunk_registers $flop]} {
            lappend candidates $flop
        }
    }
    if {[llength $candidates] == 0} {
        set candidates $flops
    }
    nearest $candidates $port
}

# From the flop nearest the pin that feeds the segment, down its strip, to the
# flop nearest the port that it feeds
proc segment_order {flops from to} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set first [nearest $flops $from]
    set rest  [lsearch -all -inline -not -exact $flops $first]
    set last  [port_end $rest $to]
    set rest  [lsearch -all -inline -not -exact $rest $last]
    if {[llength $rest] == 0} {
        return [list $first $last]
    }
    concat [list $first] [serpentine_down $rest] [list $last]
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

# The last flop of a chain must lie within 10 um of its port. One that
# placement left further off than scan_port_reach moves up to the port. The
# west logic's flops sit about 10 um in from the west edge, so the last flop
# of chain 32 needs this.
proc flop_to_port {flop name} {
    set bterm [$::block findBTerm $name]
    if {[distance [centre $flop] [centre $bterm]] <= $::scan_port_reach * $::dbu} {
        return
    }
    lassign [centre $bterm] x y
    set core [$::block getCoreArea]
    set master [$flop getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], $y - [$master getHeight] / 2)}]
    puts "stitch: [plain_name $flop] moves from [lmap v [centre $flop] {expr {$v / double($::dbu)}}] to its port $name"
    $flop setLocation $x $y
}

# The port buffer of an output goes next to its port, since the last flop of
# the chain now stands there and no longer the slice pin.
proc buffer_to_port {name} {
    set bterm [$::block findBTerm $name]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "$name has no port buffer"
    }
    set buffer [$driver getInst]
    lassign [centre $bterm] x y
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], $y)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Chains 0 to 31
# ------------------------------------------------------------------------------

for {set k 0} {$k < $ring_chain} {incr k} {
    set slice [dict get $slices [expr {$k / 4}]]
    set pin [$slice findITerm "scan_out\[[expr {$k % 4}]\]"]
    set port [$block findBTerm "scan_out\[$k\]"]
    set flops [dict get $segments $k]
    if {[llength $flops] == 0} {
        continue
    }
    set net [$pin getNet]
    set order [segment_order $flops [centre $pin] [centre $port]]
    set readers [odb::dbNet_create $block scan_segment_$k]
    move_readers $net $readers $pin
    set last [chain_through $order $net]
    foreach iterm [$readers getITerms] {
        $iterm disconnect
        $iterm connect $last
    }
    odb::dbNet_destroy $readers
    flop_to_port [lindex $order end] "scan_out\[$k\]"
    buffer_to_port "scan_out\[$k\]"
    dict set segments $k $order
}

# ------------------------------------------------------------------------------
# Chain 32
# ------------------------------------------------------------------------------

# The RTL drives slice 0's scan_in[4] from scan_in[32], and the equivalence
# checks compare slice inputs with scan_en at 0, so the top's ring-clock flops
# follow slice 7 instead, ahead of the lockup latch.
set last_ring_pin [[dict get $slices [expr {$slice_count - 1}]] findITerm "scan_out\[4\]"]
set net [$last_ring_pin getNet]
set readers [odb::dbNet_create $block scan_segment_$ring_chain]
move_readers $net $readers $last_ring_pin
set ring_order [route_order $ring_flops [centre $last_ring_pin]]
set ring_net [chain_through $ring_order $net]

# The lockup latch holds the last ring-clock bit through the high phase of
# ring_clk, so the first core flop after it takes the bit on the next edge.
# It stands beside that last ring flop.
set ring_last [lindex $ring_order end]
set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_$ring_chain]
lassign [$ring_last getLocation] x y
$latch setLocation [expr {$x + [[$ring_last getMaster] getWidth]}] $y
$latch setPlacementStatus PLACED
set west_region [$block findRegion west_logic]
$west_region addInst $latch
[$latch findITerm D] connect $ring_net
[$latch findITerm CLK] connect [[$block findBTerm ring_clk] getNet]
set latch_net [odb::dbNet_create $block scan_lockup_${ring_chain}_q]
[$latch findITerm Q] connect $latch_net

# From the latch east through the spare flops of the lanes, back along the
# spine, and through the west logic to the flop nearest scan_out[32]
set port [$block findBTerm "scan_out\[$ring_chain\]"]
set lane_order [lmap item [lsort -integer -index 0 [lmap flop $extras {list [lindex [centre $flop] 0] $flop}]] {lindex $item 1}]
set west_end   [port_end $west_core [centre $port]]
set west_order [concat [lreverse [route_order [lsearch -all -inline -not -exact $west_core $west_end] \
                    [centre $west_end]]] [list $west_end]]
set order [concat $lane_order $west_order]
set last [chain_through $order $latch_net]
foreach iterm [$readers getITerms] {
    $iterm disconnect
    $iterm connect $last
}
odb::dbNet_destroy $readers
flop_to_port $west_end "scan_out\[$ring_chain\]"
buffer_to_port "scan_out\[$ring_chain\]"
$west_region addInst [[[$port getNet] getFirstOutput] getInst]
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
