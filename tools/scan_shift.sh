#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh
# Scan shift bench on the netlists in poppy
# ==============================================================================
#
# scan_shift.sh OUT CELL_MODELS TOP_NETLIST SLICE_NETLIST BENCH
#
# The netlists run from X with the specify blocks of the models off. The
# log ends with the bench's SCAN PASS or SCAN FAIL line.

set -euo pipefail

out=$1
cell_models=$2
top_netlist=$3
slice_netlist=$4
bench=$5

for file in "$cell_models" "$top_netlist" "$slice_netlist" "$bench"; do
    test -s "$file" || { echo "scan_shift: missing $file" >&2; exit 2; }
done
command -v poppy > /dev/null || { echo "scan_shift: poppy not found" >&2; exit 2; }

mkdir -p "$out"
printf '%s\n' "$cell_models" "$slice_netlist" "$top_netlist" "$bench" > "$out/files.f"

timeout 1200 poppy sim -f "$out/files.f" --top scan_shift_tb -nospecify --seed 1 --threads 2 --build-threads 2 > "$out/scan_shift.log" 2>&1
