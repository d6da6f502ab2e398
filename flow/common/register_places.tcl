# ==============================================================================
# register_places.tcl
# Placed registers of a group, by name pattern
# ==============================================================================

proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Count, centroid and median centre in um of the placed flops and latches
# whose names, without escapes, match one of the patterns
proc register_places {name patterns} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]] || ![$inst isPlaced]} {
            continue
        }
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                break
            }
        }
    }
    set count [llength $xs]
    if {$count == 0} {
        error "register places: no placed register of $name matches $patterns"
    }
    set centroid [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
    set middle   [list [median $xs] [median $ys]]
    puts [format "register places: %s, %d registers, centroid (%.3f, %.3f) um, median (%.3f, %.3f) um" \
        $name $count {*}$centroid {*}$middle]
    return [dict create count $count centroid $centroid median $middle]
}
