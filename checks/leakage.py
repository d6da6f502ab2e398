#!/usr/bin/env python3
# ==============================================================================
# leakage.py
# Leakage of each level and the block, by corner
# ==============================================================================

import argparse
import gzip
import json
import math
import re
import sys
import textwrap
from pathlib import Path

import slvt_share

LEVELS = {"slice": "perm_slice", "top": "kafue_perm"}
LEVEL_NAMES = {"slice": "slice", "top": "top's own", "block": "block"}
SLICES = 8
CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ["clock", "hold", "registers", "spares", "logic"]
GROUP_NAMES = {"clock": "clock tree", "hold": "hold and delay", "registers": "registers", "spares": "spare cells",
               "logic": "other logic"}
HOLD_NAMES = ("hold", "port_hold")
REQUIRED_CORNERS = ("SS", "TT")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}

# The design's slow corner, which the SS files must be characterized at
SLOW_CORNER = {"SS": (0.63, 100.0)}


class LeakageError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    __slots__ = ("kind", "name", "attributes", "groups")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None


GROUP_OPEN = re.compile(r'^(\w+)\s*\((.*)\)\s*\{$')
INLINE_GROUP = re.compile(r'^(\w+)\s*\(([^()]*)\)\s*\{(.*)\}$')
SIMPLE_INNER = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;"]*);')
SIMPLE_ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX_ATTRIBUTE = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$', re.S)


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# Lines are read one statement at a time, as the kit writes them. Groups of a
# kind in skip are passed over by their braces alone, which keeps a corner's
# fifteen files to a few seconds. Timing groups are kept for the cells named.
def parse_liberty(path, keep_timing=()):
    skip = {"internal_power", "timing"}
    path = Path(path)
    if not path.is_file():
        raise LeakageError(f"Liberty {path} is missing")
    root = Group("root", "")
    stack = [root]
    skipping = 0
    pending = None
    comment = False
    try:
        with open_text(path) as handle:
            for number, line in enumerate(handle, start=1):
                if comment or "/*" in line:
                    text = ""
                    while line:
                        if comment:
                            end = line.find("*/")
                            if end < 0:
                                line = ""
                            else:
                                comment, line = False, line[end + 2:]
                        else:
                            start = line.find("/*")
                            if start < 0:
                                text, line = text + line, ""
                            else:
                                text, line, comment = text + line[:start], line[start + 2:], True
                    line = text
                line = line.strip()
                if not line:
                    continue
                if skipping:
                    if line.endswith("{"):
                        skipping += 1
                    elif line == "}":
                        skipping -= 1
                    continue
                where = f"Liberty {path}, line {number}"
                if pending is not None:
                    line = pending + " " + line
                    pending = None
                if line.endswith("\\") or line.count("(") != line.count(")") or line.count('"') % 2:
                    pending = line.rstrip("\\").strip()
                    continue
                if line == "}":
                    if len(stack) == 1:
                        raise LeakageError(f"{where}: closing brace without a group")
                    stack.pop()
                    continue
                match = INLINE_GROUP.match(line)
                if match:
                    group = Group(match.group(1), match.group(2).strip().strip('"'))
                    inner = match.group(3).strip()
                    for name, value in SIMPLE_INNER.findall(inner):
                        group.attributes.setdefault(name, []).append(value.strip().strip('"'))
                    if SIMPLE_INNER.sub("", inner).strip():
                        raise LeakageError(f"{where} is not parsed: {line[:80]!r}")
                    stack[-1].groups.append(group)
                    continue
                match = GROUP_OPEN.match(line)
                if match:
                    kind, name = match.groups()
                    cell = stack[-1].name if stack[-1].kind == "cell" else (
                        stack[-2].name if len(stack) > 2 and stack[-2].kind == "cell" else None)
                    if kind in skip and not (kind == "timing" and cell in keep_timing):
                        skipping = 1
                        continue
                    group = Group(kind, name.strip().strip('"'))
                    stack[-1].groups.append(group)
                    stack.append(group)
                    continue
                match = SIMPLE_ATTRIBUTE.match(line)
                if match:
                    stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2).strip('"'))
                    continue
                if COMPLEX_ATTRIBUTE.match(line):
                    add_complex(stack[-1], line, where)
                    continue
                raise LeakageError(f"{where} is not parsed: {line[:80]!r}")
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise LeakageError(f"Liberty {path} cannot be read: {error}") from None
    if comment or pending is not None or skipping or len(stack) != 1:
        raise LeakageError(f"Liberty {path} ends inside a group or comment")
    libraries = root.all("library")
    if len(libraries) != 1:
        raise LeakageError(f"Liberty {path} holds {len(libraries)} libraries, expected one")
    return libraries[0]


