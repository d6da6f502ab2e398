# ==============================================================================
# handoff_read.tcl
# Stand-alone SDC read by a second timer at one corner
# ==============================================================================

foreach name {TOP_FLOW SLICE_VIEWS HANDOFF_MODE HANDOFF_CORNER HANDOFF_SDC HANDOFF_NETLIST HANDOFF_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_read: $name is not set"
    }
}
source $::env(TOP_FLOW)/settings.tcl
set corner $::env(HANDOFF_CORNER)
set slice_view $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
foreach file [concat [list $slice_view $::env(HANDOFF_SDC) $::env(HANDOFF_NETLIST)] $::env(HANDOFF_LEFS)] {
    if {![file exists $file]} {
        error "handoff_read: missing $file"
    }
}

# This timer links a netlist only against a technology, so the kit's LEF
# and the slice abstract are read first.
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $slice_view
read_verilog $::env(HANDOFF_NETLIST)
link_design kafue_perm

puts "handoff_sdc: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff_sdc: read"

puts "handoff_sdc: reader step of $::env(HANDOFF_MODE) at $corner done"
