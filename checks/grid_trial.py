#!/usr/bin/env python3
# ==============================================================================
# grid_trial.py
# Top layout with wider supply straps, for a drop trial
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from summed_ir import RAILS, CheckError, numbers, open_text


def widen(arguments):
    widths = {}
    for text in arguments.widths.split():
        layer, _, value = text.partition("=")
        widths[layer] = numbers(value, 1, f"the width of {layer}")
    if not widths:
        raise CheckError("no layer to widen")

    # Only the stripes' width changes. Their centres, the vias and the pins
    # stay, so the bump feed points are the same and the cuts are those of
    # the old width, which errs on the high side of the drop.
    units = None
    net = None
    inside = False
    changed = {layer: 0 for layer in widths}
    stripe = re.compile(r"^(\s*(?:\+\s+ROUTED|NEW)\s+)(\S+)\s+(\d+)(\s+\+\s+SHAPE\s+STRIPE\s+\(.*\)\s+\(.*\)\s*)$")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open_text(arguments.layout) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                inside = None
            elif inside and words[:1] == ["-"]:
                net = words[1]
            elif inside and net in RAILS:
                match = stripe.match(line.rstrip("\n"))
                if match and match[2] in widths:
                    line = f"{match[1]}{match[2]} {round(widths[match[2]] * units)}{match[4]}\n"
                    changed[match[2]] += 1
            target.write(line)
    if inside is not None:
        raise CheckError(f"{arguments.layout}: no complete special nets section")
    for layer, count in changed.items():
        if count == 0:
            raise CheckError(f"{arguments.layout}: no {layer} stripe of the supply nets to widen")
        print(f"{layer}: {count} stripes at {widths[layer]} um")


def main():
    parser = argparse.ArgumentParser(description="Top layout with wider supply straps, for a drop trial")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--widths", required=True, help="LAYER=um pairs, spaced")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        widen(arguments)
    except CheckError as error:
        print(f"grid trial: {error}", file=sys.stderr)
        print("GRID TRIAL IR FAIL", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
