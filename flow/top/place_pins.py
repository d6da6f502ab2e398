# ==============================================================================
# place_pins.py
# Port placement of the top from the data flow
# ==============================================================================

import argparse
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Settings and database
# ------------------------------------------------------------------------------


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(lefs, def_file):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    try:
        odb.read_def(db.getTech(), def_file)
    except TypeError:
        odb.read_def(db, def_file)
    block = db.getChip().getBlock()
    return db, block


def layer_tracks(block, layer_name, along_x):
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit(f"place_pins: no track grid on {layer_name}")
    if along_x:
        return sorted(set(grid.getGridX()))
    return sorted(set(grid.getGridY()))


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ------------------------------------------------------------------------------
# Targets from the slice pins
# ------------------------------------------------------------------------------

# Lane group i owns bits [64i+63:64i] of the operand and result buses, bits
# [8i+7:8i] of the mask and bits [72i+71:72i] of the load-return buses.
def slice_target(bus, bit):
    if bus == "iss_table_a":
        return bit // 64, f"bc_table[{bit}]", "south"
    if bus == "iss_table_b":
        return bit // 64, f"bc_table[{512 + bit}]", "south"
    if bus == "iss_index":
        lane = (bit % 64) // 8
        plane = bit % 8
        if plane < 7:
            return bit // 64, f"bc_index[{7 * lane + plane}]", "south"
        return bit // 64, f"bc_old[{8 * lane + 7}]", "south"
    if bus == "iss_mask":
        return bit // 8, f"bc_mask[{bit % 8}]", "south"
    if bus == "res_data":
        return bit // 64, f"rc_data[{bit % 64}]", "south"
    if bus == "lr_out":
        return bit // 72, f"lr_out[{bit % 72}]", "south"
    if bus == "lr_in":
        return bit // 72, f"lr_in[{bit % 72}]", "north"
    if bus == "scan_in" and bit < 32:
        return bit // 4, f"scan_in[{bit % 4}]", "north"
    return None



MIDDLE_PORTS = ["iss_opcode", "iss_valid", "res_valid"]


def west_order(name):
    bus, bit = bus_bit(name)
    groups = ["ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data",
              "ring_clk", "ring_rst_n", "core_rst_n", "scan_out", "core_clk", "test_mode",
              "scan_en"]
    return (groups.index(bus), bit or 0, bus)


# ------------------------------------------------------------------------------
# Legal positions on one edge segment
# ------------------------------------------------------------------------------


