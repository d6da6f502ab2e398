# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ==============================================================================

# Takes scan_chains, scan_enable_port, scan_enable_leaf, buffer_cell and
# scan_report from the stage, after global placement. SDFH cells have only QN,
# so the shift data alternate in polarity from flop to flop, and the testbench
# must expect that. No lockup latch is added, since every chain here keeps
# one clock.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "scan_stitch: no port $name"
    }
    return [$bterm getNet]
}

proc port_centre {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {flops point} {
    set best ""
    set best_distance inf
    foreach flop $flops {
        lassign [centre $flop] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

# Serpentine down strips of the given height. Strips count from the lowest
# flop, so that the bottom strip runs west to east and the chain ends at the
# band's south-east corner.
proc serpentine_down {flops strip} {
    set bottom [tcl::mathfunc::min {*}[lmap flop $flops {lindex [centre $flop] 1}]]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {($y - $bottom) / $strip}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list [expr {-$row}] $along $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# ------------------------------------------------------------------------------
# Flops of each clock
# ------------------------------------------------------------------------------

set strip [expr {round(4 * 0.270 * $dbu)}]
set chains {}

dict for {clock numbers} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    set flops [lmap item [lsort -integer -index 0 [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]] {lindex $item 1}]

    # Equal shares by x, one band per chain
    set count [llength $numbers]
    set total [llength $flops]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($total * ($index + 1)) / $count}]
        set band [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set number [lindex $numbers $index]
        if {$count == 1} {
            set order $band
        } else {
            # Down the band from its north pin to its south-east pin, with the
            # flop nearest each pin at that end
            set first [nearest $band [port_centre scan_in\[$number\]]]
            set rest  [lsearch -all -inline -not -exact $band $first]
            set last  [nearest $rest [port_centre scan_out\[$number\]]]
            set rest  [lsearch -all -inline -not -exact $rest $last]
            set order [concat [list $first] [serpentine_down $rest $strip] [list $last]]
        }
        dict set chains $number [list $clock $order]
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set report [open $scan_report w]
puts $report [format "%-8s %-10s %8s %12s   %s" chain clock flops "wire (um)" "first .. last"]

dict for {number chain} $chains {
    lassign $chain clock order
    set net [port_net scan_in\[$number\]]
    set length 0.0
    set previous ""
    foreach flop $order {
        [$flop findITerm SI] connect $net
        if {$previous ne ""} {
            lassign [centre $previous] x0 y0
            lassign [centre $flop] x1 y1
            set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL" || $net eq ""} {
            set net [odb::dbNet_create $block [$flop getName]_scan_q]
            [$flop findITerm QN] connect $net
        }
        set previous $flop
    }

    # The output port leaves its tie cell and joins the last flop's QN net;
    # the port buffer is added later.
    set out_bterm [$block findBTerm scan_out\[$number\]]
    set old_net [$out_bterm getNet]
    foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach term [$tie getITerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    $out_bterm connect $net
    odb::dbNet_destroy $old_net

    puts $report [format "%-8s %-10s %8d %12.1f   %s .. %s" $number $clock [llength $order] $length \
                      [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Two levels of buffers by location: leaves of at most about scan_enable_leaf
# flops, then one buffer for up to eight leaves, fed from the port.
set scan_flops {}
dict for {number chain} $chains {
    lappend scan_flops {*}[lindex $chain 1]
}

set die [$block getDieArea]
set die_width  [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

proc buckets {insts grid} {
    set result {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set column [expr {min($grid - 1, int($x * $grid / double($::die_width)))}]
        set row    [expr {min($grid - 1, int($y * $grid / double($::die_height)))}]
        dict lappend result "$column,$row" $inst
    }
    return $result
}

proc drive {loads pin_name master name} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [centre $load] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_out]
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        [$load findITerm $pin_name] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set leaf_master [$db findMaster $buffer_cell]
set grid [expr {int(ceil(sqrt([llength $scan_flops] / double($scan_enable_leaf))))}]
set leaves {}
set index 0
dict for {key loads} [buckets $scan_flops $grid] {
    lappend leaves [drive $loads SE $leaf_master scan_enable_leaf_[incr index]]
}

set grid [expr {int(ceil(sqrt([llength $leaves] / 8.0)))}]
set index 0
set enable_net [port_net $scan_enable_port]
dict for {key loads} [buckets $leaves $grid] {
    set branch [drive $loads A $leaf_master scan_enable_branch_[incr index]]
    [$branch findITerm A] connect $enable_net
}

global_connect

puts $report ""
puts $report "scan enable tree: $index branch buffers, [llength $leaves] leaf buffers, [llength $scan_flops] flops"
close $report