def add_complex(group, text, where):
    match = COMPLEX_ATTRIBUTE.match(text)
    if not match:
        raise LeakageError(f"{where} is not parsed: {text[:80]!r}")
    group.attributes.setdefault(match.group(1), []).append(match.group(2))


def numbers(text, where):
    try:
        return [float(word) for word in re.split(r"[\s,]+", text.replace('"', " ").replace("\\", " ").strip()) if word]
    except ValueError:
        raise LeakageError(f"{where}: '{text[:60]}' is not a list of numbers") from None


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.leakage = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.gate_clock_pin = None
        self.clock_pins = []
        self.timing = {}


def read_cell(group, path, unit):
    cell = Cell(group.name, path)
    unconditional = []
    for leak in group.all("leakage_power"):
        value = leak.first("value")
        if value is None:
            raise LeakageError(f"Liberty {path}: a leakage_power group of {group.name} has no value")
        try:
            watts = float(value) * unit
        except ValueError:
            raise LeakageError(f"Liberty {path}: leakage '{value}' of {group.name} is not a number") from None
        if leak.first("when") is None:
            unconditional.append(watts)
    if unconditional:
        cell.leakage = sum(unconditional)
    elif group.first("cell_leakage_power") is not None:
        cell.leakage = numbers(group.first("cell_leakage_power"), f"Liberty {path}, cell {group.name}")[0] * unit
    cell.sequential = bool(group.all("ff") or group.all("latch") or group.all("ff_bank") or group.all("latch_bank"))
    cell.clock_gate = group.first("clock_gating_integrated_cell") is not None
    if group.all("bus") or group.all("bundle"):
        raise LeakageError(f"Liberty {path}: cell {group.name} has bus pins, which are not read")
    for pin in group.all("pin"):
        direction = pin.first("direction")
        if direction == "input":
            cell.inputs.append(pin.name)
        elif direction in ("output", "inout"):
            cell.outputs.append(pin.name)
            if pin.first("function") is not None:
                cell.functions[pin.name] = pin.first("function").replace(" ", "")
        else:
            continue
        if pin.first("clock_gate_clock_pin") == "true":
            cell.gate_clock_pin = pin.name
        if pin.first("clock") == "true":
            cell.clock_pins.append(pin.name)
        arcs = pin.all("timing")
        if arcs:
            cell.timing[pin.name] = arcs
    return cell


class Library:
    """Cells of one corner, merged over the corner's files"""

    def __init__(self, corner):
        self.corner = corner
        self.cells = {}
        self.templates = {}
        self.conditions = None


def read_corner(corner, paths, keep_timing=()):
    if not paths:
        raise LeakageError(f"no Liberty for corner {corner}")
    library = Library(corner)
    for path in paths:
        group = parse_liberty(path, keep_timing)
        unit_text = group.first("leakage_power_unit") or ""
        unit = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(pW|nW|uW|mW|W)", unit_text)
        if not unit:
            raise LeakageError(f"Liberty {path}: leakage_power_unit '{unit_text}' is not read")
        scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
        conditions = tuple(group.first(name) for name in ("nom_process", "nom_voltage", "nom_temperature"))
        if None in conditions:
            raise LeakageError(f"Liberty {path} gives no nominal process, voltage or temperature")
        conditions = tuple(float(value) for value in conditions)
        if library.conditions is None:
            library.conditions = conditions
        elif library.conditions != conditions:
            raise LeakageError(f"Liberty {path} is at {conditions[1]} V {conditions[2]} C, not at the "
                               f"{library.conditions[1]} V {library.conditions[2]} C of the other {corner} files")
        for template in group.all("lu_table_template"):
            library.templates[template.name] = template
        for cell_group in group.all("cell"):
            if cell_group.name in library.cells:
                raise LeakageError(f"cell {cell_group.name} is in both {library.cells[cell_group.name].source} "
                                   f"and {path}")
            library.cells[cell_group.name] = read_cell(cell_group, path, scale)
    return library


