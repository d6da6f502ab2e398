# ==============================================================================
# synth.tcl
# Synthesis of either level with gatesyn
# ==============================================================================

# The Makefile passes everything through the environment:
#   SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_LIBS, SYNTH_DONT_USE, SYNTH_OUT
#   and, where needed, SYNTH_BLACKBOX, SYNTH_MACRO_LIBS, SYNTH_SDC_DIR, SYNTH_THREADS.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 8]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library gives the units, so a hardened block's view goes last.
read_liberty [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]]

# DFFHQx4 has no scan twin, and the layout swaps flops for SDFH cells, so
# synthesis must leave every register on a DFFHQN cell.
set_dont_use [setting SYNTH_DONT_USE]

set_tie_cells -per_port

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers keep their names and polarity for the equivalence check and the
# scan swap. Constant and equal registers (the copies of a valid bit, the
# settings synchronizers) must stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach module [setting SYNTH_BLACKBOX] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]

set sdc_dir [setting SYNTH_SDC_DIR]
if {$sdc_dir ne ""} {
    read_sdc -read_dir $sdc_dir [setting SYNTH_SDC]
} else {
    read_sdc [setting SYNTH_SDC]
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

write_netlist $out_dir/netlist.v
