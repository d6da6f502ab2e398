#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py
# SLVT share of the cells of one level
# ==============================================================================

import argparse
import collections
import re
import sys

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP\w*)_ASAP7_75t_(R|L|SL)$")
DECLARATION = re.compile(r"^(module|input|output|inout|wire|supply0|supply1|assign|endmodule)\b")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(.*\)$", re.S)


class ParseError(Exception):
    pass


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise ParseError(f"{path} holds {len(modules)} modules, expected one level")

    masters = []
    # endmodule has no semicolon, so it is split off before the statements.
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError(f"unparsed statement in {path}: {statement[:80]}")
        masters.append(match.group(1))
    return modules[0], masters


def read_def(path):
    design = None
    declared = None
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise ParseError(f"unparsed line in {path}: {line.strip()}")
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ParseError(f"unparsed component in {path}: {line.strip()}")
                masters.append(words[2])
    if design is None:
        raise ParseError(f"no DESIGN line in {path}")
    if declared is None:
        raise ParseError(f"no COMPONENTS section in {path}")
    if inside:
        raise ParseError(f"COMPONENTS section of {path} does not end")
    if declared != len(masters):
        raise ParseError(f"{path} declares {declared} components and lists {len(masters)}")
    return design, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="netlist (.v) or DEF of each level")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"{'level':<12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8}  {'blocks':<10} file")
    failed = False
    for path in args.layouts:
        try:
            level, masters = read_def(path) if path.endswith(".def") else read_verilog(path)
        except (OSError, ParseError) as error:
            print(f"check-slvt: FAIL: {error}")
            sys.exit(1)

        flavours = collections.Counter()
        blocks = collections.Counter()
        for master in masters:
            if PHYSICAL.match(master):
                continue
            match = KIT_CELL.match(master)
            if match:
                flavours[match.group(2)] += 1
            else:
                blocks[master] += 1
        cells = sum(flavours.values())
        if cells == 0:
            print(f"check-slvt: FAIL: no kit cells in {path}")
            sys.exit(1)

        share = 100.0 * flavours["SL"] / cells
        block_text = ", ".join(f"{count} {name}" for name, count in sorted(blocks.items())) or "-"
        print(f"{level:<12} {cells:>8} {flavours['R']:>8} {flavours['L']:>8} {flavours['SL']:>8} "
              f"{share:>8.1f}  {block_text:<10} {path}")
        if share > args.limit:
            print(f"  {level}: SLVT share {share:.1f}% is over {args.limit:g}%")
            failed = True

    if failed:
        print("check-slvt: FAIL")
        sys.exit(1)
    print("check-slvt: PASS")


if __name__ == "__main__":
    main()
