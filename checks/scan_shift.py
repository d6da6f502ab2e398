#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Chain lengths seen in the shift simulation
# ==============================================================================

import argparse
import re
import sys

CHAINS = 33
LOCKUP_CHAIN = 32


def fail(message):
    print(f"check-scan-shift: FAIL: {message}")
    sys.exit(1)


def read_log(path):
    seen = {}
    verdict = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the simulation log: {error}")
    for line in lines:
        if line.startswith("CHAIN"):
            match = re.fullmatch(r"CHAIN (\d+) length (\d+|-) (inverted|direct|.*?)(?: errors (\d+))?", line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            number = int(match.group(1))
            if number in seen:
                fail(f"chain {number} reported twice in {path}")
            length = None if match.group(2) == "-" else int(match.group(2))
            seen[number] = (length, match.group(3), match.group(4))
        elif line.startswith("SCAN "):
            if not re.fullmatch(r"SCAN (PASS|FAIL) .*", line):
                fail(f"unparsed line in {path}: {line}")
            verdict = line.split()[1]
        elif re.search(r"\b(error|fatal)\b", line, re.I):
            fail(f"the simulator reported: {line}")
    if verdict is None:
        fail(f"no SCAN verdict in {path}")
    if sorted(seen) != list(range(CHAINS)):
        fail(f"{path} reports chains {sorted(seen)}, not 0 to {CHAINS - 1}")
    return seen, verdict


def read_report(path):
    stitched = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report: {error}")
    header = False
    for line in lines:
        if re.match(r"^chain\s+slice\s+top\s+latches\s+total", line):
            header = True
            continue
        match = re.fullmatch(r"\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*", line)
        if match:
            number, _, _, latches, total, _ = (int(value) for value in match.groups())
            stitched[number] = (total, latches)
        elif line.strip() and not re.match(r"^(scan flops|chain lengths):", line):
            fail(f"unparsed line in {path}: {line}")
    if not header:
        fail(f"no chain table in {path}")
    if sorted(stitched) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(stitched)}, not 0 to {CHAINS - 1}")
    return stitched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the top's stitching")
    args = parser.parse_args()

    seen, verdict = read_log(args.log)
    stitched = read_report(args.chains)

    problems = []
    print(f"{'chain':>5}  {'seen':>6}  {'stitched':>8}  {'latches':>7}  {'scan_out':<9}  {'errors':>6}")
    for number in range(CHAINS):
        length, polarity, errors = seen[number]
        total, latches = stitched[number]
        print(f"{number:>5}  {length if length is not None else '-':>6}  {total:>8}  {latches:>7}  "
              f"{polarity if length is not None else '-':<9}  {errors or '-':>6}")
        if length is None or errors is None:
            problems.append(f"chain {number}: {polarity}")
        elif int(errors):
            problems.append(f"chain {number}: {errors} bits differ from the pattern")
        elif length != total:
            problems.append(f"chain {number}: {length} flops seen, {total} stitched")
        expected_latches = 1 if number == LOCKUP_CHAIN else 0
        if latches != expected_latches:
            problems.append(f"chain {number}: {latches} lockup latches stitched, expected {expected_latches}")

    lengths = [length for length, _, _ in seen.values() if length is not None]
    if lengths:
        print(f"chain lengths seen: {min(lengths)} to {max(lengths)}")
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chains differ by {max(lengths) - min(lengths)} flops, more than one")
    if verdict != "PASS" and not problems:
        problems.append("the bench reports SCAN FAIL")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} problems")
    print("check-scan-shift: PASS")


if __name__ == "__main__":
    main()
