#!/usr/bin/env python3
# ==============================================================================
# ir_bad_inputs.py
# Faulty copies of the IR checks' inputs
# ==============================================================================

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"ir_bad_inputs: {message}")


def garble(source, target, number, what):
    """Copies a text file with one line made unreadable."""
    lines = source.read_text().splitlines(keepends=True)
    if len(lines) <= number:
        fail(f"{source} has fewer than {number + 1} lines")
    old = lines[number]
    fields = old.rstrip("\n").split(what[0])
    fields[-1] = what[1]
    lines[number] = what[0].join(fields) + "\n"
    target.write_text("".join(lines))
    return f"{target.name}: line {number + 1} reads '{lines[number].strip()}' for '{old.strip()}'"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-power", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-ir", required=True)
    parser.add_argument("--positions", required=True, help="folder of a finished ir-bump-shift")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    notes = []

    # Power list: one row's total power is not a number
    notes.append(garble(Path(arguments.slice_power), out / "slice_power.tsv", 1000, ("\t", "n/a")))

    # Settings: the bump pitch line is gone
    lines = Path(arguments.top_settings).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("set bump_pitch")]
    if len(kept) != len(lines) - 1:
        fail(f"{arguments.top_settings} has no single bump_pitch line")
    (out / "settings.tcl").write_text("".join(kept))
    notes.append("settings.tcl: no bump_pitch line")

    # Layout: the DEF stops 2,000 lines into its special nets
    with open(arguments.top_def) as source, open(out / "cut.def", "w") as target:
        left = None
        for line in source:
            target.write(line)
            if line.startswith("SPECIALNETS"):
                left = 2000
            elif left is not None:
                left -= 1
                if left == 0:
                    break
    if left != 0:
        fail(f"{arguments.top_def} has no special nets to cut")
    notes.append("cut.def: cut 2,000 lines into SPECIALNETS")

    # Top drop: one VDD voltage is not a number
    top_ir = out / "top_ir"
    top_ir.mkdir()
    notes.append(garble(Path(arguments.top_ir) / "VDD.voltage.csv", top_ir / "VDD.voltage.csv", 5000, (",", "0.69x")))
    shutil.copy(Path(arguments.top_ir) / "VSS.voltage.csv", top_ir / "VSS.voltage.csv")

    # Positions: one summary missing, one over the clock-cell limit, and one
    # whose slice copies drew no power
    positions = Path(arguments.positions)
    if not (positions / "positions.tsv").is_file():
        fail(f"{positions} holds no finished bump-shift run")
    names = [line.split("\t")[0] for line in (positions / "positions.tsv").read_text().splitlines()[1:]]
    for case in ("judge_missing", "judge_over", "judge_power"):
        folder = out / case
        folder.mkdir()
        shutil.copy(positions / "positions.tsv", folder)
        shutil.copy(positions / "layout.txt", folder)
        shutil.copy(positions / "commit.txt", folder)
        shutil.copytree(positions / "reference", folder / "reference")
        for name in names:
            (folder / name / "signoff" / "ir").mkdir(parents=True)
            shutil.copy(positions / name / "summary.json", folder / name)
            shutil.copy(positions / name / "signoff" / "report.json", folder / name / "signoff")
            for rail in ("VDD", "VSS"):
                shutil.copy(positions / name / "signoff" / "ir" / f"{rail}.log", folder / name / "signoff" / "ir")
    last = names[-1]
    (out / "judge_missing" / last / "summary.json").unlink()
    notes.append(f"judge_missing/{last}/summary.json: removed")
    summary_path = out / "judge_over" / last / "summary.json"
    summary = json.loads(summary_path.read_text())
    summary["worst"]["VDD/clock cells"]["pct"] = summary["worst"]["VDD/clock cells"]["limit_pct"] + 0.01
    summary_path.write_text(json.dumps(summary, indent=1) + "\n")
    notes.append(f"judge_over/{last}/summary.json: VDD clock cells 0.01% over the limit")
    for rail in ("VDD", "VSS"):
        log = out / "judge_power" / last / "signoff" / "ir" / f"{rail}.log"
        text, count = re.subn(r"^Total power\s*:.*$", "Total power      : 3.13e-02 W", log.read_text(), flags=re.M)
        if count != 1:
            fail(f"{log} has no single total power line")
        log.write_text(text)
    notes.append(f"judge_power/{last}: the solver's total power 31.3 mW, as with the slice copies at 0 W")

    (out / "notes.txt").write_text("Generated by checks/ir_bad_inputs.py\n" + "\n".join(notes) + "\n")
    print("\n".join(notes))


if __name__ == "__main__":
    main()
