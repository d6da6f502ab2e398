# ==============================================================================
# clock_slew.tcl
# Slew at every clock tree pin, one corner and mode
# ==============================================================================

foreach name {CHECK_DEF CHECK_SDC CHECK_CORNER CHECK_MODE CHECK_LEFS CHECK_LIBS CHECK_PARASITICS CHECK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_slew: $name is not set"
    }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF) $::env(CHECK_SDC)] {
    if {![file exists $file]} {
        error "clock_slew: missing $file"
    }
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# A placed database has no wires, so its clock nets get the platform's
# estimate. The table says which was used.
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    if {![file exists $parasitics]} {
        error "clock_slew: missing parasitics $parasitics"
    }
    read_spef $parasitics
}

# ------------------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------------------

# Walks forward from each clock source through buffers, inverters, clock
# gates and any other logic, and stops at register and block clock pins. A
# clock that reaches a data pin is listed as such and not followed.
proc pin_kind {pin} {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set port [get_property $pin lib_pin_name]
    switch -glob -- $master {
        ICG*                     { return gate }
        BUF* - HB* - INV* - CKINV* { return buffer }
        DFF* - SDF* - DLL* - DHL* {
            return [expr {$port eq "CLK" ? "clock_pin" : "data_pin"}]
        }
        *_ASAP7_75t_*            { return logic }
        default                  { return block_pin }
    }
}

proc slews {pin} {
    list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}

set table [open $::env(CHECK_TABLE) w]
puts $table "corner $::env(CHECK_CORNER)"
puts $table "mode $::env(CHECK_MODE)"
puts $table "parasitics $parasitics"

set clocks [all_clocks]
if {[llength $clocks] == 0} {
    error "clock_slew: the constraints define no clock"
}

foreach clock $clocks {
    set clock_name [get_name $clock]
    set visited [dict create]
    set nets {}
    foreach source [get_property $clock sources] {
        lassign [slews $source] rise fall
        puts $table [format "pin %s %s port - %s %s" $clock_name [get_full_name $source] $rise $fall]
        lappend nets [get_nets -of_objects $source]
    }

    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [get_full_name $net]]} {
            continue
        }
        dict set visited [get_full_name $net] 1

        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set kind [pin_kind $pin]
            set inst [get_cells -of_objects $pin]
            lassign [slews $pin] rise fall
            puts $table [format "pin %s %s %s %s %s %s" $clock_name [get_full_name $pin] $kind \
                             [get_property $inst ref_name] $rise $fall]
            if {$kind in {clock_pin data_pin block_pin}} {
                continue
            }
            # Only a gate's clock input carries the clock through it.
            if {$kind eq "gate" && [get_property $pin lib_pin_name] ne "CLK"} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                lassign [slews $output] rise fall
                puts $table [format "pin %s %s %s_out %s %s %s" $clock_name [get_full_name $output] $kind \
                                 [get_property $inst ref_name] $rise $fall]
                set out_net [get_nets -quiet -of_objects $output]
                if {$out_net ne ""} {
                    lappend nets $out_net
                }
            }
        }
    }
}

puts $table "end"
close $table
