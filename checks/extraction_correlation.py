#!/usr/bin/env python3
# ==============================================================================
# extraction_correlation.py
# Flow extraction against sign-off parasitics, net by net
# ==============================================================================

import argparse
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

LENGTH_BINS = [(0.0, 10.0), (10.0, 50.0), (50.0, 200.0), (200.0, math.inf)]
REPEATER = re.compile(r"^(BUF|INV|HB)")
LAYER = re.compile(r"^M\d+$")


class CorrelationError(Exception):
    pass


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------

class Net:
    __slots__ = ("total_c", "ground", "edges", "driver", "loads", "pins")

    def __init__(self, total_c):
        self.total_c = total_c
        self.ground = defaultdict(float)
        self.edges = []
        self.driver = None
        self.loads = []
        self.pins = []


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    path = Path(path)
    if not path.is_file():
        raise CorrelationError(f"SPEF {path} is missing")
    names = {}
    nets = {}
    section = None
    net = None
    net_name = None

    def resolve(token):
        if token.startswith("*"):
            head, sep, tail = token[1:].partition(":")
            if head not in names:
                raise CorrelationError(f"{path}: {token} is not in the name map")
            return names[head] + (":" + tail if sep else "")
        return token

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key[1:]] = unescape(fields[1])
                continue
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net_name = resolve(fields[1])
                net = Net(float(fields[2]))
                nets[net_name] = net
                pin_names = set()
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif net is None:
                if section != "names" and key.startswith("*") and key not in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = None
                continue
            elif section == "*CONN" and key in ("*I", "*P"):
                pin = resolve(fields[1])
                direction = fields[2]
                master = fields[fields.index("*D") + 1] if "*D" in fields else ""
                net.pins.append((pin, master, direction))
                pin_names.add(pin)
                drives = (key == "*I" and direction == "O") or (key == "*P" and direction == "I")
                if drives and net.driver is None:
                    net.driver = pin
                else:
                    net.loads.append(pin)
            elif section == "*CAP" and len(fields) in (3, 4):
                if len(fields) == 3:
                    net.ground[resolve(fields[1])] += float(fields[2])
                else:
                    # Coupling counts as grounded on this net's node.
                    first, second = resolve(fields[1]), resolve(fields[2])
                    own = first in pin_names or first.rpartition(":")[0] == net_name
                    net.ground[first if own else second] += float(fields[3])
            elif section == "*RES" and len(fields) == 4:
                net.edges.append((resolve(fields[1]), resolve(fields[2]), float(fields[3])))
            elif section in ("*CONN", "*CAP", "*RES") and not key.startswith("*"):
                raise CorrelationError(f"{path}, line {number} is not parsed: {line.strip()}")
    if not nets:
        raise CorrelationError(f"{path} holds no nets")
    return nets


