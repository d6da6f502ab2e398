# ==============================================================================
# virus_power.tcl
# Power of one level over the power-virus window and the whole run
# ==============================================================================

set out $::env(VIRUS_OUT)

# ------------------------------------------------------------------------------
# Design at TT with the sign-off's parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(VIRUS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIRUS_DB)
read_spef $::env(VIRUS_SPEF)
read_sdc $::env(VIRUS_SDC)

set cells {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ne $::env(VIRUS_SKIP_MASTER)} {
        lappend cells $inst
    }
}
puts "VIRUS cells [llength $cells]"

# ------------------------------------------------------------------------------
# Window and whole run
# ------------------------------------------------------------------------------

# Each part reads the dump again, since a read replaces the activities of the
# one before. The whole run is read last, so that a part of the window that
# the dump misses cannot pass for the whole run.
foreach {part begin end} [list window $::env(VIRUS_BEGIN) $::env(VIRUS_END) run $::env(VIRUS_RUN_BEGIN) $::env(VIRUS_RUN_END)] {
    read_vcd -scope $::env(VIRUS_SCOPE) -begin_time $begin -end_time $end $::env(VIRUS_VCD)
    report_activity_annotation > $out/$part.annotation.txt
    report_power -digits 6 > $out/$part.power.txt
    report_power -instances $cells -digits 6 -format json > $out/$part.instances.json
    puts "VIRUS part $part $begin $end"
}
puts "VIRUS done"