def spread(targets, tracks, low, high, spacing):
    """Keeps the order of the targets and moves each as little as the spacing allows."""
    slots = [t for t in tracks if low <= t <= high]
    if not slots:
        sys.exit("place_pins: an edge segment has no tracks")
    order = sorted(range(len(targets)), key=lambda k: targets[k])
    step = slots[1] - slots[0] if len(slots) > 1 else 1
    need = spacing * (len(targets) - 1)
    if slots[-1] - slots[0] < need:
        sys.exit(f"place_pins: {len(targets)} pins do not fit between {low} and {high}")
    positions = [0] * len(targets)
    previous = None
    for k in order:
        value = max(targets[k], slots[0])
        if previous is not None:
            value = max(value, previous + spacing)
        positions[k] = value
        previous = value
    following = None
    for k in reversed(order):
        value = positions[k]
        if following is not None:
            value = min(value, following - spacing)
        value = min(value, slots[-1])
        positions[k] = value
        following = value
    origin = slots[0]
    for k in order:
        positions[k] = origin + round((positions[k] - origin) / step) * step
    return positions


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    db, block = load(args.lef, args.def_file)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    slices = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == settings["slice_master"]:
            index = int(re.search(r"(\d+)", inst.getName()).group(1))
            slices[index] = inst
    count = int(settings["slice_count"])
    if sorted(slices) != list(range(count)):
        sys.exit(f"place_pins: slices found {sorted(slices)}")

    layers = {"south": settings["pin_layer_south"],
              "north": settings["pin_layer_north"],
              "west": settings["pin_layer_west"]}
    tracks = {"south": layer_tracks(block, layers["south"], True),
              "north": layer_tracks(block, layers["north"], True),
              "west": layer_tracks(block, layers["west"], False)}
    pitch = {side: values[1] - values[0] for side, values in tracks.items()}
    spacing = {"south": 3 * pitch["south"], "north": 3 * pitch["north"],
               "west": 6 * pitch["west"]}

    # Each lane group owns the edge from the middle of the channel west of its
    # slice to the middle of the channel east of it.
    boxes = {i: slices[i].getBBox() for i in slices}
    segments = {}
    strips = {}
    west_end = block.getCoreArea().xMin() + round(float(settings["west_width"]) * dbu)
    for i in range(count):
        low = die.xMin() if i == 0 else (boxes[i - 1].xMax() + boxes[i].xMin()) // 2
        high = die.xMax() if i == count - 1 else (boxes[i].xMax() + boxes[i + 1].xMin()) // 2
        segments[i] = (low + spacing["south"], high - spacing["south"])
        # The top flops of lane group i lie between these bounds, east of the
        # west logic, and chain 4i + j takes the quarter j of them by x.
        strips[i] = (max(low, west_end), high)

    # The ports that every lane group reads sit in the middle channel, which
    # the two groups beside it leave free.
    centre = (boxes[count // 2 - 1].xMax() + boxes[count // 2].xMin()) // 2
    centre = min(tracks["south"], key=lambda t: abs(t - centre))
    middle_step = 2 * spacing["south"]
    middle_slots = [centre + (k - 1) * middle_step for k in range(len(MIDDLE_PORTS))]
    west_group, east_group = count // 2 - 1, count // 2
    segments[west_group] = (segments[west_group][0], min(segments[west_group][1], middle_slots[0] - middle_step))
    segments[east_group] = (max(segments[east_group][0], middle_slots[-1] + middle_step), segments[east_group][1])

    groups = {}
    middle = []
    west = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bus, bit = bus_bit(name)
        if bus in MIDDLE_PORTS:
            middle.append(name)
            continue
        if bus == "scan_out" and bit < 32:
            low, high = strips[bit // 4]
            groups.setdefault(("south", bit // 4), []).append((name, round(low + (bit % 4 + 0.5) * (high - low) / 4)))
            continue
        if name == "scan_in[32]":
            continue
        target = slice_target(bus, bit) if bit is not None else None
        if target is None:
            west.append(name)
            continue
        index, pin_name, side = target
        iterm = slices[index].findITerm(pin_name)
        if iterm is None:
            sys.exit(f"place_pins: slice {index} has no pin {pin_name} for {name}")
        box = iterm.getBBox()
        groups.setdefault((side, index), []).append((name, (box.xMin() + box.xMax()) // 2))

    middle.sort(key=MIDDLE_PORTS.index)
    if middle != MIDDLE_PORTS:
        sys.exit(f"place_pins: middle ports found {middle}")

    placements = []
    for (side, index), members in sorted(groups.items()):
        low, high = segments[index]
        positions = spread([x for _, x in members], tracks[side], low, high, spacing[side])
        for (name, _), x in zip(members, positions):
            placements.append((name, side, x))

    for name, x in zip(middle, middle_slots):
        placements.append((name, "south", x))

    spine_top = block.getCoreArea().yMin() + round(float(settings["spine_rows"]) * float(settings["row_height"]) * dbu)
    west.sort(key=west_order)
    west_low = die.yMin() + 4 * spacing["west"]
    west_high = spine_top - 4 * spacing["west"]
    step = (west_high - west_low) / max(1, len(west) - 1)
    wanted = [west_low + k * step for k in range(len(west))]
    positions = spread(wanted, tracks["west"], west_low, west_high, spacing["west"])
    for name, y in zip(west, positions):
        placements.append((name, "west", y))

    # scan_in[32] feeds the ring-scan pin at the south end of slice 0's west
    # edge. It takes the top row of the spine, which holds its port buffer.
    ring_pin = slices[0].findITerm("scan_in[4]").getBBox()
    ring_y = min(spine_top - round(float(settings["row_height"]) * dbu), (ring_pin.yMin() + ring_pin.yMax()) // 2)
    ring_y = min((t for t in tracks["west"] if t > positions[-1] + spacing["west"]), key=lambda t: abs(t - ring_y))
    placements.append(("scan_in[32]", "west", ring_y))
    west.append("scan_in[32]")

    # Pins are drawn at the least width and 0.24 um deep.
    depth = 0.240
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by flow/top/place_pins.py\n")
        for name, side, value in placements:
            layer = layers[side]
            width = db.getTech().findLayer(layer).getWidth() / dbu
            if side == "south":
                location = (value / dbu, die.yMin() / dbu + depth / 2)
                size = (width, depth)
            elif side == "north":
                location = (value / dbu, die.yMax() / dbu - depth / 2)
                size = (width, depth)
            else:
                location = (die.xMin() / dbu + depth / 2, value / dbu)
                size = (depth, width)
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                      f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                      f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}\n")

    with open(args.report, "w") as report:
        report.write(f"{'segment':<12} {'side':<6} {'pins':>6} {'width_um':>9} {'pins_per_um':>12} {'track_use':>10}\n")
        for (side, index), members in sorted(groups.items()):
            low, high = segments[index]
            width = (high - low) / dbu
            per_um = len(members) / width
            use = per_um * pitch[side] / dbu
            report.write(f"{'group ' + str(index):<12} {side:<6} {len(members):>6} {width:>9.2f} {per_um:>12.2f} {use:>10.1%}\n")
        report.write(f"{'middle':<12} {'south':<6} {len(middle):>6}\n")
        report.write(f"{'west':<12} {'west':<6} {len(west):>6} {(west_high - west_low) / dbu:>9.2f} {len(west) * dbu / (west_high - west_low):>12.2f}\n")
        worst = 0
        for name, side, value in placements:
            bus, bit = bus_bit(name)
            target = slice_target(bus, bit) if bit is not None else None
            if target:
                iterm = slices[target[0]].findITerm(target[1])
                box = iterm.getBBox()
                worst = max(worst, abs(value - (box.xMin() + box.xMax()) // 2))
        report.write(f"largest offset from the slice pin: {worst / dbu:.2f} um\n")
        report.write(f"ports placed: {len(placements)} of {sum(1 for b in block.getBTerms() if b.getSigType() not in ('POWER', 'GROUND'))}\n")


main()
