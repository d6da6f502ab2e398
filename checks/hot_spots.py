#!/usr/bin/env python3
# ==============================================================================
# hot_spots.py
# Power density and the cause of the worst drop
# ==============================================================================

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from summed_ir import (LIMIT_CELL, LIMIT_CLOCK, RAILS, SLICE_MASTER, CheckError, gather, numbers,
                       open_text, physical, read_lef_outputs, read_lef_sizes, read_power, read_settings,
                       read_straps, wire_points)
from bump_shift import bumps, lattice_origin

KINDS = (("every cell", LIMIT_CELL), ("clock cells", LIMIT_CLOCK))
SEQUENTIAL = ("DFF", "SDF", "DLL", "ICG", "DHL")
REGION_UNITS = ("index decode", "first select")
REGISTER_UNITS = ("P1 registers", "P1 input paths")

# Bins of the region map are half the slice strap pitch, and the density
# windows one whole pitch.
REGION_BIN = 2.7
WINDOW = 5.4

SLICE_NAMES = (
    (r"^(clkbuf|clkload)|\.u_icg$", "clock tree and gates"),
    (r"^scan_enable_", "scan enable tree"),
    (r"^(table|index|old|mask|valid|enable)_p1", "P1 registers"),
    (r"^u_first_select\.", "P2 registers"),
    (r"^u_second_select\.", "P3 registers"),
    (r"^u_load_return\.", "load-return stage"),
    (r"^u_(ring_node|enable_sync|override_sync|global_override_sync)\.", "ring node and synchronizers"),
)

TOP_NAMES = (
    (r"^(clkbuf|clkload)|\.u_icg$|^scan_lockup", "clock tree and gates"),
    (r"^u_operand_stage\.", "operand staging (P0)"),
    (r"^u_result_stage\.", "result collection (P4)"),
    (r"^u_(ring_node|override_sync)\.", "top ring node"),
    (r"^u_counter\.", "permute counter"),
    (r"^u_reset_control\.", "reset control"),
)


# ------------------------------------------------------------------------------
# Units of the slice
# ------------------------------------------------------------------------------

def by_name(name, table, default):
    for pattern, unit in table:
        if re.search(pattern, name):
            return unit
    return default


def slice_units(design, outputs):
    """Unit of every slice instance, by register name and by the cone that each logic cell feeds."""
    instances = design["instances"]
    drivers = {}
    inputs = defaultdict(dict)
    for net, pins in design["nets"].items():
        for name, pin in pins:
            if name == "PIN":
                continue
            master = instances.get(name, (None, None))[0]
            if master is None:
                raise CheckError(f"net {net} names {name}, which the DEF does not place")
            if master not in outputs:
                raise CheckError(f"no LEF gives the pins of {master} ({name})")
            if pin in outputs[master]:
                drivers[net] = name
            else:
                inputs[name][pin] = net

    def sequential(name):
        return instances[name][0].startswith(SEQUENTIAL)

    units = {}
    for name, (master, _) in instances.items():
        if physical(master):
            units[name] = "filler and tap"
        elif sequential(name) or re.match(SLICE_NAMES[0][0], name) or name.startswith("scan_enable_"):
            units[name] = by_name(name, SLICE_NAMES, "other registers")

    # Logic cells take the unit of the registers whose D cone they lie in,
    # and the decode is the part of the first select's cone that only the
    # index registers feed.
    def cone(ends):
        seen = set()
        stack = [inputs[end].get("D") for end in ends]
        while stack:
            net = stack.pop()
            name = drivers.get(net)
            if name is None or name in seen or name in units:
                continue
            seen.add(name)
            stack.extend(inputs[name].values())
        return seen

    def sources(name, memo):
        if name in memo:
            return memo[name]
        memo[name] = set()
        found = set()
        for net in inputs[name].values():
            driver = drivers.get(net)
            if driver is None:
                found.add("port")
            elif driver in units:
                found.add(driver.split("_p1")[0] if units[driver] == "P1 registers" else units[driver])
            else:
                found |= sources(driver, memo)
        memo[name] = found
        return found

    candidates = [name for name in instances if name.startswith("u_first_select.candidate_p2")]
    results = [name for name in instances if name.startswith("u_second_select.result_p3")]
    loads = [name for name in instances if name.startswith("u_load_return.") and sequential(name)]
    firsts = [name for name in instances if units.get(name) == "P1 registers"]
    if not candidates or not results or not firsts:
        raise CheckError("the slice DEF has no P1, P2 candidate or P3 result registers")

    memo = {}
    first_cone = cone(candidates)
    decode = {name for name in first_cone if sources(name, memo) <= {"index"}}
    for name in first_cone:
        units[name] = "index decode" if name in decode else "first select"
    for ends, unit in ((results, "second select and merge"), (firsts, "P1 input paths"),
                       (loads, "load-return stage")):
        for name in cone(ends):
            units[name] = unit
    for name in instances:
        units.setdefault(name, "outputs and other logic")
    return units


# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------

def binned(cells, extent, step):
    """Power (W) and cell area (um2) in square bins over the extent, from cells (x, y, w, h, watts)."""
    x_low, y_low, x_high, y_high = extent
    columns = max(1, math.ceil((x_high - x_low) / step - 1e-9))
    rows = max(1, math.ceil((y_high - y_low) / step - 1e-9))
    power = [[0.0] * columns for _ in range(rows)]
    area = [[0.0] * columns for _ in range(rows)]
    for x, y, width, height, watts in cells:
        column = min(columns - 1, max(0, int((x + width / 2 - x_low) / step)))
        row = min(rows - 1, max(0, int((y + height / 2 - y_low) / step)))
        power[row][column] += watts
        area[row][column] += width * height
    return power, area


def densest(cells, extent, window):
    """Densest square window, stepped by a quarter of its side (mW per 1,000 um2, and its corner)."""
    quarter = window / 4.0
    power, _ = binned(cells, extent, quarter)
    best = (0.0, extent[0], extent[1])
    for row in range(len(power) - 3):
        for column in range(len(power[0]) - 3):
            watts = sum(power[row + dy][column + dx] for dy in range(4) for dx in range(4))
            if watts > best[0]:
                best = (watts, extent[0] + column * quarter, extent[1] + row * quarter)
    return density(best[0], window * window), best[1], best[2]


def density(watts, area):
    if area <= 0:
        raise CheckError("a density over no area")
    return watts * 1e3 / (area / 1000.0)


# ------------------------------------------------------------------------------
# Routed track use
# ------------------------------------------------------------------------------

