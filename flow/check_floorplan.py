#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Settings and DEF
# ------------------------------------------------------------------------------


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_def(path):
    """Die, pins, components, nets and supply layers of a DEF file."""
    design = {"pins": {}, "components": {}, "nets": {}, "supply_layers": set()}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers[:4]
        elif words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement.extend(words)
            if words[-1] == ";":
                parse_statement(design, section, statement)
                statement = []
    if "die" not in design:
        sys.exit(f"check_floorplan: no DIEAREA in {path}")
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "PINS":
        pin = {"layer": None, "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("FIXED", "PLACED"):
                pin["x"] = int(words[index + 2])
                pin["y"] = int(words[index + 3])
        design["pins"][name] = pin
    elif section == "COMPONENTS":
        component = {"master": words[2], "x": None, "y": None}
        for index, word in enumerate(words):
            if word in ("FIXED", "PLACED"):
                component["x"] = int(words[index + 2])
                component["y"] = int(words[index + 3])
        design["components"][name] = component
    elif section == "NETS":
        terms = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                terms.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            elif words[index] == "+":
                break
            else:
                index += 1
        design["nets"][name] = terms
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                design["supply_layers"].add(words[index + 1])


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 0


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, condition, label, detail=""):
        state = "ok" if condition else "FAIL"
        print(f"  {state:<6}{label}{'   ' + detail if detail else ''}")
        if not condition:
            self.failures.append(label)


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def trace_chain(design, start_net, scan_masters, buffer_masters):
    """Flops from the net of scan_in through SI and QN. Buffers that repair put
    on the way are passed; a QN net may feed other buffers too, so the SI of a
    scan flop is looked for first, then behind each buffer in turn."""
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            loads.setdefault(net, []).append((instance, pin))
            drivers.setdefault((instance, pin), net)

    def master(instance):
        return design["components"].get(instance, {}).get("master", "")

    def next_stop(net, depth):
        """The next scan flop or output port reached from net."""
        for instance, pin in loads.get(net, []):
            if pin == "SI" and master(instance).startswith(scan_masters):
                return ("flop", instance)
        for instance, pin in loads.get(net, []):
            if instance == "PIN" and bus_bit(pin)[0] == "scan_out":
                return ("port", pin)
        if depth < 6:
            for instance, pin in loads.get(net, []):
                if pin == "A" and master(instance).startswith(buffer_masters):
                    found = next_stop(drivers.get((instance, "Y")), depth + 1)
                    if found:
                        return found
        return None

    chain = []
    net = start_net
    while True:
        found = next_stop(net, 0)
        if found is None:
            return chain, None
        kind, name = found
        if kind == "port":
            return chain, name
        if name in chain:
            return chain, None
        chain.append(name)
        net = drivers.get((name, "QN"))


