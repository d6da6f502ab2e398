#!/usr/bin/env python3
# ==============================================================================
# summed_ir.py
# Static IR drop of both levels, summed at every cell
# ==============================================================================

import argparse
import csv
import gzip
import hashlib
import json
import re
import sys
import tomllib
from collections import namedtuple
from pathlib import Path

RAILS = ("VDD", "VSS")
SLICE_MASTER = "perm_slice"
PHYSICAL_MASTERS = ("FILLER", "TAPCELL")

# Limits at 1.25 times the power-virus power, and the shares of each level at
# the power-virus power itself, in percent of the supply
LIMIT_CELL = 3.0
LIMIT_CLOCK = 2.0
SHARES = {
    ("top", "every cell"): 1.2,
    ("slice", "every cell"): 1.2,
    ("top", "clock cells"): 1.2,
    ("slice", "clock cells"): 0.4,
}


# Drops are in percent of the supply at the run's own power: the top's at the
# cell or at the slice copy's feed, and the slice's own at the cell.
Cell = namedtuple("Cell", "name level clock top own x y")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# ------------------------------------------------------------------------------
# Layout files
# ------------------------------------------------------------------------------

def read_def(path, every_net=False):
    """Die, placed instances and clock nets of a DEF file, and with every_net the pins of each net."""
    design = {"units": None, "die": None, "instances": {}, "clock_pins": [], "nets": {}}
    section = None
    with open_text(path) as lines:
        body = iter(lines)
        for line in body:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            statement = list(words)
            while not statement[-1].endswith(";"):
                statement.extend(next(body).split())
            if section == "COMPONENTS":
                read_component(statement, design, path)
            else:
                read_net(statement, design, every_net)
    if design["units"] is None or design["die"] is None or not design["instances"]:
        raise CheckError(f"{path}: no units, die area or components found")
    return design


def read_component(words, design, path):
    if words[0] != "-":
        raise CheckError(f"{path}: cannot read the component {' '.join(words[:4])}")
    name, master = plain(words[1]), words[2]
    place = None
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            at = words.index(keyword)
            place = (int(words[at + 2]), int(words[at + 3]), words[at + 5].rstrip(";"))
    design["instances"][name] = (master, place)


def read_net(words, design, every_net=False):
    clock = any(word == "USE" and kind.rstrip(";") == "CLOCK" for word, kind in zip(words, words[1:]))
    if not clock and not every_net:
        return

    # Connections stand before the first '+'
    head = []
    for word in words[2:]:
        if word.startswith("+"):
            break
        head.append(word)
    pins = []
    for at, word in enumerate(head):
        if word == "(" and at + 3 < len(head) and head[at + 3] == ")":
            pins.append((plain(head[at + 1]), head[at + 2]))
    if clock:
        design["clock_pins"].extend(pins)
    if every_net:
        design["nets"][plain(words[1])] = pins


def read_lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs


def read_lef_sizes(paths):
    """Width and height of every macro in the LEF files, in um."""
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as lines:
            for number, line in enumerate(lines, start=1):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except (ValueError, IndexError):
                        raise CheckError(f"{path} line {number}: cannot read the size of {macro}") from None
    if not sizes:
        raise CheckError(f"no macro sizes in {' '.join(str(path) for path in paths)}")
    return sizes


def physical(master):
    return master.startswith(PHYSICAL_MASTERS)


def clock_cells(design, outputs):
    """Instances that drive a clock net: the tree's buffers and inverters and the clock gates."""
    cells = set()
    for name, pin in design["clock_pins"]:
        master = design["instances"].get(name, (None, None))[0]
        if master is None or master == SLICE_MASTER:
            continue
        if master not in outputs:
            raise CheckError(f"no LEF gives the pins of {master} ({name})")
        if pin in outputs[master]:
            cells.add(name)
    for name, (master, place) in design["instances"].items():
        if master.startswith("ICG"):
            cells.add(name)
    return cells


