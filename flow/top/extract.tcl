# ==============================================================================
# extract.tcl
# Routed parasitics of the top, as sign-off extracts them
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The platform's via values
# go onto the cut layers, which the extractor reads, and set_layer_rc needs
# the units of a Liberty file first.
read_liberty [lindex $slow_libs 1]
source $platform_dir/setRC.tcl

# One corner of the rules serves every timing corner, as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
