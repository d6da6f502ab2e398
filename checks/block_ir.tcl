# ==============================================================================
# block_ir.tcl
# Static IR drop of the flattened block from its bump feed points
# ==============================================================================

set out   $::env(BLOCK_IR_OUT)
set volts $::env(BLOCK_IR_VOLTS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib $::env(BLOCK_IR_LIBS) {
    read_liberty $lib
}
foreach lef $::env(BLOCK_IR_LEFS) {
    read_lef $lef
}
read_def $::env(BLOCK_IR_DEF)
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

# Every instance takes the power of its row (watts), the fillers 0 W, so
# that the timer estimates none.
set listed 0
set power [open $::env(BLOCK_IR_POWER)]
while {[gets $power line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] name watts
    if {[$block findInst $name] eq "NULL"} {
        error "power list names $name, which the layout lacks"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    incr listed
}
close $power
set cells [llength [$block getInsts]]
if {$listed != $cells} {
    error "the power list gives $listed instances, and the layout holds $cells"
}
puts "instances with a listed power: $listed"

# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    set start [clock seconds]
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
        -error_file $out/$net.errors.txt -enable_em
    puts "$net solved in [expr {[clock seconds] - $start}] s"
}
puts "block drop solved"