# ------------------------------------------------------------------------------
# Netlist of one level
# ------------------------------------------------------------------------------

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
PORT = re.compile(r"^(input|output|inout)\b\s*(\[[^\]]*\])?\s*(.*)$", re.S)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.ports = {}
        self.instances = {}
        self.physical = 0
        self.blocks = {}


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise LeakageError(f"netlist {path} is missing")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise LeakageError(f"netlist {path} cannot be read: {error}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise LeakageError(f"netlist {path} holds {len(modules)} modules, expected one level")

    netlist = Netlist(modules[0])
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement:
            continue
        port = PORT.match(statement)
        if port:
            for name in port.group(3).split(","):
                netlist.ports[name.strip()] = (port.group(1), port.group(2) is not None)
            continue
        if slvt_share.DECLARATION.match(statement):
            if statement.startswith("assign"):
                raise LeakageError(f"netlist {path}: assign statements are not traced: {statement[:80]!r}")
            continue
        match = slvt_share.INSTANCE.match(statement)
        if not match:
            raise LeakageError(f"netlist {path}: unparsed statement {statement[:80]!r}")
        master, name = match.group(1), match.group(2).lstrip("\\")
        if slvt_share.PHYSICAL.match(master):
            netlist.physical += 1
            continue
        if not slvt_share.KIT_CELL.match(master):
            netlist.blocks[master] = netlist.blocks.get(master, 0) + 1
            continue
        connections = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(statement)}
        netlist.instances[name] = (master, connections)
    if not netlist.instances:
        raise LeakageError(f"netlist {path} holds no kit cells")
    return netlist


# A cell that passes its input on (a buffer, inverter or delay cell), or a
# clock gate entered at its clock pin, carries the clock on. Anything else
# ends the walk there.
def passes_clock(cell, pin):
    if cell.clock_gate:
        return pin == cell.gate_clock_pin
    if cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    function = cell.functions.get(cell.outputs[0], "").strip("()")
    return function in (cell.inputs[0], "!" + cell.inputs[0], "(!" + cell.inputs[0] + ")")


def clock_tree(netlist, library, clocks, path):
    loads = {}
    for name, (master, connections) in netlist.instances.items():
        cell = library.cells.get(master)
        if cell is None:
            continue
        for pin in cell.inputs:
            net = connections.get(pin)
            if net:
                loads.setdefault(net, []).append((name, pin))

    tree = set()
    seen = set()
    for clock in clocks:
        if netlist.ports.get(clock) != ("input", False):
            raise LeakageError(f"netlist {path} has no one-bit input port {clock}")
        nets = [clock]
        seen.add(clock)
        while nets:
            net = nets.pop()
            for name, pin in loads.get(net, []):
                master, connections = netlist.instances[name]
                cell = library.cells[master]
                if name in tree or not passes_clock(cell, pin):
                    continue
                tree.add(name)
                for output in cell.outputs:
                    driven = connections.get(output)
                    if driven and driven not in seen:
                        seen.add(driven)
                        nets.append(driven)
    if not tree:
        raise LeakageError(f"netlist {path}: no clock tree cell is driven from {', '.join(clocks)}")

    # A register clocked from outside the walk means the walk stopped early,
    # and its tree would be counted as logic. Spare registers have their
    # clock tied low.
    outside = sorted(name for name, (master, connections) in netlist.instances.items()
                     if master in library.cells and library.cells[master].sequential and not name.startswith("spare_")
                     and any(connections.get(pin) not in seen for pin in library.cells[master].clock_pins))
    if outside:
        raise LeakageError(f"netlist {path}: {len(outside)} registers are clocked from outside the walk from "
                           f"{', '.join(clocks)}, first {outside[0]}")
    return tree


