#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py
# Library copies and verdict of the flat timing
# ==============================================================================

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]

SUMMARY_KEYS = ["mode", "corner", "cells", "register_clock_pins", "unclocked_register_pins",
                "unannotated_drivers", "unloaded_drivers", "core_clk_arrival_top_ps", "core_clk_arrival_slice_ps",
                "core_clk_arrival_both_ps", "port_reference", "referenced_port_delays",
                "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]

LEVELS = {"top": "top", "slice": "slices", "both": "both"}

GROUPS = {
    "p0_to_p1": "P0 to P1 (bc_table, bc_index, bc_old, bc_mask)",
    "valid_gate": "bc_valid to the P1 clock gates",
    "p3_to_p4": "P3 to P4 (rc_data)",
    "load_return": "load-return bus (lr_in, lr_out)",
    "inputs": "the input ports",
    "outputs": "the output ports",
}

# The clock gates' CLK to GCLK arcs carry a when condition. OpenSTA then
# passes no rising edge where ENA or SE is held at 1 (scan_en in shift), and
# every register behind a gate goes untimed, so the copies drop the condition.
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')


class CheckError(Exception):
    pass


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# ------------------------------------------------------------------------------
# Library copies
# ------------------------------------------------------------------------------

def libraries(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = []
    for name in arguments.libs:
        path = Path(name)
        if not path.is_file():
            raise CheckError(f"library {path} is missing")
        with open_text(path) as source:
            text = source.read()
        if "cell (ICG" not in text:
            listed.append(str(path))
            continue
        lines = text.splitlines(keepends=True)
        kept = [line for line in lines if not GATE_CONDITION.match(line)]
        if len(kept) == len(lines):
            raise CheckError(f"{path} holds clock gates without the expected arc condition")
        copy = out / path.name.removesuffix(".gz")
        copy.write_text("".join(kept))
        listed.append(str(copy))
    print(" ".join(listed))


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def last_words(log):
    if not log.is_file():
        return "no log"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1] if lines else "an empty log"


def read_table(path, columns=None):
    if not path.is_file():
        log = path.parent / "timing.log"
        if not log.is_file():
            log = path.parent / "reference.log"
        raise CheckError(f"{path} is missing, so its session did not finish ({log.name}: {last_words(log)})")
    rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]
    if columns is not None:
        if not rows or rows[0] != columns:
            raise CheckError(f"{path} does not start with the columns {' '.join(columns)}")
        rows = rows[1:]
        for row in rows:
            if len(row) != len(columns):
                raise CheckError(f"{path}: cannot read the row {row}")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None
    if math.isnan(value) or math.isinf(value):
        raise CheckError(f"{where}: '{text}' is no finite slack")
    return value


def tie_driver(pin):
    return pin.rsplit("/", 1)[-1] in ("H", "L")


