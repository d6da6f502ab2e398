#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py
# Spare cells of one level, their reach and list
# ==============================================================================

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

import slvt_share

# Kinds of spare gate in the order of the report, with the cell of each
KINDS = {
    "inv":   "INVx2",
    "buf":   "BUFx2",
    "nand2": "NAND2x1",
    "nor2":  "NOR2x1",
    "and2":  "AND2x2",
    "or2":   "OR2x2",
    "ao21":  "AO21x1",
    "oa21":  "OA21x2",
    "xor2":  "XOR2x1",
    "ao22":  "AO22x1",
    "sdfh":  "SDFHx1",
}
TIE_CELL = "TIELOx1"

SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_tie_c(\d+)_(\d+)$")
VARIANT = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# Flops and latches of the kit; clock gates (ICG) are not registers.
REGISTER = re.compile(r"^(SDF[HL]|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")

RING_REGISTERS = [f"u_ring_node.out_data[{bit}]" for bit in range(8)] + ["u_ring_node.out_valid"]
RING_FUNCTIONS = 8

ROTATED = {"E", "W", "FE", "FW"}


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cells of the kit
# ------------------------------------------------------------------------------

# Size and signal pins of each macro, in um
def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise ParseError(f"LEF {path} cannot be read: {error}") from None
        found = 0
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"size": None, "inputs": [], "outputs": []}
                macros[words[1]] = macro
                found += 1
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise ParseError(f"LEF {path}: unparsed line {line.strip()!r}") from None
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION" and len(words) >= 2:
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) >= 2:
                pin["use"] = words[1]
            elif pin is not None and words == ["END", pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        macro["inputs"].append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        macro["outputs"].append(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] in macros:
                macro = None
        if found == 0:
            raise ParseError(f"LEF {path} holds no MACRO")
    return macros


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def placement(words, where):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                return word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (IndexError, ValueError):
                raise ParseError(f"{where}: unparsed placement {' '.join(words)!r}") from None
        if word == "UNPLACED":
            return word, None, None, None
    return None, None, None, None


# Components with their placement, and the connections of every net that
# touches a spare. The whole file is read, so that a cut DEF fails.
def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"DEF {path} cannot be read: {error}") from None

    design = units = None
    declared = {}
    components = []
    nets = {}
    listed_nets = 0
    section = None
    statement = None
    net = None
    ended = False

    with handle:
        for line_number, line in enumerate(handle, start=1):
            where = f"{path}, line {line_number}"
            stripped = line.strip()
            if not stripped:
                continue

            if section == "COMPONENTS":
                if stripped == "END COMPONENTS":
                    if statement is not None:
                        raise ParseError(f"{where}: component {statement[1]} does not end")
                    section = None
                    continue
                words = stripped.split()
                if words[0] == "-":
                    if statement is not None:
                        raise ParseError(f"{where}: component {statement[1]} does not end")
                    statement = words
                elif statement is None:
                    raise ParseError(f"{where}: unparsed line {stripped[:80]!r}")
                else:
                    statement += words
                if statement[-1] == ";":
                    if len(statement) < 4:
                        raise ParseError(f"{where}: unparsed component {' '.join(statement)!r}")
                    status, x, y, orient = placement(statement, where)
                    components.append({"name": statement[1], "master": statement[2], "status": status,
                                       "x": x, "y": y, "orient": orient})
                    statement = None
                continue

            if section == "NETS":
                if stripped == "END NETS":
                    section = None
                    continue
                # Only the connections are read, up to the first + or ;.
                first = stripped[0]
                if first == "-":
                    words = stripped.split()
                    if len(words) < 2:
                        raise ParseError(f"{where}: unparsed net {stripped[:80]!r}")
                    net = [words[1], []]
                    listed_nets += 1
                    words = words[2:]
                elif first == "(" and net is not None:
                    words = stripped.split()
                else:
                    words = None
                if words is not None:
                    index = 0
                    while index < len(words) and words[index] not in ("+", ";"):
                        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                            raise ParseError(f"{where}: unparsed connection in net {net[0]}")
                        net[1].append((words[index + 1], words[index + 2]))
                        index += 4
                    if index < len(words):
                        if any(instance.startswith("spare_") for instance, _ in net[1]):
                            nets[net[0]] = net[1]
                        net = None
                if stripped.endswith(";") and net is not None:
                    raise ParseError(f"{where}: net {net[0]} ends inside its connections")
                continue

            words = stripped.split()
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                if len(words) < 2 or not words[1].isdigit():
                    raise ParseError(f"{where}: unparsed line {stripped[:80]!r}")
                if words[0] in declared:
                    raise ParseError(f"{where}: a second {words[0]} section")
                declared[words[0]] = int(words[1])
                section = words[0]
            elif words == ["END", "DESIGN"]:
                ended = True

    if section is not None:
        raise ParseError(f"DEF {path} ends inside its {section} section, so it is cut short")
    if not ended:
        raise ParseError(f"DEF {path} has no END DESIGN line, so it is cut short")
    if design is None:
        raise ParseError(f"DEF {path} has no DESIGN line")
    if not units:
        raise ParseError(f"DEF {path} has no UNITS DISTANCE MICRONS line")
    if "COMPONENTS" not in declared:
        raise ParseError(f"DEF {path} has no COMPONENTS section")
    if declared["COMPONENTS"] != len(components):
        raise ParseError(f"DEF {path} declares {declared['COMPONENTS']} components and lists {len(components)}")
    if "NETS" not in declared:
        raise ParseError(f"DEF {path} has no NETS section")
    if declared["NETS"] != listed_nets:
        raise ParseError(f"DEF {path} declares {declared['NETS']} nets and lists {listed_nets}")
    return design, units, components, nets


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Spare gates and ties by their names, each checked against the cell of its kind
def classify(components, faults):
    gates = {kind: [] for kind in KINDS}
    ties = []
    for component in components:
        name, master = component["name"], component["master"]
        if not name.startswith("spare_"):
            continue
        variant = VARIANT.match(master)
        tie = TIE.match(name)
        gate = SPARE.match(name)
        if tie:
            component["cluster"], component["kind"] = int(tie.group(1)), "tie"
            expected = TIE_CELL
        elif gate and gate.group(2) in KINDS:
            component["cluster"], component["kind"] = int(gate.group(1)), gate.group(2)
            expected = KINDS[gate.group(2)]
        else:
            faults.append(f"spare {name} is of no known kind ({', '.join(KINDS)} or tie)")
            continue
        if not variant or variant.group(1) != expected:
            faults.append(f"spare {name} is a {master}, not a {expected} of the kit")
            continue
        (ties if tie else gates[component["kind"]]).append(component)
    return gates, ties


