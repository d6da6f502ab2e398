# ==============================================================================
# spares.tcl
# Spare cell clusters, fixed before detailed placement
# ==============================================================================

# Takes spare_clusters (mix and centre in um of each cluster, numbered in
# list order) and spare_report from the stage, after global placement. Each
# cluster's cells go on the free sites nearest its centre and are fixed, so
# that legalisation works round them. Each cluster's inputs are held low by
# its own tie cells, and the outputs are left open.

# ------------------------------------------------------------------------------
# Mixes
# ------------------------------------------------------------------------------

# Grid and byte clusters (Kafue-PERM specification, section 18.3). Cells take
# the free sites nearest the centre in the order listed, so the kinds that a
# grid cluster holds once stand closest to it, and the byte cluster's eight
# AND2 closest to the ring node. Ties go last.
set spare_mixes {
    grid {
        xor2   XOR2x1   1
        ao22   AO22x1   1
        ao21   AO21x1   1
        oa21   OA21x2   1
        or2    OR2x2    1
        nor2   NOR2x1   1
        buf    BUFx2    1
        sdfh   SDFHx1   1
        and2   AND2x2   3
        nand2  NAND2x1  2
        inv    INVx2    4
    }
    byte {
        and2   AND2x2   8
        nand2  NAND2x1  2
        inv    INVx2    4
        buf    BUFx2    1
        nor2   NOR2x1   1
        or2    OR2x2    1
        ao22   AO22x1   1
        sdfh   SDFHx1   1
    }
}
# The byte cluster goes in first, so that it takes the sites round the ring
# node before a grid cluster beside it does.
set spare_mix_order {byte grid}

# A level's settings may give a kind of a mix another count
# (spare_mix_counts: mix, kind and count).
if {[info exists spare_mix_counts]} {
    foreach {mix kind count} $spare_mix_counts {
        set cells [dict get $spare_mixes $mix]
        set index [lsearch -exact $cells $kind]
        if {$index < 0 || $index % 3 != 0} {
            error "spares: mix $mix holds no kind $kind"
        }
        dict set spare_mixes $mix [lreplace $cells [expr {$index + 2}] [expr {$index + 2}] $count]
    }
}
set spare_class    R
set spare_tie_cell TIELOx1
set spare_ties     2

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc spare_master {cell} {
    set master [$::db findMaster ${cell}_ASAP7_75t_$::spare_class]
    if {$master eq "NULL"} {
        error "spares: no cell ${cell}_ASAP7_75t_$::spare_class"
    }
    return $master
}

# ------------------------------------------------------------------------------
# Free sites by row
# ------------------------------------------------------------------------------

# Each row keeps a sorted list of taken spans in dbu. Fixed cells (taps, the
# slices at the top) and placement blockages are taken. The cells of global
# placement are not, so a cluster stays as compact as on empty rows and
# legalisation moves those cells off it.
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set spare_rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
}

proc take_span {row x1 x2} {
    lassign [dict get $::spare_rows $row] left bottom right top spans
    lappend spans [list $x1 $x2]
    dict set ::spare_rows $row [list $left $bottom $right $top [lsort -integer -index 0 $spans]]
}

