#!/usr/bin/env bash
# ==============================================================================
# equivalence.sh
# Layout netlist against the RTL with eqcheck
# ==============================================================================
#
# equivalence.sh TOP NETLIST STAGES OUT "RTL FILES" "LIBERTY FILES" "CLOCKS"
#                "CONSTANTS" "REMOVED PORTS" [BUDGET_S]
#
# CONSTANTS is a list of NAME=VALUE. REMOVED PORTS are outputs that the
# reference loses (the scan outputs, which the RTL ties low and the layout
# stitches); the netlist copy turns every port that the reference lacks into
# a wire.

set -euo pipefail

top=$1
netlist=$2
stages=$3
out=$4
rtl=$5
libs=$6
clocks=$7
constants=$8
removed=$9
budget=${10:-1200}

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference
remove_options=()
for port in $removed; do
    remove_options+=(--remove-port "$port")
done
lib_options=()
for lib in $libs; do
    lib_options+=(--lib "$lib")
done
# shellcheck disable=SC2086
gatesyn ref --top "$top" "${lib_options[@]}" "${remove_options[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1
touch "$work/in/ref.v.boxes"

# Netlist copy with the ports that the reference lacks turned into wires: the
# removed outputs, and inputs that the RTL leaves unread (test_mode).
python3 - "$netlist" "$work/in/net.v" "$work/in/ref.v" <<'PYTHON'
import re
import sys

source, target, reference = sys.argv[1:]
def header_ports(text):
    match = re.search(r"\bmodule\s+\S+\s*\(([^;]*)\)\s*;", text)
    return [port.strip() for port in match.group(1).split(",") if port.strip()]

golden = set(header_ports(open(reference).read()))
text = open(source).read()
match = re.search(r"\bmodule\s+\S+\s*\(([^;]*)\)\s*;", text)
ports = [port.strip() for port in match.group(1).split(",") if port.strip()]
kept = [port for port in ports if port in golden]
dropped = [port for port in ports if port not in golden]
text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]
for port in dropped:
    text = re.sub(r"\b(input|output)(\s*\[[^]]*\])?\s+%s\s*;" % re.escape(port), r"wire\2 %s;" % port, text)
    print(f"equivalence: port {port} left out of the comparison")
open(target, "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " $clocks | sed 's/, $//')]"
    # Two asynchronous clocks: glitches and crossings are not judged here,
    # the crossing check of the sign-off covers them.
    echo "control_rule: off"
    echo "constants: {$(for pair in $constants; do printf '%s: %s, ' "${pair%%=*}" "${pair#*=}"; done | sed 's/, $//')}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
    echo "hints: ['in/stages']"
    echo "threads: ${EQUIVALENCE_THREADS:-8}"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "equivalence: $top proved equal" ;;
    1) echo "equivalence: $top NOT equal (see $work/run.log)" ;;
    *) echo "equivalence: $top no proof, exit $status (see $work/run.log)" ;;
esac
exit $status
