#!/usr/bin/env python3
# ==============================================================================
# metal_eco.py
# Metal-only ECO of a routed level, on spare cells
# ==============================================================================

import argparse
import fnmatch
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

OUTPUTS = ("final.odb", "final.def", "final.v")

# Edits that would change a base layer, by verb
REFUSED = {
    "add": "adds a cell",
    "insert": "adds a cell",
    "place": "adds or moves a cell",
    "remove": "removes a cell",
    "delete": "removes a cell",
    "move": "moves a cell",
    "swap": "resizes a cell",
    "size": "resizes a cell",
    "resize": "resizes a cell",
}


class EcoError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.supplies = set()


def read_lef(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise EcoError(f"LEF {path} is missing")
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro.supplies.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# Header lines that a signal ECO leaves as they are. Via definitions may grow.
FIXED_LINES = ("DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")

COMPONENT = re.compile(r"^- (\S+) (\S+)\b.*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Layout:
    """What the checks compare of a DEF: cells, ports, connections, and a
    digest of each net's wiring and of every section that a signal ECO must
    leave alone."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = 1000
        self.rows = []
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.wiring = {}
        self.routed = {}
        self.fixed = hashlib.sha256()
        self.sections = {}
        if not Path(path).is_file():
            raise EcoError(f"DEF {path} is missing")
        self.read()
        self.names = {}
        for name in self.cells:
            self.names.setdefault(plain(name), []).append(name)
        self.net_names = {}
        for name in self.nets:
            self.net_names.setdefault(plain(name), []).append(name)

    def read(self):
        section = None
        statement = []
        with open(self.path) as source:
            for line in source:
                text = line.strip()
                if section is None:
                    words = text.split()
                    if not words:
                        continue
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                        section = words[0]
                        self.sections[section] = hashlib.sha256()
                        continue
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                    if words[0] in FIXED_LINES:
                        self.fixed.update(text.encode() + b"\n")
                    continue
                if text == f"END {section}":
                    section = None
                    continue
                self.sections[section].update(text.encode() + b"\n")
                if section == "SPECIALNETS":
                    continue
                statement.append(text)
                if text.endswith(";"):
                    self.statement(section, " ".join(statement))
                    statement = []
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.sections:
                raise EcoError(f"{self.path} has no {name} section")
        if self.design is None:
            raise EcoError(f"{self.path} names no design")

    def statement(self, section, text):
        if section == "COMPONENTS":
            match = COMPONENT.match(text)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.cells[name] = (master, int(x), int(y), orient, status)
            else:
                words = text.split()
                self.cells[words[1]] = (words[2], None, None, None, "UNPLACED")
        elif section == "PINS":
            words = text.split()
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
            self.ports[words[1]] = direction
        else:
            words = text.split(" ", 2)
            name = words[1]
            rest = words[2] if len(words) > 2 else ""
            head, _, tail = rest.partition("+")
            self.nets[name] = [(cell, pin) for cell, pin in CONNECTION.findall(head)]
            self.wiring[name] = hashlib.sha256(tail.encode()).hexdigest()
            self.routed[name] = re.search(r"\+ (ROUTED|FIXED|COVER) ", tail) is not None


# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------


class Edits:
    """The edit list read against the start layout. Every fault is collected,
    so that one run names them all."""

    def __init__(self, path, layout, macros, spares):
        self.path = path
        self.layout = layout
        self.macros = macros
        self.spares = spares
        self.level = None
        self.faults = []
        self.notes = []
        self.new_nets = []
        self.changes = []
        self.loads = []
        self.touched = set()
        self.members = {name: set(pins) for name, pins in layout.nets.items()}
        self.net_of = {}
        for name, pins in layout.nets.items():
            for pin in pins:
                self.net_of[pin] = name
        self.start_net_of = dict(self.net_of)
        self.read()

    def fault(self, number, text):
        self.faults.append(f"{self.path}:{number}: {text}")

    def is_spare(self, cell):
        return any(fnmatch.fnmatchcase(plain(cell), pattern) for pattern in self.spares)

    def is_tie(self, cell):
        return self.is_spare(cell) and self.layout.cells[cell][0].startswith("TIE")

    def cell(self, number, name):
        found = self.layout.names.get(plain(name), [])
        if len(found) != 1:
            self.fault(number, f"no cell {name}" if not found else f"cell {name} is ambiguous")
            return None
        return found[0]

    def net(self, number, name):
        if name.startswith("@"):
            return self.net_on_pin(number, name[1:])
        if name in self.new_nets:
            return name
        found = self.layout.net_names.get(plain(name), [])
        if len(found) != 1:
            self.fault(number, f"no net {name}" if not found else f"net {name} is ambiguous")
            return None
        return found[0]

    # A net named by a pin it reaches in the start layout, so that a list
    # rests on register and port names, which stay from build to build, and
    # not on the names that synthesis gives nets.
    def net_on_pin(self, number, text):
        if "/" not in text:
            ports = [port for port in self.layout.ports if plain(port) == plain(text)]
            if len(ports) != 1:
                self.fault(number, f"no port {text}")
                return None
            key = ("PIN", ports[0])
        else:
            found = self.pin(number, text)
            if found is None:
                return None
            key = found[:2]
        net = self.start_net_of.get(key)
        if net is None:
            self.fault(number, f"{text} is on no net in the start layout")
        return net

    def pin(self, number, text):
        if "/" not in text:
            self.fault(number, f"{text} is no CELL/PIN")
            return None
        cell_name, pin = text.rsplit("/", 1)
        cell = self.cell(number, cell_name)
        if cell is None:
            return None
        master = self.macros.get(self.layout.cells[cell][0])
        if master is None:
            self.fault(number, f"the LEF has no macro {self.layout.cells[cell][0]} for {cell_name}")
            return None
        if pin not in master.pins or pin in master.supplies:
            self.fault(number, f"{cell_name} ({master.name}) has no signal pin {pin}")
            return None
        return cell, pin, master.pins[pin]

    def driver_of(self, net):
        drivers = []
        for cell, pin in self.members.get(net, ()):
            if cell == "PIN":
                if self.layout.ports.get(pin) == "INPUT":
                    drivers.append((cell, pin))
            elif self.macros[self.layout.cells[cell][0]].pins.get(pin) == "OUTPUT":
                drivers.append((cell, pin))
        return drivers

    def move(self, pin, net):
        old = self.net_of.get(pin)
        if old is not None:
            self.members[old].discard(pin)
            self.touched.add(old)
        self.members[net].add(pin)
        self.net_of[pin] = net
        self.touched.add(net)
        self.changes.append((pin[0], pin[1], old, net))

    def read(self):
        if not Path(self.path).is_file():
            raise EcoError(f"edit list {self.path} is missing")
        count = 0
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                verb, args = words[0], words[1:]
                if verb == "level":
                    self.level = args[0] if len(args) == 1 else None
                    if self.level is None:
                        self.fault(number, "level takes one word, top or slice")
                    continue
                count += 1
                if verb in REFUSED:
                    self.fault(number, f"'{verb}' {REFUSED[verb]}, and a metal-only ECO keeps every cell")
                elif verb == "net":
                    self.new_net(number, args)
                elif verb == "connect":
                    self.connect(number, args)
                elif verb == "rewire":
                    self.rewire(number, args)
                else:
                    self.fault(number, f"unknown edit '{verb}'")
        if self.level is None:
            self.faults.append(f"{self.path}: no level line")
        if count == 0:
            self.faults.append(f"{self.path}: no edits")
        self.close()

    def new_net(self, number, args):
        if len(args) != 1:
            self.fault(number, "net takes one name")
            return
        name = args[0]
        if name in self.new_nets or self.layout.net_names.get(plain(name)):
            self.fault(number, f"net {name} exists")
            return
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            self.fault(number, f"new net {name} needs a plain name (letters, digits, _)")
            return
        self.new_nets.append(name)
        self.members[name] = set()
        self.touched.add(name)

    def connect(self, number, args):
        if len(args) != 2:
            self.fault(number, "connect takes CELL/PIN NET")
            return
        found = self.pin(number, args[0])
        net = self.net(number, args[1]) if found else None
        if net is None:
            return
        cell, pin, direction = found
        if not self.is_spare(cell):
            self.fault(number, f"{args[0]}: {plain(cell)} is not a spare, and only spares are wired in")
            return
        old = self.net_of.get((cell, pin))
        if direction == "INPUT":
            if old is not None and not self.tied(old):
                self.fault(number, f"{args[0]} is in use on net {plain(old)}, not on a tie")
                return
        elif direction == "OUTPUT":
            if old is not None:
                self.fault(number, f"{args[0]} already drives net {plain(old)}")
                return
        else:
            self.fault(number, f"{args[0]} is an {direction} pin")
            return
        self.move((cell, pin), net)

    def tied(self, net):
        drivers = [cell for cell, pin in self.driver_of(net)]
        return len(drivers) == 1 and drivers[0] != "PIN" and self.is_tie(drivers[0])

    def rewire(self, number, args):
        if len(args) != 3:
            self.fault(number, "rewire takes CELL/PIN FROM_NET TO_NET")
            return
        found = self.pin(number, args[0])
        source = self.net(number, args[1]) if found else None
        net = self.net(number, args[2]) if source else None
        if net is None:
            return
        cell, pin, direction = found
        if direction != "INPUT":
            self.fault(number, f"{args[0]} is no load ({direction}); only inputs are rewired")
            return

        # The list names the net that the load leaves, so that a list written
        # for another build, whose gates synthesis named anew, stops here.
        old = self.net_of.get((cell, pin))
        if old != source:
            where = f"on net {plain(old)}" if old else "open"
            self.fault(number, f"{args[0]} is {where}, not on net {plain(source)}")
            return
        if old == net:
            self.fault(number, f"{args[0]} is on net {plain(net)} already")
            return
        self.move((cell, pin), net)
        self.loads.append((number, cell, pin, net))

    def close(self):
        if self.faults:
            return
        for net in sorted(self.touched):
            drivers = self.driver_of(net)
            loads = [pin for pin in self.members[net] if pin not in drivers]
            if len(drivers) != 1:
                names = ", ".join(f"{plain(cell)}/{pin}" for cell, pin in drivers) or "nothing"
                self.faults.append(f"{self.path}: net {plain(net)} would be driven by {names}")
                continue
            if not loads and not self.tied(net):
                self.notes.append(f"net {plain(net)} is left without a load")
            cell, output = drivers[0]
            inputs = [pin for other, pin in self.members[net] if other == cell and pin != output]
            if inputs:
                self.faults.append(f"{self.path}: {plain(cell)} would drive its own input {inputs[0]}")
        for number, cell, pin, net in self.loads:
            drivers = self.driver_of(net)
            if drivers and (drivers[0][0] == "PIN" or not self.is_spare(drivers[0][0])):
                self.fault(number, f"{plain(cell)}/{pin} would move onto net {plain(net)}, "
                                   f"which no spare drives")


# ------------------------------------------------------------------------------
# Tcl of the edits
# ------------------------------------------------------------------------------


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise EcoError(f"name {text} cannot be written to Tcl")
    return "{" + text + "}"


def write_tcl(edits, path, source):
    lines = [f"# Edits of {source}, read against the start DEF", ""]
    lines.append("set eco_nets {" + " ".join(tcl_word(net) for net in edits.new_nets) + "}")
    lines.append("")
    lines.append("# cell pin net_before net_after")
    lines.append("set eco_changes {")
    for cell, pin, old, new in edits.changes:
        lines.append(f"    {{{tcl_word(cell)} {tcl_word(pin)} {tcl_word(old or '')} {tcl_word(new)}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_touched {")
    for net in sorted(edits.touched):
        lines.append(f"    {tcl_word(net)}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_loads {" + " ".join(tcl_word(f"{cell}/{pin}") for _, cell, pin, _ in edits.loads) + "}")
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Checks of the result
# ------------------------------------------------------------------------------


def row_gaps(layout, macros):
    """Stretches of each row where neither a cell nor a block stands."""
    unit = layout.units
    pitch = layout.rows[1][1] - layout.rows[0][1] if len(layout.rows) > 1 else round(0.27 * unit)
    spans = {}
    blocks = []
    for master, x, y, orient, status in layout.cells.values():
        if x is None:
            continue
        macro = macros.get(master)
        if macro is None:
            raise EcoError(f"the LEF has no macro {master}")
        width, height = round(macro.width * unit), round(macro.height * unit)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if height <= pitch:
            spans.setdefault(y, []).append((x, x + width))
        else:
            blocks.append((x, y, x + width, y + height))
    gaps = []
    for x0, y, count, step in layout.rows:
        covered = spans.get(y, []) + [(bx0, bx1) for bx0, by0, bx1, by1 in blocks if by0 < y + pitch and by1 > y]
        reach, end = x0, x0 + count * step
        for start, stop in sorted(covered):
            if start > reach and reach < end:
                gaps.append((y, reach, min(start, end)))
            reach = max(reach, stop)
        if reach < end:
            gaps.append((y, reach, end))
    return gaps


def count_markers(path):
    if not Path(path).is_file():
        raise EcoError(f"router report {path} is missing")
    text = Path(path).read_text()
    count = sum(1 for line in text.splitlines() if line.startswith("violation type:"))
    if text.strip() and count == 0:
        raise EcoError(f"router report {path} holds no marker that this stage can read")
    return count


def check_result(edits, start, final, macros, reports):
    faults = []
    lines = []

    if final.design != start.design:
        faults.append(f"design {final.design}, not {start.design}")
    if final.fixed.digest() != start.fixed.digest():
        faults.append("die, rows or tracks differ from the start")
    for section in ("PINS", "SPECIALNETS"):
        if final.sections[section].digest() != start.sections[section].digest():
            faults.append(f"section {section} differs from the start")

    # Base layers: every cell, fill included, with its master, place and orientation
    added = sorted(set(final.cells) - set(start.cells))
    removed = sorted(set(start.cells) - set(final.cells))
    changed = sorted(name for name in set(start.cells) & set(final.cells)
                     if start.cells[name][:4] != final.cells[name][:4])
    resized = [name for name in changed if start.cells[name][0] != final.cells[name][0]]
    moved = [name for name in changed if start.cells[name][1:4] != final.cells[name][1:4]]
    for kind, names in (("added", added), ("removed", removed), ("moved, resized or turned", changed)):
        if names:
            faults.append(f"{len(names)} cells {kind}: {' '.join(plain(name) for name in names[:8])}")

    # Connections: the start's, with the edits and nothing else
    expected = {name: set(pins) for name, pins in edits.members.items()}
    found = {name: set(pins) for name, pins in final.nets.items()}
    for name in sorted(set(expected) | set(found)):
        want, have = expected.get(name, set()), found.get(name, set())
        if not want and not have:
            continue
        if want != have:
            extra = " ".join(f"{plain(c)}/{p}" for c, p in sorted(have - want)[:4])
            missing = " ".join(f"{plain(c)}/{p}" for c, p in sorted(want - have)[:4])
            faults.append(f"net {plain(name)}: pins not asked for [{extra}], pins missing [{missing}]")

    # Wiring: the touched nets must be routed anew; others are counted
    rerouted = sorted(name for name in final.nets
                      if name not in start.wiring or final.wiring[name] != start.wiring[name])
    untouched = [name for name in rerouted if name not in edits.touched]
    for name in sorted(edits.touched):
        if len(expected.get(name, ())) > 1 and not final.routed.get(name):
            faults.append(f"touched net {plain(name)} has no routing")

    gaps = row_gaps(final, macros)
    if gaps:
        y, x0, x1 = gaps[0]
        faults.append(f"{len(gaps)} gaps in the rows, the first at y {y / final.units:.3f} um, "
                      f"x {x0 / final.units:.3f} to {x1 / final.units:.3f} um")

    markers = {name: count_markers(Path(reports) / name) for name in ("route_drc.rpt", "drc.rpt")}
    for name, count in markers.items():
        if count:
            faults.append(f"{count} router markers in {name}")

    lines.append(f"cells_added     {len(added)}")
    lines.append(f"cells_removed   {len(removed)}")
    lines.append(f"cells_resized   {len(resized)}")
    lines.append(f"cells_moved     {len(moved)}")
    lines.append(f"nets_touched    {len(edits.touched)}")
    lines.append(f"nets_rerouted   {len(rerouted)}")
    lines.append(f"untouched_rerouted {len(untouched)}")
    lines.append(f"row_gaps        {len(gaps)}")
    for name, count in markers.items():
        lines.append(f"markers {name:15s} {count}")
    lines.append("")
    lines.append("Touched nets")
    lines += [f"  {plain(name)}" for name in sorted(edits.touched)]
    if untouched:
        lines.append("")
        lines.append("Untouched nets whose wiring changed")
        lines += [f"  {plain(name)}" for name in untouched]
    return faults, lines


# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------


def load_inputs(args):
    macros = read_lef(args.lef)
    start = Layout(args.start_def)
    if start.design != args.design:
        raise EcoError(f"{args.start_def} holds {start.design}, not {args.design}")
    missing = sorted({master for master, *_ in start.cells.values() if master not in macros})
    if missing:
        raise EcoError(f"the LEF lacks {len(missing)} masters of the start, such as {missing[0]}")
    edits = Edits(args.edits, start, macros, args.spares)
    if edits.level is not None and edits.level != args.level:
        edits.faults.append(f"{args.edits}: level {edits.level}, but the stage runs on the {args.level}")
    return macros, start, edits


def refuse(edits):
    for fault in edits.faults:
        print(f"metal_eco: refused: {fault}", file=sys.stderr)
    raise EcoError(f"{len(edits.faults)} faults in {edits.path}; nothing was run")


def command_check(args):
    _, _, edits = load_inputs(args)
    if edits.faults:
        refuse(edits)
    for note in edits.notes:
        print(f"metal_eco: note: {note}")
    print(f"metal_eco: {edits.path}: {len(edits.changes)} pin changes on {len(edits.touched)} nets, accepted")


def guard_outputs(args, out):
    inputs = {Path(path).resolve() for path in (args.start_def, args.start_db)}
    if out.resolve() == Path(args.start_def).resolve().parent:
        raise EcoError(f"{out} holds the start layout; the ECO writes a folder of its own")
    for name in OUTPUTS:
        if (out / name).resolve() in inputs:
            raise EcoError(f"{out / name} is an input of the ECO")


def verify(args, edits, start, macros, result, reports, out, report):
    final = Layout(result)
    faults, lines = check_result(edits, start, final, macros, reports)
    header = [f"start  {args.start_def}", f"edits  {args.edits}", f"result {out}", ""]
    verdict = ["", "FAIL" if faults else "PASS"] + [f"  {fault}" for fault in faults]
    report = Path(report)
    report.write_text("\n".join(header + lines + verdict) + "\n")

    # The untouched nets that the router rewired, one a line, for the timing
    # of their paths
    rewired = lines[lines.index("Untouched nets whose wiring changed") + 1:] \
        if "Untouched nets whose wiring changed" in lines else []
    report.with_name("untouched_nets.txt").write_text("".join(f"{name.strip()}\n" for name in rewired))
    print("\n".join(lines[:9]))
    if faults:
        for fault in faults:
            print(f"metal_eco: check: {fault}", file=sys.stderr)
        raise EcoError(f"{result} breaks {len(faults)} checks ({report})")


def command_verify(args):
    macros, start, edits = load_inputs(args)
    if edits.faults:
        refuse(edits)
    report = args.report or Path(args.result).with_suffix(".check.txt")
    verify(args, edits, start, macros, args.result, args.reports, args.result, report)
    print(f"metal_eco: {args.result} holds the edits and nothing else, on the start's base layers")


def command_run(args):
    out = Path(args.out)
    guard_outputs(args, out)
    macros, start, edits = load_inputs(args)
    if edits.faults:
        refuse(edits)
    for note in edits.notes:
        print(f"metal_eco: note: {note}")

    work = out / "work"
    reports = out / "reports"
    for folder in (work, reports, out / "logs"):
        folder.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        for folder in (out, work):
            if (folder / name).exists():
                (folder / name).unlink()
    edits_tcl = work / "edits.tcl"
    write_tcl(edits, edits_tcl, args.edits)

    env = dict(os.environ)
    env.update(ECO_STEP="route", ECO_SETTINGS=args.settings, ECO_START_DB=args.start_db,
               ECO_EDITS_TCL=str(edits_tcl), ECO_WORK=str(work), ECO_REPORTS=str(reports))
    log = out / "logs" / "route.log"
    command = shlex.split(args.router) + [args.tcl]
    print(f"metal_eco: {len(edits.changes)} pin changes on {len(edits.touched)} nets; routing ({log})")
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-5:]
        raise EcoError(f"the router stopped with {result.returncode}:\n  " + "\n  ".join(tail))
    for name in OUTPUTS:
        if not (work / name).is_file():
            raise EcoError(f"the router wrote no {work / name}")

    # The result stays in the work folder until it has passed.
    verify(args, edits, start, macros, work / "final.def", reports, out / "final.def", reports / "eco_check.txt")
    for name in OUTPUTS:
        shutil.move(str(work / name), str(out / name))
    print(f"metal_eco: wrote {out}/final.odb, final.def and final.v; base layers unchanged")


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO of a routed level on its spare cells")
    parser.add_argument("command", choices=["check", "run", "verify"])
    parser.add_argument("--level", required=True, choices=["top", "slice"])
    parser.add_argument("--design", required=True, help="the level's design name")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--start-db", help="the routed database that the DEF was written from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", action="append", default=None, help="name pattern of the spare cells")
    parser.add_argument("--settings", help="the level's settings.tcl")
    parser.add_argument("--tcl", help="Tcl part of the stage")
    parser.add_argument("--router", help="command that runs the Tcl part")
    parser.add_argument("--out")
    parser.add_argument("--result", help="a result DEF to check again")
    parser.add_argument("--reports", help="the router's reports of that result")
    parser.add_argument("--report", help="where verify writes its findings")
    args = parser.parse_args()
    args.spares = args.spares or ["spare_*"]
    try:
        if args.command == "check":
            command_check(args)
        elif args.command == "verify":
            if not args.result or not args.reports:
                raise EcoError("verify needs --result and --reports")
            command_verify(args)
        else:
            for option in ("start_db", "settings", "tcl", "router", "out"):
                if not getattr(args, option):
                    raise EcoError(f"run needs --{option.replace('_', '-')}")
            command_run(args)
    except EcoError as error:
        sys.exit(f"metal_eco: {error}")


if __name__ == "__main__":
    main()