def read_pitches(path):
    pitches = {}
    layer = None
    with open_text(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["DIRECTION"]:
                pitches.setdefault(layer, {})["direction"] = words[1]
            elif layer and words[:1] == ["PITCH"]:
                try:
                    pitches.setdefault(layer, {})["pitch"] = float(words[1])
                except (ValueError, IndexError):
                    raise CheckError(f"{path}: cannot read the pitch of {layer}") from None
            elif words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
    return pitches


def routed_use(path, layers, pitches, extent, step):
    """Signal tracks used in each bin on each layer, from the routed wires of a DEF."""
    use = {}
    for layer in layers:
        if "pitch" not in pitches.get(layer, {}) or "direction" not in pitches[layer]:
            raise CheckError(f"the technology LEF gives {layer} no pitch or direction")
        columns = math.ceil((extent[2] - extent[0]) / step - 1e-9)
        rows = math.ceil((extent[3] - extent[1]) / step - 1e-9)
        use[layer] = [[0.0] * columns for _ in range(rows)]
    units = None
    inside = False
    wires = 0
    with open_text(path) as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "NETS":
                    inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                inside = None
                break
            if words[0] == "+" and words[1:2] and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                words = words[1:]
            if words[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                continue
            layer = words[1]
            if layer not in use:
                continue
            try:
                points = wire_points(words, units)
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {number}: cannot read {line.strip()}") from None
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                wires += 1
                spread(use[layer], extent, step, x1, y1, x2, y2)
    if inside is not None or units is None:
        raise CheckError(f"{path}: no complete nets section")
    if wires == 0:
        raise CheckError(f"{path}: no routed wire on {', '.join(layers)}")

    # Each bin's use is the wire length in it over the bin's side, in tracks.
    shares = {}
    for layer, grid in use.items():
        tracks = step / pitches[layer]["pitch"]
        shares[layer] = [[length / step / tracks for length in row] for row in grid]
    return shares


def spread(grid, extent, step, x1, y1, x2, y2):
    """Adds a straight wire's length to the bins that it crosses."""
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    rows, columns = len(grid), len(grid[0])
    if y1 == y2:
        row = int((y1 - extent[1]) / step)
        if not 0 <= row < rows:
            return
        start = x1
        while start < x2:
            column = int((start - extent[0]) / step)
            end = min(x2, extent[0] + (column + 1) * step)
            if 0 <= column < columns:
                grid[row][column] += end - start
            start = end if end > start else x2
    elif x1 == x2:
        column = int((x1 - extent[0]) / step)
        if not 0 <= column < columns:
            return
        start = y1
        while start < y2:
            row = int((start - extent[1]) / step)
            end = min(y2, extent[1] + (row + 1) * step)
            if 0 <= row < rows:
                grid[row][column] += end - start
            start = end if end > start else y2


# ------------------------------------------------------------------------------
# Grid around a point
# ------------------------------------------------------------------------------

def nearest_strap(straps, net, layer, x, y):
    """Distance to the nearest strap of the net on the layer, and the spacing of the straps around the point."""
    across = []
    for strap in straps:
        if strap.net != net or strap.layer != layer:
            continue
        if strap.x1 == strap.x2 or strap.x2 - strap.x1 < strap.y2 - strap.y1:
            if strap.y1 <= y <= strap.y2:
                across.append((strap.x1 + strap.x2) / 2.0 - x)
        elif strap.x1 <= x <= strap.x2:
            across.append((strap.y1 + strap.y2) / 2.0 - y)
    if not across:
        return None, None
    below = [value for value in across if value <= 0]
    above = [value for value in across if value > 0]
    gap = (min(above) - max(below)) if below and above else None
    return min(abs(value) for value in across), gap


def ordinal(number):
    if number == 1:
        return "the highest"
    suffix = {2: "nd", 3: "rd"}.get(number, "th")
    return f"the {number}{suffix} highest"


def strap_text(layer, distance, gap):
    if distance is None:
        return f"{layer} none across the point"
    return f"{layer} {distance:.2f} um ({f'pitch there {gap:.2f} um' if gap else 'none on the other side'})"


def nearest_bump(placed, net, x, y):
    same = [bump for bump in placed if bump["net"] == net]
    bump = min(same, key=lambda one: math.hypot(one["x"] - x, one["y"] - y))
    return bump, math.hypot(bump["x"] - x, bump["y"] - y)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def hot_spots(arguments):
    levels = gather(arguments, slice_nets=True)
    top_def, slice_def = levels["top_def"], levels["slice_def"]
    results, copies = levels["results"], levels["copies"]
    scale, volts = arguments.scale, arguments.volts

    outputs = read_lef_outputs(arguments.lef)
    sizes = read_lef_sizes(arguments.lef)
    units = slice_units(slice_def, outputs)
    slice_power = levels["slice_power"]
    top_power = read_power(arguments.top_power)

    # Settings
    slice_settings = read_settings(arguments.slice_settings, ("strap_pitch", "hot_band_x", "hot_band_y",
                                                               "core_margin"))
    strap_pitch = numbers(slice_settings["strap_pitch"], 1, "strap_pitch")
    band_x = numbers(slice_settings["hot_band_x"], 2, "hot_band_x")
    band_y = numbers(slice_settings["hot_band_y"], 2, "hot_band_y")
    slice_margin = numbers(slice_settings["core_margin"], 1, "the slice's core_margin")
    grid_names = ("grid_m5", "grid_m6", "grid_m7", "grid_m8")
    top_settings = read_settings(arguments.top_settings, ("bump_pitch", "pad_size", "spine_rows", "row_height",
                                                           "core_margin") + grid_names)
    top_pitches = {}
    for name in grid_names:
        words = top_settings[name].split()
        top_pitches[words[0] if words else name] = numbers(" ".join(words[2:3]), 1, f"the pitch of {name}")
    pitch = numbers(top_settings["bump_pitch"], 1, "bump_pitch")
    pad = numbers(top_settings["pad_size"], 1, "pad_size")
    spine_height = numbers(top_settings["spine_rows"], 1, "spine_rows") * numbers(top_settings["row_height"], 1,
                                                                                  "row_height")
    top_margin = numbers(top_settings["core_margin"], 1, "the top's core_margin")

    # Placed cells, as (x, y, w, h, watts) in each level's own coordinates
    def placed_cells(design, powers, level):
        cells = {}
        lacking = []
        for name, (master, place) in design["instances"].items():
            if master == SLICE_MASTER or physical(master):
                continue
            if place is None:
                raise CheckError(f"the {level} instance {name} is not placed")
            if master not in sizes:
                raise CheckError(f"no LEF gives the size of {master} ({name})")
            if name not in powers:
                lacking.append(name)
                continue
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells[name] = (place[0] / design["units"], place[1] / design["units"], width, height, powers[name])
        if lacking:
            raise CheckError(f"the {level} power list lacks {len(lacking)} placed cells, e.g. {', '.join(lacking[:3])}")
        return cells

    slice_cells = placed_cells(slice_def, slice_power, "slice")
    top_cells = placed_cells(top_def, top_power, "top")

    x_low, y_low, x_high, y_high = [value / slice_def["units"] for value in slice_def["die"]]
    core = (x_low + slice_margin, y_low + slice_margin, x_high - slice_margin, y_high - slice_margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    slice_total = sum(cell[4] for cell in slice_cells.values())

    # Regions
    power_map, area_map = binned(slice_cells.values(), core, REGION_BIN)
    bin_area = REGION_BIN * REGION_BIN

    def region(group):
        chosen = [cell for name, cell in slice_cells.items() if units[name] in group]
        _, chosen_map = binned(chosen, core, REGION_BIN)
        held = [(row, column) for row in range(len(area_map)) for column in range(len(area_map[0]))
                if area_map[row][column] > 0 and chosen_map[row][column] >= 0.5 * area_map[row][column]]
        if not held:
            raise CheckError(f"no bin is held mostly by {' and '.join(group)} cells")
        return chosen, held, sum(power_map[row][column] for row, column in held), bin_area * len(held)

    region_cells, region_bins, region_watts, region_area = region(REGION_UNITS)
    _, register_bins, register_watts, register_area = region(REGISTER_UNITS)

    # Hot band and spine
    band = (core[0] + band_x[0] * (core[2] - core[0]), core[1] + band_y[0] * (core[3] - core[1]),
            core[0] + band_x[1] * (core[2] - core[0]), core[1] + band_y[1] * (core[3] - core[1]))

    def inside(cell, box):
        cx, cy = cell[0] + cell[2] / 2, cell[1] + cell[3] / 2
        return box[0] <= cx < box[2] and box[1] <= cy < box[3]

    band_watts = sum(cell[4] for cell in slice_cells.values() if inside(cell, band))
    band_area = (band[2] - band[0]) * (band[3] - band[1])

    die = [value / top_def["units"] for value in top_def["die"]]
    spine = (die[0] + top_margin, die[1] + top_margin, die[2] - top_margin, die[1] + top_margin + spine_height)
    spine_cells = [cell for cell in top_cells.values() if inside(cell, spine)]
    spine_watts = sum(cell[4] for cell in spine_cells)
    spine_area = (spine[2] - spine[0]) * (spine[3] - spine[1])
    top_watts = sum(cell[4] for cell in top_cells.values())

    slice_peak = densest(slice_cells.values(), core, WINDOW)
    spine_peak = densest(spine_cells, spine, WINDOW)
    region_power = sum(cell[4] for cell in region_cells)
    region_in_band = sum(cell[4] for cell in region_cells if inside(cell, band))

    def spread_box(cells, share):
        xs = sorted(cell[0] + cell[2] / 2 for cell in cells)
        ys = sorted(cell[1] + cell[3] / 2 for cell in cells)
        low, high = int(len(xs) * (1 - share) / 2), int(len(xs) * (1 + share) / 2) - 1
        return xs[low], ys[low], xs[high], ys[high]

    region_box = spread_box(region_cells, 0.9)

    # Density report
    lines = ["IR hot spots of kafue_perm and its slices", ""]
    if arguments.label:
        lines.append(f"{'run':<22} {arguments.label}")
    for name, value in arguments.inputs:
        lines.append(f"{name:<22} {value}")
    lines += ["", "Power density in the power-virus run (mW per 1,000 um2), slices at slice 0's power", ""]
    lines.append(f"{'area':<44} {'um2':>9} {'mW':>8} {'density':>8}")
    rows = [
        ("slice core, every cell", core_area, slice_total),
        ("decode and first-select region", region_area, region_watts),
        ("P1 register region", register_area, register_watts),
        ("hot band, where both extra strap sets cross", band_area, band_watts),
        ("spine (top cells in the spine rows)", spine_area, spine_watts),
    ]
    figures = {}
    for name, area, watts in rows:
        value = density(watts, area)
        lines.append(f"{name:<44} {area:>9.1f} {watts * 1e3:>8.3f} {value:>8.3f}")
        figures[name] = {"area_um2": area, "power_mw": watts * 1e3, "density": value}
    lines.append(f"{'densest 5.4 um window of the slice':<44} {WINDOW * WINDOW:>9.1f} {'':>8} {slice_peak[0]:>8.3f}"
                 f"  at ({slice_peak[1]:.1f}, {slice_peak[2]:.1f}) in the slice")
    lines.append(f"{'densest 5.4 um window of the spine':<44} {WINDOW * WINDOW:>9.1f} {'':>8} {spine_peak[0]:>8.3f}"
                 f"  at ({spine_peak[1]:.1f}, {spine_peak[2]:.1f}) in the top")
    figures["densest slice window"] = {"density": slice_peak[0], "x_um": slice_peak[1], "y_um": slice_peak[2]}
    figures["densest spine window"] = {"density": spine_peak[0], "x_um": spine_peak[1], "y_um": spine_peak[2]}
    ratio_slice = figures["decode and first-select region"]["density"] / figures["slice core, every cell"]["density"]
    ratio_spine = figures["decode and first-select region"]["density"] / figures["spine (top cells in the spine rows)"]["density"]
    register_ratio = figures["P1 register region"]["density"] / figures["slice core, every cell"]["density"]
    lines += ["", f"The decode and first-select region is {ratio_slice:.2f} times the slice average and "
              f"{ratio_spine:.2f} times the spine, the P1 register region {register_ratio:.2f} times the slice average.",
              f"A region is the bins of {REGION_BIN} um in which the cells of its units hold at least half of the "
              f"cell area ({len(region_bins)} and {len(register_bins)} bins).",
              f"Top cells draw {top_watts * 1e3:.3f} mW, {spine_watts * 1e3:.3f} mW of it in the spine rows.", ""]

    lines += ["Decode and first-select cells against the hot band (slice coordinates, um)", ""]
    lines.append(f"{'box':<44} {'x low':>7} {'y low':>7} {'x high':>7} {'y high':>7}")
    lines.append(f"{'90% of the cells (5th to 95th percentile)':<44} " + " ".join(f"{v:>7.2f}" for v in region_box))
    lines.append(f"{'hot band, where both extra strap sets cross':<44} " + " ".join(f"{v:>7.2f}" for v in band))
    lines.append(f"The extra M5 straps run the full height over x {band[0]:.2f} to {band[2]:.2f} um, and the extra M6 "
                 f"straps the full width over y {band[1]:.2f} to {band[3]:.2f} um.")
    lines.append(f"{region_power / max(slice_total, 1e-30) * 100:.1f}% of the slice power is in decode and first-select "
                 f"cells, {region_in_band / max(region_power, 1e-30) * 100:.1f}% of that inside the hot band.")

    # Clock cells by region
    lines += ["", "Slice clock buffers and gates by region, own drop at the run's power against the 0.4% share", ""]
    lines.append(f"{'region':<36} {'cells':>6} {'VDD worst':>10} {'VSS worst':>10}")
    clock_figures = {}
    for title, chosen in (("decode and first-select region", set(region_bins)),
                          ("P1 register region", set(register_bins)), ("elsewhere", None)):
        members = []
        for name in levels["slice_clocks"]:
            x, y = slice_cells[name][0], slice_cells[name][1]
            spot = (min(len(power_map) - 1, max(0, int((y - core[1]) / REGION_BIN))),
                    min(len(power_map[0]) - 1, max(0, int((x - core[0]) / REGION_BIN))))
            if (chosen is None and spot not in region_bins and spot not in register_bins) or \
                    (chosen is not None and spot in chosen):
                members.append(name)
        worst = {rail: max((results[rail]["slice"][name][0] for name in members), default=0.0) for rail in RAILS}
        lines.append(f"{title:<36} {len(members):>6} {worst['VDD']:>9.3f}% {worst['VSS']:>9.3f}%")
        clock_figures[title] = {"cells": len(members), **{f"{rail}_pct": worst[rail] for rail in RAILS}}

    lines += ["", "Slice power by unit", ""]
    lines.append(f"{'unit':<32} {'cells':>6} {'mW':>8} {'share':>7}")
    by_unit = defaultdict(lambda: [0, 0.0])
    for name, cell in slice_cells.items():
        by_unit[units[name]][0] += 1
        by_unit[units[name]][1] += cell[4]
    for unit, (count, watts) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:<32} {count:>6} {watts * 1e3:>8.3f} {watts / slice_total * 100:>6.1f}%")
    figures["units"] = {unit: {"cells": count, "power_mw": watts * 1e3} for unit, (count, watts) in by_unit.items()}

    # Worst drop and its cause
    origin = lattice_origin(die, pitch, pad)
    array = bumps(die, origin, (0.0, 0.0), pitch, pad)
    slice_straps = read_straps(arguments.slice_def)
    top_straps = read_straps(arguments.top_def)
    lines += ["", f"Worst summed drop at {scale} times the power, bumps where the integration notes place them", ""]
    worst_figures = {}
    for rail in RAILS:
        feeds = results[rail]["feeds"]
        ranked = sorted(copies, key=lambda copy: -feeds[copy][0])
        for (kind, limit), level in [(kind, level) for kind in KINDS for level in ("slice", "top")]:
            chosen = [cell for cell in results[rail]["cells"]
                      if (kind == "every cell" or cell.clock) and cell.level == level]
            cell = max(chosen, key=lambda one: one.top + one.own)
            total, top_part, own_part = scale * (cell.top + cell.own), scale * cell.top, scale * cell.own
            entry = {"cell": cell.name, "level": cell.level, "pct": total, "mv": total * volts * 10,
                     "top_pct": top_part, "slice_pct": own_part, "x_um": cell.x, "y_um": cell.y, "limit_pct": limit}
            lines.append(f"{rail} {kind}, {level} level: {cell.name}, {total:.3f}% ({total * volts * 10:.2f} mV) "
                         f"against {limit}%, {top_part:.3f}% from the top and {own_part:.3f}% from the slice")
            if cell.level == "slice":
                copy, local = cell.name.split("/", 1)
                _, lx, ly = results[rail]["slice"][local]
                unit = units[local]
                place = top_def["instances"][copy][1]
                feed_x = place[0] / top_def["units"] + levels["slice_width"] / 2
                feed_y = place[1] / top_def["units"] + levels["slice_height"] / 2
                bump, distance = nearest_bump(array, rail, feed_x, feed_y)
                over = [one for one in array if one["net"] == rail and
                        place[0] / top_def["units"] <= one["x"] <= place[0] / top_def["units"] + levels["slice_width"]
                        and place[1] / top_def["units"] <= one["y"] <= place[1] / top_def["units"] + levels["slice_height"]]
                m5_distance, m5_gap = nearest_strap(slice_straps, rail, "M5", lx, ly)
                m6_distance, m6_gap = nearest_strap(slice_straps, rail, "M6", lx, ly)
                row = min(len(power_map) - 1, max(0, int((ly - core[1]) / REGION_BIN)))
                column = min(len(power_map[0]) - 1, max(0, int((lx - core[0]) / REGION_BIN)))
                local_density = density(power_map[row][column], bin_area)
                in_band = band[0] <= lx < band[2] and band[1] <= ly < band[3]
                in_region = (row, column) in region_bins
                in_registers = (row, column) in register_bins
                where = ("the decode and first-select region" if in_region else
                         "the P1 register region" if in_registers else "neither region")
                lines.append(f"    unit {unit}, at ({lx:.2f}, {ly:.2f}) in the slice, "
                             f"{'inside' if in_band else 'outside'} the hot band, in {where}")
                lines.append(f"    top part: {copy} has {ordinal(ranked.index(copy) + 1)} {rail} feed drop of the "
                             f"eight; {len(over)} {rail} bump over it, the nearest at ({bump['x']:.1f}, "
                             f"{bump['y']:.1f}), {distance:.1f} um from its centre")
                lines.append(f"    slice part: nearest {rail} straps {strap_text('M5', m5_distance, m5_gap)}, "
                             f"{strap_text('M6', m6_distance, m6_gap)}; {local_density:.2f} mW per 1,000 um2 "
                             f"in its {REGION_BIN} um bin")
                if top_part >= own_part:
                    cause = (f"distance from the nearest {rail} bump: {copy} has {'no' if not over else len(over)} "
                             f"{rail} bump over it and is fed from {distance:.1f} um away")
                elif (m5_gap or 0) > strap_pitch * 1.01 or (m6_gap or 0) > strap_pitch * 1.01:
                    cause = f"a strap gap in the slice ({max(m5_gap or 0, m6_gap or 0):.2f} um between {rail} straps)"
                else:
                    cause = f"the current density of the {unit} under the stock strap pitch"
                entry.update({"unit": unit, "copy": copy, "slice_x_um": lx, "slice_y_um": ly,
                              "bump_distance_um": distance, "bumps_over": len(over),
                              "m5_distance_um": m5_distance, "m6_distance_um": m6_distance,
                              "m5_pitch_um": m5_gap, "m6_pitch_um": m6_gap, "in_hot_band": in_band,
                              "in_region": in_region, "in_register_region": in_registers,
                              "bin_density": local_density})
            else:
                unit = by_name(cell.name, TOP_NAMES, "spine buffers and hold cells")
                bump, distance = nearest_bump(array, rail, cell.x, cell.y)
                straps = {layer: nearest_strap(top_straps, rail, layer, cell.x, cell.y)
                          for layer in ("M5", "M6", "M7", "M8")}
                lines.append(f"    unit {unit}, at ({cell.x:.2f}, {cell.y:.2f}); nearest {rail} bump at "
                             f"({bump['x']:.1f}, {bump['y']:.1f}), {distance:.1f} um away")
                lines.append(f"    nearest {rail} straps: " + ", ".join(
                    strap_text(layer, *value) for layer, value in straps.items()))
                gaps = [f"{layer} {value[0]:.2f} um away, " + (f"across a {value[1]:.1f} um gap" if value[1]
                                                                  else "at the edge of its straps")
                        for layer, value in straps.items() if value[0] is not None
                        and (value[1] is None or value[1] > 1.01 * top_pitches[layer])]
                cause = f"distance from the nearest {rail} bump ({distance:.1f} um)"
                if gaps:
                    cause += ", with the nearest " + " and ".join(gaps)
                entry.update({"unit": unit, "bump_distance_um": distance})
            entry["cause"] = cause
            lines.append(f"    cause: {cause}")
            worst_figures[f"{rail}/{kind}/{level}"] = entry

    # Routed track use
    pitches = read_pitches(arguments.tech_lef)
    layers = ("M5", "M6")
    use = routed_use(arguments.slice_def, layers, pitches, core, REGION_BIN)
    lines += ["", "Signal tracks used by the slice's routed wires (share of the tracks in each bin)", ""]
    lines.append(f"{'layer':<6} {'everywhere':>10} {'decode':>8} {'P1':>8} {'hot band':>9} {'worst bin':>10}")
    band_bins = [(row, column) for row in range(len(power_map)) for column in range(len(power_map[0]))
                 if band[0] <= core[0] + (column + 0.5) * REGION_BIN < band[2]
                 and band[1] <= core[1] + (row + 0.5) * REGION_BIN < band[3]]
    every_bin = [(row, column) for row in range(len(power_map)) for column in range(len(power_map[0]))]
    track_figures = {}
    for layer in layers:
        grid = use[layer]

        def mean(chosen):
            return sum(grid[row][column] for row, column in chosen) / len(chosen) * 100

        worst_bin = max(value for row in grid for value in row) * 100
        lines.append(f"{layer:<6} {mean(every_bin):>9.1f}% {mean(region_bins):>7.1f}% {mean(register_bins):>7.1f}% "
                     f"{mean(band_bins):>8.1f}% {worst_bin:>9.1f}%")
        track_figures[layer] = {"every": mean(every_bin), "region": mean(region_bins),
                                "registers": mean(register_bins), "band": mean(band_bins), "worst": worst_bin}
    lines.append("Straps are not counted; a stock pair takes 2 x (width + spacing) of each 5.4 um pitch.")

    summary = {"label": arguments.label, "density": figures, "worst": worst_figures, "tracks": track_figures,
               "clock_cells": clock_figures,
               "region_box": region_box, "hot_band": band, "region_bins": len(region_bins),
               "register_bins": len(register_bins)}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    with open(out / "units.tsv", "w", newline="") as unit_file:
        writer = csv.writer(unit_file, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "unit", "x_um", "y_um", "power_w"])
        for name, cell in sorted(slice_cells.items()):
            writer.writerow([name, units[name], f"{cell[0]:.3f}", f"{cell[1]:.3f}", f"{cell[4]:.4e}"])

    if arguments.pictures:
        draw(out, core, band, region_bins, register_bins, power_map, use, worst_figures, arguments.label)
        lines += ["", "Maps", "", f"  {out / 'slice_density.png'}", f"  {out / 'slice_tracks.png'}"]

    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")


def draw(out, core, band, region_bins, register_bins, power_map, use, worst, label):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    import numpy

    extent = (core[0], core[0] + len(power_map[0]) * REGION_BIN, core[1], core[1] + len(power_map) * REGION_BIN)

    def outlines(axes):
        axes.add_patch(plot.Rectangle((band[0], band[1]), band[2] - band[0], band[3] - band[1], fill=False,
                                      edgecolor="#4fc3f7", linewidth=1.0, label="hot band"))
        for chosen, colour in ((region_bins, "#81c784"), (register_bins, "#ffffff")):
            for row, column in chosen:
                axes.add_patch(plot.Rectangle((core[0] + column * REGION_BIN, core[1] + row * REGION_BIN),
                                              REGION_BIN, REGION_BIN, fill=False, edgecolor=colour, linewidth=0.4))
        for key, entry in worst.items():
            if entry["level"] == "slice" and key.endswith("/slice"):
                axes.plot(entry["slice_x_um"], entry["slice_y_um"], marker="x", color="#e040fb", markersize=6)
                axes.annotate(key, (entry["slice_x_um"], entry["slice_y_um"]), fontsize=5, color="#e040fb")

    figure, axes = plot.subplots(figsize=(6.5, 6.0), dpi=150)
    grid = numpy.array(power_map) * 1e3 / (REGION_BIN * REGION_BIN / 1000.0)
    image = axes.imshow(grid, origin="lower", extent=extent, cmap="inferno", interpolation="nearest")
    outlines(axes)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"Slice power density, power-virus run ({REGION_BIN} um bins)\n"
                   "green: decode and first-select region, white: P1 register region, blue: hot band"
                   + (f"\n{label}" if label else ""),
                   fontsize=8)
    figure.colorbar(image, ax=axes, fraction=0.046, pad=0.01).set_label("mW per 1,000 um2")
    figure.tight_layout()
    figure.savefig(out / "slice_density.png", bbox_inches="tight")
    plot.close(figure)

    figure, all_axes = plot.subplots(1, 2, figsize=(11.0, 5.2), dpi=150)
    for axes, (layer, share) in zip(all_axes, use.items()):
        image = axes.imshow(numpy.array(share) * 100, origin="lower", extent=extent, cmap="viridis",
                            vmin=0, vmax=100, interpolation="nearest")
        outlines(axes)
        axes.set_title(f"{layer} signal tracks used, routed slice", fontsize=8)
        axes.set_xlabel("x (um)")
        figure.colorbar(image, ax=axes, fraction=0.046, pad=0.01).set_label("% of tracks")
    all_axes[0].set_ylabel("y (um)")
    figure.tight_layout()
    figure.savefig(out / "slice_tracks.png", bbox_inches="tight")
    plot.close(figure)


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power density and the place and cause of the worst drop")
    parser.add_argument("--top-ir", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--copy-power", default="")
    parser.add_argument("--slice-ir", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-power", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--slice-settings", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--label", default="")
    parser.add_argument("--pictures", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("--input", dest="inputs", nargs=2, action="append", default=[], metavar=("NAME", "PATH"))
    arguments = parser.parse_args()
    try:
        hot_spots(arguments)
    except CheckError as error:
        print(f"hot spots: {error}", file=sys.stderr)
        print("HOT SPOTS FAIL", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
