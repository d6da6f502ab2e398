#!/usr/bin/env python3
# ==============================================================================
# hold_power.py
# Power of the top's hold cells by path class
# ==============================================================================

import argparse
import sys
from pathlib import Path


def fail(message):
    print(f"hold power: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, header):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:len(header)] != header:
        fail(f"{path} does not start with the columns {', '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) < len(header):
            fail(f"{path}, line {number}: unparsed line {line[:80]!r}")
        rows.append(words)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power of the top's hold cells by path class")
    parser.add_argument("--classes", type=Path, required=True, help="instance and class of each hold cell")
    parser.add_argument("--power", type=Path, required=True, help="the sign-off's instance power list")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    power = {}
    for words in read_table(arguments.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                              "total_w"]):
        try:
            power[words[0].lstrip("\\")] = float(words[5])
        except ValueError:
            fail(f"{arguments.power}: power {words[5]!r} of {words[0]} is not a number")

    totals = {}
    for name, path_class in read_table(arguments.classes, ["instance", "path class"]):
        if name.lstrip("\\") not in power:
            fail(f"{arguments.power} lists no power for the hold cell {name}")
        count, watts = totals.get(path_class, (0, 0.0))
        totals[path_class] = (count + 1, watts + power[name.lstrip("\\")])
    if not totals:
        fail(f"{arguments.classes} lists no hold cell")

    lines = [f"{'cells':>6}  {'power (uW)':>10}  path class"]
    for path_class, (count, watts) in sorted(totals.items(), key=lambda item: -item[1][0]):
        lines.append(f"{count:>6}  {1e6 * watts:>10.1f}  {path_class}")
    count = sum(entry[0] for entry in totals.values())
    watts = sum(entry[1] for entry in totals.values())
    lines.append(f"{count:>6}  {1e6 * watts:>10.1f}  all hold cells")
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
