#!/usr/bin/env python3
# ==============================================================================
# four_state.py
# Verdict of the four-state reset simulation
# ==============================================================================

import argparse
import re
import sys

PATTERNS = {
    "release": r"RELEASE (core|ring) [0-9.]+",
    "unknown": r"UNKNOWN [0-9.]+ .+",
    "error":   r"ERROR [0-9.]+ .+",
    "stop":    r"STOP P[123] last pulse at edge -?\d+, last permute at edge \d+",
    "gate":    r"GATE slice \d+ gate \d+ edge \d+: .+",
    "figure":  r"FIGURE (unknowns|gate_stop_cycles) -?\d+",
    "verdict": r"FOUR STATE (PASS|FAIL.*)",
}


def fail(message):
    print(f"check-four-state: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read the simulation log: {error}")

    figures = {}
    verdict = None
    releases = set()
    for line in lines:
        kind = next((name for name, pattern in PATTERNS.items() if re.fullmatch(pattern, line)), None)
        if kind is None:
            if re.match(r"^(RELEASE|UNKNOWN|ERROR|GATE|STOP|FIGURE|FOUR STATE)", line) or \
                    re.search(r"\b(error|fatal)\b", line, re.I):
                fail(f"unparsed line in {args.log}: {line}")
            continue
        print(line)
        if kind == "release":
            releases.add(line.split()[1])
        elif kind == "figure":
            _, name, value = line.split()
            figures[name] = int(value)
        elif kind == "verdict":
            verdict = line

    if releases != {"core", "ring"}:
        fail(f"the bench released {sorted(releases)} of the two resets")
    for name in ("unknowns", "gate_stop_cycles"):
        if name not in figures:
            fail(f"no FIGURE {name} in {args.log}")
    if verdict is None:
        fail(f"no verdict in {args.log}")
    if verdict != "FOUR STATE PASS" or figures["unknowns"] != 0 or figures["gate_stop_cycles"] != 2:
        fail(f"{figures['unknowns']} unknown control signals, gated clocks stop "
             f"{figures['gate_stop_cycles']} cycles after the last permute enters P1")
    print("check-four-state: PASS")


if __name__ == "__main__":
    main()
