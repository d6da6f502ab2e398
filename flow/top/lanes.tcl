# ==============================================================================
# lanes.tcl
# Broadcast trunks and lane groups in the spine
# ==============================================================================

# Sourced with the design loaded. Every one of the 1,024 table bits runs the
# whole spine, and both the placer and the repair put its repeaters on the
# straight line of the slice pins, so all trunks crowd the top rows of the
# spine. Each trunk gets a row of its own share of the spine instead: its
# P0 register and every repeater of its tree move to that row, at the same x.

proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]
}

# Each trunk as {bit register cells nets}: walked back from the pin of every
# slice to the register, so that the tree holds only the repeaters between
# them and never the scan path that shares the register's output. The first
# cell is the repeater right behind the register.
proc trunk_trees {} {
    set block [ord::get_db_block]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::slice_master} {
            lappend slices $inst
        }
    }
    set trees {}
    for {set bit 0} {$bit < $::trunk_count} {incr bit} {
        set source ""
        set cells {}
        set nets {}
        foreach slice $slices {
            set net [[$slice findITerm "bc_table\[$bit\]"] getNet]
            set path {}
            for {set depth 0} {$depth < 64} {incr depth} {
                if {$net ni $nets} {
                    lappend nets $net
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    error "trunk $bit has no driver on [$net getName]"
                }
                set inst [$driver getInst]
                if {![repeater $inst]} {
                    break
                }
                set path [linsert $path 0 $inst]
                set net [[$inst findITerm A] getNet]
            }
            if {$source eq ""} {
                set source $inst
            } elseif {$inst ne $source} {
                error "trunk $bit has two registers behind it"
            }
            if {[llength $path] == 0} {
                error "trunk $bit has no repeater behind its register"
            }
            foreach cell $path {
                if {$cell ni $cells} {
                    lappend cells $cell
                }
            }
        }
        if {[$source findITerm QN] eq "NULL"} {
            error "trunk $bit has no register behind it"
        }
        lappend trees [list $bit $source $cells $nets]
    }
    return $trees
}

proc spine_lanes {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set rows  [expr {$::spine_rows - $::lane_rows_skipped}]
    set row   [expr {round($::row_height * $dbu)}]
    set base  [[$block getCoreArea] yMin]
    set moved 0
    foreach tree [trunk_trees] {
        lassign $tree bit source cells nets
        # Spread the trunks evenly over the rows, interleaving the bits
        set y [expr {$base + (($bit * 37) % $rows) * $row}]
        foreach inst [concat [list $source] $cells] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
                continue
            }
            $inst setLocation [lindex [$inst getLocation] 0] $y
            incr moved
        }
    }
    puts "spine lanes: $moved cells of $::trunk_count trunks moved to their rows"
}

# The broadcast of one table bit: the inverter behind its P0 register drives
# the pin of its own slice and one repeater chain each way along the spine,
# with one repeater under every other slice, right below that slice's pin.
# Whatever repeaters the tree had before are taken out first. The nets of
# the tree take no further buffers, though the repeaters may still be sized.
proc build_broadcast {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::broadcast_cell]
    set width [$master getWidth]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::slice_master} {
            regexp {(\d+)} [$inst getName] -> index
            dict set slices $index $inst
        }
    }
    set rows [expr {$::spine_rows - $::lane_rows_skipped}]
    set row  [expr {round($::row_height * $dbu)}]
    set base [[$block getCoreArea] yMin]
    set built 0

    foreach tree [trunk_trees] {
        lassign $tree bit source cells nets
        set driver [lindex $cells 0]
        set root [[$driver findITerm Y] getNet]
        set pin_name "bc_table\[$bit\]"
        dict for {index slice} $slices {
            [$slice findITerm $pin_name] disconnect
        }
        foreach cell [lrange $cells 1 end] {
            set net [[$cell findITerm Y] getNet]
            odb::dbInst_destroy $cell
            if {$net ne "NULL" && $net ne $root && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
            }
        }

        # The placer left the inverter where all eight pins pulled it; it goes
        # next to its register, since the register's output net also carries
        # the scan path and should stay short.
        set group [expr {($bit % 512) / 64}]
        set y [expr {$base + (($bit * 37) % $rows) * $row}]
        lassign [$source getLocation] x
        $driver setLocation [expr {$x + [[$source getMaster] getWidth]}] $y
        [[dict get $slices $group] findITerm $pin_name] connect $root
        set held [list [$root getName]]
        foreach step {1 -1} {
            set previous $root
            for {set index [expr {$group + $step}]} {$index >= 0 && $index < $::slice_count} {incr index $step} {
                set pin [[dict get $slices $index] findITerm $pin_name]
                set box [$pin getBBox]
                set name broadcast_${bit}_$index
                set buffer [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block ${name}_out]
                [$buffer findITerm A] connect $previous
                [$buffer findITerm Y] connect $net
                $pin connect $net
                lappend held [$net getName]
                $buffer setLocation [expr {([$box xMin] + [$box xMax] - $width) / 2}] $y
                $buffer setPlacementStatus PLACED
                set previous $net
                incr built
            }
        }
        set_dont_touch [get_nets $held]
    }
    puts "broadcast: $built repeaters for $::trunk_count trunks"
}

# Registers of lane group i stay under slice i, out to the middle of the
# channels beside it. The placer mostly keeps them there by wire length, but
# the opcode and valid fan-out can pull a few over the edge, and a fence over
# the whole spine would shut out the repeaters.
proc hold_lane_groups {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::slice_master} {
            regexp {(\d+)} [$inst getName] -> index
            dict set slices $index [$inst getBBox]
        }
    }
    set names {}
    foreach inst [$block getInsts] {
        dict set names [string map {\\ {}} [$inst getName]] $inst
    }
    # Legalization may shift a cell by a few sites, so it goes 2 um inside.
    set margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set moved 0
    for {set index 0} {$index < $::slice_count} {incr index} {
        set box [dict get $slices $index]
        set low  [expr {$index == 0 ? [$die xMin] : ([[dict get $slices [expr {$index - 1}]] xMax] + [$box xMin]) / 2}]
        set high [expr {$index == $::slice_count - 1 ? [$die xMax] : ([$box xMax] + [[dict get $slices [expr {$index + 1}]] xMin]) / 2}]
        foreach pattern $::group_patterns {
            foreach name [dict keys $names [format $pattern $index]] {
                set inst [dict get $names $name]
                lassign [$inst getLocation] x y
                set width [[$inst getMaster] getWidth]
                set centre [expr {$x + $width / 2}]
                if {$centre >= $low && $centre <= $high} {
                    continue
                }
                set x [expr {min(max($x, $low + $margin), $high - $width - $margin)}]
                $inst setLocation $x $y
                incr moved
            }
        }
    }
    puts "lane groups: $moved registers moved back under their slice"
}