# Elmore delay from the driver to each load, in ps (ohm times pF), and the
# resistance of that path. Loops are cut where a node is met again.
def elmore(net):
    if net.driver is None or not net.edges:
        return {}, {}
    adjacent = defaultdict(list)
    for first, second, ohms in net.edges:
        adjacent[first].append((second, ohms))
        adjacent[second].append((first, ohms))
    parent = {net.driver: (None, 0.0)}
    order = [net.driver]
    stack = [net.driver]
    while stack:
        node = stack.pop()
        for other, ohms in adjacent[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
                stack.append(other)
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += net.ground.get(node, 0.0)
        above, _ = parent[node]
        if above is not None:
            downstream[above] += downstream[node]
    delay = {net.driver: 0.0}
    resistance = {net.driver: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node]
        resistance[node] = resistance[above] + ohms
    loads = [load for load in net.loads if load in delay]
    return {load: delay[load] for load in loads}, {load: resistance[load] for load in loads}


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# Wire length of each routed net by layer, in um
def read_def_lengths(path):
    path = Path(path)
    if not path.is_file():
        raise CorrelationError(f"DEF {path} is missing")
    lengths = {}
    units = None
    in_nets = False
    name = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                if stripped.startswith("- "):
                    name = unescape(stripped.split()[1])
                    lengths[name] = defaultdict(float)
                    continue
                match = re.match(r"^(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+(.*)$", stripped)
                if not match or name is None or not LAYER.match(match.group(1)):
                    continue
                points = point.findall(match.group(2).split("RECT")[0])
                if len(points) < 2:
                    continue
                previous = None
                for x_text, y_text in points:
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                    if previous is not None:
                        lengths[name][match.group(1)] += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
    if units is None:
        raise CorrelationError(f"DEF {path} gives no distance units")
    if not lengths:
        raise CorrelationError(f"DEF {path} holds no nets")
    return {net: {layer: length / units for layer, length in layers.items()} for net, layers in lengths.items()}


# ------------------------------------------------------------------------------
# Net classes
# ------------------------------------------------------------------------------

def instance_pins(nets):
    driven_by = {}
    inputs = defaultdict(list)
    for name, net in nets.items():
        for pin, master, direction in net.pins:
            if ":" not in pin:
                continue
            inst, _, port = pin.rpartition(":")
            if pin == net.driver:
                driven_by[name] = (inst, master)
            else:
                inputs[inst].append(name)
    return driven_by, inputs


# Nets ahead of the given pins, back through repeaters to the first logic
def repeater_cone(nets, start, driven_by, inputs):
    cone = set(start)
    todo = list(start)
    while todo:
        name = todo.pop()
        inst, master = driven_by.get(name, (None, ""))
        if inst is None or not REPEATER.match(master):
            continue
        for feed in inputs.get(inst, []):
            if feed not in cone:
                cone.add(feed)
                todo.append(feed)
    return cone


def classify(nets, level, macro_pins, load_return, clock_nets):
    driven_by, inputs = instance_pins(nets)
    classes = {}
    broadcast_start = []
    return_start = []
    ports = set()
    for name, net in nets.items():
        for pin, master, direction in net.pins:
            if ":" not in pin:
                ports.add(name)
                if re.match(load_return, pin):
                    return_start.append(name)
                continue
            port = pin.rpartition(":")[2]
            if level == "top" and re.match(macro_pins, port):
                broadcast_start.append(name)
            if level == "top" and re.match(load_return, port):
                return_start.append(name)
    broadcast = repeater_cone(nets, broadcast_start, driven_by, inputs) if broadcast_start else set()
    load_return_nets = repeater_cone(nets, return_start, driven_by, inputs)
    for name in nets:
        if name in clock_nets:
            classes[name] = "clock"
        elif name in broadcast:
            classes[name] = "spine broadcast"
        elif name in load_return_nets:
            classes[name] = "load-return bus"
        elif name in ports:
            classes[name] = "port nets"
        else:
            classes[name] = "other"
    return classes


def length_bin(length):
    for low, high in LENGTH_BINS:
        if low <= length < high:
            return f"{low:.0f}-{high:.0f} um" if high != math.inf else f"over {low:.0f} um"
    return "?"


def clock_nets_of(path):
    clocks = set()
    name = None
    with open(path) as layout:
        in_nets = False
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                break
            elif in_nets:
                if stripped.startswith("- "):
                    name = unescape(stripped.split()[1])
                if name and "+ USE CLOCK" in stripped:
                    clocks.add(name)
    return clocks


# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

PATH_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


# Each path of a full report by its endpoint pin: slack, and the data
# path's cell and wire delay. A pin of the instance before it is an output,
# so its step is the cell's; any other pin's step is the wire's.
def read_paths(path):
    path = Path(path)
    if not path.is_file():
        raise CorrelationError(f"path report {path} is missing")
    paths = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("Startpoint:"):
                current = {"cell": 0.0, "wire": 0.0, "stages": 0, "instance": None, "end": None, "launch": None}
            elif current is None:
                continue
            elif "clock network delay" in line and current["launch"] is None:
                current["launch"] = float(line.split()[0])
            elif "data arrival time" in line and current["end"] is None:
                current["arrival"] = float(line.split()[0])
                current["end"] = current["pin"]
            elif line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
                if current["end"] is None:
                    raise CorrelationError(f"{path}, line {number}: a slack without a data path")
                current["slack"] = float(line.split()[0])
                paths[current["end"]] = current
                current = None
            elif current["end"] is None:
                match = PATH_LINE.match(line)
                if not match:
                    continue
                delay, pin = float(match.group(1)), match.group(3)
                instance = pin.rpartition("/")[0]
                if current["instance"] is not None:
                    if instance == current["instance"]:
                        current["cell"] += delay
                        current["stages"] += 1
                    else:
                        current["wire"] += delay
                current["instance"] = instance
                current["pin"] = pin
    if not paths:
        raise CorrelationError(f"path report {path} holds no path")
    return paths


def path_lines(flow_paths, signoff_paths, rows=12):
    common = sorted(set(flow_paths) & set(signoff_paths), key=lambda end: signoff_paths[end]["slack"])
    if not common:
        raise CorrelationError("the two path reports share no endpoint")
    lines = ["Worst paths to the broadcast pins", ""]
    lines.append(f"{len(common):,} endpoints timed with both files; the worst by sign-off's parasitics:")
    lines.append("")
    widths = [36, 7, 9, 9, 9, 9, 9]
    header = ["endpoint", "stages", "flow ps", "so ps", "gap ps", "cell gap", "wire gap"]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)), rule]
    gaps = []
    for end in common:
        flow, signoff = flow_paths[end], signoff_paths[end]
        gaps.append((flow["slack"] - signoff["slack"], signoff["cell"] - flow["cell"], signoff["wire"] - flow["wire"],
                     signoff["launch"] - flow["launch"]))
    for end in common[:rows]:
        flow, signoff = flow_paths[end], signoff_paths[end]
        cells = [end, str(signoff["stages"]), f"{flow['slack']:+.1f}", f"{signoff['slack']:+.1f}",
                 f"{flow['slack'] - signoff['slack']:+.1f}", f"{signoff['cell'] - flow['cell']:+.1f}",
                 f"{signoff['wire'] - flow['wire']:+.1f}"]
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(cells, widths)))
    lines += [rule, ""]
    slack_gaps = [gap[0] for gap in gaps]
    lines.append(f"worst slack: flow {min(flow_paths[end]['slack'] for end in common):+.1f} ps, "
                 f"sign-off {signoff_paths[common[0]]['slack']:+.1f} ps")
    lines.append(f"slack gap (flow less sign-off): mean {statistics.mean(slack_gaps):+.2f} ps, "
                 f"least {min(slack_gaps):+.2f}, most {max(slack_gaps):+.2f}")
    lines.append(f"cell delay gap mean {statistics.mean(gap[1] for gap in gaps):+.2f} ps, "
                 f"wire delay gap mean {statistics.mean(gap[2] for gap in gaps):+.2f} ps, "
                 f"launch clock gap mean {statistics.mean(gap[3] for gap in gaps):+.2f} ps")
    lines.append("")
    return lines


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def ratio(signoff, flow):
    return signoff / flow if flow > 0 else math.nan


