#!/usr/bin/env bash
# ==============================================================================
# bench.sh
# Every bench run of design.json in poppy
# ==============================================================================
#
# bench.sh OUT [PERIOD_NS] [DESIGN]
#
# DESIGN is the design description whose bench runs (default design.json),
# such as the one of an ECO's patched copy, and PERIOD_NS defaults to the
# period of its first clock. The kit's sequential cell models
# come first, since the clock-gate wrapper instantiates the ICG cell. A run
# passes when poppy exits 0 and its last line is BENCH PASS.

set -euo pipefail

out=$1
design=${3:-design.json}
test -f "$design" || { echo "bench: no design description $design" >&2; exit 2; }
period=${2:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")}
mkdir -p "$out"

cell_models=$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cell_models"

python3 - "$design" "$cell_models" "$out" <<'PYTHON'
import json
import sys

design, cell_models, out = sys.argv[1:]
description = json.load(open(design))
files = [cell_models] + description["files"] + description["bench"]["files"]
with open(f"{out}/files.f", "w") as handle:
    handle.write("\n".join(files) + "\n")
with open(f"{out}/runs.txt", "w") as handle:
    handle.write("\n".join(description["bench"]["plusargs"]) + "\n")
PYTHON

passed=0
failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -c 'A-Za-z0-9=\n' '_')
    log=$out/$name.log
    # shellcheck disable=SC2086
    if poppy sim -f "$out/files.f" $plusargs +period_ns="$period" --top kafue_perm_tb --seed 1 \
            > "$log" 2>&1 && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "pass  $plusargs"
    else
        failed=$((failed + 1))
        echo "FAIL  $plusargs ($log)"
        tail -n 5 "$log"
    fi
done < "$out/runs.txt"

echo "bench: $passed passed, $failed failed"
test "$passed" -gt 0
test "$failed" -eq 0