def cell_group(name, cell, tree):
    if name.startswith("spare_"):
        return "spares"
    if name in tree or cell.clock_gate:
        return "clock"
    if cell.sequential:
        return "registers"
    if name.startswith(HOLD_NAMES) or cell.name.startswith("HB"):
        return "hold"
    return "logic"


# ------------------------------------------------------------------------------
# Sign-off figures of one level
# ------------------------------------------------------------------------------

def read_signoff_report(path, design):
    path = Path(path)
    if not path.is_file():
        raise LeakageError(f"sign-off report {path} is missing")
    try:
        report = json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise LeakageError(f"sign-off report {path} is not parsed: {error}") from None
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise LeakageError(f"sign-off report {path} has no figures section")
    # A run may carry a name of its own (kafue_perm-ring), so the design is
    # read from the report's top.
    if report.get("top") != design:
        raise LeakageError(f"sign-off report {path} is of {report.get('top')!r} (run {report.get('name')!r}), "
                           f"not {design}")
    figures = {}
    for key in ("placed_cells", "power_mw", "macro_power_mw", "leakage_power_mw"):
        value = report["figures"].get(key)
        if value is None:
            raise LeakageError(f"sign-off report {path} lacks the figure {key}")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise LeakageError(f"sign-off report {path}: {key} is {value!r}, not a number")
        figures[key] = float(value)
    for key in ("placed_cells", "power_mw"):
        if figures[key] <= 0:
            raise LeakageError(f"sign-off report {path}: {key} is {figures[key]:g}, not above zero")
    return figures


