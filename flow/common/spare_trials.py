#!/usr/bin/env python3
# ==============================================================================
# spare_trials.py
# Summary of the ring ECO's spare-choice trials
# ==============================================================================

# Reads, for each strategy and level, the edit list, the ECO stage's report,
# the timing of the rewired registers and the spare reach report, and writes
# one table. A missing file or a line that is not found stops it.

import argparse
import re
import sys
from pathlib import Path


class TrialError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise TrialError(f"missing {path}")
    return path.read_text()


def field(text, name, path):
    match = re.search(rf"^{name}\s+(\S+)", text, re.M)
    if not match:
        raise TrialError(f"no {name} line in {path}")
    return match.group(1)


def worst(path, check):
    values = [float(line.split()[2]) for line in read(path).splitlines()
              if len(line.split()) > 3 and line.split()[1] == check and "out_data" in line.split()[3]]
    if len(values) != 8:
        raise TrialError(f"{len(values)} {check} paths into out_data in {path}, expected 8")
    return min(values)


def main():
    parser = argparse.ArgumentParser(description="summary of the spare-choice trials")
    parser.add_argument("--trial", action="append", nargs=4, metavar=("STRATEGY", "EDITS", "ECO_DIR", "REACH"),
                        required=True, help="one level of one strategy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = ["Spare choice of the ring ECO: trials", "",
             "strategy  level  clusters  far_um  rerouted  untouched  SS_setup  FF_hold  and2_um  nand2_um  worst_kind    reach"]
    for strategy, edits, eco_dir, reach_path in arguments.trial:
        text = read(edits)
        cells = re.findall(r"^connect\s+(spare_c(\d+)_\w+)/", text, re.M)
        clusters = ",".join(sorted({"c" + c for _, c in cells}))
        far = max(float(d) for d in re.findall(r"^# bit \d+: .*, ([\d.]+) um from the register", text, re.M))
        report = f"{eco_dir}/reports/eco_check.txt"
        eco = read(report)
        for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved"):
            if field(eco, name, report) != "0":
                raise TrialError(f"{name} is not 0 in {report}")
        rerouted = field(eco, "nets_rerouted", report)
        untouched = field(eco, "untouched_rerouted", report)
        setup = worst(f"{eco_dir}/reports/timing_final_SS.txt", "setup")
        hold = worst(f"{eco_dir}/reports/timing_final_FF.txt", "hold")
        reach = read(reach_path)
        rows = dict((m.group(1), float(m.group(2))) for m in re.finditer(r"^(\w+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+\S+$", reach, re.M))
        if "and2" not in rows or "nand2" not in rows or len(rows) < 11:
            raise TrialError(f"reach table not read in {reach_path}")
        kind = max(rows, key=rows.get)
        verdict = re.search(r"^check-spare-reach: (PASS|FAIL)", reach, re.M)
        if not verdict:
            raise TrialError(f"no verdict in {reach_path}")
        level = re.search(r"^level (\w+)", text, re.M).group(1)
        lines.append(f"{strategy:<9} {level:<6} {clusters:<9} {far:6.2f}  {rerouted:>8}  {untouched:>9}  "
                     f"{setup:8.1f}  {hold:7.1f}  {rows['and2']:7.2f}  {rows['nand2']:8.2f}  "
                     f"{kind + ' ' + format(rows[kind], '.2f'):<12}  {verdict.group(1)}")
    lines += ["",
              "far_um: farthest function cell from its register; SS_setup and FF_hold: worst path into the eight",
              "out_data registers after the ECO (ps); and2_um, nand2_um, worst_kind: spare reach after the ECO,",
              "with the used spares taken away; reach: the verdict of make check-spare-reach on the trial's layout."]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except TrialError as error:
        print(f"spare_trials: {error}", file=sys.stderr)
        sys.exit(1)
