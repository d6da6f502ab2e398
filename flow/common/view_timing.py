#!/usr/bin/env python3
# ==============================================================================
# view_timing.py
# Timing views held to the layout's own timing
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CONSTRAINTS = {
    "setup_rising": "late",
    "recovery_rising": "late",
    "hold_rising": "early",
    "removal_rising": "early",
}
DELAYS = ("rising_edge", "falling_edge")
TREES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
TABLE_EDGES = {
    "cell_rise": "rise",
    "cell_fall": "fall",
    "rise_constraint": "rise",
    "fall_constraint": "fall",
}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class ViewError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    return path.read_text().split("\n")


def timing_groups(lines):
    """Yield (pin, start, end) for every timing() group, end exclusive."""
    pin = None
    index = 0
    while index < len(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', lines[index])
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", lines[index]):
            if pin is None:
                raise ViewError(f"timing group outside a pin at line {index + 1}")
            start = index
            depth = 0
            while True:
                if index >= len(lines):
                    raise ViewError(f"timing group of {pin} at line {start + 1} never closes")
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            yield pin, start, index
            continue
        index += 1


def group_kind(lines):
    text = "\n".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
    if not kind:
        raise ViewError("timing group without timing_type:\n" + text)
    return kind.group(1), related.group(1) if related else None, "sdf_cond" in text


def read_pins(lines):
    """Direction and related clocks of every pin of the cell."""
    pins = {}
    pin = None
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            pins[pin] = {"direction": None, "clocks": set()}
            continue
        if re.match(r'\s*bus\("[^"]+"\)\s*\{', line):
            pin = None
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and pin is not None and pins[pin]["direction"] is None:
            pins[pin]["direction"] = match.group(1)
    for pin, start, end in timing_groups(lines):
        kind, related, _ = group_kind(lines[start:end])
        if kind in CONSTRAINTS or kind in DELAYS:
            pins[pin]["clocks"].add(related)
    for pin, entry in pins.items():
        if entry["direction"] not in ("input", "output"):
            raise ViewError(f"pin {pin} has direction {entry['direction']}")
    return pins


def table_values(lines, name):
    """Index and values of the first table called name in a group."""
    text = "\n".join(lines)
    match = re.search(name + r"\((\w+)\)\s*\{\s*values\(([^)]*)\)", text)
    if not match:
        raise ViewError(f"no {name} table")
    values = [float(value) for value in NUMBER.findall(match.group(2))]
    return match.group(1), values


def template_index(lines, template):
    text = "\n".join(lines)
    match = re.search(r"lu_table_template\(" + template + r"\)\s*\{[^}]*index_1\(\"([^\"]+)\"\)", text)
    if not match:
        raise ViewError(f"no template {template}")
    return [float(value) for value in match.group(1).split(",")]


def interpolate(index, values, x):
    if x <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if x <= index[position]:
            x0, x1 = index[position - 1], index[position]
            v0, v1 = values[position - 1], values[position]
            return v0 + (v1 - v0) * (x - x0) / (x1 - x0)
    x0, x1 = index[-2], index[-1]
    return values[-1] + (values[-1] - values[-2]) * (x - x1) / (x1 - x0)


# ------------------------------------------------------------------------------
# Timing tables
# ------------------------------------------------------------------------------

def read_timing(path):
    """port -> edge -> {"late", "early"} from a port timing table."""
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["port", "edge", "late", "early"]:
        raise ViewError(f"{path} has no port timing header")
    timing = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("rise", "fall"):
            raise ViewError(f"{path}:{number}: unreadable line {line!r}")
        entry = {}
        for key, value in zip(("late", "early"), fields[2:]):
            entry[key] = None if value == "none" else float(value)
        timing.setdefault(fields[0], {})[fields[1]] = entry
    if not timing:
        raise ViewError(f"{path} holds no port")
    return timing


def read_registers(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["clock", "edge", "early", "late", "registers"]:
        raise ViewError(f"{path} has no register arrival header")
    arrivals = {}
    for line in lines[1:]:
        if line.strip():
            clock, edge, early, late, _ = line.split("\t")
            arrivals.setdefault(clock, {})[edge] = {"early": float(early), "late": float(late)}
    return arrivals


def read_capacitance(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["port", "capacitance"]:
        raise ViewError(f"{path} has no capacitance header")
    return {name: float(value) for name, value in
            (line.split("\t") for line in lines[1:] if line.strip())}


def move_capacitance(lines, capacitance):
    """Raise every input pin's capacitance by the wire behind it."""
    output = list(lines)
    pin = None
    moved = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            added = None
            continue
        if re.match(r'\s*(bus|timing)\(', line):
            pin = None
        if pin is None or pin not in capacitance:
            continue
        match = re.match(r"(\s*)capacitance\s*:\s*([-\d.]+)\s*;", line)
        if match:
            added = capacitance[pin] - float(match.group(2))
            if added < 0:
                raise ViewError(f"{pin}: the layout gives less capacitance than the model")
            moved += 1
        if added is not None and re.match(r"\s*(rise_|fall_)?capacitance(_range)?\s*[:(]", line):
            head, _, tail = line.partition("capacitance")
            output[number] = head + "capacitance" + NUMBER.sub(
                lambda value: f"{float(value.group(0)) + added:.4f}", tail)
    return output, moved


def port_class(name):
    base = name.split("[")[0]
    for prefix in ("ring_", "scan_"):
        if base.startswith(prefix):
            return prefix[:-1]
    return base


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def command_ports(args):
    lines = read_lines(args.lib)
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', "\n".join(lines), re.M)
    if not cell:
        raise ViewError(f"{args.lib} holds no cell")
    pins = read_pins(lines)
    operating = {}
    if args.operating:
        for line in read_lines(args.operating):
            if line.strip() and not line.startswith("#"):
                name, value = line.split("\t")
                operating[name] = float(value)

    clocks = sorted({clock for entry in pins.values() for clock in entry["clocks"]})
    with open(args.ports, "w") as out:
        for clock in clocks:
            if clock not in pins:
                raise ViewError(f"clock {clock} is no pin of the cell")
            out.write(f"clock\t{clock}\t{operating.get(clock, args.clock_slew)}\n")
        for name, entry in sorted(pins.items()):
            if not entry["clocks"]:
                continue
            # A pin timed against two clocks (a reset into both domains'
            # synchronizers) keeps the arcs as written.
            if len(entry["clocks"]) > 1:
                print(f"{name}: arcs from {', '.join(sorted(entry['clocks']))}, kept as written")
                continue
            # A pin whose bound is an exception from the pin (an asynchronous
            # reset under set_max_delay) has no clocked figure to move to.
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep):
                print(f"{name}: bounded by an exception, kept as written")
                continue
            default = args.slew if entry["direction"] == "input" else args.load
            value = operating.get(name, default)
            out.write(f"port\t{name}\t{entry['direction']}\t{next(iter(entry['clocks']))}\t{value}\n")

    buses = {}
    for name, entry in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        known = buses.setdefault(base, {"direction": entry["direction"], "bits": []})
        if bit is not None:
            known["bits"].append(bit)
    with open(args.wrapper, "w") as out:
        out.write(f"module {Path(args.wrapper).stem} (\n")
        out.write(",\n".join(f"  {base}" for base in sorted(buses)) + "\n);\n")
        for base, bus in sorted(buses.items()):
            width = f"[{max(bus['bits'])}:{min(bus['bits'])}] " if bus["bits"] else ""
            out.write(f"  {bus['direction']} {width}{base};\n")
        connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
        out.write(f"  {cell.group(1)} u_view (\n{connections}\n  );\nendmodule\n")
    print(f"{sum(1 for e in pins.values() if e['clocks'])} timed ports, clocks {', '.join(clocks)}")


def command_correct(args):
    lines = read_lines(args.raw)
    true = read_timing(args.true)
    view = read_timing(args.view)
    registers = read_registers(args.registers)
    clock_slews = {}
    for line in read_lines(args.ports):
        fields = line.split("\t")
        if fields[0] == "clock":
            clock_slews[fields[1]] = float(fields[2])
    derates = {"late": args.late_derate, "early": args.early_derate}

    report = []
    changed = 0
    output = list(lines)
    for pin, start, end in timing_groups(lines):
        group = lines[start:end]
        kind, related, early_group = group_kind(group)
        if kind in CONSTRAINTS:
            side, scale = CONSTRAINTS[kind], 1.0
        elif kind in DELAYS:
            side = "early" if early_group else "late"
            scale = derates[side]
        elif kind in TREES:
            side = TREES[kind]
        else:
            continue

        shifts = {}
        if kind in TREES:
            if pin not in registers:
                raise ViewError(f"no register arrival for clock {pin}")
            for edge in ("rise", "fall"):
                template, values = table_values(group, f"cell_{edge}")
                was = interpolate(template_index(lines, template), values, clock_slews[pin])
                shifts[edge] = registers[pin][edge][side] - was
                report.append((pin, kind, edge, was, registers[pin][edge][side], shifts[edge]))
        else:
            for edge in ("rise", "fall"):
                measured = true.get(pin, {}).get(edge, {}).get(side)
                seen = view.get(pin, {}).get(edge, {}).get(side)
                if measured is None or seen is None:
                    if (measured is None) != (seen is None):
                        raise ViewError(f"{pin} {edge} {side}: layout {measured}, view {seen}")
                    continue
                shifts[edge] = (measured - seen) / scale
                report.append((pin, kind, edge, seen, measured, shifts[edge]))

        table = None
        for offset, line in enumerate(group):
            match = re.match(r"\s*(\w+)\(\w+\)\s*\{", line)
            if match:
                table = match.group(1)
            if table in TABLE_EDGES and TABLE_EDGES[table] in shifts:
                shift = shifts[TABLE_EDGES[table]]
                if "values(" in line or (line.strip().startswith('"') and "values" not in line):
                    output[start + offset] = NUMBER.sub(
                        lambda number: f"{float(number.group(0)) + shift:.2f}", line)
                    changed += 1
            if line.strip() == "}":
                table = None

    output, loaded = move_capacitance(output, read_capacitance(args.capacitance))
    text = "\n".join(output)
    text = text.replace("library (", f"/* Arcs moved to the layout's own pin timing by view_timing.py */\nlibrary (", 1)
    Path(args.out).write_text(text)
    with open(args.report, "w") as out:
        out.write("pin\tarc\tedge\tview\tlayout\tshift\n")
        for pin, kind, edge, seen, measured, shift in report:
            out.write(f"{pin}\t{kind}\t{edge}\t{seen:.2f}\t{measured:.2f}\t{shift:.2f}\n")
    print(f"{len(report)} arcs moved, {changed} table lines rewritten, {loaded} input capacitances raised")


def command_compare(args):
    true = read_timing(args.true)
    view = read_timing(args.view)
    classes = {}
    misses = []
    for pin in sorted(set(true) | set(view)):
        for edge in ("rise", "fall"):
            for side in ("late", "early"):
                measured = true.get(pin, {}).get(edge, {}).get(side)
                seen = view.get(pin, {}).get(edge, {}).get(side)
                if measured is None and seen is None:
                    continue
                if measured is None or seen is None:
                    misses.append(f"{pin} {edge} {side}: layout {measured}, view {seen}")
                    continue
                error = seen - measured
                entry = classes.setdefault((port_class(pin), side), {"worst": 0.0, "pin": None, "count": 0})
                entry["count"] += 1
                if entry["pin"] is None or abs(error) > abs(entry["worst"]):
                    entry.update(worst=error, pin=f"{pin} {edge}", view=seen, layout=measured)
                if abs(error) > args.limit:
                    misses.append(f"{pin} {edge} {side}: view {seen:.1f}, layout {measured:.1f}")
    lines = [f"{'class':<12} {'side':<6} {'arcs':>5} {'worst pin':<22} {'view':>9} {'layout':>9} {'error':>7}"]
    for (name, side), entry in sorted(classes.items()):
        lines.append(f"{name:<12} {side:<6} {entry['count']:>5} {entry['pin']:<22} "
                     f"{entry['view']:>9.1f} {entry['layout']:>9.1f} {entry['worst']:>+7.1f}")
    lines.append(f"limit {args.limit} ps: {len(misses)} arcs over")
    lines.extend(misses[:20])
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if misses or not classes else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    ports = commands.add_parser("ports")
    ports.add_argument("--lib", required=True)
    ports.add_argument("--ports", required=True)
    ports.add_argument("--wrapper", required=True)
    ports.add_argument("--operating")
    ports.add_argument("--clock-slew", type=float, default=30.0)
    ports.add_argument("--slew", type=float, default=20.0)
    ports.add_argument("--load", type=float, default=5.0)
    ports.add_argument("--keep", nargs="*", default=[])

    correct = commands.add_parser("correct")
    for name in ("raw", "true", "view", "registers", "capacitance", "ports", "out", "report"):
        correct.add_argument(f"--{name}", required=True)
    correct.add_argument("--late-derate", type=float, default=1.05)
    correct.add_argument("--early-derate", type=float, default=0.95)

    compare = commands.add_parser("compare")
    compare.add_argument("--true", required=True)
    compare.add_argument("--view", required=True)
    compare.add_argument("--limit", type=float, default=5.0)
    compare.add_argument("--report")

    args = parser.parse_args()
    try:
        if args.command == "ports":
            command_ports(args)
        elif args.command == "correct":
            command_correct(args)
        else:
            return command_compare(args)
    except (ViewError, OSError, ValueError) as error:
        print(f"view_timing: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
