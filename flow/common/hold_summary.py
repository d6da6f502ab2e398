#!/usr/bin/env python3
# ==============================================================================
# hold_summary.py
# Hold cells of a level by class, with delay and power
# ==============================================================================

import argparse
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"hold summary: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, header):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    columns = lines[0].split("\t")
    missing = [name for name in header if name not in columns]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != len(columns):
            fail(f"{path}, line {number} is not parsed: {line[:80]!r}")
        rows.append(dict(zip(columns, words)))
    if not rows:
        fail(f"{path} holds no row")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        fail(f"{path}: {key} {row[key]!r} of {row.get('cell', row.get('instance'))} is not a number")


# Scan inputs and the scan ports are timed in shift alone.
def mode(label):
    return "shift" if "scan" in label else "func"


def main():
    parser = argparse.ArgumentParser(description="Hold cells of a level by class, with delay and power")
    parser.add_argument("--paths", type=Path, required=True, help="hold path table of clock_insertion.py hold")
    parser.add_argument("--power", type=Path, required=True, help="the sign-off's instance power list")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair, ps")
    parser.add_argument("--label", required=True, help="layout and run named in the report")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    power = {}
    for row in read_table(arguments.power, ["instance", "total_w"]):
        power[row["instance"].lstrip("\\")] = number(row, "total_w", arguments.power)

    cells = {}
    for row in read_table(arguments.paths, ["corner", "cell", "master", "class", "slack", "hold_cells",
                                            "cell_delay"]):
        entry = cells.setdefault(row["cell"], {"master": row["master"], "class": row["class"], "corners": {}})
        entry["corners"][row["corner"]] = {
            "slack": number(row, "slack", arguments.paths),
            "hold": number(row, "hold_cells", arguments.paths),
            "delay": number(row, "cell_delay", arguments.paths),
        }
    corners = sorted({corner for entry in cells.values() for corner in entry["corners"]})
    if corners != ["FF", "SS"]:
        fail(f"{arguments.paths} times the corners {', '.join(corners)}, not FF and SS")

    classes = {}
    for name, entry in cells.items():
        if sorted(entry["corners"]) != corners:
            fail(f"{arguments.paths} times {name} at {', '.join(entry['corners'])} only")
        if name.lstrip("\\") not in power:
            fail(f"{arguments.power} lists no power for the cell {name}")
        kind = "hold cell" if name.startswith("hold") else "resized buffer"
        group = classes.setdefault((entry["class"], kind), [])
        group.append((name, entry))

    # A cell binds at the corner whose path keeps the least without the hold
    # cells on it. A cell whose path keeps the repair's margin without them
    # at both corners is not needed on this layout.
    headings = ["class", "kind", "mode", "cells", "bound FF", "bound SS", "delay FF", "delay SS",
                "on path FF", "on path SS", "without FF", "without SS", "not needed", "power TT"]
    rows = []
    totals = {"cells": 0, "FF": 0.0, "SS": 0.0, "power": 0.0, "spare": 0}
    for (label, kind), group in sorted(classes.items(), key=lambda item: -len(item[1])):
        bound = {"FF": 0, "SS": 0}
        spare = 0
        for name, entry in group:
            without = {corner: entry["corners"][corner]["slack"] - entry["corners"][corner]["hold"]
                       for corner in corners}
            bound[min(corners, key=lambda corner: without[corner])] += 1
            if kind == "hold cell" and all(value >= arguments.margin for value in without.values()):
                spare += 1
        delay = {corner: sum(entry["corners"][corner]["delay"] for name, entry in group) for corner in corners}
        on_path = {corner: statistics.median(entry["corners"][corner]["hold"] for name, entry in group)
                   for corner in corners}
        without = {corner: statistics.median(entry["corners"][corner]["slack"] - entry["corners"][corner]["hold"]
                                             for name, entry in group) for corner in corners}
        watts = sum(power[name.lstrip("\\")] for name, entry in group)
        rows.append([label, kind, mode(label), str(len(group)), str(bound["FF"]), str(bound["SS"]),
                     f"{delay['FF'] / 1000:.2f}", f"{delay['SS'] / 1000:.2f}",
                     f"{on_path['FF']:.1f}", f"{on_path['SS']:.1f}",
                     f"{without['FF']:.1f}", f"{without['SS']:.1f}", str(spare), f"{1e6 * watts:.1f}"])
        totals["cells"] += len(group)
        totals["FF"] += delay["FF"]
        totals["SS"] += delay["SS"]
        totals["power"] += watts
        totals["spare"] += spare
    rows.append(["all", "", "", str(totals["cells"]), "", "", f"{totals['FF'] / 1000:.2f}",
                 f"{totals['SS'] / 1000:.2f}", "", "", "", "", str(totals["spare"]), f"{1e6 * totals['power']:.1f}"])

    widths = [max(len(headings[index]), *(len(row[index]) for row in rows)) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Hold cells by class, {arguments.label}", "",
             "Delay FF and SS is the sum of the cells' own delays (ns) on their worst hold path, on path the",
             "median delay of the hold cells on that path (ps), without the median slack of that path without",
             f"them (ps). Not needed counts the hold cells whose path keeps {arguments.margin:g} ps at FF and SS",
             "without them. A resized buffer is a port buffer that repair sized into a delay cell. Power is the",
             "sign-off's power at TT in the workload run (uW).", "", rule,
             "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
