#!/usr/bin/env python3
# ==============================================================================
# block_ir.py
# Static IR drop of the whole block, flattened
# ==============================================================================

import argparse
import bisect
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from summed_ir import (LIMIT_CELL, LIMIT_CLOCK, RAILS, SLICE_MASTER, CheckError, clock_cells, digest, heat_map,
                       open_text, physical, plain, read_def, read_lef_outputs, read_lef_sizes, read_power,
                       read_voltages)

KINDS = (("every cell", LIMIT_CELL), ("clock cells", LIMIT_CLOCK))
COPIES = 8
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES",
            "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
WIRE_START = {"ROUTED", "FIXED", "COVER", "SHIELD"}

# Orientation of a child after its parent's mirror, for the four
# orientations that rows allow
MIRRORED = {
    "FN": {"N": "FN", "FN": "N", "FS": "S", "S": "FS"},
    "FS": {"N": "FS", "FS": "N", "FN": "S", "S": "FN"},
    "S": {"N": "S", "S": "N", "FN": "FS", "FS": "FN"},
}

# Solver's total power line, one a rail
TOTAL_POWER = re.compile(r"^Total power\s*:\s*(\S+)\s*W")


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def statements(path, wanted):
    """Header words and the statements of the wanted sections of a DEF file."""
    header, sections = {}, {name: [] for name in wanted}
    section = None
    finished = False
    with open_text(path) as lines:
        body = iter(enumerate(lines, start=1))
        for number, line in body:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    finished = True
                    break
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[0] in ("VERSION", "DESIGN", "UNITS", "DIEAREA", "DIVIDERCHAR", "BUSBITCHARS"):
                    header[words[0]] = words
                elif words[0] in ("ROW", "TRACKS", "GCELLGRID"):
                    header.setdefault("grids", []).append(line.strip())
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement, first = list(words), number
            marks = [(0, number)]
            while statement[-1] != ";" and not statement[-1].endswith(";"):
                following = next(body, None)
                if following is None:
                    raise CheckError(f"{path} line {first}: the statement never ends")
                if section == "SPECIALNETS":
                    marks.append((len(statement), following[0]))
                statement.extend(following[1].split())
            if section not in sections:
                continue
            if statement[0] != "-":
                raise CheckError(f"{path} line {first}: cannot read {' '.join(statement[:6])}")
            sections[section].append((marks if section == "SPECIALNETS" else first, statement))
    if not finished or section is not None:
        raise CheckError(f"{path}: the file ends inside {section or 'the design'}, before END DESIGN")
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if key not in header:
            raise CheckError(f"{path}: no {key} line")
    return header, sections


def die_of(header, path):
    words = header["DIEAREA"]
    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    if len(values) != 4:
        raise CheckError(f"{path}: cannot read the die area {' '.join(words)}")
    return values


def units_of(header, path):
    try:
        return int(header["UNITS"][3])
    except (IndexError, ValueError):
        raise CheckError(f"{path}: cannot read the units {' '.join(header['UNITS'])}") from None


def component(line, words, path):
    """Name, master, placement keyword, place and orientation of a component."""
    name, master = words[1], words[2]
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            try:
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise ValueError
                return name, master, keyword, int(words[at + 2]), int(words[at + 3]), words[at + 5].rstrip(";")
            except (IndexError, ValueError):
                break
    raise CheckError(f"{path} line {line}: {plain(name)} has no readable place")


def via_definition(words, path, line):
    """Layers and shapes of a via, for its mirror test."""
    layers, rectangles, rule = [], [], False
    at = 2
    while at < len(words):
        if words[at] == "+" and at + 1 < len(words):
            keyword = words[at + 1]
            if keyword == "RECT":
                layer = words[at + 2]
                try:
                    x1, y1, x2, y2 = (int(words[at + index]) for index in (4, 5, 8, 9))
                except (IndexError, ValueError):
                    raise CheckError(f"{path} line {line}: cannot read the via {words[1]}") from None
                rectangles.append((layer, x1, y1, x2, y2))
                if layer not in layers:
                    layers.append(layer)
                at += 11
                continue
            if keyword == "VIARULE":
                rule = True
            elif keyword == "LAYERS":
                layers = words[at + 2:at + 5]
            elif keyword in ("ORIGIN", "OFFSET", "PATTERN", "POLYGON"):
                rectangles.append((keyword, None, None, None, None))
        at += 1
    return {"layers": layers, "rectangles": rectangles, "rule": rule}


def symmetric(via, orient):
    """True when a via looks the same after the mirror of orient."""
    if any(layer in ("ORIGIN", "OFFSET", "PATTERN", "POLYGON") for layer, *_ in via["rectangles"]):
        return False
    if via["rule"]:
        return True
    flip_x = orient in ("FN", "S")
    flip_y = orient in ("FS", "S")
    shapes = set(via["rectangles"])
    for layer, x1, y1, x2, y2 in shapes:
        if flip_x:
            x1, x2 = -x2, -x1
        if flip_y:
            y1, y2 = -y2, -y1
        if (layer, x1, y1, x2, y2) not in shapes:
            return False
    return True