def check_slice(args, checks):
    root = Path(args.root)
    settings = read_settings(root / "flow/slice/settings.tcl")
    build = Path(args.build or root / "build/slice")
    design = read_def(build / "5_place.def")
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu

    print("Outline and utilization")
    checks.expect(abs(width - height) < 1e-6, "square die", f"{width:.3f} x {height:.3f} um")
    target = float(settings["core_utilization"][0])
    checks.expect(abs(target - 0.52) < 1e-9, "starting utilization setting is 52%", f"{target:.0%}")
    outline = (build / "reports/2_outline.txt").read_text()
    match = re.search(r"starting utilization\s+([\d.]+)", outline)
    checks.expect(match is not None, "outline report has the starting utilization")
    if match:
        start = float(match.group(1)) / 100
        checks.expect(abs(start - target) <= 0.015, "starting utilization within 1.5 points of target",
                      f"{start:.1%}")

    margin = round(float(settings["core_margin"][0]) * dbu)
    outside = [name for name, component in design["components"].items()
               if component["x"] is not None and
               (component["x"] < x0 + margin or component["y"] < y0 + margin or
                component["x"] > x1 - margin or component["y"] > y1 - margin)]
    checks.expect(not outside, "every cell inside the core margin", f"{len(outside)} outside")
    taps = [c for c in design["components"].values() if c["master"].startswith("TAPCELL")]
    checks.expect(len(taps) > 0, "tap cells present", f"{len(taps)} taps")

    print("Pins")
    pins = design["pins"]
    supply = {"VDD", "VSS"}
    signal = {name: pin for name, pin in pins.items() if name not in supply}
    unplaced = [name for name, pin in signal.items() if pin["x"] is None]
    checks.expect(not unplaced, "every signal pin placed", f"{len(unplaced)} unplaced")

    def wanted_edge(name):
        bus, bit = bus_bit(name)
        if bus == "lr_in" or (bus == "scan_in" and bit < 4):
            return "north"
        if bus in ("ring_in_valid", "ring_in_data") or name == "scan_in[4]":
            return "west"
        if bus in ("ring_out_valid", "ring_out_data") or name == "scan_out[4]":
            return "east"
        return "south"

    wrong = [name for name, pin in signal.items() if pin["x"] is not None and edge_of(pin, design["die"]) != wanted_edge(name)]
    checks.expect(not wrong, "every pin on its edge", ", ".join(sorted(wrong)[:5]))

    columns = int(settings["plane_columns"][0])
    column_width = (x1 - x0) / columns
    misplaced = []
    for name, pin in signal.items():
        bus, bit = bus_bit(name)
        if bus in ("bc_table", "bc_old", "rc_data", "lr_out", "lr_in") and pin["x"] is not None:
            if int((pin["x"] - x0) // column_width) != bit % 8:
                misplaced.append(name)
    checks.expect(not misplaced, "bit-plane pins under their column", ", ".join(sorted(misplaced)[:5]))

    # Core chain j has the band of columns 2j and 2j+1, entered over its west
    # column and left at its east end. The ring-scan pair is the lowest pair
    # of the side pins, at one height.
    band = columns // 4
    off_band = []
    for chain in range(4):
        for name, column in ((f"scan_in[{chain}]", chain * band), (f"scan_out[{chain}]", chain * band + band - 1)):
            pin = signal.get(name)
            if pin is None or pin["x"] is None or int((pin["x"] - x0) // column_width) != column:
                off_band.append(name)
    checks.expect(not off_band, "core scan pins over the west and under the east column of their band",
                  ", ".join(off_band[:5]))
    ring_pins = [signal.get("scan_in[4]"), signal.get("scan_out[4]")]
    side_y = [pin["y"] for name, pin in signal.items()
              if pin["y"] is not None and edge_of(pin, design["die"]) in ("west", "east")]
    ring_low = (all(pin and pin["y"] is not None for pin in ring_pins) and ring_pins[0]["y"] == ring_pins[1]["y"]
                and ring_pins[0]["y"] == min(side_y))
    checks.expect(ring_low, "ring-scan pins at one height, lowest on the side edges",
                  " ".join(f"{pin['y'] / dbu:.3f}" for pin in ring_pins if pin and pin["y"] is not None) + " um")

    keepout = round(float(settings["pin_edge_keepout"][0]) * dbu)
    near_corner = [name for name, pin in signal.items() if pin["x"] is not None and
                   edge_of(pin, design["die"]) in ("south", "north") and
                   (pin["x"] < x0 + keepout or pin["x"] > x1 - keepout)]
    checks.expect(not near_corner, "no south or north pin in the corner keep-outs", ", ".join(near_corner[:5]))

    print("Layers")
    top = layer_number(settings["top_signal_layer"][0])
    signal_top = settings["signal_layers"][0].split("-")[-1]
    checks.expect(layer_number(signal_top) <= 6 and top <= 6, "routing layers end at M6",
                  f"signal {settings['signal_layers'][0]}, clock {settings['clock_layers'][0]}")
    high_pins = [name for name, pin in pins.items() if layer_number(pin["layer"]) > 6]
    checks.expect(not high_pins, "no pin above M6", ", ".join(high_pins[:5]))
    high_supply = sorted(layer for layer in design["supply_layers"] if layer_number(layer) > 6)
    checks.expect(not high_supply, "no supply shape above M6", " ".join(high_supply))
    supply_layers = {pins[name]["layer"] for name in supply if name in pins}
    checks.expect(supply_layers == {"M6"}, "supply pins on M6, for the top's M7", " ".join(sorted(filter(None, supply_layers))))

    print("Scan chains")
    scan_masters = ("SDFH", "SDFL")
    buffer_masters = ("BUF",)
    # Spare registers are tied off and stay out of the chains.
    flops = {name for name, component in design["components"].items()
             if component["master"].startswith(scan_masters) and not name.startswith("spare_")}
    on_chains = []
    lengths = {}
    for chain_pin in sorted(name for name in pins if bus_bit(name)[0] == "scan_in"):
        number = bus_bit(chain_pin)[1]
        start = next((net for net, terms in design["nets"].items() if ("PIN", chain_pin) in terms), None)
        chain, end_port = trace_chain(design, start, scan_masters, buffer_masters)
        checks.expect(end_port == f"scan_out[{number}]", f"chain {number} runs from scan_in[{number}] to scan_out[{number}]",
                      f"{len(chain)} flops")
        lengths[number] = len(chain)
        on_chains.extend(chain)
    core = [lengths[number] for number in sorted(lengths) if number < 4]
    checks.expect(len(core) == 4 and max(core) - min(core) <= 1, "four core chains equal within one flop",
                  " ".join(str(length) for length in core))
    checks.expect(4 in lengths and lengths[4] > 0, "ring-clock segment stitched", f"{lengths.get(4, 0)} flops")
    checks.expect(len(on_chains) == len(set(on_chains)), "no flop on two chains")
    missing = flops - set(on_chains)
    checks.expect(not missing, "every scan flop on a chain", f"{len(missing)} left out")
    plain = [name for name, component in design["components"].items() if component["master"].startswith("DFFHQN")]
    excluded = settings["scan_exclude"]
    unexpected = [name for name in plain if not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in excluded)]
    checks.expect(not unexpected, "plain flops are only synchronizer first stages", f"{len(plain)} plain, {len(unexpected)} other")


LEVELS = {"perm_slice": check_slice}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default=None)
    args = parser.parse_args()

    checks = Checks()
    try:
        LEVELS[args.level](args, checks)
    except (OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAIL, the check cannot run: {error}")
        return 2
    if checks.failures:
        print(f"FAIL: {len(checks.failures)} checks of {args.level}")
        return 1
    print(f"PASS: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
