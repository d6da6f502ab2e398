#!/usr/bin/env bash
# ==============================================================================
# virus_sim.sh
# Workload bench on the netlists, dumped for power
# ==============================================================================
#
# virus_sim.sh OUT CELL_MODELS TOP_NETLIST SLICE_NETLIST PERIOD_NS FILE...
#
# The FILEs are the packages and the bench. The netlists run from X with the
# specify blocks of the models off, and every signal goes to OUT/run.vcd.
# The log must end with the bench's BENCH PASS.

set -euo pipefail

out=$1
cell_models=$2
top_netlist=$3
slice_netlist=$4
period=$5
shift 5

for file in "$cell_models" "$top_netlist" "$slice_netlist" "$@"; do
    test -s "$file" || { echo "virus_sim: missing $file" >&2; exit 2; }
done
command -v poppy > /dev/null || { echo "virus_sim: poppy not found" >&2; exit 2; }

mkdir -p "$out"
rm -f "$out/run.vcd"
printf '%s\n' "$cell_models" "$slice_netlist" "$top_netlist" "$@" > "$out/files.f"

timeout 1800 poppy sim -f "$out/files.f" --top kafue_perm_tb -nospecify --seed 1 --threads 4 --build-threads 4 \
    +test=workload +period_ns="$period" -vcd "$out/run.vcd" > "$out/bench.log" 2>&1 \
    || { echo "virus_sim: the bench run failed ($out/bench.log)" >&2; exit 1; }
tail -1 "$out/bench.log" | grep -qx "BENCH PASS" || { echo "virus_sim: no BENCH PASS in $out/bench.log" >&2; exit 1; }
test -s "$out/run.vcd" || { echo "virus_sim: no dump in $out" >&2; exit 1; }
echo "virus_sim: dump of $(du -h "$out/run.vcd" | cut -f1) in $out"