# Cluster numbers as runs, such as c00 to c15, c17
def cluster_runs(numbers):
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(f"c{low:02d}" if low == high else f"c{low:02d} to c{high:02d}" for low, high in runs)


def spare_order(component):
    kinds = list(KINDS) + ["tie"]
    number = int(component["name"].rsplit("_", 1)[1])
    return component["cluster"], kinds.index(component["kind"]), number


# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

def centre(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def nearest_rank(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# Each register's distance to the nearest spare of each kind, by Manhattan
# distance between cell centres
def reach(registers, gates):
    table = {}
    for kind, spares in gates.items():
        points = [spare["centre"] for spare in spares]
        distances = []
        for register in registers:
            x, y = register["centre"]
            distances.append((min(abs(x - px) + abs(y - py) for px, py in points), register["name"]))
        table[kind] = distances
    return table


# ------------------------------------------------------------------------------
# Ring node
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def ring_registers(components, faults):
    found = []
    for wanted in RING_REGISTERS:
        matches = [component for component in components
                   if plain(component["name"]) == wanted or plain(component["name"]).startswith(wanted + "$")]
        if len(matches) != 1:
            faults.append(f"ring node: {len(matches)} registers named {wanted}, expected one")
        else:
            found.append(matches[0])
    return found


# The eight AND functions nearest the node, each a spare and2 or a spare
# nand2 with a spare inv. A pair counts at the farther of its two cells, and
# pairing the n-th nearest nand2 with the n-th nearest inv gives the nearest
# pairs.
def ring_functions(node, gates):
    def by_distance(kind):
        return sorted((abs(spare["centre"][0] - node[0]) + abs(spare["centre"][1] - node[1]), spare["name"])
                      for spare in gates[kind])

    singles = [(distance, [name]) for distance, name in by_distance("and2")]
    pairs = [(max(nand[0], inverter[0]), [nand[1], inverter[1]])
             for nand, inverter in zip(by_distance("nand2"), by_distance("inv"))]
    return sorted(singles + pairs)[:RING_FUNCTIONS]


# The ring byte change of release 1.3 made again on this base: the eight
# functions are taken, as the metal-only stage would wire them in, and every
# kind's reach is measured without them.
def ring_change(functions, registers, gates, base_reach, limit, faults):
    taken = {name for _, names in functions for name in names}
    clusters = sorted({int(SPARE.match(name).group(1)) for name in taken})
    left = {kind: [spare for spare in spares if spare["name"] not in taken] for kind, spares in gates.items()}
    lines = ["", f"Ring change computed on this base: the {RING_FUNCTIONS} functions above taken "
                 f"({len(taken)} cells, cluster{'' if len(clusters) == 1 else 's'} "
                 f"{', '.join(f'c{cluster:02d}' for cluster in clusters)})", ""]
    emptied = [kind for kind in KINDS if not left[kind]]
    for kind in emptied:
        faults.append(f"after the ring change no spare of kind {kind} is left")
    after = reach(registers, {kind: spares for kind, spares in left.items() if spares})
    rows = []
    for kind, distances in after.items():
        worst = max(distances)
        before = max(base_reach[kind])[0]
        rows.append([kind, sum(1 for spare in gates[kind] if spare["name"] in taken), f"{before:.2f}",
                     f"{worst[0]:.2f}", f"{worst[0] - before:+.2f}", plain(worst[1])])
        if worst[0] > limit:
            faults.append(f"after the ring change, reach of {kind} is {worst[0]:.2f} um, over the limit of "
                          f"{limit:g} um (from {plain(worst[1])})")
    lines += table(["kind", "taken", "before", "after", "change", "farthest register"], rows, right={1, 2, 3, 4})
    lines.append(f"\nLimit: {limit:g} um for every kind, after the change as before it")
    return lines


# A change of release 2.0's rule: the AND functions nearest the target, each
# an and2 or a nand2 with an inv of the same cluster, leaving at least one
# spare of each of those kinds in every cluster (Kafue-PERM specification,
# section 18.3).
def kept_functions(target, gates):
    def distance(spare):
        return abs(spare["centre"][0] - target[0]) + abs(spare["centre"][1] - target[1])

    by_cluster = {}
    for kind in ("and2", "nand2", "inv"):
        for spare in gates[kind]:
            by_cluster.setdefault(spare["cluster"], {}).setdefault(kind, []).append(spare)
    candidates = []
    for cluster, kinds in by_cluster.items():
        ordered = {kind: sorted(kinds.get(kind, []), key=distance) for kind in ("and2", "nand2", "inv")}
        for spare in ordered["and2"][:max(0, len(ordered["and2"]) - 1)]:
            candidates.append((distance(spare), [spare["name"]]))
        usable = min(len(ordered["nand2"]) - 1, len(ordered["inv"]) - 1)
        for nand, inverter in zip(ordered["nand2"][:max(0, usable)], ordered["inv"][:max(0, usable)]):
            candidates.append((max(distance(nand), distance(inverter)), [nand["name"], inverter["name"]]))
    return sorted(candidates)[:RING_FUNCTIONS]


# The worst byte-wide change at the port registers: for each port register,
# the eight of its class nearest it are changed by the rule above, and the
# group whose eighth function lies farthest is made on the spares and judged.
def port_change(registers, pattern, gates, base_reach, limit, faults):
    ports = [register for register in registers if pattern.search(plain(register["name"]))]
    lines = ["", f"Port register change computed on this base, by the rule that keeps a spare of every kind "
                 f"in every cluster ({len(ports)} port registers)", ""]
    if len(ports) < RING_FUNCTIONS:
        faults.append(f"port change: {len(ports)} port registers match {pattern.pattern}, "
                      f"{RING_FUNCTIONS} needed")
        return lines
    worst = None
    for register in ports:
        x, y = register["centre"]
        group = sorted(ports, key=lambda other: abs(other["centre"][0] - x) + abs(other["centre"][1] - y))
        group = group[:RING_FUNCTIONS]
        centre = (sum(item["centre"][0] for item in group) / len(group),
                  sum(item["centre"][1] for item in group) / len(group))
        functions = kept_functions(centre, gates)
        if len(functions) < RING_FUNCTIONS:
            faults.append(f"port change at {plain(register['name'])}: only {len(functions)} AND functions "
                          f"can be taken by the rule")
            return lines
        farthest = max(max(abs(gate["centre"][0] - item["centre"][0]) + abs(gate["centre"][1] - item["centre"][1])
                           for item in group)
                       for name in {name for _, names in functions for name in names}
                       for gate in [spare for spares in gates.values() for spare in spares if spare["name"] == name])
        if worst is None or farthest > worst[0]:
            worst = (farthest, group, centre, functions)
    farthest, group, centre, functions = worst
    taken = {name for _, names in functions for name in names}
    clusters = sorted({int(SPARE.match(name).group(1)) for name in taken})
    lines.append(f"Worst group: {', '.join(plain(item['name']) for item in group[:3])} and {len(group) - 3} more, "
                 f"centroid ({centre[0]:.2f}, {centre[1]:.2f}) um")
    lines.append(f"Functions taken: {len(taken)} cells from cluster{'' if len(clusters) == 1 else 's'} "
                 f"{', '.join(f'c{cluster:02d}' for cluster in clusters)}; farthest cell {farthest:.2f} um "
                 f"from a register of the group")
    left = {kind: [spare for spare in spares if spare["name"] not in taken] for kind, spares in gates.items()}
    for kind in KINDS:
        if not left[kind]:
            faults.append(f"after the port change no spare of kind {kind} is left")
    after = reach(registers, {kind: spares for kind, spares in left.items() if spares})
    rows = []
    for kind, distances in after.items():
        high = max(distances)
        before = max(base_reach[kind])[0]
        rows.append([kind, sum(1 for spare in gates[kind] if spare["name"] in taken), f"{before:.2f}",
                     f"{high[0]:.2f}", f"{high[0] - before:+.2f}", plain(high[1])])
        if high[0] > limit:
            faults.append(f"after the port change, reach of {kind} is {high[0]:.2f} um, over the limit of "
                          f"{limit:g} um (from {plain(high[1])})")
    lines += [""] + table(["kind", "taken", "before", "after", "change", "farthest register"], rows,
                          right={1, 2, 3, 4})
    return lines


# ------------------------------------------------------------------------------
# Tie-offs
# ------------------------------------------------------------------------------

# Every spare input on a net that a spare tie drives, every output open, and
# every tie net holding spare inputs alone
def tie_faults(gates, ties, nets, macros, names):
    spares = {spare["name"]: spare for spares in gates.values() for spare in spares}
    tie_names = {tie["name"] for tie in ties}
    pin_nets = {}
    faults = []
    for net, connections in nets.items():
        drivers = [instance for instance, pin in connections if instance in tie_names and pin == "L"]
        for instance, pin in connections:
            pin_nets.setdefault((instance, pin), []).append(net)
        if drivers:
            others = [f"{instance}/{pin}" for instance, pin in connections if instance in names
                      and instance not in spares and not (instance in tie_names and pin == "L")]
            if len(drivers) > 1:
                faults.append(f"net {net} is driven by {len(drivers)} ties")
            if others:
                faults.append(f"tie net {net} reaches {', '.join(others[:3])}, which is not a spare input")

    inputs = 0
    for name, spare in spares.items():
        cell = macros[spare["master"]]
        for pin in cell["inputs"]:
            inputs += 1
            on = pin_nets.get((name, pin), [])
            if len(on) != 1:
                faults.append(f"spare input {name}/{pin} is on {len(on)} nets, expected one tie net")
            elif not any(instance in tie_names and tied_pin == "L" for instance, tied_pin in nets[on[0]]):
                faults.append(f"spare input {name}/{pin} is on net {on[0]}, which no spare tie drives")
        for pin in cell["outputs"]:
            for net in pin_nets.get((name, pin), []):
                if len(nets[net]) > 1:
                    faults.append(f"spare output {name}/{pin} drives net {net}")
    return inputs, faults


# ------------------------------------------------------------------------------
# Spares used by an ECO
# ------------------------------------------------------------------------------

# The spares that an ECO's edit list wires in, from its connect lines
def read_used(paths):
    used = set()
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise ParseError(f"edit list {path} cannot be read: {error}") from None
        for line in lines:
            words = line.split("#", 1)[0].split()
            if words and words[0] == "connect":
                if len(words) != 3 or "/" not in words[1]:
                    raise ParseError(f"edit list {path}: unparsed line {line.strip()!r}")
                used.add(plain(words[1].rsplit("/", 1)[0]))
    if paths and not used:
        raise ParseError(f"edit lists {' '.join(paths)} wire in no spare")
    return used


# Every input of a used spare off the ties, and its output driving a load
def used_faults(names, components, nets, macros, ties):
    by_name = {plain(component["name"]): component for component in components}
    tie_names = {tie["name"] for tie in ties}
    pin_nets = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_nets.setdefault((plain(instance), pin), []).append(net)
    faults = []
    for name in sorted(names):
        component = by_name.get(name)
        if component is None or not name.startswith("spare_"):
            faults.append(f"used spare {name} is not a spare of the layout")
            continue
        cell = macros[component["master"]]
        for pin in cell["inputs"]:
            on = pin_nets.get((name, pin), [])
            if len(on) != 1:
                faults.append(f"used spare input {name}/{pin} is on {len(on)} nets")
            elif any(instance in tie_names for instance, _ in nets[on[0]]):
                faults.append(f"used spare input {name}/{pin} is still on a tie net")
        for pin in cell["outputs"]:
            on = pin_nets.get((name, pin), [])
            if len(on) != 1 or len(nets[on[0]]) < 2:
                faults.append(f"used spare output {name}/{pin} drives no load")
    return faults


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(header, rows, right):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        cells = [str(text).rjust(width) if column in right else str(text).ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def summarize(faults, limit=12):
    lines = faults[:limit]
    if len(faults) > limit:
        lines.append(f"... and {len(faults) - limit} more of these")
    return lines


def check(arguments):
    lines = []
    faults = []

    def finish():
        lines.append("")
        if faults:
            lines.append("Faults")
            lines.extend(f"  {fault}" for fault in faults)
            lines.append("")
            lines.append(f"check-spare-reach: FAIL ({len(faults)} fault{'' if len(faults) == 1 else 's'})")
        else:
            lines.append("check-spare-reach: PASS")
        text = "\n".join(lines) + "\n"
        print(text, end="")
        return 1 if faults else 0

    lines.append(f"Spare reach of {arguments.defn}")
    try:
        macros = read_lefs(arguments.lef)
        design, units, components, nets = read_def(arguments.defn)
    except ParseError as error:
        faults.append(str(error))
        return finish()
    lines[0] = f"Spare reach of {design} ({arguments.defn})"

    # Spares, less those that an ECO has used
    try:
        used = read_used(arguments.used)
    except ParseError as error:
        faults.append(str(error))
        return finish()
    gates, ties = classify(components, faults)
    used_gates = [spare for kind in KINDS for spare in gates[kind] if plain(spare["name"]) in used]
    missing = used - {plain(spare["name"]) for spare in used_gates}
    for name in sorted(missing):
        faults.append(f"the edit lists use {name}, which is no spare gate of the layout")
    spares = [spare for kind in KINDS for spare in gates[kind]] + ties
    for spare in spares:
        if spare["master"] not in macros:
            faults.append(f"spare {spare['name']}: {spare['master']} is in none of the LEFs")
        elif spare["status"] not in ("PLACED", "FIXED"):
            faults.append(f"spare {spare['name']} is not placed")
        else:
            spare["centre"] = centre(spare, macros, units)
    loose = [spare["name"] for spare in spares if spare["status"] == "PLACED"]
    if loose:
        faults.append(f"{len(loose)} spare cells are placed but not FIXED, such as {loose[0]}")
    if not spares:
        faults.append("the layout holds no spare cells (spare_c<NN>_<kind>_<k> or spare_tie_c<NN>_<k>)")
    else:
        for kind in KINDS:
            if not gates[kind]:
                faults.append(f"no spare of kind {kind} ({KINDS[kind]})")
        if not ties:
            faults.append(f"no spare tie ({TIE_CELL})")

    # Placed cells, counted as in the release table
    placed = sum(1 for component in components
                 if slvt_share.KIT_CELL.match(component["master"])
                 and not slvt_share.PHYSICAL.match(component["master"]))
    clusters = {spare["cluster"] for spare in spares}
    share = 100.0 * len(spares) / placed if placed else 0.0

    lines += ["", "Spare cells, by kind", ""]
    if used:
        rows = [[kind, KINDS[kind], len(gates[kind]),
                 sum(1 for spare in gates[kind] if plain(spare["name"]) in used)] for kind in KINDS]
        rows += [["tie", TIE_CELL, len(ties), 0], ["total", "", len(spares), len(used_gates)]]
        lines += table(["kind", "cell", "count", "used"], rows, right={2, 3})
        lines += ["", f"Used by the ECO ({' '.join(arguments.used)}): {len(used_gates)}, "
                      f"left: {len(spares) - len(used_gates)}, ties included"]
        lines += [f"  {plain(spare['name'])}" for spare in sorted(used_gates, key=spare_order)]
        faults += used_faults({plain(spare["name"]) for spare in used_gates}, components, nets, macros, ties)
        gates = {kind: [spare for spare in gates[kind] if plain(spare["name"]) not in used] for kind in KINDS}
    else:
        rows = [[kind, KINDS[kind], len(gates[kind])] for kind in KINDS]
        rows += [["tie", TIE_CELL, len(ties)], ["total", "", len(spares)]]
        lines += table(["kind", "cell", "count"], rows, right={2})
    mixes = {}
    for cluster in sorted(clusters):
        held = tuple((kind, sum(1 for spare in spares if spare["cluster"] == cluster and spare["kind"] == kind))
                     for kind in list(KINDS) + ["tie"])
        mixes.setdefault(held, []).append(cluster)
    lines += ["", "Clusters by mix", ""]
    rows = [[len(members), cluster_runs(members)]
            + [count for _, count in held] for held, members in sorted(mixes.items(), key=lambda item: item[1][0])]
    lines += table(["count", "clusters"] + list(KINDS) + ["tie"], rows, right=set(range(2, len(KINDS) + 3)) | {0})
    lines += ["", f"Clusters:     {len(clusters)}",
              f"Placed cells: {placed} (kit cells less taps, fillers and decaps, as in the release table)",
              f"Spare share:  {share:.2f}% (limits {arguments.share[0]:g}% to {arguments.share[1]:g}%)"]
    if not arguments.share[0] <= share <= arguments.share[1]:
        faults.append(f"spare share {share:.2f}% is outside {arguments.share[0]:g}% to {arguments.share[1]:g}%")

    # Registers
    registers = []
    for component in components:
        if component["name"].startswith("spare_") or not REGISTER.match(component["master"]):
            continue
        if component["master"] not in macros:
            faults.append(f"register {component['name']}: {component['master']} is in none of the LEFs")
        elif component["status"] not in ("PLACED", "FIXED"):
            faults.append(f"register {component['name']} is not placed")
        else:
            component["centre"] = centre(component, macros, units)
            registers.append(component)
    if not registers:
        faults.append("the layout holds no registers")

    # Reach
    ready = registers and all(gates[kind] for kind in KINDS) and all("centre" in spare for spare in spares)
    lines += ["", "Reach from each register to the nearest spare of each kind",
              "(um, Manhattan distance between cell centres, as the router wires; "
              "95th percentile by nearest rank)", "",
              f"Registers: {len(registers)} (flops and latches, not spares, clock gates or macros)", ""]
    base_reach = {}
    if ready:
        base_reach = reach(registers, gates)
        rows = []
        for kind, distances in base_reach.items():
            values = [distance for distance, _ in distances]
            worst = max(distances)
            rows.append([kind, f"{worst[0]:.2f}", f"{nearest_rank(values, 0.95):.2f}",
                         f"{statistics.median(values):.2f}", plain(worst[1])])
            if worst[0] > arguments.limit:
                faults.append(f"reach of {kind} is {worst[0]:.2f} um, over the limit of {arguments.limit:g} um "
                              f"(from {plain(worst[1])})")
        lines += table(["kind", "max", "p95", "median", "farthest register"], rows, right={1, 2, 3})
        lines.append(f"\nLimit: {arguments.limit:g} um for every kind")
    else:
        lines.append("not measured, for want of registers or of placed spares of every kind")

    # Ring node
    lines += ["", "AND functions for the ring node", ""]
    node_registers = ring_registers(components, faults)
    placed_node = [register for register in node_registers if "centre" in register]
    if len(placed_node) == len(RING_REGISTERS) and all("centre" in spare for spare in spares):
        node = (sum(register["centre"][0] for register in placed_node) / len(placed_node),
                sum(register["centre"][1] for register in placed_node) / len(placed_node))
        functions = ring_functions(node, gates)
        lines.append(f"Node: ({node[0]:.2f}, {node[1]:.2f}) um, centroid of out_data[0..7] and out_valid")
        lines.append("An AND function is a spare and2, or a spare nand2 with a spare inv at the farther of the two.")
        lines.append("")
        rows = [[index + 1, f"{distance:.2f}", " + ".join(names)] for index, (distance, names) in enumerate(functions)]
        if rows:
            lines += table(["#", "um", "cells"], rows, right={0, 1})
        if used:
            lines.append("\nThe ECO has made the change at the ring node that these functions were kept for,")
            lines.append("so the figures above are those of the spares left, and the ring limit is not applied.")
        elif len(functions) < RING_FUNCTIONS:
            faults.append(f"ring node: only {len(functions)} AND functions in the spares, {RING_FUNCTIONS} needed")
        else:
            farthest = functions[-1][0]
            lines.append(f"\nFarthest of the {RING_FUNCTIONS}: {farthest:.2f} um (limit {arguments.ring_limit:g} um)")
            if farthest > arguments.ring_limit:
                faults.append(f"ring node: the farthest of the {RING_FUNCTIONS} AND functions is {farthest:.2f} um "
                              f"away, over the limit of {arguments.ring_limit:g} um")
            if ready:
                lines += ring_change(functions, registers, gates, base_reach, arguments.limit, faults)
    else:
        lines.append("not measured, for want of the node's registers or of placed spares")

    # Port registers
    if arguments.port_registers and not used:
        if ready:
            lines += port_change(registers, re.compile(arguments.port_registers), gates, base_reach,
                                 arguments.limit, faults)
        else:
            faults.append("port change: not computed, for want of registers or of placed spares")

    # Tie-offs
    lines += ["", "Spare inputs and outputs", ""]
    if spares and all(spare["master"] in macros for spare in spares):
        names = {component["name"] for component in components}
        inputs, found = tie_faults(gates, ties, nets, macros, names)
        if used:
            lines.append(f"The {len(used_gates)} used spares are checked as wired in above, not as tied.")
        lines.append(f"{inputs} spare inputs, {len(found)} faults in their tie-offs or open outputs")
        faults += summarize(found)
    else:
        lines.append("not checked, for want of spares")
    return finish()


# ------------------------------------------------------------------------------
# Spare list
# ------------------------------------------------------------------------------

def write_list(arguments):
    try:
        design, units, components, _ = read_def(arguments.defn)
    except ParseError as error:
        print(f"spare-list: FAIL: {error}")
        return 1
    faults = []
    gates, ties = classify(components, faults)
    spares = sorted([spare for kind in KINDS for spare in gates[kind]] + ties, key=spare_order)
    if not spares:
        faults.append(f"{arguments.defn} holds no spare cells")
    faults += [f"spare {spare['name']} is not placed" for spare in spares if spare["x"] is None]
    if faults:
        for fault in faults:
            print(f"spare-list: FAIL: {fault}")
        return 1

    try:
        used = read_used(arguments.used)
    except ParseError as error:
        print(f"spare-list: FAIL: {error}")
        return 1
    unknown = used - {plain(spare["name"]) for spare in spares}
    if unknown:
        print(f"spare-list: FAIL: the edit lists use {' '.join(sorted(unknown))}, not spares of {arguments.defn}")
        return 1
    rows = [f"# Generated by checks/spare_reach.py (make {arguments.target}) from {arguments.defn}, "
            f"design {design}. Do not edit by hand.",
            "instance\tmaster\tx_um\ty_um\torientation" + ("\tused_by" if arguments.used else "")]
    for spare in spares:
        row = (f"{spare['name']}\t{spare['master']}\t{spare['x'] / units:.3f}\t{spare['y'] / units:.3f}\t"
               f"{spare['orient']}")
        if arguments.used:
            row += "\t" + (arguments.eco_name if plain(spare["name"]) in used else "-")
        rows.append(row)
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(rows) + "\n")
    print(f"spare-list: {out} written, {len(spares)} spare cells of {design}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cells of one level, their reach and list")
    commands = parser.add_subparsers(dest="command", required=True)

    reach_parser = commands.add_parser("check", help="reach, ring node and its change, counts and tie-offs")
    reach_parser.add_argument("--def", dest="defn", required=True)
    reach_parser.add_argument("--lef", action="append", required=True)
    reach_parser.add_argument("--limit", type=float, required=True, help="largest reach of any kind, um")
    reach_parser.add_argument("--port-registers", default="",
                              help="pattern of the port registers whose byte-wide change is computed")
    reach_parser.add_argument("--ring-limit", type=float, required=True,
                              help="largest distance of the ring node's AND functions, um")
    reach_parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                              help="spare share of the placed cells, percent")
    reach_parser.add_argument("--used", action="append", default=[],
                              help="edit list of an ECO whose spares count as used")

    list_parser = commands.add_parser("list", help="spare cells with their placement, as TSV")
    list_parser.add_argument("--def", dest="defn", required=True)
    list_parser.add_argument("--out", required=True)
    list_parser.add_argument("--target", default="spare-list")
    list_parser.add_argument("--used", action="append", default=[],
                             help="edit list of an ECO whose spares are marked as used")
    list_parser.add_argument("--eco-name", default="eco", help="name written against each used spare")

    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else write_list(arguments)


if __name__ == "__main__":
    sys.exit(main())
