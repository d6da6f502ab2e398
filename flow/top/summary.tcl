# ==============================================================================
# summary.tcl
# Cell counts, utilization and clock pins of a stage
# ==============================================================================

# Cells by kind, the SLVT share and the row utilization, without fill
proc cell_summary {file_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set counts {}
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name eq $::slice_master} {
            dict incr counts slices
            continue
        }
        switch -glob -- $name {
            TAPCELL* { dict incr counts taps; continue }
            FILLER*  { dict incr counts fillers; continue }
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[string match *_SL $name]} {
            incr slvt
        }
        set inst_name [$inst getName]
        if {[$inst isDoNotTouch] && [regexp {^(BUF|ICG)} $name]} {
            dict incr counts "clock tree"
            continue
        }
        switch -glob -- $inst_name {
            broadcast_*   { dict incr counts "broadcast repeaters" }
            port_buffer*  { dict incr counts "port buffers" }
            hold* - port_hold* { dict incr counts "hold cells" }
            scan_lockup_* { dict incr counts "lockup latches" }
            default {
                switch -glob -- $name {
                    SDF* - DFF* { dict incr counts "flops" }
                    ICG*        { dict incr counts "clock gates" }
                    BUF* - HB* - INV* { dict incr counts "other buffers and inverters" }
                    default     { dict incr counts "logic" }
                }
            }
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core getDX] * double([$core getDY]) / ($dbu * $dbu)}]
    set slice_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::slice_master} {
            set box [$inst getBBox]
            set slice_area [expr {$slice_area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
        }
    }
    set report [open $file_name w]
    puts $report [format "%-30s %10d" "standard cells" $cells]
    dict for {kind count} $counts {
        puts $report [format "  %-28s %10d" $kind $count]
    }
    puts $report [format "%-30s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
    puts $report [format "%-30s %10.1f um2" "cell area" $area]
    puts $report [format "%-30s %10.1f %%" "row utilization" [expr {100.0 * $area / $row_area}]]
    puts $report [format "%-30s %10.1f %%" "core utilization with slices" [expr {100.0 * ($area + $slice_area) / $core_area}]]
    close $report
}

# Latency and slew at the clock pins of the top's own registers, and the
# spread of their arrivals, as sign-off counts them: slice pins are left out.
# With one corner loaded the figures are that corner's. Every clock pin, the
# slices' included, is listed in a second file.
proc clock_summary {file_name pins_file} {
    set pins [open $pins_file w]
    puts $pins [format "%-10s %10s %10s  %s" clock arrival_ps slew_ps pin]
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins] {
            puts $pins [format "%-10s %10.1f %10.1f  %s" [get_name $clock] [get_property $pin arrival_max_rise] \
                [get_property $pin slew_max_rise] [get_full_name $pin]]
        }
    }
    close $pins
    set report [open $file_name w]
    puts $report [format "%-10s %9s %9s %9s %9s %9s %8s" clock min_ps mean_ps max_ps spread_ps slew_ps pins]
    foreach clock [all_clocks] {
        set arrivals {}
        set slews {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[string match *u_slice* [get_full_name $pin]]} {
                continue
            }
            lappend arrivals [get_property $pin arrival_max_rise]
            lappend slews [get_property $pin slew_max_rise]
        }
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "%-10s %9.1f %9.1f %9.1f %9.1f %9.1f %8d" [get_name $clock] $low $mean $high \
            [expr {$high - $low}] [tcl::mathfunc::max {*}$slews] [llength $arrivals]]
    }
    puts $report ""
    puts $report "Slice clock pins"
    foreach pin [get_pins -hierarchical {g_slice*/core_clk g_slice*/ring_clk}] {
        puts $report [format "  %-32s %9.1f ps  slew %6.1f ps" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
    close $report
}