def judge(arguments):
    out = Path(arguments.out)
    faults = []
    summaries = {}
    boundaries = {}

    for mode, corner in SESSIONS:
        folder = out / f"{mode}_{corner}"
        try:
            rows = read_table(folder / "summary.tsv")
            summary = {}
            for row in rows:
                if len(row) not in (1, 2):
                    raise CheckError(f"{folder}/summary.tsv: cannot read the row {row}")
                summary[row[0]] = row[1] if len(row) == 2 else ""
            missing = [key for key in SUMMARY_KEYS if key not in summary]
            if missing:
                raise CheckError(f"{folder}/summary.tsv lacks {', '.join(missing)}")
            if (summary["mode"], summary["corner"]) != (mode, corner):
                raise CheckError(f"{folder}/summary.tsv is of {summary['mode']} {summary['corner']}")
            for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
                summary[key] = number(summary[key], f"{folder}/summary.tsv {key}")
            for key in ("cells", "register_clock_pins", "unclocked_register_pins", "referenced_port_delays"):
                if not summary[key].isdigit():
                    raise CheckError(f"{folder}/summary.tsv {key}: '{summary[key]}' is no count")
                summary[key] = int(summary[key])
            for level in LEVELS:
                key = f"core_clk_arrival_{level}_ps"
                times = summary[key].split()
                if len(times) != 3:
                    raise CheckError(f"{folder}/summary.tsv {key}: expected least, mean and most")
                summary[key] = [number(time, f"{folder}/summary.tsv {key}") for time in times]
            reference = summary["port_reference"].split()
            if len(reference) != 2:
                raise CheckError(f"{folder}/summary.tsv port_reference: expected a pin and its arrival")
            summary["port_reference"] = (reference[0], number(reference[1], f"{folder}/summary.tsv port_reference"))
            summaries[(mode, corner)] = summary

            boundary = read_table(folder / "boundary.tsv", ["group", "check", "slack_ps", "startpoint", "endpoint"])
            for row in boundary:
                if row[2] != "none":
                    row[2] = number(row[2], f"{folder}/boundary.tsv {row[0]} {row[1]}")
            found = {(row[0], row[1]) for row in boundary}
            for group in GROUPS:
                for check in ("setup", "hold"):
                    if (group, check) not in found:
                        raise CheckError(f"{folder}/boundary.tsv lacks {group} {check}")
            boundaries[(mode, corner)] = boundary
        except CheckError as error:
            faults.append(str(error))
            continue

        # Session faults
        label = f"{mode} {corner}"
        others = [pin for pin in summary["unannotated_drivers"].split() if not tie_driver(pin)]
        if others:
            faults.append(f"{label}: {len(others)} drivers have no parasitics ({' '.join(others[:5])})")
        pin, arrival = summary["port_reference"]
        if pin.startswith("g_slice"):
            faults.append(f"{label}: the port reference {pin} lies in a slice")
        if summary["referenced_port_delays"] == 0:
            faults.append(f"{label}: no port delay of the constraints counts from {pin}")
        if summary["unclocked_register_pins"] != 0:
            faults.append(f"{label}: {summary['unclocked_register_pins']} register clock pins see no clock")
        for check in ("setup", "hold"):
            if summary[f"{check}_wns_ps"] < 0:
                faults.append(f"{label}: {check} WNS {summary[f'{check}_wns_ps']:.1f} ps")
        for group, check, slack, start, end in boundary:
            if slack == "none":
                faults.append(f"{label}: no {check} path for {GROUPS.get(group, group)}")
            elif slack < 0:
                faults.append(f"{label}: {check} slack {slack:.1f} ps from {start} to {end}")

    # Report
    lines = ["Flat timing of kafue_perm with its eight slices", ""]
    for name, value in arguments.inputs:
        lines.append(f"{name:<22} {value}")
    lines += ["", "Slack by mode and corner (ps)", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>10} {'cells':>8}")
    for (mode, corner), summary in summaries.items():
        lines.append(f"{mode:<6} {corner:<6} {summary['setup_wns_ps']:>10.1f} {summary['setup_tns_ps']:>11.1f} "
                     f"{summary['hold_wns_ps']:>10.1f} {summary['hold_tns_ps']:>10.1f} {summary['cells']:>8}")
    lines += ["", "core_clk arrival at the rising-edge registers of each level (ps)", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'level':<6} {'least':>8} {'mean':>8} {'most':>8}")
    for (mode, corner), summary in summaries.items():
        for level, shown in LEVELS.items():
            least, mean, most = summary[f"core_clk_arrival_{level}_ps"]
            lines.append(f"{mode:<6} {corner:<6} {shown:<6} {least:>8.1f} {mean:>8.1f} {most:>8.1f}")
    lines += ["", "Reference pin of the core_clk port budgets (ps)", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'arrival':>8} {'delays':>7}  pin")
    for (mode, corner), summary in summaries.items():
        pin, arrival = summary["port_reference"]
        lines.append(f"{mode:<6} {corner:<6} {arrival:>8.1f} {summary['referenced_port_delays']:>7}  {pin}")
    lines += ["", "Drivers without load or parasitics, which are not timed", ""]
    for (mode, corner), summary in summaries.items():
        lines.append(f"{mode:<6} {corner:<6} {summary['unloaded_drivers'] or 'none'}")
    lines += ["", "Worst paths across the slice boundary and from and to the ports (ps)", ""]
    for (mode, corner), boundary in boundaries.items():
        for group, check, slack, start, end in boundary:
            shown = slack if slack == "none" else f"{slack:.1f}"
            lines.append(f"{mode:<6} {corner:<3} {group:<12} {check:<6} {shown:>8}  {start} -> {end}")
    lines.append("")
    # A port path into a slice is in a boundary group and a port group alike.
    faults = list(dict.fromkeys(faults))
    if faults:
        lines += ["Faults", ""] + [f"  {fault}" for fault in faults] + ["", "FLAT TIMING FAIL"]
    else:
        lines.append("FLAT TIMING PASS")
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    return 1 if faults else 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Library copies and verdict of the flat timing")
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("libraries", help="write run-time copies of the libraries with clock gates")
    copy.add_argument("--out", required=True)
    copy.add_argument("libs", nargs="+")

    verdict = commands.add_parser("judge", help="read every session's tables and give the verdict")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--input", dest="inputs", nargs=2, action="append", default=[],
                         metavar=("NAME", "PATH"), help="an input to name in the report")

    arguments = parser.parse_args()
    try:
        if arguments.command == "libraries":
            libraries(arguments)
            return 0
        return judge(arguments)
    except CheckError as error:
        print(f"flat timing: {error}", file=sys.stderr)
        print("FLAT TIMING FAIL", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
