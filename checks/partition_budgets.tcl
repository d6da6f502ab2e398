# ==============================================================================
# partition_budgets.tcl
# Slice pin arrivals and needs in the flat design
# ==============================================================================

set ::flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set table_out $::env(BUDGETS_SESSION)

# ------------------------------------------------------------------------------
# Budget lines
# ------------------------------------------------------------------------------

set budgets {}
set lines [open $::env(BUDGETS_TABLE)]
set header [gets $lines]
if {$header ne "line\tkind\tclock\tvalue_ps\tports"} {
    error "$::env(BUDGETS_TABLE) does not start with the expected columns"
}
while {[gets $lines row] >= 0} {
    if {$row ne ""} {
        lappend budgets [split $row \t]
    }
}
close $lines

# ------------------------------------------------------------------------------
# Mean clock arrival of each slice copy
# ------------------------------------------------------------------------------

set copy_names [lmap slice $slices { get_full_name $slice }]
set copies [open $table_out/copies.tsv.part w]
puts $copies "copy\tclock\tregisters\tmean_ps"
foreach clock {core_clk ring_clk} {
    set times {}
    foreach pin [rising_registers $clock] {
        set copy [lindex [split [get_full_name $pin] /] 0]
        if {$copy in $copy_names} {
            dict lappend times $copy [clock_arrival $pin]
        }
    }
    foreach copy $copy_names {
        if {[dict exists $times $copy]} {
            set values [dict get $times $copy]
            puts $copies "$copy\t$clock\t[llength $values]\t[mean $values]"
        } else {
            puts $copies "$copy\t$clock\t0\tnone"
        }
    }
}
close $copies

# ------------------------------------------------------------------------------
# Slice ports
# ------------------------------------------------------------------------------

set first [lindex $copy_names 0]
set ports [open $table_out/ports.tsv.part w]
puts $ports "port\tdirection"
foreach pin [get_pins -of_objects [lindex $slices 0]] {
    set name [string range [get_full_name $pin] [string length $first/] end]
    puts $ports "$name\t[get_property $pin direction]"
}
close $ports

# ------------------------------------------------------------------------------
# Arrival at inputs and hold need at outputs
# ------------------------------------------------------------------------------

# report_arrival and report_required print a line per launching clock edge,
# "(clock ^) r early:late f early:late", with "---" where nothing is timed.
# Only the rising edge of the budget's clock is read, since the slice's port
# delays count from it. The early figure of report_required is the hold
# requirement carried back to the pin, which is arrival_min less slack_min.
proc early_times {text clock} {
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {none none}
    }
    set rest [string range $text [expr {$at + [string length $head]}] end]
    if {![regexp {^(\S+):\S+ f (\S+):\S+} $rest -> rise fall]} {
        error "cannot read '[string range $rest 0 60]'"
    }
    return [lmap time [list $rise $fall] { expr {$time eq "---" ? "none" : $time} }]
}

set pins [open $table_out/pins.tsv.part w]
puts $pins "line\tcopy\tport\tdirection\tclock\trise_ps\tfall_ps\tnote"
foreach budget $budgets {
    lassign $budget line kind clock value patterns
    set matchers [lmap pattern $patterns { string map {[ \\[ ] \\]} $pattern }]
    foreach slice $slices {
        set copy [get_full_name $slice]
        foreach pin [get_pins -of_objects $slice] {
            set name [string range [get_full_name $pin] [string length $copy/] end]
            set matched 0
            foreach matcher $matchers {
                if {[string match $matcher $name]} {
                    set matched 1
                    break
                }
            }
            if {!$matched} continue

            set direction [get_property $pin direction]
            set report [expr {$kind eq "input" ? "report_arrival" : "report_required"}]
            set note "-"
            if {[catch {with_output_to_variable text [list $report $pin]} message]} {
                set times {none none}
                set note [string map {\t " " \n " "} $message]
            } else {
                set times [early_times $text $clock]
            }
            puts $pins [join [list $line $copy $name $direction $clock {*}$times $note] \t]
        }
    }
}
close $pins

foreach name {copies ports pins} {
    file rename -force $table_out/$name.tsv.part $table_out/$name.tsv
}
puts "partition budgets: $mode at $corner, [llength $budgets] budget lines"