# ------------------------------------------------------------------------------
# Special wiring
# ------------------------------------------------------------------------------

def line_of(marks, at):
    """Line of the file that holds word number at of a statement."""
    return marks[bisect.bisect_right(marks, (at, float("inf"))) - 1][1]


def closing(words, at, path, marks):
    try:
        return words.index(")", at)
    except ValueError:
        raise CheckError(f"{path} line {line_of(marks, at)}: a '(' is never closed") from None


def supply_wires(marks, words, path):
    """Net name, connections and wire pieces of a special net statement."""
    try:
        return read_wires(marks, words, path)
    except IndexError:
        raise CheckError(f"{path} line {line_of(marks, len(words) - 1)}: the special net {words[1]} "
                         f"ends inside a wire") from None


def read_wires(marks, words, path):
    net = plain(words[1])
    connections, use, pieces = [], None, []
    at = 2
    piece = None
    last = None
    while at < len(words) and words[at] != ";":
        word = words[at]
        where = f"{path} line {line_of(marks, at)}"
        if word == "(" and piece is None:
            close = closing(words, at, path, marks)
            connections.append(words[at + 1:close])
            at = close + 1
        elif word == "+" and words[at + 1] == "USE":
            use = words[at + 2].rstrip(";")
            at += 3
        elif (word == "+" and words[at + 1] in WIRE_START) or word == "NEW":
            at += 1 if word == "NEW" else 2
            try:
                piece = {"layer": words[at], "width": int(words[at + 1]), "shape": None, "points": []}
            except ValueError:
                raise CheckError(f"{where}: cannot read a wire of {net}") from None
            pieces.append(piece)
            last = None
            at += 2
        elif piece is not None and word == "+" and words[at + 1] == "SHAPE":
            piece["shape"] = words[at + 2]
            at += 3
        elif piece is not None and word == "(":
            close = closing(words, at, path, marks)
            values = words[at + 1:close]
            try:
                if len(values) not in (2, 3):
                    raise ValueError
                point = [last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1)]
                extension = int(values[2]) if len(values) == 3 else None
            except (TypeError, ValueError):
                raise CheckError(f"{where}: cannot read the point ( {' '.join(values)} ) of {net}") from None
            piece["points"].append(("point", point[0], point[1], extension))
            last = point
            at = close + 1
        elif piece is not None and last is not None and word not in ("+", "NEW", ")"):
            if words[at + 1] == "DO":
                raise CheckError(f"{where}: the via array {word} of {net} is not read")
            piece["points"].append(("via", word, last))
            at += 1
        else:
            raise CheckError(f"{where}: cannot read '{' '.join(words[at:at + 4])}' in the special net {net}")
    return net, connections, use, pieces


# ------------------------------------------------------------------------------
# Flattening
# ------------------------------------------------------------------------------

def copy_transform(x0, y0, orient, width, height):
    """Slice coordinates to the top's, for a copy placed at x0, y0."""
    if orient != "N" and orient not in MIRRORED:
        raise CheckError(f"a slice copy stands in orientation {orient}, which the flattening does not turn")
    flip_x = orient in ("FN", "S")
    flip_y = orient in ("FS", "S")

    def point(x, y):
        return (x0 + (width - x if flip_x else x), y0 + (height - y if flip_y else y))
    return point


