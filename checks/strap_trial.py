#!/usr/bin/env python3
# ==============================================================================
# strap_trial.py
# Routed slice with another grid stage's straps, for a drop trial
# ==============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from summed_ir import CheckError, open_text


def sections(path):
    """Lines of the DEF, and the lines of its VIAS and SPECIALNETS sections."""
    with open_text(path) as text:
        lines = text.readlines()
    found = {}
    for name in ("VIAS", "SPECIALNETS"):
        start = next((i for i, line in enumerate(lines) if line.split()[:1] == [name]), None)
        end = next((i for i, line in enumerate(lines) if line.split()[:2] == ["END", name]), None)
        if start is None or end is None or end < start:
            raise CheckError(f"{path} has no {name} section")
        found[name] = (start, end)
    return lines, found


def via_definitions(lines, start, end):
    """Each via of a VIAS section by name, as its lines."""
    vias = {}
    name = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            vias[name] = [line]
        elif name:
            vias[name].append(line)
    return vias


def main():
    parser = argparse.ArgumentParser(description="Routed slice with another grid stage's straps")
    parser.add_argument("--layout", required=True, help="routed DEF whose cells and signal wires stay")
    parser.add_argument("--grid", required=True, help="DEF of a grid stage whose supply nets replace the layout's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        routed, at = sections(args.layout)
        grid, grid_at = sections(args.grid)
        vias = via_definitions(routed, *at["VIAS"])
        extra = via_definitions(grid, *grid_at["VIAS"])
        clashes = [name for name in extra if name in vias and vias[name] != extra[name]]
        if clashes:
            raise CheckError(f"vias {', '.join(clashes[:3])} differ between the two files")
        added = [name for name in extra if name not in vias]
        via_start, via_end = at["VIAS"]
        net_start, net_end = at["SPECIALNETS"]
        grid_start, grid_end = grid_at["SPECIALNETS"]
        body = []
        for i, line in enumerate(routed):
            if i == via_start:
                body.append(f"VIAS {len(vias) + len(added)} ;\n")
            elif i == via_end:
                for name in added:
                    body += extra[name]
                body.append(line)
            elif net_start <= i <= net_end:
                if i == net_start:
                    body += grid[grid_start:grid_end + 1]
            else:
                body.append(line)
    except (OSError, CheckError) as error:
        print(f"strap trial: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(body))
    print(f"strap trial: the supply nets of {args.grid} in {args.out}, {len(added)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
