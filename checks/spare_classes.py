#!/usr/bin/env python3
# ==============================================================================
# spare_classes.py
# Leakage and delay of the spare cells by class
# ==============================================================================

import argparse
import bisect
import sys
from pathlib import Path

import leakage
from leakage import LeakageError

# The arc whose delay is given for each spare cell; the register's is clock
# to output.
ARCS = {
    "INVx2":   ("A", "Y"),
    "BUFx2":   ("A", "Y"),
    "NAND2x1": ("A", "Y"),
    "NOR2x1":  ("A", "Y"),
    "AND2x2":  ("A", "Y"),
    "OR2x2":   ("A", "Y"),
    "AO21x1":  ("A1", "Y"),
    "OA21x2":  ("A1", "Y"),
    "XOR2x1":  ("A", "Y"),
    "AO22x1":  ("A1", "Y"),
    "SDFHx1":  ("CLK", "QN"),
}
MIX_SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "common" / "spares.tcl"
TIES = ["TIELOx1"]
CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ["SS", "TT"]
SLEW_PS = 20.0
LOAD_FF = 2.0
DELAY_TYPES = ("combinational", "rising_edge", "falling_edge")


def master(base, threshold):
    return f"{base}_ASAP7_75t_{threshold}"


# Cell counts of each cluster mix, read from the spare_mixes list of the
# layout's spare script
def read_mixes(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LeakageError(f"spare script {path} cannot be read: {error}") from None
    mixes = {}
    mix = None
    inside = False
    for line in lines:
        if line.startswith("set spare_mixes {"):
            inside = True
        elif inside and line == "}":
            break
        elif inside:
            words = line.split()
            if len(words) == 2 and words[1] == "{":
                mix = words[0]
                mixes[mix] = {}
            elif words == ["}"]:
                mix = None
            elif mix and len(words) == 3 and words[2].isdigit():
                if words[1] not in ARCS:
                    raise LeakageError(f"spare script {path}: cell {words[1]} of mix {mix} has no arc here")
                mixes[mix][words[1]] = int(words[2])
            elif words:
                raise LeakageError(f"spare script {path}: unparsed line {line.strip()!r}")
    if not mixes or not all(mixes.values()):
        raise LeakageError(f"spare script {path} lists no spare_mixes")
    return mixes


def interpolate(points, x):
    if len(points) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    return index, index + 1, (x - points[index]) / (points[index + 1] - points[index])


# Bilinear in slew and load, within the table's points
def table_value(table, templates, where):
    template = templates.get(table.name)
    indices = {}
    for number in ("1", "2"):
        text = table.first(f"index_{number}") or (template.first(f"index_{number}") if template else None)
        if text is None:
            raise LeakageError(f"{where}: table {table.kind} has no index_{number}")
        indices[number] = leakage.numbers(text, where)
    variables = [template.first(f"variable_{number}") if template else None for number in ("1", "2")]
    if variables == ["input_net_transition", "total_output_net_capacitance"]:
        slews, loads = indices["1"], indices["2"]
        transpose = False
    elif variables == ["total_output_net_capacitance", "input_net_transition"]:
        loads, slews = indices["1"], indices["2"]
        transpose = True
    else:
        raise LeakageError(f"{where}: template {table.name} has the variables {variables}")
    rows = table.attributes.get("values")
    if not rows:
        raise LeakageError(f"{where}: table {table.kind} has no values")
    flat = leakage.numbers(rows[0], where)
    width = len(indices["2"])
    if len(flat) != len(indices["1"]) * width:
        raise LeakageError(f"{where}: table {table.kind} holds {len(flat)} values, not "
                           f"{len(indices['1'])} x {width}")
    if not (slews[0] <= SLEW_PS <= slews[-1] and loads[0] <= LOAD_FF <= loads[-1]):
        raise LeakageError(f"{where}: {SLEW_PS:g} ps and {LOAD_FF:g} fF lie outside table {table.kind}")

    def at(slew_index, load_index):
        row, column = (load_index, slew_index) if transpose else (slew_index, load_index)
        return flat[row * width + column]

    s0, s1, ds = interpolate(slews, SLEW_PS)
    l0, l1, dl = interpolate(loads, LOAD_FF)
    return ((1 - ds) * (1 - dl) * at(s0, l0) + ds * (1 - dl) * at(s1, l0)
            + (1 - ds) * dl * at(s0, l1) + ds * dl * at(s1, l1))


# Mean of the rise and fall delays of one arc. Where the arc has a group
# without a condition, that group is taken, else the worst over its groups.
def arc_delay(cell, related, output, templates):
    where = f"Liberty {cell.source}, cell {cell.name}, {related} to {output}"
    arcs = [arc for arc in cell.timing.get(output, [])
            if arc.first("related_pin") == related and arc.first("timing_type") in (None, *DELAY_TYPES)]
    if not arcs:
        raise LeakageError(f"{where}: no delay arc")
    plain = [arc for arc in arcs if arc.first("when") is None]
    arcs = plain or arcs
    edges = []
    for kind in ("cell_rise", "cell_fall"):
        tables = [table for arc in arcs for table in arc.all(kind)]
        if not tables:
            raise LeakageError(f"{where}: no {kind} table")
        edges.append(max(table_value(table, templates, where) for table in tables))
    return sum(edges) / 2.0


def figures(libraries):
    rows = {}
    for corner, library in libraries.items():
        for base, (related, output) in list(ARCS.items()) + [(tie, (None, None)) for tie in TIES]:
            for threshold in CLASSES:
                name = master(base, threshold)
                cell = library.cells.get(name)
                if cell is None:
                    raise LeakageError(f"{corner}: cell {name} is in no Liberty file")
                if cell.leakage is None or cell.leakage <= 0:
                    raise LeakageError(f"{corner}: Liberty {cell.source} gives {name} no leakage")
                delay = arc_delay(cell, related, output, library.templates) if related else None
                rows[(corner, base, threshold)] = (cell.leakage, delay)
    return rows


def table(header, rows):
    return leakage.simple_table(header, rows)


def write(arguments, rows, mixes):
    lines = [f".. Generated by checks/spare_classes.py (make {arguments.target}). Do not edit by hand.", ""]
    names = list(mixes)
    cells = [cell for cell in ARCS if any(cell in mixes[name] for name in names)]

    def cluster_leakage(corner, mix, threshold):
        return sum(count * rows[(corner, base, threshold)][0] for base, count in mix.items())

    for corner in CORNERS:
        lines += [f"Spare cells at {corner}, leakage in nW and delay in ps at {SLEW_PS:g} ps input slew "
                  f"and {LOAD_FF:g} fF load (mean of rise and fall), with the count in each cluster mix.", ""]
        body = []
        for base in cells + TIES:
            related, output = ARCS.get(base, (None, None))
            leak = [rows[(corner, base, threshold)][0] * 1e9 for threshold in CLASSES]
            delay = [rows[(corner, base, threshold)][1] for threshold in CLASSES]
            counts = ["ties" if base in TIES else str(mixes[name].get(base, 0)) for name in names]
            body.append([base] + counts + [f"{related} to {output}" if related else "none"]
                        + [f"{value:.3f}" for value in leak]
                        + [f"{value:.1f}" if value is not None else "none" for value in delay])
        for name in names:
            leak = [cluster_leakage(corner, mixes[name], threshold) * 1e9 for threshold in CLASSES]
            body.append([f"{name} cluster"] + [str(sum(mixes[name].values())) if other == name else ""
                                               for other in names]
                        + ["no ties"] + [f"{value:.3f}" for value in leak] + ["", "", ""])
        lines += table(["cell"] + names + ["arc"] + [f"leakage {name}" for name in CLASSES.values()]
                       + [f"delay {name}" for name in CLASSES.values()], body) + [""]

    lines += ["Each class against RVT, over one cluster of each mix without ties: leakage summed, and delay "
              "as the mean of the cells' ratios.", ""]
    body = []
    for name in names:
        for threshold, class_name in CLASSES.items():
            line = [name, class_name]
            for corner in CORNERS:
                ratio = cluster_leakage(corner, mixes[name], threshold) / cluster_leakage(corner, mixes[name], "R")
                delays = [rows[(corner, base, threshold)][1] / rows[(corner, base, "R")][1] for base in mixes[name]]
                line += [f"{ratio:.2f}", f"{sum(delays) / len(delays):.2f}"]
            body.append(line)
    lines += table(["mix", "class"] + [f"{corner} {figure}" for corner in CORNERS for figure in ("leakage", "delay")],
                   body)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Leakage and delay of the spare cells by class")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--target", required=True)
    parser.add_argument("--mixes", default=str(MIX_SCRIPT), help="spare script whose spare_mixes is read")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        out.unlink()
    try:
        mixes = read_mixes(arguments.mixes)
        keep = {master(base, threshold) for base in list(ARCS) + TIES for threshold in CLASSES}
        given = {}
        for corner, *paths in arguments.liberty:
            if corner in given:
                raise LeakageError(f"corner {corner} is given twice")
            given[corner] = paths
        missing = [corner for corner in CORNERS if corner not in given]
        if missing:
            raise LeakageError(f"no Liberty for corner {', '.join(missing)}")
        libraries = {corner: leakage.read_corner(corner, given[corner], keep) for corner in CORNERS}
        lines = write(arguments, figures(libraries), mixes)
    except LeakageError as error:
        for fault in str(error).splitlines():
            print(f"spare-classes: {fault}")
        print("spare-classes: FAIL (no table)")
        return 1

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
