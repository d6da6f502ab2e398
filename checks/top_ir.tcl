# ==============================================================================
# top_ir.tcl
# Static IR drop of the top from its bump feed points
# ==============================================================================

set out    $::env(IR_OUT)
set design $::env(IR_DESIGN)
set volts  $::env(IR_VOLTS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
if {[string match *.odb $design]} {
    read_db $design
} else {
    foreach lef $::env(IR_LEFS) {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Grid resistance
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] grid_resistance.tcl]
dict for {layer ohms} $grid_sheet {
    [$tech findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

read_sdc $::env(IR_SDC)

# Each listed instance draws the power of its row (watts); the rest take the
# timer's estimate from the activity below.
set listed 0
set watts_at 1
set power [open $::env(IR_POWER)]
while {[gets $power line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] eq "instance"} {
        set watts_at [lsearch -exact $fields total_w]
        if {$watts_at < 0} {
            error "power list header has no total_w: $line"
        }
        continue
    }
    set name  [lindex $fields 0]
    set watts [lindex $fields $watts_at]
    if {[$block findInst $name] eq "NULL"} {
        error "power list names $name, which the design lacks"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    incr listed
}
close $power
puts "instances with a listed power: $listed"

if {$::env(IR_ACTIVITY) ne ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set_power_activity -input -activity $::env(IR_ACTIVITY)
    report_power > $out/power.rpt
}

# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
# A slice alone is fed over every shape of its top layer, as its parent
# joins it there.
foreach net {VDD VSS} {
    if {[file exists $out/$net.vsrc]} {
        set feed [list -vsrc $out/$net.vsrc]
    } else {
        set feed [list -source_type FULL]
    }
    analyze_power_grid -net $net {*}$feed \
        -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
}