proc take_box {x1 y1 x2 y2} {
    dict for {row data} $::spare_rows {
        lassign $data left bottom right top
        if {$y1 < $top && $y2 > $bottom && $x1 < $right && $x2 > $left} {
            take_span $row $x1 $x2
        }
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free place for a width in one row nearest to x, or {} if none
proc nearest_free {row x width} {
    lassign [dict get $::spare_rows $row] left bottom right top spans
    set site [expr {round($::site_width * $::dbu)}]
    set candidates [list [expr {$left + (($x - $left) / $site) * $site}]]
    foreach span $spans {
        lassign $span x1 x2
        lappend candidates [expr {$left + (($x2 - $left + $site - 1) / $site) * $site}]
        lappend candidates [expr {$left + (($x1 - $width - $left) / $site) * $site}]
    }
    set best {}
    foreach candidate $candidates {
        if {$candidate < $left || $candidate + $width > $right} {
            continue
        }
        set clear 1
        foreach span $spans {
            lassign $span x1 x2
            if {$candidate < $x2 && $candidate + $width > $x1} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
            set best $candidate
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

proc place_spare {inst cx cy} {
    set width [[$inst getMaster] getWidth]
    set target [expr {$cx - $width / 2}]
    set best {}
    dict for {row data} $::spare_rows {
        lassign $data left bottom right top
        set dy [expr {abs(($bottom + $top) / 2 - $cy)}]
        if {$best ne "" && $dy > [lindex $best 0]} {
            continue
        }
        set x [nearest_free $row $target $width]
        if {$x eq ""} {
            continue
        }
        set cost [expr {$dy + abs($x - $target)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $x $bottom]
        }
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName]"
    }
    lassign $best cost row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    take_span $row $x [expr {$x + $width}]
}

# A spare whose place lies in a region joins it, so that the detailed
# placer accepts it there.
proc join_region {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$::block getRegions] {
        foreach rect [$region getBoundaries] {
            if {$x >= [$rect xMin] && $x < [$rect xMax] && $y >= [$rect yMin] && $y < [$rect yMax]} {
                $region addInst $inst
                return
            }
        }
    }
}

foreach mix [dict keys $spare_mixes] {
    if {$mix ni $spare_mix_order} {
        error "spares: mix $mix has no place in spare_mix_order"
    }
}

set spare_count 0
set tie_count 0
set inputs_held 0
set spare_lines {}
set cluster_lines {}
foreach mix $spare_mix_order {
    for {set cluster 0} {$cluster < [llength $spare_clusters]} {incr cluster} {
        lassign [lindex $spare_clusters $cluster] cluster_mix x y
        if {![dict exists $spare_mixes $cluster_mix]} {
            error "spares: cluster $cluster has no mix $cluster_mix"
        }
        if {$cluster_mix ne $mix} {
            continue
        }
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        set tag [format c%02d $cluster]

        set ties {}
        set tie_insts {}
        for {set index 0} {$index < $spare_ties} {incr index} {
            set tie [odb::dbInst_create $block [spare_master $spare_tie_cell] spare_tie_${tag}_$index]
            set net [odb::dbNet_create $block spare_low_${tag}_$index]
            foreach mterm [[$tie getMaster] getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                    [$tie findITerm [$mterm getName]] connect $net
                }
            }
            lappend ties $net
            lappend tie_insts $tie
            incr tie_count
        }

        set held 0
        set cells 0
        foreach {kind cell number} [dict get $spare_mixes $mix] {
            for {set index 0} {$index < $number} {incr index} {
                set inst [odb::dbInst_create $block [spare_master $cell] spare_${tag}_${kind}_$index]
                foreach mterm [[$inst getMaster] getMTerms] {
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    [$inst findITerm [$mterm getName]] connect [lindex $ties [expr {$held % $spare_ties}]]
                    incr held
                }
                place_spare $inst $cx $cy
                join_region $inst
                # The tree builder stops at a register that may not be touched,
                # so only the gates are held.
                if {$kind ne "sdfh"} {
                    $inst setDoNotTouch 1
                }
                incr spare_count
                incr cells
                lappend spare_lines [format "%-28s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                    [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
            }
        }
        foreach tie $tie_insts {
            place_spare $tie $cx $cy
            join_region $tie
            $tie setDoNotTouch 1
        }
        foreach net $ties {
            $net setDoNotTouch 1
        }
        incr inputs_held $held
        lappend cluster_lines [format "%-7s %-5s %9.3f %9.3f %6d %5d" $tag $mix $x $y $cells [llength $tie_insts]]
    }
}
set cluster [llength $spare_clusters]

global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $spare_report w]
puts $report "clusters        $cluster"
puts $report "spare cells     $spare_count"
puts $report "tie cells       $tie_count"
puts $report "inputs held     $inputs_held"
puts $report ""
puts $report [format "%-7s %-5s %9s %9s %6s %5s" cluster mix x y cells ties]
puts $report [join [lsort $cluster_lines] \n]
puts $report ""
puts $report [join [lsort $spare_lines] \n]
close $report
puts "spares: $cluster clusters, $spare_count spare cells, $tie_count tie cells, $inputs_held inputs held low"
