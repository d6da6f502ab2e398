#!/usr/bin/env python3
# ==============================================================================
# place_pins.py
# Slice pins by bit-plane column
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_floorplan(path):
    floorplan = {"ports": [], "tracks": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("die", "core"):
                floorplan[words[0]] = [float(word) for word in words[1:]]
            elif words[0] == "port":
                floorplan["ports"].append((words[1], words[2]))
            elif words[0] == "track":
                floorplan["tracks"][(words[1], words[2])] = [float(word) for word in words[3:]]
    return floorplan


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ------------------------------------------------------------------------------
# Strap tracks
# ------------------------------------------------------------------------------


def m5_straps(settings, core):
    """x ranges of the M5 strap pairs, with their spacing as margin."""
    pitch = float(settings["strap_pitch"][0])
    width = float(settings["m5_strap_width"][0])
    spacing = float(settings["m5_strap_spacing"][0])
    offset = float(settings["m5_strap_offset"][0])
    band = [float(value) for value in settings["hot_band_x"]]
    core_width = core[2] - core[0]
    ranges = []
    starts = []
    x = core[0] + offset
    while x < core[2]:
        starts.append(x)
        x += pitch
    x = core[0] + offset + pitch / 2
    while x < core[2]:
        if band[0] * core_width <= x - core[0] <= band[1] * core_width:
            starts.append(x)
        x += pitch
    # Each start is the centre of a VDD strap, with its VSS twin to the east.
    for start in starts:
        ranges.append((start - width / 2 - spacing, start + width + spacing + width / 2 + spacing))
    return ranges


def free_of(x, ranges, half_width):
    return all(x + half_width <= low or x - half_width >= high for low, high in ranges)


# ------------------------------------------------------------------------------
# South edge by column
# ------------------------------------------------------------------------------

LANES = 8
TABLE_BYTES = 128
PIN_WIDTH = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}
INDEX_BITS = 7


def south_columns(ports, columns):
    """Each column gets (fraction, name, layers) items; fraction is where in the column."""
    names = {name for name, _ in ports}
    items = [[] for _ in range(columns)]

    def add(column, fraction, name, layers=("M3", "M5")):
        if name in names:
            items[column].append((fraction, name, layers))

    for plane in range(8):
        for byte in range(TABLE_BYTES):
            add(plane, (byte + 0.5) / TABLE_BYTES, f"bc_table[{8 * byte + plane}]")
        for lane in range(LANES):
            add(plane, (lane + 0.25) / LANES, f"bc_old[{8 * lane + plane}]")
            add(plane, (lane + 0.75) / LANES, f"rc_data[{8 * lane + plane}]")
        for word in range(9):
            add(plane, (word + 0.5) / 9, f"lr_out[{8 * word + plane}]", ("M5",))

    # The index and mask of lane d enter under column d; each lane's decode
    # feeds every column, so no column is better than another.
    for lane in range(LANES):
        for bit in range(INDEX_BITS):
            add(lane, (bit + 1.0) / (INDEX_BITS + 2), f"bc_index[{INDEX_BITS * lane + bit}]")
        add(lane, (INDEX_BITS + 1.0) / (INDEX_BITS + 2), f"bc_mask[{lane}]")

    # Clock at the middle of the edge, where the top's tree has its tap
    middle = columns // 2
    add(middle - 1, 1.0, "core_clk")
    for offset, name in enumerate(["bc_valid", "core_rst_n", "scan_en", "test_mode"]):
        add(middle, 0.001 * (offset + 1), name)

    # Ring controls at the west end, next to the ring node
    for offset, name in enumerate(["ring_clk", "ring_rst_n", "ring_in_override"]):
        add(0, 0.001 * offset, name)

    # Core chain j runs down the band of columns 2j and 2j+1 from its north
    # pin and leaves at the east end of the band, where the top's segment starts.
    bands = columns // 4
    for chain in range(4):
        add(chain * bands + bands - 1, 0.9995, f"scan_out[{chain}]")

    return items


