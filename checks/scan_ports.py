# ==============================================================================
# scan_ports.py
# Scan ports of the top against their chain ends
# ==============================================================================

import argparse
import os
import re
import sys

CHAINS = 33
BOUND_UM = 10.0
SLICE_MASTER = "perm_slice"


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------


class ReportError(Exception):
    pass


def load(lefs, def_file):
    import odb

    for path in lefs + [def_file]:
        if not os.path.isfile(path):
            raise ReportError(f"{path} is missing")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    try:
        odb.read_def(db.getTech(), def_file)
    except TypeError:
        odb.read_def(db, def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ReportError(f"{def_file} holds no design")
    return chip.getBlock()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Cells on a port path
# ------------------------------------------------------------------------------


def passes(inst):
    return re.match(r"^(BUF|HB|INV|CKBUF|CKINV)", inst.getMaster().getName()) is not None


# The port's own buffer keeps its name when hold repair turns it into a delay
# cell.
def kind_of(inst):
    if inst.getName().startswith("port_buffer"):
        return "port buffer"
    if inst.getMaster().getName().startswith("HB") or inst.getName().startswith("hold"):
        return "hold"
    return "repeater"


def element_load(net):
    """A scan input that the net feeds: a flop's SI, or a slice's scan_in pin."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SI" or (inst.getMaster().getName() == SLICE_MASTER and pin.startswith("scan_in[")):
            return iterm
    return None


def forward(net, depth):
    """Cells from the net to the first scan input, and that input."""
    found = element_load(net)
    if found is not None:
        return [], found
    if depth == 0:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or not passes(iterm.getInst()):
            continue
        output = iterm.getInst().findITerm("Y").getNet()
        if output is None:
            continue
        result = forward(output, depth - 1)
        if result is not None:
            return [iterm.getInst()] + result[0], result[1]
    return None


def backward(net, depth):
    """Cells from the net back to the flop, latch or slice pin that drives it."""
    cells = []
    for _ in range(depth):
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not passes(inst):
            return cells, driver
        cells.append(inst)
        net = inst.findITerm("A").getNet()
        if net is None:
            return None
    return None


def edge_of(box, die):
    x, y = centre(box)
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def element_name(iterm):
    inst = iterm.getInst()
    return f"{plain(inst.getName())}/{iterm.getMTerm().getName()}"


def port_row(block, name):
    dbu = block.getDbUnitsPerMicron()
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        return {"port": name, "fault": "port missing"}
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return {"port": name, "fault": "port not placed"}
    box = boxes[0]
    if name.startswith("scan_in"):
        result = forward(bterm.getNet(), 32)
    else:
        result = backward(bterm.getNet(), 32)
    if result is None:
        return {"port": name, "edge": edge_of(box, block.getDieArea()), "fault": "no scan element reached"}
    cells, element = result
    inst = element.getInst()
    if not (inst.getMaster().findMTerm("SI") is not None or inst.getMaster().getName() == SLICE_MASTER
            or inst.getMaster().getName().startswith("DLL")):
        return {"port": name, "edge": edge_of(box, block.getDieArea()),
                "fault": f"driven by {element_name(element)}, not a scan element"}
    x0, y0 = centre(box)
    x1, y1 = centre(element.getBBox())
    kinds = [kind_of(inst) for inst in cells]
    return {"port": name, "edge": edge_of(box, block.getDieArea()), "element": element_name(element),
            "distance": (abs(x1 - x0) + abs(y1 - y0)) / dbu, "buffers": kinds.count("port buffer"),
            "repeaters": kinds.count("repeater"), "holds": kinds.count("hold"),
            "cells": [plain(inst.getName()) for inst in cells]}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def report(args):
    block = load(args.lef, args.def_file)
    names = [f"{direction}[{k}]" for k in range(CHAINS) for direction in ("scan_in", "scan_out")]
    rows = [port_row(block, name) for name in names]

    faults = []
    for row in rows:
        if "fault" in row:
            faults.append(f"{row['port']}: {row['fault']}")
            continue
        if row["distance"] > args.bound:
            faults.append(f"{row['port']}: {row['distance']:.3f} um from {row['element']}, over {args.bound} um")
        if row["repeaters"] > 0:
            faults.append(f"{row['port']}: {row['repeaters']} repeaters ({', '.join(row['cells'])})")
        if row["buffers"] > 1:
            faults.append(f"{row['port']}: {row['buffers']} port buffers")

    with open(args.table, "w") as table:
        table.write("label\tport\tedge\telement\tdistance_um\tport_buffers\trepeaters\thold_cells\n")
        for row in rows:
            if "fault" in row:
                table.write(f"{args.label}\t{row['port']}\t{row.get('edge', '-')}\t-\t-\t-\t-\t-\n")
            else:
                table.write(f"{args.label}\t{row['port']}\t{row['edge']}\t{row['element']}\t{row['distance']:.3f}"
                            f"\t{row['buffers']}\t{row['repeaters']}\t{row['holds']}\n")

    measured = [row for row in rows if "fault" not in row]
    lines = [f"scan ports of {args.def_file} ({args.label})", "",
             f"{'port':<14}{'edge':<7}{'distance':>10}{'buffer':>8}{'repeaters':>11}{'holds':>7}   element"]
    for row in rows:
        if "fault" in row:
            lines.append(f"{row['port']:<14}{row.get('edge', '-'):<7}{'-':>10}{'-':>8}{'-':>11}{'-':>7}   {row['fault']}")
        else:
            lines.append(f"{row['port']:<14}{row['edge']:<7}{row['distance']:>9.3f} {row['buffers']:>7}"
                         f"{row['repeaters']:>11}{row['holds']:>7}   {row['element']}")
    lines.append("")
    if measured:
        worst = max(measured, key=lambda row: row["distance"])
        lines.append(f"ports measured: {len(measured)} of {len(names)}")
        lines.append(f"largest distance: {worst['distance']:.3f} um ({worst['port']}), bound {args.bound} um")
        lines.append(f"repeaters: {sum(row['repeaters'] for row in measured)}, "
                     f"hold cells: {sum(row['holds'] for row in measured)}, "
                     f"port buffers: {sum(row['buffers'] for row in measured)}")
    lines += [f"FAIL: {fault}" for fault in faults[:70]]
    lines.append(f"scan-port-report: {'FAIL' if faults else 'PASS'} ({len(faults)} faults) on {args.def_file}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if faults else 0


# The per-port table of two layouts side by side, for a run record
def compare(args):
    layouts = []
    for path in (args.before, args.after):
        if not os.path.isfile(path):
            raise ReportError(f"{path} is missing")
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
        if header[:8] != ["label", "port", "edge", "element", "distance_um", "port_buffers", "repeaters", "hold_cells"]:
            raise ReportError(f"{path} is not a scan port table")
        if len(rows) != 2 * CHAINS or any(len(row) != len(header) for row in rows):
            raise ReportError(f"{path} holds {len(rows)} rows, not {2 * CHAINS}, or a line is cut")
        layouts.append({row["port"]: row for row in rows})
    before, after = layouts
    label_before = next(iter(before.values()))["label"]
    label_after = next(iter(after.values()))["label"]
    columns = [16, 7, 12, 10, 7, 7, 12, 10, 7]
    rule = "  ".join("=" * width for width in columns)
    head = ["port", "", label_before, "", "", "", label_after, "", ""]
    sub = ["", "edge", "distance um", "repeaters", "holds", "edge", "distance um", "repeaters", "holds"]
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(head, columns)).rstrip(),
             "  ".join(f"{text:<{width}}" for text, width in zip(sub, columns)).rstrip(), rule]
    for name in [f"{direction}[{k}]" for k in range(CHAINS) for direction in ("scan_in", "scan_out")]:
        cells = [f"``{name}``"]
        for layout in (before, after):
            row = layout.get(name)
            if row is None:
                raise ReportError(f"{name} is missing from a table")
            cells += [row["edge"], row["distance_um"], row["repeaters"], row["hold_cells"]]
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(cells, columns)).rstrip())
    lines.append(rule)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan-port-table: {2 * CHAINS} ports written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    measure = commands.add_parser("report")
    measure.add_argument("--def", dest="def_file", required=True)
    measure.add_argument("--lef", action="append", required=True)
    measure.add_argument("--label", required=True)
    measure.add_argument("--table", required=True)
    measure.add_argument("--report", required=True)
    measure.add_argument("--bound", type=float, default=BOUND_UM)
    side_by_side = commands.add_parser("compare")
    side_by_side.add_argument("--before", required=True)
    side_by_side.add_argument("--after", required=True)
    side_by_side.add_argument("--out", required=True)
    args = parser.parse_args()
    return report(args) if args.command == "report" else compare(args)


try:
    sys.exit(main())
except SystemExit:
    raise
except Exception as error:
    name = "scan-port-table" if "compare" in sys.argv[1:2] else "scan-port-report"
    print(f"{name}: FAIL, the {'table' if name.endswith('table') else 'report'} could not run: {error!r}")
    sys.exit(1)