def summarize(rows):
    flow_c = sum(row["flow_c"] for row in rows)
    signoff_c = sum(row["signoff_c"] for row in rows)
    flow_r = sum(row["flow_r"] for row in rows)
    signoff_r = sum(row["signoff_r"] for row in rows)
    flow_d = sum(row["flow_d"] for row in rows)
    signoff_d = sum(row["signoff_d"] for row in rows)
    return {
        "nets": len(rows),
        "length": sum(row["length"] for row in rows),
        "c_ratio": ratio(signoff_c, flow_c),
        "r_ratio": ratio(signoff_r, flow_r),
        "d_ratio": ratio(signoff_d, flow_d),
        "c_per_um": 1000.0 * flow_c / max(sum(row["length"] for row in rows), 1e-9),
        "r_median": statistics.median([row["signoff_r"] / row["flow_r"] for row in rows if row["flow_r"] > 0] or [math.nan]),
        "delay_gap": (signoff_d - flow_d) / len(rows),
    }


def table(title, groups):
    header = ["group", "nets", "wire um", "flow fF/um", "C so/flow", "R so/flow", "R median", "Elmore so/flow",
              "Elmore gap ps"]
    lines = []
    widths = [28, 7, 10, 10, 9, 9, 8, 14, 13]
    rule = "  ".join("=" * width for width in widths)
    lines += [title, "", rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)), rule]
    for name, rows in groups:
        if not rows:
            continue
        figures = summarize(rows)
        cells = [name, f"{figures['nets']:,}", f"{figures['length']:,.0f}", f"{figures['c_per_um']:.3f}",
                 f"{figures['c_ratio']:.3f}", f"{figures['r_ratio']:.3f}", f"{figures['r_median']:.3f}",
                 f"{figures['d_ratio']:.3f}", f"{figures['delay_gap']:+.2f}"]
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(cells, widths)))
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--macro-pins", default=r"^bc_(table|index|valid)\[?")
    parser.add_argument("--load-return", default=r"^(.*:)?lr_(in|out)\[")
    parser.add_argument("--nets", help="per-net table written here (TSV)")
    parser.add_argument("--flow-paths", help="full path report on the flow's parasitics")
    parser.add_argument("--signoff-paths", help="the same paths on sign-off's parasitics")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lengths = read_def_lengths(args.def_file)
        clocks = clock_nets_of(args.def_file)
        flow = read_spef(args.flow)
        signoff = read_spef(args.signoff)
        paths = []
        if args.flow_paths or args.signoff_paths:
            if not (args.flow_paths and args.signoff_paths):
                raise CorrelationError("paths need both reports")
            paths = path_lines(read_paths(args.flow_paths), read_paths(args.signoff_paths))
    except CorrelationError as error:
        print(f"extraction correlation: FAIL: {error}")
        return 1

    missing = [name for name in flow if name not in signoff]
    if len(missing) > 0.01 * len(flow):
        print(f"extraction correlation: FAIL: {len(missing)} of {len(flow)} flow nets are not in {args.signoff}")
        return 1
    classes = classify(signoff, args.level, args.macro_pins, args.load_return, clocks)

    rows = []
    for name, flow_net in flow.items():
        if name not in signoff or name not in lengths or not lengths[name]:
            continue
        signoff_net = signoff[name]
        flow_delay, flow_path = elmore(flow_net)
        signoff_delay, signoff_path = elmore(signoff_net)
        loads = [load for load in flow_delay if load in signoff_delay]
        if not loads:
            continue
        layers = lengths[name]
        rows.append({
            "net": name,
            "class": classes.get(name, "other"),
            "layer": max(layers, key=layers.get),
            "length": sum(layers.values()),
            "flow_c": flow_net.total_c,
            "signoff_c": signoff_net.total_c,
            "flow_r": sum(ohms for _, _, ohms in flow_net.edges),
            "signoff_r": sum(ohms for _, _, ohms in signoff_net.edges),
            "flow_d": max(flow_delay[load] for load in loads),
            "signoff_d": max(signoff_delay[load] for load in loads),
        })
    if len(rows) < 0.9 * len(flow):
        print(f"extraction correlation: FAIL: only {len(rows)} of {len(flow)} nets could be compared")
        return 1

    out = [f"Extraction correlation of the {args.level} ({args.label})", ""]
    out.append(f"flow SPEF     {args.flow}")
    out.append(f"sign-off SPEF {args.signoff}")
    out.append(f"nets compared {len(rows):,} of {len(flow):,}")
    out.append("")
    out.append("C and R are the sums of each group's total capacitance and resistance, sign-off")
    out.append("over flow. Elmore is the delay to each net's slowest load, summed over the group,")
    out.append("and its gap is sign-off less flow, per net.")
    out.append("")
    layers = sorted({row["layer"] for row in rows}, key=lambda layer: int(layer[1:]))
    out += table("By layer (most of the net's length)", [(layer, [row for row in rows if row["layer"] == layer])
                                                         for layer in layers])
    names = ["clock", "spine broadcast", "load-return bus", "port nets"]
    groups = [(name, [row for row in rows if row["class"] == name]) for name in names]
    others = [row for row in rows if row["class"] == "other"]
    for low, high in LENGTH_BINS:
        label = f"other, {length_bin(low)}"
        groups.append((label, [row for row in others if low <= row["length"] < high]))
    out += table("By class", groups)
    by_both = []
    for name in names:
        for layer in layers:
            subset = [row for row in rows if row["class"] == name and row["layer"] == layer]
            if len(subset) >= 10:
                by_both.append((f"{name}, {layer}", subset))
    out += table("By class and layer (groups of 10 nets or more)", by_both)
    out += paths
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out))
    if args.nets:
        with open(args.nets, "w") as tsv:
            fields = ["net", "class", "layer", "length", "flow_c", "signoff_c", "flow_r", "signoff_r", "flow_d",
                      "signoff_d"]
            tsv.write("\t".join(fields) + "\n")
            for row in rows:
                tsv.write("\t".join(str(row[field]) if not isinstance(row[field], float) else f"{row[field]:.6g}"
                                    for field in fields) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
