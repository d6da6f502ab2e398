# ==============================================================================
# checks.tcl
# Constraint, supply and macro checks of the placed slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)
set stage $::env(CHECK_STAGE)

foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $out/$stage.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}
set summary [open $out/reports/${stage}_checks.txt w]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Names that match nothing are the timer's warnings on reading the SDC; the
# Makefile fails on those from the log. Here every endpoint must be timed.
# The spare registers hold their clock pins low by design, so their lines
# are moved to a report of their own, and a warning left with no pin goes.
set raw_report $out/reports/${stage}_check_setup_raw.txt
set setup_report $out/reports/${stage}_check_setup.txt
check_setup -verbose > $raw_report
set kept {}
set spare_pins {}
set heading ""
foreach line [split [string trim [read [set handle [open $raw_report]]]] "\n"] {
    if {[regexp {^\s+spare_\S+$} $line]} {
        lappend spare_pins [string trim $line]
    } elseif {[regexp {^\s} $line]} {
        if {$heading ne ""} {
            lappend kept $heading
            set heading ""
        }
        lappend kept $line
    } else {
        if {$heading ne "" && ![regexp {unclocked register} $heading]} {
            lappend kept $heading
        }
        set heading $line
    }
}
close $handle
if {$heading ne "" && ![regexp {unclocked register} $heading]} {
    lappend kept $heading
}
set handle [open $setup_report w]
puts -nonewline $handle [join $kept "\n"]
close $handle
set handle [open $out/reports/${stage}_spare_clock_pins.txt w]
puts $handle [join $spare_pins "\n"]
close $handle
if {[llength $kept] > 0} {
    lappend failures "check_setup reports [llength $kept] lines of gaps ($setup_report)"
}
puts $summary [format "%-28s %s" "check_setup" [expr {[llength $kept] > 0 ? "FAIL" : "clean"}]]
puts $summary [format "%-28s %d" "spare register clock pins" [llength $spare_pins]]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} {
                puts $summary "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_pins > 0} {
    lappend failures "$open_pins supply pins on no supply net"
}
puts $summary [format "%-28s %d" "open supply pins" $open_pins]

# Before legalization the cells stand off their rows, so only the grid itself
# can be checked; their supply pins are held by the query above.
set grid_options {}
if {![string match 6_* $stage]} {
    set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
        lappend failures "no supply net $net_name"
        continue
    }
    if {[catch {check_power_grid -net $net_name {*}$grid_options -error_file $out/reports/${stage}_grid_$net_name.txt} message]} {
        lappend failures "grid of $net_name: $message"
        puts $summary [format "%-28s %s" "grid $net_name" FAIL]
    } else {
        puts $summary [format "%-28s %s" "grid $net_name" connected]
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_macros 0
foreach macro $macros {
    set box [$macro getBBox]
    set problem ""
    if {![$macro isPlaced]} {
        set problem "not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set problem "outside the die"
    } elseif {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
        set problem "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set problem "overlaps [$other getName]"
        }
    }
    if {$problem ne ""} {
        incr bad_macros
        puts $summary "  macro [$macro getName] $problem"
    }
}
if {$bad_macros > 0} {
    lappend failures "$bad_macros illegal macros"
}
puts $summary [format "%-28s %d of %d" "illegal macros" $bad_macros [llength $macros]]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts $summary ""
puts $summary [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $summary

if {[llength $failures]} {
    error "checks of $stage failed: [join $failures {; }]"
}
puts "checks of $stage passed"
