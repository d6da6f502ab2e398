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


def level_cases(arguments, out):
    notes = []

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
    return notes


def link_solve(block, folder, keep=()):
    """A folder of the whole-block check whose files link to a finished one, but those kept."""
    folder.mkdir()
    for name in ("layout", "VDD.voltage.csv", "VSS.voltage.csv", "solve.log"):
        if not (block / name).exists():
            fail(f"{block} holds no finished whole-block solve ({name} is missing)")
        if name not in keep:
            (folder / name).symlink_to((block / name).resolve())


def block_cases(arguments, out):
    notes = []

    # Slice layout: one point of a special net is not a number
    lines = Path(arguments.slice_def).read_text().splitlines(keepends=True)
    start = next((at for at, line in enumerate(lines) if line.startswith("SPECIALNETS")), None)
    if start is None:
        fail(f"{arguments.slice_def} has no special nets")
    at = next((at for at in range(start + 100, len(lines)) if re.search(r"\( \d+ \d+ \) \( \d+", lines[at])), None)
    if at is None:
        fail(f"{arguments.slice_def} has no wire to garble after its special nets begin")
    old = lines[at]
    lines[at] = re.sub(r"\( (\d+) (\d+) \)", r"( \1 \2x )", old, count=1)
    (out / "slice_point.def").write_text("".join(lines))
    notes.append(f"slice_point.def: line {at + 1} reads '{lines[at].strip()}'")

    # Top layout: no via from M7 onto the slices' M6 straps, so that each
    # copy's grid floats
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "".join(lines), flags=re.M)
    if die is None:
        fail(f"{arguments.slice_def} has no die area from the origin")
    height = int(die[2])
    kept, dropped, rows = [], 0, set()
    with open(arguments.top_def) as source:
        inside = False
        for line in source:
            words = line.split()
            if len(words) > 6 and words[2] == "perm_slice":
                rows.add(int(words[7]))
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            if inside and len(words) > 10 and words[10].startswith("via6_7") and \
                    any(row <= int(words[8]) <= row + height for row in rows):
                dropped += 1
                continue
            kept.append(line)
    if dropped == 0:
        fail(f"{arguments.top_def} has no via from M7 to M6 over the slices")
    (out / "floating.def").write_text("".join(kept))
    notes.append(f"floating.def: {dropped} vias from M7 to M6 over the slices removed")

    block = Path(arguments.block)

    # Solve: one VDD voltage is not a number
    folder = out / "block_line"
    link_solve(block, folder, keep=("VDD.voltage.csv",))
    notes.append("block_line/" + garble(block / "VDD.voltage.csv", folder / "VDD.voltage.csv", 5000, (",", "0.69x")))

    # Solve: a slice clock buffer at 0.685 V, over the clock-cell limit but
    # not the cell limit
    folder = out / "block_over"
    link_solve(block, folder, keep=("VDD.voltage.csv",))
    text = (block / "VDD.voltage.csv").read_text().splitlines(keepends=True)
    at = next((at for at, line in enumerate(text) if "u_slice/clkbuf_leaf_" in line), None)
    if at is None:
        fail(f"{block}/VDD.voltage.csv has no slice clock buffer")
    fields = text[at].rstrip("\n").split(",")
    fields[-1] = "0.685"
    text[at] = ",".join(fields) + "\n"
    (folder / "VDD.voltage.csv").write_text("".join(text))
    notes.append(f"block_over/VDD.voltage.csv: line {at + 1} gives {fields[0]} 0.685 V")

    # Solve: the solver drew the top's cells alone
    folder = out / "block_power"
    link_solve(block, folder, keep=("solve.log",))
    log, count = re.subn(r"^Total power\s*:.*$", "Total power      : 2.46e-02 W", (block / "solve.log").read_text(),
                         flags=re.M)
    if count != 2:
        fail(f"{block}/solve.log has not two total power lines")
    (folder / "solve.log").write_text(log)
    notes.append("block_power/solve.log: the solver's total power 24.6 mW, as with the slice copies left out")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-power", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-ir", required=True)
    parser.add_argument("--positions", required=True, help="folder of a finished ir-bump-shift")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--block", required=True, help="folder of a finished check-block-ir")
    parser.add_argument("--cases", choices=("all", "block"), default="all",
                        help="every check's inputs, or those of the whole-block check and the maps alone")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    notes = []

    # Power list: one row's total power is not a number
    notes.append(garble(Path(arguments.slice_power), out / "slice_power.tsv", 1000, ("\t", "n/a")))

    if arguments.cases == "all":
        notes += level_cases(arguments, out)
    notes += block_cases(arguments, out)

    (out / "notes.txt").write_text("Generated by checks/ir_bad_inputs.py\n" + "\n".join(notes) + "\n")
    print("\n".join(notes))


if __name__ == "__main__":
    main()