# ------------------------------------------------------------------------------
# Grid and settings
# ------------------------------------------------------------------------------

Strap = namedtuple("Strap", "net layer width x1 y1 x2 y2")

WIRE_START = {"NEW", "ROUTED", "FIXED", "COVER", "SHIELD"}


def wire_points(words, units):
    """Points of a DEF wire, in um, with '*' taken from the point before."""
    points, last = [], [None, None]
    at = words.index("(")
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        values = words[at + 1:close]
        point = [last[axis] if values[axis] == "*" else int(values[axis]) / units for axis in (0, 1)]
        if None in point:
            raise ValueError("a '*' with no point before it")
        points.append(point)
        last = point
        at = close + 1
    return points


def read_straps(path, nets=RAILS):
    """Stripes of the supply nets in a DEF's special nets, in um."""
    units = None
    straps = []
    net = None
    inside = False
    with open_text(path) as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "SPECIALNETS":
                    inside = True
                    if units is None:
                        raise CheckError(f"{path}: no units before the special nets")
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                inside = None
                break
            if words[0] == "-":
                net = plain(words[1])
                continue
            if words[0] == "+" and len(words) > 1 and words[1] in WIRE_START:
                words = words[1:]
            if words[0] not in WIRE_START:
                if words[0] in ("(", "+", ";"):
                    continue
                raise CheckError(f"{path} line {number}: cannot read {line.strip()}")
            if net not in nets or "STRIPE" not in words:
                continue
            try:
                layer, width = words[1], int(words[2]) / units
                points = wire_points(words, units)
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {number}: cannot read {line.strip()}") from None
            if len(points) == 2 and width > 0:
                (x1, y1), (x2, y2) = points
                straps.append(Strap(net, layer, width, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if inside is not None:
        raise CheckError(f"{path}: no complete special nets section")
    for net in nets:
        if not any(strap.net == net for strap in straps):
            raise CheckError(f"{path}: no stripes of {net}")
    return straps


def read_settings(path, names):
    """Values of Tcl 'set' lines, braces taken off."""
    values = {}
    with open_text(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match and match[1] in names:
                values[match[1]] = match[2].strip("{}")
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"{path} sets no {', '.join(missing)}")
    return values


def numbers(text, count, what):
    try:
        values = [float(word) for word in text.split()]
    except ValueError:
        values = []
    if len(values) != count:
        raise CheckError(f"{what} is '{text}', not {count} number{'s' if count > 1 else ''}")
    return values if count > 1 else values[0]


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()[:12]


# ------------------------------------------------------------------------------
# Solver results
# ------------------------------------------------------------------------------

def read_voltages(path, rail, volts):
    """Drop in percent of the supply at each instance, with its place."""
    drops = {}
    with open_text(path) as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header is None or [column.strip() for column in header] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                name, terminal, _, x, y, voltage = row
                x, y, voltage = float(x), float(y), float(voltage)
            except ValueError:
                raise CheckError(f"{path} line {number}: cannot read {row}") from None
            if terminal != rail:
                raise CheckError(f"{path} line {number}: terminal {terminal} on the {rail} rail")
            if voltage < -1e-6 or voltage > volts + 1e-6:
                raise CheckError(f"{path} line {number}: {voltage} V lies outside 0 to {volts} V")
            drop = 100.0 * ((volts - voltage) if rail == "VDD" else voltage) / volts
            name = plain(name)
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, x, y)
    if not drops:
        raise CheckError(f"{path} holds no pins")
    return drops


def read_power(path):
    powers = {}
    with open_text(path) as text:
        rows = csv.reader(text, delimiter="\t")
        header = next(rows, None)
        if header is None or "instance" not in header or "total_w" not in header:
            raise CheckError(f"{path}: unexpected header {header}")
        name_at, total_at = header.index("instance"), header.index("total_w")
        for number, row in enumerate(rows, start=2):
            try:
                powers[plain(row[name_at])] = float(row[total_at])
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {number}: cannot read {row}") from None
    return powers


# ------------------------------------------------------------------------------
# Own top analysis: feed points and power list
# ------------------------------------------------------------------------------

def sources(arguments):
    with open(arguments.config, "rb") as text:
        config = tomllib.load(text)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for rail, volts in (("VDD", arguments.volts), ("VSS", 0.0)):
        points = config.get("power", {}).get("sources", {}).get(rail)
        if not points:
            raise CheckError(f"{arguments.config} gives no feed points for {rail}")
        with open(out / f"{rail}.vsrc", "w") as vsrc:
            for layer, x, y in points:
                vsrc.write(f"{x:.3f}, {y:.3f}, {arguments.size}, {volts}\n")
        print(f"{rail}: {len(points)} feed points")


def powers(arguments):
    slice_total = sum(read_power(arguments.slice_power).values())
    design = read_def(arguments.top_def)
    copies = [name for name, (master, _) in design["instances"].items() if master == SLICE_MASTER]
    listed = read_power(arguments.top_power) if arguments.top_power else {}
    copy_power = read_power(arguments.copy_power) if arguments.copy_power else {}
    lacking = [name for name in copies if copy_power and copy_power.get(plain(name), 0.0) <= 0]
    if lacking:
        raise CheckError(f"{arguments.copy_power} gives no power for {', '.join(lacking)}")

    # The top's power list gives each slice copy 0 W, and sign-off draws the
    # slice run's power there, so the copies are written at that power, or at
    # each copy's own from the copy list.
    with open(arguments.out, "w") as out:
        out.write("# instance\twatts\n")
        for name, watts in listed.items():
            if name not in copies:
                out.write(f"{name}\t{watts}\n")
        for name in copies:
            out.write(f"{name}\t{copy_power.get(plain(name), slice_total)}\n")
    drawn = sum(copy_power.get(plain(name), slice_total) for name in copies)
    print(f"{len(copies)} slice copies drawing {drawn * 1e3:.4f} mW in all, {len(listed)} listed top instances")


# ------------------------------------------------------------------------------
# Sum
# ------------------------------------------------------------------------------

def placement(place, width, height, units):
    x0, y0, orient = place
    if orient not in ("N", "FN", "FS", "S"):
        raise CheckError(f"a slice stands in orientation {orient}, which the sum does not turn")
    mirror_x = orient in ("FN", "S")
    mirror_y = orient in ("FS", "S")

    def to_top(x, y):
        return (x0 / units + (width - x if mirror_x else x), y0 / units + (height - y if mirror_y else y))
    return to_top


def gather(arguments, slice_nets=False):
    """Both levels' drops at every cell, at the run's own power."""
    volts = arguments.volts
    top_def = read_def(arguments.top_def)
    slice_def = read_def(arguments.slice_def, every_net=slice_nets)
    outputs = read_lef_outputs(arguments.lef)
    top_clocks = clock_cells(top_def, outputs)
    slice_clocks = clock_cells(slice_def, outputs)

    slice_power = read_power(arguments.slice_power)
    slice_total = sum(slice_power.values())
    if slice_total <= 0:
        raise CheckError(f"{arguments.slice_power} sums to no power")
    copy_power = read_power(arguments.copy_power) if arguments.copy_power else {}

    x_low, y_low, x_high, y_high = slice_def["die"]
    slice_width = (x_high - x_low) / slice_def["units"]
    slice_height = (y_high - y_low) / slice_def["units"]
    slice_origin = (x_low / slice_def["units"], y_low / slice_def["units"])
    copies = sorted(name for name, (master, _) in top_def["instances"].items() if master == SLICE_MASTER)
    if len(copies) != 8:
        raise CheckError(f"{arguments.top_def} holds {len(copies)} slice copies, not 8")

    results = {}
    for rail in RAILS:
        top = read_voltages(Path(arguments.top_ir) / f"{rail}.voltage.csv", rail, volts)
        own = read_voltages(Path(arguments.slice_ir) / f"{rail}.voltage.csv", rail, volts)
        lacking = [name for name in top_def["instances"] if name not in top]
        lacking += [name for name in slice_def["instances"] if name not in own]
        if lacking:
            raise CheckError(f"{rail}: {len(lacking)} instances have no voltage, e.g. {', '.join(lacking[:3])}")

        # Every cell, with its level parts at the run's own power
        cells = []
        for name, (drop, x, y) in top.items():
            if name in copies:
                continue
            cells.append(Cell(name, "top", name in top_clocks, drop, 0.0, x, y))
        feeds = {}
        for copy in copies:
            if copy not in top:
                raise CheckError(f"{rail}: the top's results have no node for {copy}")
            if arguments.copy_power and copy_power.get(copy, 0.0) <= 0:
                raise CheckError(f"{arguments.copy_power} gives no power for {copy}")
            factor = copy_power[copy] / slice_total if copy_power else 1.0
            feeds[copy] = (top[copy][0], factor)
            to_top = placement(top_def["instances"][copy][1], slice_width, slice_height, top_def["units"])
            for name, (drop, x, y) in own.items():
                tx, ty = to_top(x - slice_origin[0], y - slice_origin[1])
                cells.append(Cell(f"{copy}/{name}", "slice", name in slice_clocks, top[copy][0], factor * drop, tx, ty))
        results[rail] = {"cells": cells, "feeds": feeds, "slice": own, "top": top}

    return {"top_def": top_def, "slice_def": slice_def, "top_clocks": top_clocks, "slice_clocks": slice_clocks,
            "slice_power": slice_power, "slice_total": slice_total, "copies": copies, "results": results,
            "slice_width": slice_width, "slice_height": slice_height, "slice_origin": slice_origin}


def summed(arguments):
    volts, scale = arguments.volts, arguments.scale
    levels = gather(arguments)
    top_def, slice_def = levels["top_def"], levels["slice_def"]
    top_clocks, slice_clocks = levels["top_clocks"], levels["slice_clocks"]
    slice_total, copies, results = levels["slice_total"], levels["copies"], levels["results"]
    slice_width, slice_height = levels["slice_width"], levels["slice_height"]

    # Verdict
    faults = []
    lines = ["Summed static IR drop of kafue_perm and its slices", ""]
    if arguments.label:
        lines.append(f"{'run':<22} {arguments.label}")
    for name, value in arguments.inputs:
        lines.append(f"{name:<22} {value}")
    lines += [f"{'supply':<22} {volts} V", f"{'power scale':<22} {scale}",
              f"{'slice run power':<22} {slice_total * 1e3:.4f} mW",
              f"{'clock cells':<22} {len(top_clocks)} top, {len(slice_clocks)} in each slice", ""]

    lines += [f"Summed drop at {scale} times the listed power, worst cell of each kind and level", ""]
    lines.append(f"{'rail':<4} {'cells':<11} {'at':<6} {'summed':>7} {'mV':>6} {'top':>6} {'slice':>6} {'limit':>6}  cell")
    for rail in RAILS:
        cells = results[rail]["cells"]
        for kind, limit in (("every cell", LIMIT_CELL), ("clock cells", LIMIT_CLOCK)):
            chosen = [cell for cell in cells if kind == "every cell" or cell.clock]
            for level in ("top", "slice"):
                placed = [cell for cell in chosen if cell.level == level]
                if not placed:
                    raise CheckError(f"{rail}: no {kind} at the {level} level to judge")
                worst = max(placed, key=lambda cell: cell.top + cell.own)
                total = scale * (worst.top + worst.own)
                lines.append(f"{rail:<4} {kind:<11} {level:<6} {total:>6.3f}% {total * volts * 10:>6.2f} "
                             f"{scale * worst.top:>5.3f}% {scale * worst.own:>5.3f}% {limit:>5.1f}%  {worst.name}")
                over = [cell for cell in placed if scale * (cell.top + cell.own) > limit]
                if over:
                    faults.append(f"{rail}: {len(over)} {kind} at the {level} level over {limit}% "
                                  f"(worst {total:.3f}% at {worst.name})")

    lines += ["", "Drop of each level at the listed power against its share", ""]
    lines.append(f"{'rail':<4} {'level':<6} {'cells':<11} {'worst':>7} {'share':>6}  cell")
    for rail in RAILS:
        cells = results[rail]["cells"]
        for (level, kind), share in SHARES.items():
            chosen = [cell for cell in cells if kind == "every cell" or cell.clock]
            if level == "top":
                worst = max(chosen, key=lambda cell: cell.top)
                value = worst.top
            else:
                worst = max((cell for cell in chosen if cell.level == "slice"), key=lambda cell: cell.own)
                value = worst.own
            note = "" if value <= share else "  (over the share)"
            lines.append(f"{rail:<4} {level:<6} {kind:<11} {value:>6.3f}% {share:>5.1f}%  {worst.name}{note}")
            if value > share:
                faults.append(f"{rail}: the {level}'s own drop at {kind} is {value:.3f}% at the listed power, "
                              f"over its {share}% share ({worst.name})")

    lines += ["", "Top drop at each slice copy (listed power) and the copy's power factor", ""]
    lines.append(f"{'copy':<20} {'VDD':>7} {'VSS':>7} {'factor':>7}")
    for copy in copies:
        lines.append(f"{copy:<20} {results['VDD']['feeds'][copy][0]:>6.3f}% "
                     f"{results['VSS']['feeds'][copy][0]:>6.3f}% {results['VDD']['feeds'][copy][1]:>7.3f}")

    if arguments.pictures:
        pictures = draw(results, arguments, copies, top_def, slice_width, slice_height)
        lines += ["", "Maps", ""] + [f"  {picture}" for picture in pictures]

    if arguments.table:
        count = write_table(results, arguments, top_def, slice_def)
        lines += ["", "Drop table", "", f"  {arguments.table} ({count} rows)"]

    if arguments.summary:
        write_summary(results, arguments, faults)

    lines.append("")
    if faults:
        lines += ["Faults", ""] + [f"  {fault}" for fault in faults] + ["", "SUMMED IR FAIL"]
    else:
        lines.append("SUMMED IR PASS")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if faults else 0


def write_summary(results, arguments, faults):
    """Worst summed drop of each rail and kind over both levels, as JSON."""
    scale, volts = arguments.scale, arguments.volts
    worst = {}
    for rail in RAILS:
        for kind, limit in (("every cell", LIMIT_CELL), ("clock cells", LIMIT_CLOCK)):
            chosen = [cell for cell in results[rail]["cells"] if kind == "every cell" or cell.clock]
            cell = max(chosen, key=lambda one: one.top + one.own)
            total = scale * (cell.top + cell.own)
            worst[f"{rail}/{kind}"] = {
                "rail": rail, "kind": kind, "limit_pct": limit, "pct": total, "mv": total * volts * 10,
                "top_pct": scale * cell.top, "slice_pct": scale * cell.own,
                "cell": cell.name, "level": cell.level, "x_um": cell.x, "y_um": cell.y,
            }
    feeds = {rail: {copy: scale * drop for copy, (drop, _) in results[rail]["feeds"].items()} for rail in RAILS}
    summary = {"label": arguments.label, "scale": scale, "volts": volts, "worst": worst,
               "feeds_pct": feeds, "faults": faults, "verdict": "FAIL" if faults else "PASS"}
    Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")


def write_table(results, arguments, top_def, slice_def):
    """Summed drop of every cell that draws current, one row a rail."""
    scale, volts = arguments.scale, arguments.volts
    path = Path(arguments.table)
    path.parent.mkdir(parents=True, exist_ok=True)
    count = 0
    with open(path, "w", newline="") as out:
        out.write(f"# {arguments.label or 'summed static IR drop'}\n")
        out.write(f"# both levels summed at {scale} times the power-virus power; mV of the {volts} V solve; "
                  f"filler and tap cells left out\n")
        out.write(f"# top layout {digest(arguments.top_def)}, slice layout {digest(arguments.slice_def)} "
                  f"(sha256, first 12)\n")
        rows = csv.writer(out, delimiter="\t", lineterminator="\n")
        rows.writerow(["instance", "level", "x_um", "y_um", "rail", "drop_mv", "drop_pct"])
        for rail in RAILS:
            for cell in results[rail]["cells"]:
                if cell.level == "top":
                    master = top_def["instances"][cell.name][0]
                else:
                    master = slice_def["instances"][cell.name.split("/", 1)[1]][0]
                if physical(master):
                    continue
                total = scale * (cell.top + cell.own)
                rows.writerow([cell.name, cell.level, f"{cell.x:.3f}", f"{cell.y:.3f}", rail,
                               f"{total * volts * 10:.3f}", f"{total:.4f}"])
                count += 1
    if count == 0:
        raise CheckError(f"{path}: no cell to write")
    return count


# ------------------------------------------------------------------------------
# Maps
# ------------------------------------------------------------------------------

def heat_map(points, extent, step, title, path, label="", outlines=(), fill=3, marks=()):
    """Highest drop in each bin of a grid over extent, drawn as a PNG."""
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    import numpy

    x_low, y_low, x_high, y_high = extent
    columns = max(1, int((x_high - x_low) / step) + 1)
    rows = max(1, int((y_high - y_low) / step) + 1)
    grid = numpy.full((rows, columns), numpy.nan)
    xs = numpy.clip(((points[:, 0] - x_low) / step).astype(int), 0, columns - 1)
    ys = numpy.clip(((points[:, 1] - y_low) / step).astype(int), 0, rows - 1)
    filled = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(filled, (ys, xs), points[:, 2])
    grid[numpy.isfinite(filled)] = filled[numpy.isfinite(filled)]

    # A cell is drawn at its pin only, so bins between pins take the
    # highest drop of their neighbours, a few bins deep at most.
    for _ in range(fill):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        empty = numpy.isnan(grid) & ~numpy.all(numpy.isnan(around), axis=0)
        grid[empty] = numpy.nanmax(around[:, empty], axis=0)
    width = 12.0 if x_high - x_low > 2 * (y_high - y_low) else 6.5
    height = max(3.0, width * (y_high - y_low) / (x_high - x_low) + 1.2)
    figure, axes = plot.subplots(figsize=(width, height), dpi=150)
    image = axes.imshow(grid, origin="lower", extent=(x_low, x_high, y_low, y_high),
                        cmap="inferno", vmin=0.0, vmax=float(numpy.nanmax(grid)), interpolation="nearest")
    for x, y, w, h in outlines:
        axes.add_patch(plot.Rectangle((x, y), w, h, fill=False, edgecolor="#4fc3f7", linewidth=0.6))
    if marks:
        for xs, ys, colour in marks:
            axes.plot(xs, ys, marker="s", markersize=1.5, color=colour, linestyle="none")
        axes.set_xlim(x_low, x_high)
        axes.set_ylim(y_low, y_high)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{title}\n{label}" if label else title, fontsize=9)
    bar = figure.colorbar(image, ax=axes, fraction=0.025 if width > 10 else 0.046, pad=0.01)
    bar.set_label("drop (% of supply)")
    figure.tight_layout()
    figure.savefig(path, bbox_inches="tight")
    plot.close(figure)
    return str(path)


def draw(results, arguments, copies, top_def, slice_width, slice_height):
    import numpy

    scale = arguments.scale
    folder = Path(arguments.pictures)
    folder.mkdir(parents=True, exist_ok=True)
    units = top_def["units"]
    die = [value / units for value in top_def["die"]]
    written = []

    outlines = []
    for copy in copies:
        to_top = placement(top_def["instances"][copy][1], slice_width, slice_height, units)
        corners = [to_top(0, 0), to_top(slice_width, slice_height)]
        outlines.append((min(c[0] for c in corners), min(c[1] for c in corners), slice_width, slice_height))

    for rail in RAILS:
        cells = results[rail]["cells"]
        top_points = numpy.array([(cell.x, cell.y, scale * cell.top) for cell in cells if cell.level == "top"])
        feed_points = []
        for (x, y, w, h), copy in zip(outlines, copies):
            feed = scale * results[rail]["feeds"][copy][0]
            for fx in numpy.arange(x, x + w, 1.0):
                for fy in numpy.arange(y, y + h, 1.0):
                    feed_points.append((fx, fy, feed))
        written.append(heat_map(numpy.vstack([top_points, numpy.array(feed_points)]), die, 1.0,
                 f"{rail} drop of the top at {scale} x power-virus power (slices at their feed)",
                 folder / f"ir_top_{rail}.png", arguments.label, outlines))

        own = results[rail]["slice"]
        slice_points = numpy.array([(x, y, scale * drop) for drop, x, y in own.values()])
        written.append(heat_map(slice_points, (0.0, 0.0, slice_width, slice_height), 0.25,
                 f"{rail} drop inside one slice at {scale} x power-virus power",
                 folder / f"ir_slice_{rail}.png", arguments.label))

        every = numpy.array([(cell.x, cell.y, scale * (cell.top + cell.own)) for cell in cells])
        written.append(heat_map(every, die, 0.5, f"{rail} summed drop of both levels at {scale} x power-virus power",
                 folder / f"ir_summed_{rail}.png", arguments.label, outlines))
    return written


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels, summed at every cell")
    commands = parser.add_subparsers(dest="command", required=True)

    feed = commands.add_parser("sources", help="write the bump feed points of a configuration as source files")
    feed.add_argument("--config", required=True)
    feed.add_argument("--volts", type=float, required=True)
    feed.add_argument("--size", type=float, default=1.6, help="side of each source square (um)")
    feed.add_argument("--out", required=True)

    power = commands.add_parser("powers", help="write the power list of the top's own analysis")
    power.add_argument("--slice-power", required=True)
    power.add_argument("--top-def", required=True)
    power.add_argument("--top-power", default="")
    power.add_argument("--copy-power", default="", help="power list with each slice copy's own power")
    power.add_argument("--out", required=True)

    total = commands.add_parser("sum", help="sum both levels at every cell and judge")
    total.add_argument("--top-ir", required=True, help="folder with the top's VDD and VSS voltage files")
    total.add_argument("--top-def", required=True)
    total.add_argument("--copy-power", default="", help="power list with each slice copy's own power")
    total.add_argument("--slice-ir", required=True)
    total.add_argument("--slice-def", required=True)
    total.add_argument("--slice-power", required=True)
    total.add_argument("--lef", nargs="+", required=True)
    total.add_argument("--volts", type=float, required=True)
    total.add_argument("--scale", type=float, default=1.25)
    total.add_argument("--pictures", default="")
    total.add_argument("--report", required=True)
    total.add_argument("--summary", default="", help="worst drops and verdict as JSON")
    total.add_argument("--table", default="", help="summed drop of every cell as TSV")
    total.add_argument("--label", default="", help="run and bump position, for the report, table and maps")
    total.add_argument("--input", dest="inputs", nargs=2, action="append", default=[], metavar=("NAME", "PATH"))

    arguments = parser.parse_args()
    try:
        if arguments.command == "sources":
            sources(arguments)
        elif arguments.command == "powers":
            powers(arguments)
        else:
            return summed(arguments)
    except CheckError as error:
        print(f"summed IR: {error}", file=sys.stderr)
        print("SUMMED IR FAIL", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
