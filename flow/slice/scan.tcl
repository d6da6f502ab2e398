# ==============================================================================
# scan.tcl
# Scan flop swap of the slice
# ==============================================================================

source $::env(SLICE_FLOW)/settings.tcl
set out $::env(SLICE_BUILD)

read_db $out/3_pdn.odb

set scan_report $out/reports/4_scan_swap.txt
source $::env(COMMON_FLOW)/scan_swap.tcl

write_db  $out/4_scan.odb
write_def $out/4_scan.def
