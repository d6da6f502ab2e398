#!/usr/bin/env python3
# ==============================================================================
# vcd_glitches.py
# Same-step changes and unknown values in one scope of a dump
# ==============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Same-step changes and unknown values in one scope of a dump")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted scope whose own signals are counted")
    args = parser.parse_args()

    path = []
    codes = set()
    with open(args.vcd, buffering=1 << 24) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
            elif words[:1] == ["$upscope"]:
                path.pop()
            elif words[:1] == ["$var"] and ".".join(path) == args.scope and words[2] == "1":
                codes.add(words[3])
            elif words[:1] == ["$enddefinitions"]:
                break
        if not codes:
            print(f"vcd glitches: no one-bit signal in scope {args.scope}")
            return 1

        changes = repeated = unknown = 0
        seen = {}
        time = 0
        for line in source:
            first = line[:1]
            if first == "#":
                time = int(line[1:])
            elif first in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code not in codes:
                    continue
                changes += 1
                if seen.get(code) == time:
                    repeated += 1
                seen[code] = time
                if first in "xzXZ":
                    unknown += 1
    print(f"scope {args.scope}: {len(codes)} one-bit signals, {changes} changes, "
          f"{repeated} in a time step where the same signal had changed already ({repeated / max(changes, 1):.2%}), "
          f"{unknown} to an unknown value ({unknown / max(changes, 1):.2%})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
