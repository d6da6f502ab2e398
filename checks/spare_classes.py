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

# One cluster of spare cells: cell, count and the arc whose delay is given.
# The register's arc is clock to output.
CLUSTER = [
    ("INVx2", 4, "A", "Y"),
    ("BUFx2", 1, "A", "Y"),
    ("NAND2x1", 3, "A", "Y"),
    ("NOR2x1", 1, "A", "Y"),
    ("AND2x2", 5, "A", "Y"),
    ("OR2x2", 1, "A", "Y"),
    ("AO21x1", 1, "A1", "Y"),
    ("OA21x2", 1, "A1", "Y"),
    ("XOR2x1", 1, "A", "Y"),
    ("AO22x1", 1, "A1", "Y"),
    ("SDFHx1", 1, "CLK", "QN"),
]
TIES = ["TIELOx1"]
CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ["SS", "TT"]
SLEW_PS = 20.0
LOAD_FF = 2.0
DELAY_TYPES = ("combinational", "rising_edge", "falling_edge")


def master(base, threshold):
    return f"{base}_ASAP7_75t_{threshold}"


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
        for base, _, related, output in CLUSTER + [(tie, 0, None, None) for tie in TIES]:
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


def write(arguments, rows):
    lines = [f".. Generated by checks/spare_classes.py (make {arguments.target}). Do not edit by hand.", ""]
    for corner in CORNERS:
        lines += [f"Spare cells at {corner}, leakage in nW and delay in ps at {SLEW_PS:g} ps input slew "
                  f"and {LOAD_FF:g} fF load (mean of rise and fall).", ""]
        body = []
        for base, count, related, output in CLUSTER + [(tie, None, None, None) for tie in TIES]:
            leak = [rows[(corner, base, threshold)][0] * 1e9 for threshold in CLASSES]
            delay = [rows[(corner, base, threshold)][1] for threshold in CLASSES]
            body.append([base, "ties" if count is None else str(count), f"{related} to {output}" if related else "none"]
                        + [f"{value:.3f}" for value in leak]
                        + [f"{value:.1f}" if value is not None else "none" for value in delay])
        cluster = [sum(count * rows[(corner, base, threshold)][0] for base, count, _, _ in CLUSTER) * 1e9
                   for threshold in CLASSES]
        body.append(["cluster", str(sum(count for _, count, _, _ in CLUSTER)), "no ties"]
                    + [f"{value:.3f}" for value in cluster] + ["", "", ""])
        lines += table(["cell", "count", "arc"] + [f"leakage {name}" for name in CLASSES.values()]
                       + [f"delay {name}" for name in CLASSES.values()], body) + [""]

    lines += ["Each class against RVT, over one cluster without ties: leakage summed, and delay as the mean "
              "of the cells' ratios.", ""]
    body = []
    for threshold, name in CLASSES.items():
        line = [name]
        for corner in CORNERS:
            summed = {key: sum(count * rows[(corner, base, key)][0] for base, count, _, _ in CLUSTER)
                      for key in (threshold, "R")}
            ratios = [rows[(corner, base, threshold)][1] / rows[(corner, base, "R")][1] for base, _, _, _ in CLUSTER]
            line += [f"{summed[threshold] / summed['R']:.2f}", f"{sum(ratios) / len(ratios):.2f}"]
        body.append(line)
    lines += table(["class"] + [f"{corner} {figure}" for corner in CORNERS for figure in ("leakage", "delay")],
                   body)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Leakage and delay of the spare cells by class")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--target", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        out.unlink()
    keep = {master(base, threshold) for base, *_ in CLUSTER for threshold in CLASSES}
    try:
        given = {}
        for corner, *paths in arguments.liberty:
            if corner in given:
                raise LeakageError(f"corner {corner} is given twice")
            given[corner] = paths
        missing = [corner for corner in CORNERS if corner not in given]
        if missing:
            raise LeakageError(f"no Liberty for corner {', '.join(missing)}")
        libraries = {corner: leakage.read_corner(corner, given[corner], keep) for corner in CORNERS}
        lines = write(arguments, figures(libraries))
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