# The sign-off's power report at TT, one row an instance
def read_power_report(path):
    path = Path(path)
    if not path.is_file():
        raise LeakageError(f"sign-off power report {path} is missing")
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != POWER_HEADER:
                raise LeakageError(f"sign-off power report {path}: header {header} is not {POWER_HEADER}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                where = f"sign-off power report {path}, line {number}"
                if len(fields) != len(POWER_HEADER):
                    raise LeakageError(f"{where} is not parsed: {line.strip()[:80]!r}")
                try:
                    leakage = float(fields[4])
                except ValueError:
                    raise LeakageError(f"{where} is not parsed: {line.strip()[:80]!r}") from None
                if not math.isfinite(leakage) or leakage < 0:
                    raise LeakageError(f"{where}: leakage {fields[4]} is not a figure")
                rows[fields[0]] = (fields[1], leakage)
    except (OSError, UnicodeDecodeError) as error:
        raise LeakageError(f"sign-off power report {path} cannot be read: {error}") from None
    if not rows:
        raise LeakageError(f"sign-off power report {path} has no rows")
    return rows


def signoff_leakage(netlist, rows, path):
    total = 0.0
    for name, (master, _) in netlist.instances.items():
        row = rows.get(name)
        if row is None:
            raise LeakageError(f"sign-off power report {path} has no row for {name}")
        if row[0] != master:
            raise LeakageError(f"sign-off power report {path} gives {name} as {row[0]}, the netlist as {master}")
        total += row[1]
    return total


# ------------------------------------------------------------------------------
# Leakage of one level
# ------------------------------------------------------------------------------

def level_leakage(netlist, tree, library, path):
    totals = {"all": 0.0}
    counts = {}
    for name, (master, _) in netlist.instances.items():
        cell = library.cells.get(master)
        if cell is None:
            raise LeakageError(f"{library.corner}: cell {master} of {name} in {path} is in no Liberty file")
        if cell.leakage is None:
            raise LeakageError(f"{library.corner}: Liberty {cell.source} gives {master} no state-independent leakage")
        if cell.leakage <= 0 or not math.isfinite(cell.leakage):
            raise LeakageError(f"{library.corner}: Liberty {cell.source} gives {master} a leakage of "
                               f"{cell.leakage:g} W")
        threshold = slvt_share.KIT_CELL.match(master).group(2)
        group = cell_group(name, cell, tree)
        for key in ("all", threshold, group):
            totals[key] = totals.get(key, 0.0) + cell.leakage
            counts[key] = counts.get(key, 0) + 1
    return totals, counts


# ------------------------------------------------------------------------------
# Where a recovery would aim
# ------------------------------------------------------------------------------

def name_stem(name):
    stem = re.sub(r"[\d\[.].*$", "", name).rstrip("_")
    return f"{stem}*" if stem else "synthesis names"


# Leakage at one corner by level, name stem and class, each slice's counted
# eight times
def contributors(netlists, library):
    sums = {}
    for level, netlist in netlists.items():
        weight = SLICES if level == "slice" else 1
        for name, (master, _) in netlist.instances.items():
            key = (level, name_stem(name), CLASSES[slvt_share.KIT_CELL.match(master).group(2)])
            cells, leakage = sums.get(key, (0, 0.0))
            sums[key] = (cells + weight, leakage + weight * library.cells[master].leakage)
    return sorted(sums.items(), key=lambda item: -item[1][1])


# The block's leakage with every cell off the clock tree moved to the class
# of the same footprint that the move names, where the kit has it
def swapped(netlists, trees, library, moves):
    total, moved = 0.0, 0
    for level, netlist in netlists.items():
        weight = SLICES if level == "slice" else 1
        for name, (master, _) in netlist.instances.items():
            base, threshold = slvt_share.KIT_CELL.match(master).groups()
            target = f"{base}_ASAP7_75t_{moves.get(threshold, threshold)}"
            if name not in trees[level] and target != master and target in library.cells:
                total += weight * library.cells[target].leakage
                moved += weight
            else:
                total += weight * library.cells[master].leakage
    return total, moved


SWAPS = [("SLVT off the clock tree to LVT", {"SL": "L"}),
         ("SLVT and LVT off the clock tree to RVT", {"SL": "R", "L": "R"})]


def measure(arguments):
    faults = []
    corners = {}
    for corner, *paths in arguments.liberty:
        if corner in corners:
            raise LeakageError(f"corner {corner} is given twice")
        corners[corner] = paths
    missing = [corner for corner in REQUIRED_CORNERS if corner not in corners]
    if missing:
        raise LeakageError(f"no Liberty for corner {', '.join(missing)}")

    netlists, reports, power_rows = {}, {}, {}
    for level, design in LEVELS.items():
        for store, read, argument in ((netlists, read_netlist, "netlist"),
                                      (reports, lambda path: read_signoff_report(path, design), "report"),
                                      (power_rows, read_power_report, "power")):
            try:
                store[level] = read(getattr(arguments, f"{level}_{argument}"))
            except LeakageError as error:
                faults.append(str(error))
    libraries = {}
    for corner, paths in corners.items():
        try:
            libraries[corner] = read_corner(corner, paths)
            expected = SLOW_CORNER.get(corner)
            if expected and libraries[corner].conditions[1:] != expected:
                voltage, temperature = libraries[corner].conditions[1:]
                faults.append(f"the {corner} Liberty is at {voltage:g} V and {temperature:g} C, not at "
                              f"{expected[0]:g} V and {expected[1]:g} C")
        except LeakageError as error:
            faults.append(str(error))
    if faults:
        raise LeakageError("\n".join(faults))

    for level, design in LEVELS.items():
        path = getattr(arguments, f"{level}_netlist")
        netlist = netlists[level]
        if netlist.module != design:
            faults.append(f"netlist {path} is of {netlist.module}, not {design}")
        if len(netlist.instances) != reports[level]["placed_cells"]:
            faults.append(f"netlist {path} holds {len(netlist.instances)} cells and the sign-off report gives "
                          f"{reports[level]['placed_cells']:.0f}, so they are not of one layout")
    if netlists["top"].blocks != {LEVELS["slice"]: SLICES}:
        faults.append(f"netlist {arguments.top_netlist} holds the blocks {netlists['top'].blocks}, "
                      f"not {SLICES} {LEVELS['slice']}")
    if netlists["slice"].blocks:
        faults.append(f"netlist {arguments.slice_netlist} holds the blocks {netlists['slice'].blocks}")
    counted = reports["top"]["macro_power_mw"] / SLICES
    if not math.isclose(counted, reports["slice"]["power_mw"], rel_tol=1e-6):
        faults.append(f"the top's sign-off counts each slice at {counted:.3f} mW and the slice's report gives "
                      f"{reports['slice']['power_mw']:.3f} mW, so they are not of one slice run")
    if faults:
        raise LeakageError("\n".join(faults))

    # The clock tree is the same at every corner, so it is walked once.
    trees = {level: clock_tree(netlists[level], libraries["TT"], arguments.clocks,
                               getattr(arguments, f"{level}_netlist")) for level in LEVELS}
    results = {}
    for corner, library in libraries.items():
        for level in LEVELS:
            try:
                results[(level, corner)] = level_leakage(netlists[level], trees[level], library,
                                                         getattr(arguments, f"{level}_netlist"))
            except LeakageError as error:
                faults.append(str(error))
    if faults:
        raise LeakageError("\n".join(faults))
    for corner in libraries:
        (slice_totals, slice_counts), (top_totals, top_counts) = results[("slice", corner)], results[("top", corner)]
        totals = {key: top_totals.get(key, 0.0) + SLICES * slice_totals.get(key, 0.0)
                  for key in slice_totals.keys() | top_totals.keys()}
        counts = {key: top_counts.get(key, 0) + SLICES * slice_counts.get(key, 0)
                  for key in slice_counts.keys() | top_counts.keys()}
        results[("block", corner)] = (totals, counts)

    # Sign-off's leakage at TT in the workload's states
    signoff = {}
    for level in LEVELS:
        path = getattr(arguments, f"{level}_power")
        signoff[level] = signoff_leakage(netlists[level], power_rows[level], path)
        reported = reports[level]["leakage_power_mw"] * 1e-3
        if not math.isclose(signoff[level], reported, rel_tol=1e-4):
            faults.append(f"sign-off power report {path} sums to {signoff[level] * 1e3:.6f} mW of leakage and the "
                          f"sign-off report gives {reported * 1e3:.6f} mW")
    signoff["block"] = signoff["top"] + SLICES * signoff["slice"]
    if faults:
        raise LeakageError("\n".join(faults))

    workload = {"slice": reports["slice"]["power_mw"],
                "top": reports["top"]["power_mw"] - reports["top"]["macro_power_mw"],
                "block": reports["top"]["power_mw"]}
    aims = {"contributors": contributors(netlists, libraries["SS"]),
            "swaps": [(title, *swapped(netlists, trees, libraries["SS"], moves)) for title, moves in SWAPS]}
    return libraries, results, signoff, workload, aims


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def section(number, title):
    heading = f"{number} {title}"
    return [heading, "=" * len(heading), ""]


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def microwatts(watts):
    return f"{watts * 1e6:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


FIGURES_HEADER = ["level", "cells"]


def write_report(arguments, libraries, results, signoff, workload, aims):
    corners = [corner for corner in ("SS", "TT", "FF") if corner in libraries]
    corners += sorted(corner for corner in libraries if corner not in corners)
    levels = ["slice", "top", "block"]
    lines = [f".. Generated by checks/leakage.py (make {arguments.target}). Do not edit by hand.",
             f"   {arguments.label}", ""]

    lines += section(1, "Leakage by level")
    lines += paragraph("Leakage of every cell is the state average that the Liberty of the corner gives "
                       "(its leakage_power without a condition), summed over the routed netlist of each level. "
                       "The top counts its own cells only, and the block is the top's own cells and eight "
                       "slices. Taps and fillers are not counted.")
    header = FIGURES_HEADER + [f"{corner} (uW)" for corner in corners]
    rows = [[level, f"{results[(level, corners[0])][1]['all']:,}"]
            + [microwatts(results[(level, corner)][0]["all"]) for corner in corners] for level in levels]
    lines += simple_table(header, rows) + [""]
    conditions = ", ".join(f"{corner} at {libraries[corner].conditions[1]:g} V and "
                           f"{libraries[corner].conditions[2]:g} C" for corner in corners)
    lines += paragraph(f"The Liberty files give {conditions}.")

    ss_share = 100.0 * results[("block", "SS")][0]["all"] / (workload["block"] * 1e-3)
    verdict = "PASS" if ss_share <= arguments.limit else "FAIL"
    lines += section(2, "Share of workload power")
    lines += paragraph("Workload power is that of the sign-off power run at TT. The top's own is its power "
                       "less the slices' macro power.")
    rows = [[LEVEL_NAMES[level], f"{workload[level]:.3f}"]
            + [f"{100.0 * results[(level, corner)][0]['all'] / (workload[level] * 1e-3):.3f}%" for corner in corners]
            for level in levels]
    lines += simple_table(["level", "workload (mW)"] + [f"leakage at {corner}" for corner in corners], rows) + [""]
    lines += paragraph(f"The block leaks {microwatts(results[('block', 'SS')][0]['all'])} uW at SS, "
                       f"{ss_share:.3f}% of its workload power of {workload['block']:.3f} mW, against a limit "
                       f"of {arguments.limit:g}%.")
    if arguments.window:
        window = window_power(arguments.window)
        lines += paragraph(f"Share of the power-virus window's power, for information only: the block's "
                           f"{window['label']} window draws {window['mw']:.3f} mW at TT, of which the SS leakage "
                           f"is {100.0 * results[('block', 'SS')][0]['all'] / (window['mw'] * 1e-3):.3f}%. "
                           f"The limit stands on the workload power above.")

    lines += section(3, "Leakage by threshold class")
    lines += paragraph("Each class's share of the level's leakage, and of its cells in brackets.")
    rows = []
    for level in levels:
        for corner in corners:
            totals, counts = results[(level, corner)]
            rows.append([LEVEL_NAMES[level], corner]
                        + [f"{microwatts(totals.get(key, 0.0))} ({share(totals.get(key, 0.0), totals['all'])}, "
                           f"{share(counts.get(key, 0), counts['all'])})" for key in CLASSES])
    lines += simple_table(["level", "corner"] + [f"{name} uW (leakage, cells)" for name in CLASSES.values()],
                          rows) + [""]
    slvt = results[("block", "SS")]
    lines += paragraph(f"SLVT cells are {share(slvt[1].get('SL', 0), slvt[1]['all'])} of the block's cells and "
                       f"carry {share(slvt[0].get('SL', 0.0), slvt[0]['all'])} of its leakage at SS and "
                       f"{share(results[('block', 'TT')][0].get('SL', 0.0), results[('block', 'TT')][0]['all'])} "
                       f"at TT.")

    lines += section(4, "Leakage by cell group")
    lines += paragraph("The clock tree is every buffer, inverter, delay cell and clock gate that the walk from "
                       f"{', '.join(arguments.clocks)} passes through. Hold and delay cells are the other "
                       "instances named hold* or port_hold* and the other delay cells (HB*). Registers are the "
                       "other cells with a flip-flop or latch, spare cells the instances named spare_*, and "
                       "other logic is the rest.")
    rows = []
    for level in levels:
        for corner in corners:
            totals, counts = results[(level, corner)]
            rows.append([LEVEL_NAMES[level], corner]
                        + [f"{microwatts(totals.get(key, 0.0))} ({share(totals.get(key, 0.0), totals['all'])})"
                           for key in GROUPS])
    lines += simple_table(["level", "corner"] + [f"{GROUP_NAMES[key]} uW" for key in GROUPS], rows) + [""]
    rows = [[LEVEL_NAMES[level]] + [f"{results[(level, corners[0])][1].get(key, 0):,}" for key in GROUPS]
            for level in levels]
    lines += paragraph("The groups hold these cells.")
    lines += simple_table(["level"] + [GROUP_NAMES[key] for key in GROUPS], rows) + [""]

    lines += section(5, "Largest contributors at SS")
    lines += paragraph("Instances are gathered by the stem of their names and by class, and each slice's "
                       "are counted eight times. The ten largest are given below.")
    block = results[("block", "SS")][0]["all"]
    rows = [[LEVEL_NAMES[level], stem, threshold, f"{cells:,}", microwatts(leakage), share(leakage, block)]
            for (level, stem, threshold), (cells, leakage) in aims["contributors"][:10]]
    lines += simple_table(["level", "instances", "class", "cells", "SS (uW)", "of block"], rows) + [""]
    lines += paragraph("The swaps below keep each cell's footprint and change its class only. Their "
                       "timing is not checked here.")
    rows = [[title, f"{moved:,}", microwatts(total), f"{100.0 * total / (workload['block'] * 1e-3):.3f}%"]
            for title, total, moved in aims["swaps"]]
    rows.insert(0, ["none (as routed)", "0", microwatts(block),
                    f"{100.0 * block / (workload['block'] * 1e-3):.3f}%"])
    lines += simple_table(["block cells moved", "cells", "SS (uW)", "of workload"], rows) + [""]

    lines += section(6, "Sign-off leakage at TT")
    lines += paragraph("The sign-off power run at TT is given beside the state average for the same cells. "
                       "It weights each leakage state by the product of the duties of the pins in its "
                       "condition, as if a cell's output were independent of its inputs, so an inverter is "
                       "counted at half its state average and the sign-off figure is the lower one.")
    rows = [[LEVEL_NAMES[level], microwatts(results[(level, 'TT')][0]['all']), microwatts(signoff[level]),
             f"{100.0 * (results[(level, 'TT')][0]['all'] / signoff[level] - 1.0):+.1f}%"] for level in levels]
    lines += simple_table(["level", "state average (uW)", "sign-off (uW)", "difference"], rows) + [""]

    lines.append(f"leakage: {verdict}: block leakage at SS is {ss_share:.3f}% of workload power, "
                 f"limit {arguments.limit:g}%")
    return lines, verdict


# The figures table of a report, for the release table
def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise LeakageError(f"leakage report {path} is missing")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LeakageError(f"leakage report {path} cannot be read: {error}") from None
    header = next((index for index, line in enumerate(lines) if line.split()[:2] == FIGURES_HEADER), None)
    if header is None:
        raise LeakageError(f"leakage report {path} has no table of levels")
    corners = re.findall(r"(\w+) \(uW\)", lines[header])
    expected = FIGURES_HEADER + [word for corner in corners for word in (corner, "(uW)")]
    if not corners or lines[header].split() != expected:
        raise LeakageError(f"leakage report {path}: header {lines[header]!r} is not parsed")
    figures = {}
    for number, line in enumerate(lines[header + 2:], start=header + 3):
        if line.startswith("="):
            break
        fields = line.split()
        where = f"leakage report {path}, line {number}"
        if len(fields) != 2 + len(corners) or fields[0] not in ("slice", "top", "block"):
            raise LeakageError(f"{where} is not parsed: {line!r}")
        try:
            values = [float(field.replace(",", "")) for field in fields[1:]]
        except ValueError:
            raise LeakageError(f"{where} is not parsed: {line!r}") from None
        if not all(math.isfinite(value) and value > 0 for value in values):
            raise LeakageError(f"{where} gives a figure that is not above zero: {line!r}")
        figures[fields[0]] = {"cells": values[0]}
        figures[fields[0]].update({corner: value * 1e-6 for corner, value in zip(corners, values[1:])})
    missing = [level for level in ("slice", "top", "block") if level not in figures]
    if missing:
        raise LeakageError(f"leakage report {path} has no row for {', '.join(missing)}")
    return figures


def window_power(path):
    """The block's power in the power-virus window, from a virus-power summary."""
    try:
        summary = json.loads(Path(path).read_text())
        return {"label": summary["label"], "mw": float(summary["block_w"]["window"]) * 1e3}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise LeakageError(f"{path} gives no window power: {error}") from None


def main():
    parser = argparse.ArgumentParser(description="Leakage of each level and the block, by corner")
    parser.add_argument("--label", required=True)
    for level in LEVELS:
        parser.add_argument(f"--{level}-netlist", required=True)
        parser.add_argument(f"--{level}-report", required=True)
        parser.add_argument(f"--{level}-power", required=True)
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--window", default="", help="virus-power summary, for the share of the window's power")
    parser.add_argument("--target", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        out.unlink()
    try:
        if not arguments.label.strip():
            raise LeakageError("no label")
        lines, verdict = write_report(arguments, *measure(arguments))
    except LeakageError as error:
        for fault in str(error).splitlines():
            print(f"leakage: {fault}")
        print("leakage: FAIL (no report)")
        return 1

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
