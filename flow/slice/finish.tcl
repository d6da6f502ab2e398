# ==============================================================================
# finish.tcl
# Antenna check, fill and final database of the slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)

read_db $out/9_route.odb

# ------------------------------------------------------------------------------
# Faster twins on slow paths
# ------------------------------------------------------------------------------

# Each line names an instance, its routed cell and its faster twin of the
# same pins, as the speed-up session chose them.
set block [ord::get_db_block]
set swaps [open $out/9_speed_up.tcl]
while {[gets $swaps line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "speed-up: $name is not a $from in the routed slice"
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $to]]} {
        error "speed-up: $name could not take $to"
    }
}
close $swaps

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so this only guards
# against a LEF that gains them; the router cures what it finds while routing.
set antenna_violations [check_antennas -report_file $out/reports/10_antennas.txt]
if {$antenna_violations > 0} {
    error "$antenna_violations nets break the antenna rules ($out/reports/10_antennas.txt)"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Router's check
# ------------------------------------------------------------------------------

drt::check_drc -output_file $out/reports/10_drc.rpt

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

# The database and the DEF are written before any extraction, which would drop
# the router's patches.
write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v