def assign_column(items, slots, low, high):
    """Pins held to one layer take the nearest free slot of it first; the rest
    follow in order of their place, each on the nearest free slot ahead of the last."""
    slots = sorted(slot for slot in slots if low <= slot[0] <= high)
    taken = [False] * len(slots)
    placed = []
    held = sorted(item for item in items if len(item[2]) == 1)
    free = sorted(item for item in items if len(item[2]) > 1)

    for fraction, name, layers in held:
        target = low + fraction * (high - low)
        choices = [index for index, slot in enumerate(slots) if slot[1] in layers and not taken[index]]
        if not choices:
            sys.exit(f"place_pins: no {layers[0]} slot left for {name} in column {low:.2f}-{high:.2f}")
        index = min(choices, key=lambda index: abs(slots[index][0] - target))
        taken[index] = True
        placed.append((name, slots[index][1], slots[index][0]))

    cursor = 0
    for position, (fraction, name, layers) in enumerate(free):
        target = low + fraction * (high - low)
        remaining = len(free) - position
        open_slots = [index for index in range(cursor, len(slots)) if not taken[index]]
        # Leave enough slots behind for the pins still to come.
        open_slots = open_slots[:len(open_slots) - remaining + 1]
        if not open_slots:
            sys.exit(f"place_pins: no slot left for {name} in column {low:.2f}-{high:.2f}")
        index = min(open_slots, key=lambda index: abs(slots[index][0] - target))
        taken[index] = True
        cursor = index + 1
        placed.append((name, slots[index][1], slots[index][0]))
    return placed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    floorplan = read_floorplan(args.floorplan)
    die = floorplan["die"]
    core = floorplan["core"]
    ports = floorplan["ports"]
    columns = int(settings["plane_columns"][0])
    depth = float(settings["pin_depth"][0])
    keepout = float(settings["pin_edge_keepout"][0])
    straps = m5_straps(settings, core)

    width = die[2] - die[0]
    height = die[3] - die[1]

    # Slots on the south edge, M5 tracks under straps left out
    slots = []
    for layer in settings["south_layers"]:
        for x in floorplan["tracks"][(layer, "x")]:
            if x < die[0] + keepout or x > die[2] - keepout:
                continue
            if layer == "M5" and not free_of(x, straps, PIN_WIDTH[layer] / 2):
                continue
            slots.append((x, layer))

    placements = []
    column_width = width / columns
    density = []
    for column, items in enumerate(south_columns(ports, columns)):
        low = die[0] + column * column_width
        high = low + column_width
        edge_low = max(low, die[0] + keepout)
        edge_high = min(high, die[2] - keepout)
        column_slots = [slot for slot in slots if low <= slot[0] < high]
        # A slot at the column's east boundary is the next column's.
        placed = assign_column(items, column_slots, edge_low, edge_high - 1e-6)
        for name, layer, x in placed:
            placements.append((name, layer, x, die[1], "south"))
        density.append((column, len(placed), len(column_slots)))

    # North: lr_in straight above its lr_out
    south_x = {name: (layer, x) for name, layer, x, _, _ in placements}
    for name, _ in ports:
        bus, bit = bus_bit(name)
        if bus == "lr_in":
            layer, x = south_x[f"lr_out[{bit}]"]
            placements.append((name, layer, x, die[3], "north"))

    # North: scan_in[j] over the middle of the band's west column, three
    # tracks or more from every other north pin, so that the top's port can
    # stand straight above it on the same track
    layer = settings["north_layers"][0]
    tracks = floorplan["tracks"][(layer, "x")]
    spacing = 3 * (tracks[1] - tracks[0]) - 1e-6
    names = {name for name, _ in ports}
    for chain in range(4):
        name = f"scan_in[{chain}]"
        if name not in names:
            continue
        low = die[0] + chain * (columns // 4) * column_width
        high = low + column_width
        taken = [x for _, _, x, _, edge in placements if edge == "north"]
        choices = [x for x in tracks
                   if max(low, die[0] + keepout) <= x <= min(high, die[2] - keepout)
                   and free_of(x, straps, PIN_WIDTH[layer] / 2)
                   and all(abs(x - other) >= spacing for other in taken)]
        if not choices:
            sys.exit(f"place_pins: no {layer} track left for {name} above column {chain * (columns // 4)}")
        x = min(choices, key=lambda x: abs(x - (low + high) / 2))
        placements.append((name, layer, x, die[3], "north"))

    # West and east: the ring and its scan segment pass from slice to slice,
    # so every ring_in pin faces a ring_out pin at the same height. The
    # ring-scan pair takes the south end, next to the top's scan_in[32] port.
    side_pairs = [("scan_in[4]", "scan_out[4]"), ("ring_in_valid", "ring_out_valid")]
    side_pairs += [(f"ring_in_data[{bit}]", f"ring_out_data[{bit}]") for bit in range(8)]
    layer = settings["side_layers"][0]
    y_tracks = [y for y in floorplan["tracks"][(layer, "y")] if y >= die[1] + keepout]
    for index, (west, east) in enumerate(side_pairs):
        y = y_tracks[4 * index]
        placements.append((west, layer, die[0], y, "west"))
        placements.append((east, layer, die[2], y, "east"))

    placed_names = {placement[0] for placement in placements}
    missing = [name for name, _ in ports if name not in placed_names]
    if missing:
        sys.exit(f"place_pins: no place for {len(missing)} ports, such as {missing[:5]}")

    # Place commands
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/slice/place_pins.py\n")
        for name, layer, x, y, edge in placements:
            pin_width = PIN_WIDTH[layer]
            if edge in ("south", "north"):
                size = f"{pin_width:.3f} {depth:.3f}"
                y += depth / 2 if edge == "south" else -depth / 2
            else:
                size = f"{depth:.3f} {pin_width:.3f}"
                x += depth / 2 if edge == "west" else -depth / 2
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}}\n")

    # Density against the tracks of each edge
    with open(args.report, "w") as handle:
        handle.write("Pin density by edge, against the tracks of its layers\n\n")
        handle.write(f"{'edge':<8}{'layer':<8}{'pins':>8}{'tracks':>8}{'use':>8}\n")
        for edge, layers, along in (("south", settings["south_layers"], "x"),
                                    ("north", settings["north_layers"], "x"),
                                    ("west", settings["side_layers"], "y"),
                                    ("east", settings["side_layers"], "y")):
            length = width if along == "x" else height
            for layer_name in layers:
                tracks = len(floorplan["tracks"][(layer_name, along)])
                count = sum(1 for p in placements if p[4] == edge and p[1] == layer_name)
                handle.write(f"{edge:<8}{layer_name:<8}{count:>8}{tracks:>8}{count / tracks:>8.1%}\n")
            total_tracks = sum(len(floorplan["tracks"][(name, along)]) for name in layers)
            count = sum(1 for p in placements if p[4] == edge)
            handle.write(f"{edge:<8}{'all':<8}{count:>8}{total_tracks:>8}{count / total_tracks:>8.1%}"
                         f"   ({count / length:.1f} pins/um)\n")
        handle.write("\nSouth edge by column, against the free slots (M3, and M5 off the straps)\n\n")
        handle.write(f"{'column':<8}{'pins':>8}{'slots':>8}{'use':>8}\n")
        for column, count, available in density:
            handle.write(f"{column:<8}{count:>8}{available:>8}{count / available:>8.1%}\n")


if __name__ == "__main__":
    main()