def flatten(arguments):
    top_path, slice_path = Path(arguments.top_def), Path(arguments.slice_def)
    top_header, top = statements(top_path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
    slice_header, inner = statements(slice_path, ("VIAS", "COMPONENTS", "SPECIALNETS"))
    units = units_of(top_header, top_path)
    if units_of(slice_header, slice_path) != units:
        raise CheckError(f"{slice_path} and {top_path} have different units")
    sx1, sy1, sx2, sy2 = die_of(slice_header, slice_path)
    slice_width, slice_height = sx2 - sx1, sy2 - sy1
    sizes = read_lef_sizes(arguments.lef)
    if SLICE_MASTER in sizes:
        lef_size = tuple(round(value * units) for value in sizes[SLICE_MASTER])
        if lef_size != (slice_width, slice_height):
            raise CheckError(f"the slice LEF is {lef_size} and the slice die {slice_width, slice_height} (DEF units)")

    alone = arguments.top_alone
    widened = trial_widths(arguments.widen)

    # Vias of both levels, a slice via that clashes with a top via renamed
    vias, via_names = {}, {}
    for line, words in top["VIAS"]:
        vias[words[1]] = (words, via_definition(words, top_path, line))
    for line, words in ([] if alone else inner["VIAS"]):
        name = words[1]
        if name in vias and vias[name][0][2:] != words[2:]:
            renamed = f"{name}_{SLICE_MASTER}"
            via_names[name] = renamed
            vias[renamed] = ([words[0], renamed] + words[2:], via_definition(words, slice_path, line))
        elif name not in vias:
            vias[name] = (words, via_definition(words, slice_path, line))

    # Copies of the slice
    copies, top_cells = [], []
    for line, words in top["COMPONENTS"]:
        name, master, status, x, y, orient = component(line, words, top_path)
        if master == SLICE_MASTER:
            copies.append((name, x, y, orient))
        else:
            top_cells.append((name, master, status, x, y, orient))
    if len(copies) != COPIES:
        raise CheckError(f"{top_path} holds {len(copies)} slice copies, not {COPIES}")
    slice_cells = [component(line, words, slice_path) for line, words in inner["COMPONENTS"]]
    if not slice_cells:
        raise CheckError(f"{slice_path} has no components")

    # Powers, by the plain names of both lists
    top_power = read_power(arguments.top_power)
    slice_power = read_power(arguments.slice_power)
    slice_total = sum(slice_power.values())
    if slice_total <= 0:
        raise CheckError(f"{arguments.slice_power} sums to no power")
    copy_power = read_power(arguments.copy_power) if arguments.copy_power else {}
    lacking = [plain(name) for name, *_ in top_cells if plain(name) not in top_power]
    lacking += [plain(name) for name, *_ in slice_cells if plain(name) not in slice_power]
    if lacking:
        raise CheckError(f"{len(lacking)} instances have no power, e.g. {', '.join(lacking[:3])}")

    # Supply pins of the top, as its layout has them
    pins = {rail: [] for rail in RAILS}
    for line, words in top["PINS"]:
        if "NET" in words and words[words.index("NET") + 1] in RAILS:
            pins[words[words.index("NET") + 1]].append(words)
    for rail in RAILS:
        if not pins[rail]:
            raise CheckError(f"{top_path} has no pin of {rail}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = out / "block.def"
    powers = out / "powers.tsv"
    total = 0.0
    landings = {rail: [] for rail in RAILS}
    with open(layout, "w") as flat, open(powers, "w") as listed:
        flat.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        flat.write(f"DESIGN {top_header['DESIGN'][1]} ;\nUNITS DISTANCE MICRONS {units} ;\n")
        flat.write(" ".join(top_header["DIEAREA"]) + "\n")
        for line in top_header.get("grids", []):
            flat.write(line + "\n")
        flat.write(f"VIAS {len(vias)} ;\n")
        for words, _ in vias.values():
            flat.write("    " + " ".join(words) + "\n")
        flat.write("END VIAS\n")

        # Components, and the power of each under its name in the layout
        listed.write("# instance\twatts\n")
        flat.write(f"COMPONENTS {len(top_cells) + (COPIES if alone else COPIES * len(slice_cells))} ;\n")
        for name, master, status, x, y, orient in top_cells:
            flat.write(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
            watts = top_power[plain(name)]
            listed.write(f"{name}\t{watts!r}\n")
            total += watts
        for copy, x0, y0, copy_orient in copies:
            factor = 1.0
            if copy_power:
                if copy_power.get(plain(copy), 0.0) <= 0:
                    raise CheckError(f"{arguments.copy_power} gives no power for {plain(copy)}")
                factor = copy_power[plain(copy)] / slice_total
            if alone:
                flat.write(f"    - {copy} {SLICE_MASTER} + FIXED ( {x0} {y0} ) {copy_orient} ;\n")
                listed.write(f"{copy}\t{factor * slice_total!r}\n")
                total += factor * slice_total
                continue
            to_top = copy_transform(x0, y0, copy_orient, slice_width, slice_height)
            for name, master, status, x, y, orient in slice_cells:
                if copy_orient == "N":
                    tx, ty, torient = x0 + x - sx1, y0 + y - sy1, orient
                else:
                    if master not in sizes:
                        raise CheckError(f"no LEF gives the size of {master}, which a mirrored copy needs")
                    if orient not in MIRRORED[copy_orient]:
                        raise CheckError(f"{plain(name)} stands in {orient}, which a mirrored copy cannot turn")
                    width, height = (round(value * units) for value in sizes[master])
                    corners = [to_top(x - sx1, y - sy1), to_top(x - sx1 + width, y - sy1 + height)]
                    tx, ty = min(c[0] for c in corners), min(c[1] for c in corners)
                    torient = MIRRORED[copy_orient][orient]
                flat.write(f"    - {copy}/{name} {master} + {status} ( {tx} {ty} ) {torient} ;\n")
                watts = factor * slice_power[plain(name)]
                listed.write(f"{copy}/{name}\t{watts!r}\n")
                total += watts
        flat.write("END COMPONENTS\n")
        flat.write(f"PINS {sum(len(statements) for statements in pins.values())} ;\n")
        for rail in RAILS:
            for words in pins[rail]:
                flat.write("    " + " ".join(words) + "\n")
        flat.write("END PINS\n")

        # Supply wires of the top, then of each copy
        nets = {}
        for source, path in ((top, top_path), (inner, slice_path)):
            for marks, words in source["SPECIALNETS"]:
                net, connections, use, pieces = supply_wires(marks, words, path)
                if net not in RAILS:
                    raise CheckError(f"{path} line {marks[0][1]}: the special net {net} is not a rail of this check")
                entry = nets.setdefault(net, {"use": use, "top": [], "slice": []})
                entry["top" if source is top else "slice"] = pieces
        for rail in RAILS:
            if rail not in nets or not nets[rail]["top"] or not (alone or nets[rail]["slice"]):
                raise CheckError(f"{rail} has no wires at one of the levels")
            if not alone:
                check_slice_vias(nets[rail]["slice"], vias, via_names, {orient for *_, orient in copies} - {"N"})
        flat.write(f"SPECIALNETS {len(RAILS)} ;\n")
        for rail in RAILS:
            connections = "".join(f"( PIN {words[1]} ) " for words in pins[rail])
            flat.write(f"    - {rail} {connections}( * {rail} ) + USE "
                       f"{nets[rail]['use'] or ('POWER' if rail == 'VDD' else 'GROUND')}\n")
            first = True
            for piece in nets[rail]["top"]:
                write_piece(flat, piece, lambda x, y: (x, y), {}, first)
                first = False
                for kind, *rest in piece["points"]:
                    if kind != "via":
                        continue
                    if rest[0] not in vias:
                        raise CheckError(f"the top's wires use the via {rest[0]}, which no VIAS gives")
                    x, y = rest[1]
                    over = any(x0 <= x <= x0 + slice_width and y0 <= y <= y0 + slice_height
                               for _, x0, y0, _ in copies)
                    if over and vias[rest[0]][1]["layers"][:1] == ["M6"]:
                        landings[rail].append((x / units, y / units))
            for copy, x0, y0, copy_orient in ([] if alone else copies):
                to_top = copy_transform(x0, y0, copy_orient, slice_width, slice_height)
                for piece in nets[rail]["slice"]:
                    write_piece(flat, piece, lambda x, y: to_top(x - sx1, y - sy1), via_names, False, widened)
            flat.write("    ;\n")
        flat.write("END SPECIALNETS\nEND DESIGN\n")

    manifest = {
        "top_def": str(top_path), "top_digest": digest(top_path),
        "slice_def": str(slice_path), "slice_digest": digest(slice_path),
        "units": units, "die": die_of(top_header, top_path),
        "slice_size_um": [slice_width / units, slice_height / units],
        "copies": [{"name": plain(copy), "x_um": x / units, "y_um": y / units, "orient": orient}
                   for copy, x, y, orient in copies],
        "top_cells": len(top_cells), "slice_cells": len(slice_cells),
        "renamed_vias": via_names, "total_w": total, "slice_total_w": slice_total,
        "copy_power": arguments.copy_power or "", "top_alone": alone, "widened": widened,
        "landings": landings,
    }
    (out / "layout.json").write_text(json.dumps(manifest, indent=1) + "\n")
    inside = f"{COPIES} slice copies as single cells" if alone else f"{COPIES} copies of {len(slice_cells)} slice cells"
    print(f"{layout}: {len(top_cells)} top cells and {inside}, {len(vias)} vias ({len(via_names)} renamed), "
          f"{total * 1e3:.3f} mW listed")


def trial_widths(text):
    """Layers and width factors of a trial, from text such as M6=8."""
    widened = {}
    for item in text.split():
        layer, _, factor = item.partition("=")
        try:
            widened[layer] = float(factor)
        except ValueError:
            raise CheckError(f"cannot read the trial width '{item}' (LAYER=FACTOR)") from None
        if widened[layer] <= 0:
            raise CheckError(f"the trial width '{item}' is not positive")
    return widened


def check_slice_vias(pieces, vias, via_names, mirrors):
    """Every via of the slice's wires is defined, and looks the same in each mirror that a copy takes."""
    for name in {rest[0] for piece in pieces for kind, *rest in piece["points"] if kind == "via"}:
        known = via_names.get(name, name)
        if known not in vias:
            raise CheckError(f"the slice's wires use the via {name}, which no VIAS gives")
        for orient in mirrors:
            if not symmetric(vias[known][1], orient):
                raise CheckError(f"the via {name} is not symmetric, and a slice copy stands in {orient}")


def write_piece(flat, piece, transform, via_names, first, widened=None):
    words = ["      + ROUTED"] if first else ["      NEW"]
    width = piece["width"]
    if widened and piece["layer"] in widened:
        width = 2 * round(width * widened[piece["layer"]] / 2)
    words += [piece["layer"], str(width)]
    if piece["shape"]:
        words += ["+", "SHAPE", piece["shape"]]
    for kind, *rest in piece["points"]:
        if kind == "point":
            x, y = transform(rest[0], rest[1])
            words += ["(", str(x), str(y)] + ([] if rest[2] is None else [str(rest[2])]) + [")"]
        else:
            words.append(via_names.get(rest[0], rest[0]))
    flat.write(" ".join(words) + "\n")


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def solver_total(log, rail):
    """Total power of the solver's report for one rail, in watts."""
    if not log.is_file():
        raise CheckError(f"{log} is missing")
    watts, net = {}, None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("[ERROR"):
            raise CheckError(f"{log}: {line.strip()}")
        if line.startswith("Net "):
            net = line.split(":", 1)[-1].strip()
        match = TOTAL_POWER.match(line)
        if match and net:
            try:
                watts[net] = float(match[1])
            except ValueError:
                raise CheckError(f"{log}: cannot read '{line.strip()}'") from None
    if rail not in watts:
        raise CheckError(f"{log} has no IR report of {rail}")
    return watts[rail]


def judge(arguments):
    volts, scale = arguments.volts, arguments.scale
    work = Path(arguments.work)
    manifest_path = work / "layout" / "layout.json"
    if not manifest_path.is_file():
        raise CheckError(f"{manifest_path} is missing")
    manifest = json.loads(manifest_path.read_text())
    if manifest["top_alone"]:
        raise CheckError(f"{manifest_path} describes the top alone, which the verdict does not judge")
    log = Path(arguments.log)
    finished = log.is_file() and "block drop solved" in log.read_text(errors="replace")
    if not finished:
        raise CheckError(f"the solver did not finish ({log})")

    # Clock cells of both levels, as the summed check finds them
    top_def = read_def(arguments.top_def)
    slice_def = read_def(arguments.slice_def)
    outputs = read_lef_outputs(arguments.lef)
    top_clocks = clock_cells(top_def, outputs)
    slice_clocks = clock_cells(slice_def, outputs)
    copies = [copy["name"] for copy in manifest["copies"]]
    expected = {name: ("top", None, name in top_clocks, master)
                for name, (master, _) in top_def["instances"].items() if master != SLICE_MASTER}
    for copy in copies:
        for name, (master, _) in slice_def["instances"].items():
            expected[f"{copy}/{name}"] = ("slice", copy, name in slice_clocks, master)
    if len(expected) != manifest["top_cells"] + len(copies) * manifest["slice_cells"]:
        raise CheckError(f"the layouts hold {len(expected)} cells, and the flattened layout was made of "
                         f"{manifest['top_cells'] + len(copies) * manifest['slice_cells']}")

    results = {}
    for rail in RAILS:
        drawn = solver_total(log, rail)
        if abs(drawn - manifest["total_w"]) > 0.01 * manifest["total_w"]:
            raise CheckError(f"{rail}: the solver drew {drawn * 1e3:.2f} mW against "
                             f"{manifest['total_w'] * 1e3:.2f} mW in the power list")
        drops = read_voltages(work / f"{rail}.voltage.csv", rail, volts)
        lacking = [name for name in expected if name not in drops]
        if lacking:
            raise CheckError(f"{rail}: {len(lacking)} instances have no voltage, e.g. {', '.join(lacking[:3])}")
        strange = [name for name in drops if name not in expected]
        if strange:
            raise CheckError(f"{rail}: the solver gives {len(strange)} instances that neither layout holds, "
                             f"e.g. {', '.join(strange[:3])}")
        results[rail] = {"drops": drops, "solver_w": drawn}

    faults = []
    lines = ["Static IR drop of the whole block, solved at once", ""]
    if arguments.label:
        lines.append(f"{'run':<22} {arguments.label}")
    for name, value in arguments.inputs:
        lines.append(f"{name:<22} {value}")
    lines += [f"{'supply':<22} {volts} V", f"{'power scale':<22} {scale}",
              f"{'layout sums':<22} top {manifest['top_digest']}, slice {manifest['slice_digest']} "
              f"(sha256, first 12)",
              f"{'cells':<22} {manifest['top_cells']} top, {manifest['slice_cells']} in each of {len(copies)} copies",
              f"{'listed power':<22} {manifest['total_w'] * 1e3:.3f} mW, {manifest['slice_total_w'] * 1e3:.4f} mW "
              f"a copy{' (scaled by ' + manifest['copy_power'] + ')' if manifest['copy_power'] else ''}",
              f"{'solver power':<22} " + ", ".join(f"{rail} {results[rail]['solver_w'] * 1e3:.2f} mW" for rail in RAILS),
              f"{'clock cells':<22} {len(top_clocks)} top, {len(slice_clocks)} in each slice", ""]
    if manifest["widened"]:
        lines[-1:-1] = [f"{'trial':<22} the slice's own " + ", ".join(
            f"{layer} wires {factor:g} times as wide" for layer, factor in manifest["widened"].items())]

    lines += [f"Drop at {scale} times the listed power, worst cell of each kind and level", ""]
    lines.append(f"{'rail':<4} {'cells':<11} {'at':<6} {'drop':>7} {'mV':>6} {'limit':>6}  {'x, y (um)':<17} cell")
    worst = {}
    for rail in RAILS:
        drops = results[rail]["drops"]
        for kind, limit in KINDS:
            chosen = [name for name, (level, _, clock, _) in expected.items() if kind == "every cell" or clock]
            over = [name for name in chosen if scale * drops[name][0] > limit]
            if over:
                faults.append(f"{rail}: {len(over)} {kind} over {limit}% (worst "
                              f"{scale * max(drops[name][0] for name in over):.3f}%)")
            for level in ("top", "slice"):
                placed = [name for name in chosen if expected[name][0] == level]
                if not placed:
                    raise CheckError(f"{rail}: no {kind} at the {level} level to judge")
                name = max(placed, key=lambda one: drops[one][0])
                drop, x, y = drops[name]
                lines.append(f"{rail:<4} {kind:<11} {level:<6} {scale * drop:>6.3f}% {scale * drop * volts * 10:>6.2f} "
                             f"{limit:>5.1f}%  {f'{x:.2f}, {y:.2f}':<17} {name}")
            name = max(chosen, key=lambda one: drops[one][0])
            drop, x, y = drops[name]
            worst[f"{rail}/{kind}"] = {"rail": rail, "kind": kind, "limit_pct": limit, "pct": scale * drop,
                                       "mv": scale * drop * volts * 10, "cell": name, "level": expected[name][0],
                                       "master": expected[name][3], "x_um": x, "y_um": y}

    lines += ["", f"Worst drop in each slice copy at {scale} times the listed power", ""]
    lines.append(f"{'copy':<20} {'VDD cell':>9} {'VDD clock':>10} {'VSS cell':>9} {'VSS clock':>10}")
    by_copy = defaultdict(lambda: defaultdict(float))
    for rail in RAILS:
        drops = results[rail]["drops"]
        for name, (level, copy, clock, _) in expected.items():
            if level != "slice":
                continue
            drop = scale * drops[name][0]
            if drop > by_copy[copy][(rail, "cell")]:
                by_copy[copy][(rail, "cell")] = drop
            if clock and drop > by_copy[copy][(rail, "clock")]:
                by_copy[copy][(rail, "clock")] = drop
    for copy in copies:
        values = by_copy[copy]
        lines.append(f"{copy:<20} {values[('VDD', 'cell')]:>8.3f}% {values[('VDD', 'clock')]:>9.3f}% "
                     f"{values[('VSS', 'cell')]:>8.3f}% {values[('VSS', 'clock')]:>9.3f}%")

    if arguments.pictures:
        pictures = draw(results, expected, manifest, arguments, worst)
        lines += ["", "Maps", ""] + [f"  {picture}" for picture in pictures]

    if arguments.table:
        count = write_table(results, expected, manifest, arguments)
        lines += ["", "Drop table", "", f"  {arguments.table} ({count} rows)"]

    if arguments.summary:
        summary = {"label": arguments.label, "scale": scale, "volts": volts, "worst": worst,
                   "copies_pct": {copy: {f"{rail}/{part}": value for (rail, part), value in by_copy[copy].items()}
                                  for copy in copies},
                   "solver_w": {rail: results[rail]["solver_w"] for rail in RAILS}, "listed_w": manifest["total_w"],
                   "faults": faults, "verdict": "FAIL" if faults else "PASS"}
        Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")

    lines.append("")
    if faults:
        lines += ["Faults", ""] + [f"  {fault}" for fault in faults] + ["", "BLOCK IR FAIL"]
    else:
        lines.append("BLOCK IR PASS")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if faults else 0


def write_table(results, expected, manifest, arguments):
    """Drop of every cell that draws current, one row a rail."""
    scale, volts = arguments.scale, arguments.volts
    path = Path(arguments.table)
    path.parent.mkdir(parents=True, exist_ok=True)
    count = 0
    with open(path, "w", newline="") as out:
        out.write(f"# {arguments.label or 'static IR drop of the whole block'}\n")
        out.write(f"# one solve of the whole block at {scale} times the power-virus power; mV of the {volts} V "
                  f"solve; filler and tap cells left out\n")
        out.write(f"# top layout {manifest['top_digest']}, slice layout {manifest['slice_digest']} "
                  f"(sha256, first 12)\n")
        rows = csv.writer(out, delimiter="\t", lineterminator="\n")
        rows.writerow(["instance", "level", "clock", "x_um", "y_um", "rail", "drop_mv", "drop_pct"])
        for rail in RAILS:
            drops = results[rail]["drops"]
            for name, (level, _, clock, master) in expected.items():
                if physical(master):
                    continue
                drop, x, y = drops[name]
                rows.writerow([name, level, int(clock), f"{x:.3f}", f"{y:.3f}", rail,
                               f"{scale * drop * volts * 10:.3f}", f"{scale * drop:.4f}"])
                count += 1
    if count == 0:
        raise CheckError(f"{path}: no cell to write")
    return count


def draw(results, expected, manifest, arguments, worst):
    import numpy

    scale = arguments.scale
    folder = Path(arguments.pictures)
    folder.mkdir(parents=True, exist_ok=True)
    units = manifest["units"]
    die = [value / units for value in manifest["die"]]
    width, height = manifest["slice_size_um"]
    outlines = [(copy["x_um"], copy["y_um"], width, height) for copy in manifest["copies"]]
    written = []
    for rail in RAILS:
        drops = results[rail]["drops"]
        every = numpy.array([(x, y, scale * drop) for drop, x, y in drops.values()])
        written.append(heat_map(every, die, 0.5, f"{rail} drop of the whole block at {scale} x power-virus power",
                                folder / f"ir_block_{rail}.png", arguments.label, outlines))

        # The copy that holds the rail's worst slice cell, with the top's
        # vias onto its M6 straps
        name = max((one for one in expected if expected[one][0] == "slice"), key=lambda one: drops[one][0])
        copy = expected[name][1]
        x0, y0 = next((c["x_um"], c["y_um"]) for c in manifest["copies"] if c["name"] == copy)
        inside = numpy.array([(x, y, scale * drop) for one, (drop, x, y) in drops.items()
                              if expected[one][1] == copy])
        landings = [point for point in manifest["landings"][rail]
                    if x0 <= point[0] <= x0 + width and y0 <= point[1] <= y0 + height]
        marks = [([p[0] for p in landings], [p[1] for p in landings], "#4fc3f7")] if landings else []
        written.append(heat_map(inside, (x0, y0, x0 + width, y0 + height), 0.25,
                                f"{rail} drop in {copy} at {scale} x power-virus power (squares: the top's vias "
                                f"onto the M6 straps)", folder / f"ir_block_slice_{rail}.png", arguments.label,
                                marks=marks))
    return written


# ------------------------------------------------------------------------------
# Comparison with another solve or with the summed check
# ------------------------------------------------------------------------------

def read_table(path):
    rows = {}
    with open_text(path) as text:
        lines = (line for line in text if not line.startswith("#"))
        table = csv.reader(lines, delimiter="\t")
        header = next(table, None)
        if header is None or not {"instance", "level", "rail", "drop_pct"} <= set(header):
            raise CheckError(f"{path}: unexpected header {header}")
        at = {column: header.index(column) for column in header}
        for number, row in enumerate(table, start=1):
            try:
                rows[(row[at["rail"]], row[at["instance"]])] = (
                    float(row[at["drop_pct"]]), row[at["level"]],
                    row[at["clock"]] == "1" if "clock" in at else None)
            except (IndexError, ValueError):
                raise CheckError(f"{path} row {number}: cannot read {row}") from None
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return rows


def compare(arguments):
    block = read_table(arguments.block)
    reference = read_table(arguments.reference)
    missing = [key for key in block if key not in reference]
    if missing or len(block) != len(reference):
        raise CheckError(f"the tables hold different cells ({len(block)} and {len(reference)} rows, "
                         f"e.g. {', '.join(name for _, name in missing[:3])})")
    name, other = arguments.names
    lines = [f"Drop of the {name} solve against the {other} one, at every cell that draws current", "",
             f"{name:<10} {arguments.block}", f"{other:<10} {arguments.reference}", "",
             f"Worst cells (percent of the supply)", "",
             f"{'rail':<4} {'cells':<11} {'level':<6} {name:>8} {other:>8} {'change':>8}  cells"]
    results = {}
    for rail in RAILS:
        for kind in ("every cell", "clock cells"):
            for level in ("top", "slice"):
                keys = [key for key, (_, where, clock) in block.items()
                        if key[0] == rail and where == level and (kind == "every cell" or clock)]
                if not keys:
                    raise CheckError(f"{rail}: no {kind} at the {level} level in {arguments.block}")
                mine = max(keys, key=lambda key: block[key][0])
                theirs = max(keys, key=lambda key: reference[key][0])
                change = block[mine][0] - reference[theirs][0]
                results[f"{rail}/{kind}/{level}"] = {"block": block[mine][0], "reference": reference[theirs][0],
                                                     "block_cell": mine[1], "reference_cell": theirs[1]}
                same = "same cell" if mine == theirs else f"{mine[1]}; {theirs[1]}"
                lines.append(f"{rail:<4} {kind:<11} {level:<6} {block[mine][0]:>7.3f}% {reference[theirs][0]:>7.3f}% "
                             f"{change:>+7.3f}%  {same}")

    lines += ["", "Change at each cell, block less reference (percent of the supply)", "",
              f"{'rail':<4} {'level':<6} {'group':<20} {'cells':>7} {'mean':>8} {'lowest':>8} {'highest':>8}"]
    for rail in RAILS:
        groups = defaultdict(list)
        for key, (drop, level, clock) in block.items():
            if key[0] != rail:
                continue
            change = drop - reference[key][0]
            groups[(level, "every cell")].append(change)
            if clock:
                groups[(level, "clock cells")].append(change)
            if level == "slice":
                groups[(level, key[1].split("/", 1)[0])].append(change)
        for (level, group), changes in sorted(groups.items(), key=lambda item: (item[0][0] != "top", item[0][1])):
            lines.append(f"{rail:<4} {level:<6} {group:<20} {len(changes):>7} {sum(changes) / len(changes):>+7.3f}% "
                         f"{min(changes):>+7.3f}% {max(changes):>+7.3f}%")
    if arguments.feeds:
        lines += feed_lines(block, reference, arguments)
    report = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report)
    if arguments.summary:
        Path(arguments.summary).write_text(json.dumps(results, indent=1) + "\n")
    print(report, end="")
    return 0


def feed_lines(block, reference, arguments):
    """Each copy's drop at its one node in the top's own solve, against the whole block less the slice's own drop."""
    lines = ["", f"Drop at each copy's node in the top's own solve ({arguments.feeds}), against the whole block",
             "less the slice's own drop at each of the copy's cells (reference less the node)", "",
             f"{'rail':<4} {'copy':<20} {'node':>8} {'mean':>8} {'lowest':>8} {'highest':>8}"]
    for rail in RAILS:
        nodes = read_voltages(Path(arguments.feeds) / f"{rail}.voltage.csv", rail, arguments.volts)
        groups = defaultdict(list)
        for key, (drop, level, _) in block.items():
            if key[0] == rail and level == "slice":
                groups[key[1].split("/", 1)[0]].append(key)
        for copy, keys in sorted(groups.items()):
            if copy not in nodes:
                raise CheckError(f"{arguments.feeds}/{rail}.voltage.csv has no node for {copy}")
            node = arguments.scale * nodes[copy][0]
            feeds = [block[key][0] - (reference[key][0] - node) for key in keys]
            lines.append(f"{rail:<4} {copy:<20} {node:>7.3f}% {sum(feeds) / len(feeds):>7.3f}% "
                         f"{min(feeds):>7.3f}% {max(feeds):>7.3f}%")
    return lines


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the whole block, flattened")
    commands = parser.add_subparsers(dest="command", required=True)

    flat = commands.add_parser("flatten", help="write the flattened layout and its power list")
    flat.add_argument("--top-def", required=True)
    flat.add_argument("--slice-def", required=True)
    flat.add_argument("--lef", nargs="+", required=True, help="cell and slice LEFs, for the sizes")
    flat.add_argument("--top-power", required=True)
    flat.add_argument("--slice-power", required=True)
    flat.add_argument("--copy-power", default="", help="power list with each slice copy's own power")
    flat.add_argument("--widen", default="", help="trial: the slice's own wires of a layer made wider, as M6=8")
    flat.add_argument("--top-alone", action="store_true",
                      help="keep each copy as one cell at the slice run's power, as the top's own solve takes it")
    flat.add_argument("--out", required=True)

    verdict = commands.add_parser("judge", help="judge the solve of the flattened layout")
    verdict.add_argument("--work", required=True, help="folder with layout/ and the voltage files")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--top-def", required=True)
    verdict.add_argument("--slice-def", required=True)
    verdict.add_argument("--lef", nargs="+", required=True)
    verdict.add_argument("--volts", type=float, required=True)
    verdict.add_argument("--scale", type=float, default=1.25)
    verdict.add_argument("--pictures", default="")
    verdict.add_argument("--table", default="")
    verdict.add_argument("--summary", default="")
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--label", default="")
    verdict.add_argument("--input", dest="inputs", nargs=2, action="append", default=[], metavar=("NAME", "PATH"))

    against = commands.add_parser("compare", help="compare two drop tables cell by cell")
    against.add_argument("--block", required=True)
    against.add_argument("--reference", required=True)
    against.add_argument("--names", nargs=2, default=("block", "summed"))
    against.add_argument("--feeds", default="", help="the top's own solve whose copy nodes the reference summed")
    against.add_argument("--volts", type=float, default=0.7)
    against.add_argument("--scale", type=float, default=1.25)
    against.add_argument("--report", required=True)
    against.add_argument("--summary", default="")

    arguments = parser.parse_args()
    try:
        if arguments.command == "flatten":
            flatten(arguments)
            return 0
        if arguments.command == "judge":
            return judge(arguments)
        return compare(arguments)
    except CheckError as error:
        print(f"block IR: {error}", file=sys.stderr)
        print("BLOCK IR FAIL", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
