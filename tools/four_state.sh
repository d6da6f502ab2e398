#!/usr/bin/env bash
# ==============================================================================
# four_state.sh
# Four-state reset bench on the RTL in poppy
# ==============================================================================
#
# four_state.sh OUT BENCH RTL...
#
# The kit's sequential models come first for the clock gate cell. Every
# register starts at X.

set -euo pipefail

out=$1
bench=$2
shift 2

cell_models=$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$cell_models" "$bench" "$@"; do
    test -s "$file" || { echo "four_state: missing $file" >&2; exit 2; }
done
test $# -gt 0 || { echo "four_state: no RTL files given" >&2; exit 2; }
command -v poppy > /dev/null || { echo "four_state: poppy not found" >&2; exit 2; }

mkdir -p "$out"
printf '%s\n' "$cell_models" "$@" "$bench" > "$out/files.f"

timeout 600 poppy sim -f "$out/files.f" --top four_state_tb --seed 1 --threads 2 --build-threads 2 > "$out/four_state.log" 2>&1
