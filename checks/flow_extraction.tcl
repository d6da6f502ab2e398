# ==============================================================================
# flow_extraction.tcl
# The flow's own extraction of a routed layout
# ==============================================================================

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
