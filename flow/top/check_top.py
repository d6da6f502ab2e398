# ==============================================================================
# check_top.py
# Floorplan and scan targets of the placed top
# ==============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib

import odb

CHANNEL_LIMIT_UM = 10.0
MIDDLE_PORTS = ("iss_valid", "iss_opcode", "res_valid")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+|\{.*\})\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_slice_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(chains) != [0, 1, 2, 3, 4]:
        sys.exit(f"check_top: {path} lists slice chains {sorted(chains)}, not 0 to 4")
    return chains


def load(lefs, def_file):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    try:
        odb.read_def(db.getTech(), def_file)
    except TypeError:
        odb.read_def(db, def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_top: {def_file} holds no design")
    return db, chip.getBlock()


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def width(box):
    return box.xMax() - box.xMin()


def height(box):
    return box.yMax() - box.yMin()


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


class Checks:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failures += 1


def check_slices(checks, block, settings, um):
    slices = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == settings["slice_master"]:
            slices[int(re.search(r"(\d+)", inst.getName()).group(1))] = inst
    count = int(settings["slice_count"])
    checks.item("slice count", sorted(slices) == list(range(count)), f"{len(slices)} of {count}")
    if sorted(slices) != list(range(count)):
        return None

    boxes = [slices[i].getBBox() for i in range(count)]
    orients = {slices[i].getOrient() for i in range(count)}
    checks.item("slice orientation", orients == {"R0"}, ", ".join(sorted(orients)))
    fixed = all(slices[i].getPlacementStatus() in ("FIRM", "LOCKED", "FIXED") for i in range(count))
    checks.item("slices fixed", fixed, "placement status of every slice")

    rows = {box.yMin() for box in boxes}
    checks.item("one row", len(rows) == 1, f"bottom edges at {sorted(um(y) for y in rows)} um")
    order = all(boxes[i].xMax() <= boxes[i + 1].xMin() for i in range(count - 1))
    checks.item("slice 0 west, in order", order, "slices placed west to east by index")

    channels = [um(boxes[i + 1].xMin() - boxes[i].xMax()) for i in range(count - 1)]
    checks.item("channels", max(channels) <= CHANNEL_LIMIT_UM and min(channels) >= 0,
                f"{min(channels):.3f} to {max(channels):.3f} um (limit {CHANNEL_LIMIT_UM})")

    die = block.getDieArea()
    inside = all(die.xMin() <= b.xMin() and b.xMax() <= die.xMax() and die.yMin() <= b.yMin() and b.yMax() <= die.yMax()
                 for b in boxes)
    checks.item("slices inside die", inside, f"die {um(width(die)):.3f} x {um(height(die)):.3f} um")
    aspect = width(die) / height(die)
    checks.lines.append(f"INFO  {'aspect':<28} {aspect:.2f} to 1")

    core = block.getCoreArea()
    spine = float(settings["spine_rows"]) * float(settings["row_height"])
    checks.item("spine below the slices", um(boxes[0].yMin() - core.yMin()) >= spine,
                f"slice bottom at {um(boxes[0].yMin()):.3f} um, spine rows {spine:.3f} um")
    strip = int(settings["strip_rows"]) * float(settings["row_height"])
    checks.item("north strip", um(core.yMax() - boxes[0].yMax()) >= strip,
                f"{um(core.yMax() - boxes[0].yMax()):.3f} um above the slices, rows {strip:.3f} um")
    return slices


def check_keepouts(checks, block, slices, settings, um):
    boxes = [s.getBBox() for s in slices.values()]
    band_low = min(b.yMin() for b in boxes) - round(float(settings["slice_halo_south"]) * block.getDbUnitsPerMicron())
    band_high = max(b.yMax() for b in boxes) + round(float(settings["slice_halo_north"]) * block.getDbUnitsPerMicron())
    rows_in_band = [r.getName() for r in block.getRows() if r.getBBox().yMax() > band_low and r.getBBox().yMin() < band_high]
    checks.item("no rows beside slices", not rows_in_band,
                f"{len(rows_in_band)} rows in the band {um(band_low):.3f} to {um(band_high):.3f} um")
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == settings["slice_master"]:
            continue
        box = inst.getBBox()
        if box.yMax() > band_low and box.yMin() < band_high:
            intruders.append(plain(inst.getName()))
    checks.item("keep-outs and channels", not intruders,
                f"{len(intruders)} cells in the slice band" + (f", such as {intruders[0]}" if intruders else ""))


def segment_bounds(slices, die):
    count = len(slices)
    boxes = [slices[i].getBBox() for i in range(count)]
    bounds = []
    for i in range(count):
        low = die.xMin() if i == 0 else (boxes[i - 1].xMax() + boxes[i].xMin()) // 2
        high = die.xMax() if i == count - 1 else (boxes[i].xMax() + boxes[i + 1].xMin()) // 2
        bounds.append((low, high))
    return bounds


def port_group(bus, bit):
    widths = {"iss_table_a": 64, "iss_table_b": 64, "iss_index": 64, "res_data": 64,
              "iss_mask": 8, "lr_in": 72, "lr_out": 72}
    if bus in widths and bit is not None:
        return bit // widths[bus]
    return None


# scan_in[k] stands straight above its slice pin, on the same track.
SCAN_PIN_TOLERANCE_UM = 0.01


def check_pins(checks, block, slices, settings, limits, um):
    die = block.getDieArea()
    bounds = segment_bounds(slices, die)
    spine_top = min(s.getBBox().yMin() for s in slices.values())
    west_y = {}
    centre = (slices[len(slices) // 2 - 1].getBBox().xMax() + slices[len(slices) // 2].getBBox().xMin()) // 2
    channel = slices[len(slices) // 2].getBBox().xMin() - slices[len(slices) // 2 - 1].getBBox().xMax()
    top_layer = layer_number(limits["routing"]["top_layer"])
    wrong = []
    high_layers = []
    placed = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        placed += 1
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if layer_number(layer) is None or layer_number(layer) > top_layer:
            high_layers.append(name)
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        group = port_group(bus, bit)
        if bus in MIDDLE_PORTS:
            good = box.yMin() == die.yMin() and abs(x - centre) <= channel // 2
            side = "the middle channel of the south edge"
        elif bus == "scan_in" and bit < 32:
            pin = slices[bit // 4].findITerm(f"scan_in[{bit % 4}]").getBBox()
            good = (box.yMax() == die.yMax() and layer == settings["pin_layer_north"]
                    and um(abs(x - (pin.xMin() + pin.xMax()) // 2)) <= SCAN_PIN_TOLERANCE_UM)
            side = f"the north edge straight above slice {bit // 4} pin scan_in[{bit % 4}]"
        elif bus == "scan_out" and bit < 32:
            # The strip of chain k is quarter k % 4 of the top flops of lane
            # group k / 4, which lie east of the west logic.
            low, high = bounds[bit // 4]
            low = max(low, block.getCoreArea().xMin() + round(float(settings["west_width"]) * block.getDbUnitsPerMicron()))
            strip = (high - low) / 4
            low += (bit % 4) * strip
            good = box.yMin() == die.yMin() and low <= x <= low + strip and layer == settings["pin_layer_south"]
            side = f"the south edge under strip {bit % 4} of lane group {bit // 4}"
        elif bus == "lr_in":
            low, high = bounds[group]
            good = box.yMax() == die.yMax() and low <= x <= high and layer == settings["pin_layer_north"]
            side = f"the north edge above slice {group}"
        elif group is not None:
            low, high = bounds[group]
            good = box.yMin() == die.yMin() and low <= x <= high and layer == settings["pin_layer_south"]
            side = f"the south edge under slice {group}"
        else:
            good = box.xMin() == die.xMin() and y <= spine_top and layer == settings["pin_layer_west"]
            side = "the west edge of the spine"
            west_y[name] = y
        if not good:
            wrong.append(f"{name} off {side}")
    # scan_in[32] meets slice 0's ring-scan pin above the spine, so it is the
    # highest of the west ports.
    if "scan_in[32]" in west_y and max(west_y, key=west_y.get) != "scan_in[32]":
        wrong.append("scan_in[32] off the top of the west ports")
    checks.item("pin sides", not wrong, f"{placed} ports placed" + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))
    checks.item("pin layers", not high_layers, f"top signal layer {limits['routing']['top_layer']}"
                + (f"; {len(high_layers)} above, such as {high_layers[0]}" if high_layers else ""))


def check_layers(checks, block, settings, limits):
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_top = layer_number(limits["routing"]["top_supply_layer"])
    low, high = (layer_number(part) for part in settings["signal_layers"].split("-"))
    clock_low, clock_high = (layer_number(part) for part in settings["clock_layers"].split("-"))
    checks.item("routing layers", max(high, clock_high) <= top_layer and min(low, clock_low) >= 1,
                f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, limit M{top_layer}")
    supply_layers = set()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    top_supply = max((layer_number(n) for n in supply_layers if layer_number(n)), default=0)
    checks.item("supply layers", 0 < top_supply <= supply_top and {"M8", "M9"} <= supply_layers,
                f"straps on {', '.join(sorted(supply_layers))}")


def check_utilization(checks, block, settings, um):
    area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight()
        if master.getName() == settings["slice_master"]:
            macro_area += size
        else:
            area += size
    row_area = sum(width(r.getBBox()) * height(r.getBBox()) for r in block.getRows())
    die = block.getDieArea()
    density = float(settings["place_density"])
    utilization = area / row_area if row_area else 1.0
    checks.item("row utilization", utilization <= density,
                f"{100 * utilization:.1f} % of the rows (placement density {100 * density:.0f} %)")
    checks.lines.append(f"INFO  {'core utilization':<28} {100 * (area + macro_area) / (width(die) * height(die)):.1f} % with the slices")


def check_groups(checks, block, slices, settings, um):
    die = block.getDieArea()
    bounds = segment_bounds(slices, die)
    patterns = settings["group_patterns"].split()
    names = {plain(inst.getName()): inst for inst in block.getInsts()}
    stray = []
    total = 0
    for group in range(len(slices)):
        low, high = bounds[group]
        for pattern in patterns:
            glob = plain(pattern.replace("%d", str(group))).replace("[", "[[]")
            for name in fnmatch.filter(names, glob):
                total += 1
                box = names[name].getBBox()
                if not (low <= (box.xMin() + box.xMax()) // 2 <= high):
                    stray.append(name)
    checks.item("lane group registers", total > 0 and not stray,
                f"{total} P0 and P4 registers" + (f"; {len(stray)} outside their slice, such as {stray[0]}" if stray else ""))

    far = []
    box_width, box_height = (float(v) for v in settings["valid_box"].split())
    dbu = block.getDbUnitsPerMicron()
    for group, slice_inst in slices.items():
        pin = slice_inst.findITerm("bc_valid").getBBox()
        glob = plain(settings["valid_copy"].replace("%d", str(group))).replace("[", "[[]")
        found = fnmatch.filter(names, glob)
        if len(found) != 1:
            far.append(f"slice {group}: {len(found)} copies")
            continue
        box = names[found[0]].getBBox()
        dx = abs((box.xMin() + box.xMax()) // 2 - (pin.xMin() + pin.xMax()) // 2)
        dy = pin.yMin() - box.yMax()
        region_top = block.getCoreArea().yMin() + (int(settings["spine_rows"]) - 1) * float(settings["row_height"]) * dbu
        if dx > box_width * dbu / 2 + width(box) or dy > pin.yMin() - region_top + box_height * dbu or dy < 0:
            far.append(f"slice {group}: {um(dx):.1f} um across, {um(dy):.1f} um below its pin")
    checks.item("valid copies", not far, "one under each bc_valid pin" + (f"; {far[0]}" if far else ""))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------


def is_buffer(master):
    return re.match(r"^(BUF|HB|CKBUF)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


# Repair may carry a scan path through a buffer or through a pair of
# inverters, so both count as one step of wire.
def next_nets(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if is_buffer(master):
            yield inst.findITerm("Y").getNet()
        elif is_inverter(master):
            middle = inst.findITerm("Y").getNet()
            if middle is None:
                continue
            for second in middle.getITerms():
                if not second.isOutputSignal() and is_inverter(second.getInst().getMaster().getName()):
                    yield second.getInst().findITerm("Y").getNet()


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return ""
        gate = driver.getInst()
        term = gate.findITerm("CLK") or gate.findITerm("A")
        if term is None:
            return ""
        net = term.getNet()
    return ""


def scan_step(net, settings):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI":
            return "scan", inst, inst.findITerm("QN").getNet()
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        if master == settings["slice_master"] and match:
            chain = int(match.group(1))
            return f"slice {chain}", inst, inst.findITerm(f"scan_out[{chain}]").getNet()
        # Repair may size the latch or change its threshold voltage.
        if master.startswith("DLL") and pin == "D":
            return "latch", inst, inst.findITerm("Q").getNet()
    return None


def reaches(net, settings, depth):
    if net is None:
        return False
    if any(b.getIoType() == "OUTPUT" for b in net.getBTerms()) or scan_step(net, settings):
        return True
    if depth == 0:
        return False
    for candidate in next_nets(net):
        if reaches(candidate, settings, depth - 1):
            return True
    return False


def slice_index(inst):
    return int(re.search(r"(\d+)", inst.getName()).group(1))


# The elements of a chain in shift order, with runs of top flops of one
# clock taken as one: "slice i.j", "top core_clk", "top ring_clk", "latch"
def add_event(events, event):
    if not events or events[-1] != event or not event.startswith("top"):
        events.append(event)


def trace(block, number, settings, slice_chains):
    net = block.findBTerm(f"scan_in[{number}]").getNet()
    top = slices = latches = 0
    clocks = []
    events = []
    for _ in range(50000):
        if net is None:
            return None
        if any(b.getIoType() == "OUTPUT" for b in net.getBTerms()):
            outputs = [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
            return top, slices, latches, clocks, outputs, events
        step = scan_step(net, settings)
        if step:
            kind, inst, net = step
            if kind == "scan":
                top += 1
                clocks.append(clock_root(inst))
                add_event(events, f"top {clocks[-1]}")
            elif kind == "latch":
                latches += 1
                add_event(events, "latch")
            else:
                clock, length = slice_chains[int(kind.split()[1])]
                slices += length
                clocks.append(clock)
                add_event(events, f"slice {slice_index(inst)}.{kind.split()[1]}")
            continue
        following = None
        for candidate in next_nets(net):
            if reaches(candidate, settings, 32):
                following = candidate
                break
        if following is None:
            return None
        net = following
    return None


# Chain k < 32 is core chain k % 4 of slice k / 4, then top core flops. Chain
# 32 keeps the RTL's order: the slices' ring segments from slice 0 east, the
# top's ring-clock flops, the lockup latch and top core flops.
def expected_order(number, settings):
    count = int(settings["slice_count"])
    if number < 4 * count:
        return [f"slice {number // 4}.{number % 4}", "top core_clk"]
    return [f"slice {i}.4" for i in range(count)] + ["top ring_clk", "latch", "top core_clk"]


def check_chains(checks, block, settings, slice_chains):
    count = int(settings["chain_count"])
    lengths = []
    problems = []
    table = []
    for number in range(count):
        result = trace(block, number, settings, slice_chains)
        if result is None:
            problems.append(f"chain {number} is broken")
            continue
        top, slices, latches, clocks, outputs, events = result
        if outputs != [f"scan_out[{number}]"]:
            problems.append(f"chain {number} ends at {outputs}")
        if events != expected_order(number, settings):
            problems.append(f"chain {number} runs {', '.join(events)}, not {', '.join(expected_order(number, settings))}")
        changes = sum(1 for a, b in zip(clocks, clocks[1:]) if a != b)
        if changes != latches:
            problems.append(f"chain {number} changes clock {changes} times with {latches} lockup latches")
        lengths.append(top + slices)
        table.append(f"      chain {number:>2}: {slices:>4} in slices, {top:>4} at the top, {latches} latches")
    plain_flops = [plain(i.getName()) for i in block.getInsts()
                   if fnmatch.fnmatch(i.getMaster().getName(), settings["plain_flop"])
                   and not any(fnmatch.fnmatch(plain(i.getName()), p) for p in settings["scan_exclude"].split())]
    if plain_flops:
        problems.append(f"{len(plain_flops)} plain flops off the chains, such as {plain_flops[0]}")
    spread = (max(lengths) - min(lengths)) if lengths else None
    checks.item("scan chains", not problems and len(lengths) == count and spread <= 1,
                f"{len(lengths)} of {count} traced, lengths {min(lengths, default=0)} to {max(lengths, default=0)}"
                + (f"; {problems[0]}" if problems else ""))
    checks.lines.extend(table)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    slice_chains = read_slice_chains(args.slice_chains)
    db, block = load(args.lef, args.def_file)
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    checks = Checks()
    slices = check_slices(checks, block, settings, um)
    if slices is not None:
        check_keepouts(checks, block, slices, settings, um)
        check_pins(checks, block, slices, settings, limits, um)
        check_groups(checks, block, slices, settings, um)
    check_layers(checks, block, settings, limits)
    check_utilization(checks, block, settings, um)
    check_chains(checks, block, settings, slice_chains)

    verdict = "FAIL" if checks.failures else "PASS"
    text = "\n".join(checks.lines) + f"\n\ncheck_top: {verdict} ({checks.failures} failed) on {args.def_file}\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if checks.failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"check_top: FAIL, the check could not run: {error!r}")
    sys.exit(1)
