#!/usr/bin/env python3
# ==============================================================================
# ring_edits.py
# Edit list of the ring-byte ECO from a routed level
# ==============================================================================

import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from metal_eco import EcoError, Layout, plain, read_lef  # noqa: E402

BITS = 8
VALID = "u_ring_node.out_valid"
DATA = "u_ring_node.out_data[{}]"


def register(layout, wanted):
    found = [name for name in layout.cells
             if plain(name) == wanted or plain(name).startswith(wanted + "$")]
    if len(found) != 1:
        raise EcoError(f"{len(found)} registers named {wanted} in {layout.path}, expected one")
    return found[0]


def centre(layout, macros, name):
    master, x, y, orient, status = layout.cells[name]
    if x is None:
        raise EcoError(f"{plain(name)} is not placed")
    macro = macros[master]
    return (x / layout.units + macro.width / 2, y / layout.units + macro.height / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def kind_of(cell):
    return plain(cell).split("_")[2]


# The two inputs that make each kind a two-input AND; the others stay on the
# cluster's tie net (low): AO21 = A1.A2 + B, OA21 = (A1 + A2).B, AO22 =
# A1.A2 + B1.B2.
AND_PINS = {"and2": ("A", "B"), "ao21": ("A1", "A2"), "oa21": ("A1", "B"), "ao22": ("A1", "A2")}


def mean_distance(layout, macros, node, cells):
    return sum(distance(node, centre(layout, macros, cell)) for cell in cells) / len(cells)


def nand_pairs(layout, macros, nands, inverters):
    """Each NAND2 with the inverter nearest it."""
    inverters = list(inverters)
    pairs = []
    for nand in nands:
        if not inverters:
            break
        inverter = min(inverters, key=lambda cell: distance(centre(layout, macros, cell), centre(layout, macros, nand)))
        inverters.remove(inverter)
        pairs.append([nand, inverter])
    return pairs


def nearest(layout, macros, node, spares):
    """Release 1.3: the cluster nearest the node alone, by the mean distance of
    its AND-capable spares; each AND2 alone, then each NAND2 with an inverter."""
    usable = {cluster: kinds for cluster, kinds in spares.items()
              if len(kinds.get("and2", [])) + min(len(kinds.get("nand2", [])), len(kinds.get("inv", []))) >= BITS}
    if not usable:
        raise EcoError("no cluster holds eight AND functions")
    cluster = min(usable, key=lambda c: mean_distance(
        layout, macros, node, [cell for kind in ("and2", "nand2", "inv") for cell in usable[c].get(kind, [])]))
    kinds = usable[cluster]
    functions = [[cell] for cell in kinds["and2"]] + nand_pairs(layout, macros, kinds["nand2"], kinds["inv"])
    if len(functions) < BITS:
        raise EcoError(f"cluster c{cluster} gives {len(functions)} AND functions, {BITS} needed")
    return functions[:BITS]


def and_or(layout, macros, node, spares):
    """Trial: the nearest cluster's five AND2, then its AO21, OA21 and AO22 as
    AND functions with their other inputs left low, so that its NAND2 and
    inverters stay spare."""
    def functions_of(kinds):
        return [[cell] for kind in ("and2", "ao21", "oa21", "ao22") for cell in kinds.get(kind, [])]
    usable = {cluster: kinds for cluster, kinds in spares.items() if len(functions_of(kinds)) >= BITS}
    if not usable:
        raise EcoError("no cluster holds eight AND and AND-OR cells")
    cluster = min(usable, key=lambda c: mean_distance(
        layout, macros, node, [cell for function in functions_of(usable[c]) for cell in function]))
    return functions_of(usable[cluster])[:BITS]


def spread(layout, macros, node, spares):
    """Trial: the clusters in order of distance from the node, each giving its
    AND2 and NAND2-with-inverter functions but keeping at least one AND2, one
    NAND2 and one inverter, so that every kind stays in every cluster."""
    order = sorted(spares, key=lambda c: mean_distance(
        layout, macros, node, [cell for kind in ("and2", "nand2", "inv") for cell in spares[c].get(kind, [])]))
    functions = []
    for cluster in order:
        kinds = spares[cluster]
        functions += [[cell] for cell in kinds.get("and2", [])[:-1]]
        functions += nand_pairs(layout, macros, kinds.get("nand2", [])[:-1], kinds.get("inv", [])[:-1])
        if len(functions) >= BITS:
            break
    if len(functions) < BITS:
        raise EcoError(f"the clusters give {len(functions)} AND functions keeping one of each kind, {BITS} needed")
    # The nearest eight of those found
    return sorted(functions, key=lambda f: max(distance(node, centre(layout, macros, cell)) for cell in f))[:BITS]


STRATEGIES = {"nearest": nearest, "and-or": and_or, "spread": spread}

STRATEGY_NOTES = {
    "nearest": [],
    "and-or": ["#", "# Trial list (--strategy and-or), not the release's: AO21, OA21 and AO22",
               "# stand in for the NAND2 with an inverter, their other inputs left low."],
    "spread": ["#", "# Trial list (--strategy spread), not the release's: the functions come from",
               "# the nearest clusters, each keeping at least one AND2, NAND2 and inverter."],
}


def main():
    parser = argparse.ArgumentParser(description="write the ring-byte ECO's edit list of one level")
    parser.add_argument("--level", required=True, choices=["slice", "top"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--strategy", choices=sorted(STRATEGIES), default="nearest",
                        help="how the eight AND functions are chosen (default: the release's)")
    parser.add_argument("--trial", action="store_true",
                        help="a trial list for base layers whose RTL already holds the byte at 0")
    arguments = parser.parse_args()

    layout = Layout(arguments.def_path)
    macros = read_lef(arguments.lef)

    # Ring node
    valid = register(layout, VALID)
    data = [register(layout, DATA.format(bit)) for bit in range(BITS)]
    places = [centre(layout, macros, name) for name in data + [valid]]
    node = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # Spares by cluster and kind
    spares = {}
    for name in layout.cells:
        match = re.fullmatch(r"spare_c(\d+)_(and2|nand2|inv|ao21|oa21|ao22)_(\d+)", plain(name))
        if match:
            spares.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    for kinds in spares.values():
        for kind in kinds:
            kinds[kind].sort(key=lambda cell: int(plain(cell).rsplit("_", 1)[1]))
    functions = STRATEGIES[arguments.strategy](layout, macros, node, spares)
    cluster = ", ".join(sorted({"c" + plain(cell).split("_")[1][1:] for function in functions for cell in function}))

    # Each bit to a function, for the least total distance from its register
    def reach(bit, function):
        return max(distance(places[bit], centre(layout, macros, cell)) for cell in function)

    best = min(itertools.permutations(range(BITS)),
               key=lambda order: sum(reach(bit, functions[order[bit]]) for bit in range(BITS)))

    name, title, target = f"ring_{arguments.level}.edits", "Ring byte held at 0 while not valid", "ring-edits"
    if arguments.trial:
        name, title, target = f"trial_{name}", "Trial of the ring byte change on its own base", "trial-ring-edits"
    lines = [
        "# " + "=" * 78,
        f"# {name}",
        f"# {title}",
        "# " + "=" * 78,
        "",
        f"# Generated by flow/common/ring_edits.py from the routed {arguments.level} layout",
        f"# ({arguments.def_path}); make {target} writes it again. Nets are named by",
        "# the register pins that they reach (@CELL/PIN), never by the names that",
        "# synthesis gives nets.",
    ] + STRATEGY_NOTES[arguments.strategy] + ([
        "#",
        "# The RTL of this base already holds the byte at 0, so each AND gates a",
        "# byte bit that is gated already with the same valid, and the function",
        "# stays as it is. The list is applied by make eco and never released.",
    ] if arguments.trial else []) + [
        "",
        f"level {arguments.level}",
        "",
    ]
    valid_pin = f"@{plain(valid)}/D"
    for bit in range(BITS):
        function = functions[best[bit]]
        register_name = plain(data[bit])
        gated = f"eco_ring_byte_{bit}"
        lines.append(f"# bit {bit}: {' + '.join(plain(cell) for cell in function)}, "
                     f"{reach(bit, function):.2f} um from the register")
        if len(function) == 1:
            first, second = AND_PINS[kind_of(function[0])]
            lines.append(f"net      {gated}")
            lines.append(f"connect  {plain(function[0])}/{first}  @{register_name}/D")
            lines.append(f"connect  {plain(function[0])}/{second}  {valid_pin}")
            lines.append(f"connect  {plain(function[0])}/Y  {gated}")
        else:
            nand, inverter = function
            inverted = f"eco_ring_byte_{bit}_n"
            lines.append(f"net      {inverted}")
            lines.append(f"net      {gated}")
            lines.append(f"connect  {plain(nand)}/A  @{register_name}/D")
            lines.append(f"connect  {plain(nand)}/B  {valid_pin}")
            lines.append(f"connect  {plain(nand)}/Y  {inverted}")
            lines.append(f"connect  {plain(inverter)}/A  {inverted}")
            lines.append(f"connect  {plain(inverter)}/Y  {gated}")
        lines.append(f"rewire   {register_name}/D  @{register_name}/D  {gated}")
        lines.append("")
    Path(arguments.out).write_text("\n".join(lines))
    print(f"ring_edits: {arguments.strategy}, cluster {cluster}, node at ({node[0]:.2f}, {node[1]:.2f}) um, {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"ring_edits: {error}", file=sys.stderr)
        sys.exit(1)
