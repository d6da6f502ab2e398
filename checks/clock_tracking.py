#!/usr/bin/env python3
# ==============================================================================
# clock_tracking.py
# Mean clock arrival of the top against its slices
# ==============================================================================

import argparse
import math
import sys
from pathlib import Path

COLUMNS = ["kind", "clock", "pin", "cell", "early_ps", "late_ps"]
CLOCKS = ["core_clk", "ring_clk"]
LEVELS = {"register": "top", "slice register": "slices"}


class CheckError(Exception):
    pass


def last_words(log):
    if not log.is_file():
        return "no log"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1] if lines else "an empty log"


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value) or abs(value) > 1e6:
        raise CheckError(f"{where}: '{text}' is no arrival")
    return value


# Midway arrival of every rising-edge register, by clock and level
def read_corner(path):
    if not path.is_file():
        raise CheckError(f"clock table {path} is missing ({path.with_suffix('.log').name}: "
                         f"{last_words(path.with_suffix('.log'))})")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"clock table {path} does not start with the columns {' '.join(COLUMNS)}")
    times = {}
    count = None
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CheckError(f"clock table {path}, line {line_number} is not parsed: {line!r}")
        row = dict(zip(COLUMNS, fields))
        if row["kind"] == "rows":
            count = int(number(row["early_ps"], f"{path} line {line_number}"))
            continue
        if count is not None:
            raise CheckError(f"clock table {path} goes on after its row count")
        where = f"{path} line {line_number}"
        early = number(row["early_ps"], where)
        late = number(row["late_ps"], where)
        if row["kind"] in LEVELS:
            times.setdefault((row["clock"], LEVELS[row["kind"]]), []).append((early + late) / 2)
    rows = len(lines) - 2
    if count is None or count != rows:
        raise CheckError(f"clock table {path} is cut short: its row count does not match")
    return times


def main():
    parser = argparse.ArgumentParser(description="Mean clock arrival of the top against its slices")
    parser.add_argument("--tables", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--input", dest="inputs", nargs=2, action="append", default=[], metavar=("NAME", "PATH"))
    arguments = parser.parse_args()

    faults = []
    results = []
    for corner in arguments.corners.split():
        try:
            times = read_corner(Path(arguments.tables) / f"flat_{corner}.tsv")
        except CheckError as error:
            faults.append(f"{corner}: {error}")
            continue
        for clock in CLOCKS:
            means = {}
            for level in LEVELS.values():
                values = times.get((clock, level), [])
                if not values:
                    faults.append(f"{corner}: no {level} register takes {clock}")
                    continue
                means[level] = (len(values), sum(values) / len(values))
            if len(means) != 2:
                continue
            gap = means["slices"][1] - means["top"][1]
            if abs(gap) > arguments.limit:
                faults.append(f"{corner} {clock}: the slices' registers are clocked {abs(gap):.1f} ps "
                              f"{'after' if gap > 0 else 'before'} the top's, over the limit of {arguments.limit:g} ps")
            results.append((corner, clock, means, gap))

    lines = ["Clock tracking of kafue_perm and its eight slices", ""]
    for name, value in arguments.inputs:
        lines.append(f"{name:<18} {value}")
    lines += ["", "Mean clock insertion of the rising-edge registers, midway between the early",
              f"and late arrival, timed flat (ps). The limit on the gap is {arguments.limit:g} ps.", ""]
    lines.append(f"{'corner':<7} {'clock':<9} {'top regs':>8} {'top mean':>9} {'slice regs':>10} {'slice mean':>10} "
                 f"{'gap':>7}  verdict")
    for corner, clock, means, gap in results:
        verdict = "FAIL" if abs(gap) > arguments.limit else "pass"
        lines.append(f"{corner:<7} {clock:<9} {means['top'][0]:>8} {means['top'][1]:>9.1f} {means['slices'][0]:>10} "
                     f"{means['slices'][1]:>10.1f} {gap:>+7.1f}  {verdict}")
    lines.append("")
    if faults:
        lines += ["Faults", ""] + [f"  {fault}" for fault in faults] + [""]
        lines.append(f"check-clock-tracking: FAIL ({len(faults)} faults, first: {faults[0]})")
    else:
        lines.append("check-clock-tracking: pass")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
