#!/usr/bin/env python3
# ==============================================================================
# bump_shift.py
# Summed IR drop with the bump array shifted
# ==============================================================================

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from summed_ir import RAILS, CheckError, digest, numbers, open_text, read_settings, read_straps

KINDS = ("every cell", "clock cells")

# The top's share of the limit at the run's own power, which the top's own
# sign-off holds
TOP_SHARE = 1.2

# The solver prints the total power to three figures.
POWER_TOLERANCE = 0.006


# ------------------------------------------------------------------------------
# Array
# ------------------------------------------------------------------------------

def read_die(path):
    units = die = None
    with open_text(path) as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            try:
                if words[:1] == ["UNITS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(words[index]) for index in (2, 3, 6, 7)]
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {number}: cannot read {line.strip()}") from None
            if words[:1] == ["COMPONENTS"]:
                break
    if units is None or die is None:
        raise CheckError(f"{path}: no units or die area before the components")
    return [value / units for value in die]


def lattice_origin(die, pitch, pad):
    """Centre of bump (0, 0), a VDD bump, on the array that the grid script centres on the outline."""
    x_low, y_low, x_high, y_high = die
    origin = []
    for low, high in ((x_low, x_high), (y_low, y_high)):
        count = int(math.floor((high - low - pad) / pitch)) + 1
        if count < 1:
            raise CheckError(f"the outline is smaller than one {pad} um pad")
        origin.append(low + (high - low - (count - 1) * pitch) / 2.0)
    return origin


def bumps(die, origin, shift, pitch, pad):
    """Bumps whose pad overlaps the die, with their lattice indices and net."""
    x_low, y_low, x_high, y_high = die
    half = pad / 2.0
    placed = []
    span = {}
    for axis, low, high in ((0, x_low, x_high), (1, y_low, y_high)):
        start = origin[axis] + shift[axis]
        first = math.floor((low - half - start) / pitch)
        last = math.ceil((high + half - start) / pitch)
        span[axis] = [(index, start + index * pitch) for index in range(first, last + 1)
                      if start + index * pitch + half > low and start + index * pitch - half < high]
    for row, y in span[1]:
        for column, x in span[0]:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            on_die = x_low <= x <= x_high and y_low <= y <= y_high
            placed.append({"column": column, "row": row, "net": net, "x": x, "y": y, "on_die": on_die})
    return placed


def feed_points(bump, straps, pad, step):
    """Points on the M9 straps of the bump's net under its pad, as the grid script places them."""
    half = pad / 2.0
    points = []
    count = 0
    for strap in straps:
        if strap.net != bump["net"]:
            continue
        x = (strap.x1 + strap.x2) / 2.0
        if abs(x - bump["x"]) > half:
            continue
        count += 1
        y = bump["y"] - half + step / 2.0
        while y < bump["y"] + half:
            if strap.y1 <= y <= strap.y2:
                points.append(("M9", round(x, 3), round(y, 3)))
            y += step
    return count, points


def position_name(fraction_x, fraction_y):
    parts = []
    for axis, fraction in (("x", fraction_x), ("y", fraction_y)):
        if fraction:
            text = f"{fraction:+.2f}"
            parts.append(axis + (text if float(text) == fraction else f"{fraction:+.3f}"))
    return "_".join(parts) or "nominal"


# ------------------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------------------

def strip_power(text):
    """The configuration without its [power] table and the comment block above it."""
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == "[power]"]
    if len(starts) != 1:
        raise CheckError(f"the configuration has {len(starts)} [power] tables, not one")
    start = end = starts[0]
    end += 1
    while end < len(lines) and not lines[end].startswith("["):
        end += 1
    while start > 0 and lines[start - 1].startswith("#"):
        start -= 1
    return "\n".join(lines[:start] + lines[end:]).rstrip() + "\n"


def set_layout(text, layout):
    pattern = re.compile(r'^(def\s*=\s*)"[^"]*"', re.M)
    files = re.search(r"^\[files\]\s*$(.*?)(?=^\[)", text, re.M | re.S)
    if files is None or len(pattern.findall(files[1])) != 1:
        raise CheckError("the configuration's [files] table has no single def line")
    changed = pattern.sub(lambda match: f'{match[1]}"{layout}"', files[1])
    return text[:files.start(1)] + changed + text[files.end(1):]


def power_table(sources):
    lines = ["[power]"]
    for net in RAILS:
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in sources[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def same_config(base, made, layout):
    """The generated configuration differs from its base in the feed points and layout only."""
    base = json.loads(json.dumps(base))
    made = json.loads(json.dumps(made))
    base.get("power", {}).pop("sources", None)
    made.get("power", {}).pop("sources", None)
    for config in (base, made):
        if not config.get("power", True):
            config.pop("power")
    if made.get("files", {}).get("def") != layout:
        return False
    base["files"]["def"] = layout
    return base == made


def link_build_files(config, tree):
    """Links into the source tree every build file that the configuration names, but the layout."""
    names = config.get("vars", {})
    linked = []

    def walk(value, key):
        if isinstance(value, dict):
            for inner, item in value.items():
                walk(item, f"{key}.{inner}")
        elif isinstance(value, list):
            for item in value:
                walk(item, key)
        elif isinstance(value, str) and key != ".files.def":
            path = re.sub(r"\$(\w+)", lambda match: str(names.get(match[1], match[0])), value)
            if path.startswith("build/"):
                target = Path(tree) / path
                if not target.exists() and not target.is_symlink():
                    target.parent.mkdir(parents=True, exist_ok=True)
                    target.symlink_to(Path(path).resolve())
                    linked.append(path)

    walk(config, "")
    return linked


# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------

def positions(arguments):
    # Array and straps
    settings = read_settings(arguments.settings, ("bump_pitch", "pad_size", "feed_step"))
    pitch = numbers(settings["bump_pitch"], 1, "bump_pitch")
    pad = numbers(settings["pad_size"], 1, "pad_size")
    step = numbers(settings["feed_step"], 1, "feed_step")
    die = read_die(arguments.layout)
    straps = [strap for strap in read_straps(arguments.layout) if strap.layer == "M9"]
    for net in RAILS:
        if not any(strap.net == net for strap in straps):
            raise CheckError(f"{arguments.layout}: no M9 strap of {net}")
    origin = lattice_origin(die, pitch, pad)

    # Committed feed points
    with open_text(arguments.config) as text:
        base_text = text.read()
    try:
        base = tomllib.loads(base_text)
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{arguments.config} cannot be read: {error}") from None
    committed = {net: {(layer, round(x, 3), round(y, 3)) for layer, x, y in
                       base.get("power", {}).get("sources", {}).get(net, [])} for net in RAILS}
    if not all(committed.values()):
        raise CheckError(f"{arguments.config} gives no feed points for both rails")

    # Shifts
    shifts = []
    for text in arguments.shifts.split():
        fraction = numbers(text.replace(",", " "), 2, "a shift")
        shifts.append((position_name(*fraction), fraction))
    names = [name for name, _ in shifts]
    if "nominal" not in names or len(set(names)) != len(names):
        raise CheckError(f"the shifts {arguments.shifts} must hold the nominal position once and no repeat")

    # Feed points and configuration of each position
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    table = []
    for name, (fraction_x, fraction_y) in shifts:
        shift = (fraction_x * pitch, fraction_y * pitch)
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        sources = {net: [] for net in RAILS}
        rows = []
        for bump in bumps(die, origin, shift, pitch, pad):
            strap_count, points = feed_points(bump, straps, pad, step)
            if not points and bump["on_die"]:
                raise CheckError(f"{name}: the {bump['net']} bump at ({bump['x']:.3f}, {bump['y']:.3f}) "
                                 f"lands on no M9 strap")
            sources[bump["net"]] += points
            rows.append([bump["column"], bump["row"], bump["net"], f"{bump['x']:.3f}", f"{bump['y']:.3f}",
                         "yes" if bump["on_die"] else "edge", strap_count, len(points)])
        for net in RAILS:
            if not sources[net]:
                raise CheckError(f"{name}: no {net} bump lands on the block")

        if name == "nominal":
            made = {net: set(sources[net]) for net in RAILS}
            if made != committed:
                lacking = sum(len(committed[net] - made[net]) for net in RAILS)
                extra = sum(len(made[net] - committed[net]) for net in RAILS)
                raise CheckError(f"the nominal array on {arguments.layout} differs from the feed points of "
                                 f"{arguments.config} ({lacking} of its points not made, {extra} made that it lacks)")

        header = (f"# Generated by checks/bump_shift.py from {arguments.config}: bump array "
                  f"{name}, shifted by ({shift[0]:+.3f}, {shift[1]:+.3f}) um, on {arguments.layout}\n")
        text = header + set_layout(strip_power(base_text), arguments.layout) + "\n" + power_table(sources)
        made = tomllib.loads(text)
        if not same_config(base, made, arguments.layout):
            raise CheckError(f"{name}: the generated configuration differs from {arguments.config} "
                             f"in more than its feed points and layout")
        (folder / "kafue_perm.toml").write_text(text)

        with open(folder / "bumps.tsv", "w", newline="") as bump_file:
            writer = csv.writer(bump_file, delimiter="\t", lineterminator="\n")
            writer.writerow(["column", "row", "net", "x_um", "y_um", "centre_on_die", "straps", "points"])
            writer.writerows(rows)
        counts = {net: sum(1 for row in rows if row[2] == net and row[7] > 0) for net in RAILS}
        table.append([name, fraction_x, fraction_y, f"{shift[0]:.3f}", f"{shift[1]:.3f}",
                      counts["VDD"], counts["VSS"], len(sources["VDD"]), len(sources["VSS"])])
        print(f"{name:<14} shift ({shift[0]:+7.3f}, {shift[1]:+7.3f}) um  bumps VDD {counts['VDD']:>2} "
              f"VSS {counts['VSS']:>2}  points VDD {len(sources['VDD']):>3} VSS {len(sources['VSS']):>3}")

    with open(out / "positions.tsv", "w", newline="") as position_file:
        writer = csv.writer(position_file, delimiter="\t", lineterminator="\n")
        writer.writerow(["position", "fraction_x", "fraction_y", "shift_x_um", "shift_y_um",
                         "bumps_vdd", "bumps_vss", "points_vdd", "points_vss"])
        writer.writerows(table)
    (out / "layout.txt").write_text(f"{arguments.layout}\t{digest(arguments.layout)}\n")
    if arguments.tree:
        linked = link_build_files(base, arguments.tree)
        print(f"linked into {arguments.tree}: {', '.join(linked)}")
    print(f"array origin ({origin[0]:.3f}, {origin[1]:.3f}) um, pitch {pitch} um, pad {pad} um, "
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")


# ------------------------------------------------------------------------------
# Verdict over the positions
# ------------------------------------------------------------------------------

def read_json(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{what} {path} cannot be read: {error}") from None


def run_figures(report, path):
    """Total power that the solver drew and the top's own drop, of one sign-off run."""
    path = Path(path)
    checks = report.get("checks", {})
    if "ir" not in checks or checks["ir"].get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the ir check did not run")
    powers = []
    for rail in RAILS:
        with open_text(path.parent / "ir" / f"{rail}.log") as log:
            found = [re.match(r"Total power\s*:\s*(\S+) W", line) for line in log]
        found = [match for match in found if match]
        if len(found) != 1:
            raise CheckError(f"{path.parent / 'ir' / (rail + '.log')}: no single total power line")
        powers.append(float(found[0][1]) * 1e3)
    power = max(powers)
    drops = {}
    for item in checks["ir"].get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if match:
            value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if value is None:
                raise CheckError(f"{path}: cannot read the drop item {item}")
            drops[match[1]] = float(value[1])
    if sorted(drops) != sorted(RAILS):
        raise CheckError(f"{path}: no drop of each rail")
    return power, drops


def solve_figures(path):
    """Total power that the solver drew and the top's own drop, of one own solve of the top."""
    path = Path(path)
    blocks = {}
    rail = None
    with open_text(path) as log:
        for line in log:
            words = line.split(":", 1)
            key = words[0].strip()
            value = words[1].strip() if len(words) == 2 else ""
            if key == "Net" and value in RAILS:
                rail = value
                blocks.setdefault(rail, {})
            elif rail and key in ("Total power", "Percentage drop"):
                blocks[rail][key] = value
    power = []
    drops = {}
    for rail in RAILS:
        figures = blocks.get(rail, {})
        try:
            power.append(float(figures["Total power"].split()[0]) * 1e3)
            drops[rail] = float(figures["Percentage drop"].split()[0])
        except (KeyError, ValueError, IndexError):
            raise CheckError(f"{path}: no total power and drop of {rail}") from None
    return max(power), drops


def judge(arguments):
    work = Path(arguments.work)
    with open_text(work / "positions.tsv") as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows:
        raise CheckError(f"{work / 'positions.tsv'} lists no position")
    with open_text(work / "layout.txt") as text:
        layout, layout_digest = text.read().split()
    with open_text(work / "commit.txt") as text:
        commit = text.read().strip()

    # Positions
    results = []
    for row in rows:
        name = row["position"]
        try:
            summary = read_json(work / name / "summary.json", "summary")
            if arguments.own:
                report = {}
                power, drops = solve_figures(work / name / "top-ir" / "analysis.log")
            else:
                report = read_json(work / name / "signoff" / "report.json", "sign-off report")
                power, drops = run_figures(report, work / name / "signoff" / "report.json")
            shift = (float(row["shift_x_um"]), float(row["shift_y_um"]))
        except (KeyError, ValueError) as error:
            raise CheckError(f"{work / 'positions.tsv'}: cannot read the row {row} ({error})") from None
        for rail in RAILS:
            for kind in KINDS:
                if f"{rail}/{kind}" not in summary.get("worst", {}):
                    raise CheckError(f"{work / name / 'summary.json'} has no worst {kind} on {rail}")
        results.append({"name": name, "shift": shift, "summary": summary, "power": power, "drops": drops,
                        "bumps": (row["bumps_vdd"], row["bumps_vss"]), "inputs": report.get("inputs", {})})

    faults = []
    lines = ["Summed static IR drop over bump array positions", "",
             f"{'layout':<14} {layout} (sha256 {layout_digest})",
             f"{'sources':<14} commit {commit}",
             f"{'scale':<14} {results[0]['summary']['scale']} times the listed power",
             f"{'first run':<14} {results[0]['summary'].get('label', '')}",
             f"{'supply':<14} {results[0]['summary']['volts']} V", ""]

    # Worst drop of each position
    lines += ["Worst summed drop of each position, both levels", ""]
    lines.append(f"{'position':<14} {'shift x':>8} {'shift y':>8} {'bumps':>6} {'power':>8}  "
                 f"{'VDD cell':>8} {'VDD clk':>8} {'VSS cell':>8} {'VSS clk':>8}")
    for result in results:
        worst = result["summary"]["worst"]
        lines.append(f"{result['name']:<14} {result['shift'][0]:>8.3f} {result['shift'][1]:>8.3f} "
                     f"{result['bumps'][0] + '+' + result['bumps'][1]:>6} {result['power']:>6.2f}mW  "
                     + " ".join(f"{worst[f'{rail}/{kind}']['pct']:>7.3f}%" for rail in RAILS for kind in KINDS))
    lines.append(f"{'limit':<14} {'':>8} {'':>8} {'':>6} {'':>8}  "
                 + " ".join(f"{results[0]['summary']['worst'][f'{rail}/{kind}']['limit_pct']:>7.1f}%"
                            for rail in RAILS for kind in KINDS))

    # Worst position
    lines += ["", "Worst position of each rail and kind", ""]
    lines.append(f"{'rail':<4} {'cells':<11} {'position':<14} {'summed':>7} {'mV':>6} {'top':>7} {'slice':>7} "
                 f"{'limit':>6}  cell (x, y um)")
    for rail in RAILS:
        for kind in KINDS:
            key = f"{rail}/{kind}"
            result = max(results, key=lambda one: one["summary"]["worst"][key]["pct"])
            worst = result["summary"]["worst"][key]
            lines.append(f"{rail:<4} {kind:<11} {result['name']:<14} {worst['pct']:>6.3f}% {worst['mv']:>6.2f} "
                         f"{worst['top_pct']:>6.3f}% {worst['slice_pct']:>6.3f}% {worst['limit_pct']:>5.1f}%  "
                         f"{worst['cell']} ({worst['x_um']:.1f}, {worst['y_um']:.1f})")
            for one in results:
                value = one["summary"]["worst"][key]
                if value["pct"] > value["limit_pct"]:
                    faults.append(f"{one['name']}: {kind} on {rail} at {value['pct']:.3f}% over "
                                  f"{value['limit_pct']}% ({value['cell']})")

    # Top's own share
    at = "the listed power" if arguments.own else "the run's power"
    lines += ["", f"Top's own drop at {at} against its {TOP_SHARE}% share at the run's power", ""]
    lines.append(f"{'position':<14} {'VDD':>8} {'VSS':>8}")
    for result in results:
        marks = [f"{result['drops'][rail]:>7.3f}%" for rail in RAILS]
        over = [rail for rail in RAILS if result["drops"][rail] > TOP_SHARE]
        lines.append(f"{result['name']:<14} {' '.join(marks)}" + (f"  over the share on {', '.join(over)}" if over else ""))

    # Feed of each slice
    lines += ["", "Top drop at each slice feed (percent at the scaled power)", ""]
    copies = sorted(results[0]["summary"]["feeds_pct"]["VDD"])
    lines.append(f"{'position':<14} {'rail':<4} " + " ".join(f"{index:>6}" for index in range(len(copies))))
    for result in results:
        for rail in RAILS:
            feeds = result["summary"]["feeds_pct"][rail]
            lines.append(f"{result['name']:<14} {rail:<4} " + " ".join(f"{feeds[copy]:>5.3f}%" for copy in copies))

    # Same design as the sign-off run
    nominal = next(result for result in results if result["name"] == "nominal")
    power, basis = nominal["power"], "the nominal position"
    if arguments.own:
        lines += ["", "Nominal position against the top's own solve at the sign-off feed points", ""]
        if not arguments.reference:
            raise CheckError("no solve of the top at the sign-off feed points to compare the nominal position with")
        power, drops = solve_figures(arguments.reference)
        basis = "the solve at the sign-off feed points"
        lines.append(f"  power drawn: {nominal['power']:.2f} mW here, {power:.2f} mW there")
        for rail in RAILS:
            lines.append(f"  {rail}: {nominal['drops'][rail]:.5f}% here, {drops[rail]:.5f}% there")
            if abs(nominal["drops"][rail] - drops[rail]) > 0.01 * drops[rail]:
                faults.append(f"nominal: the {rail} drop {nominal['drops'][rail]:.5f}% differs from the "
                              f"{drops[rail]:.5f}% at the sign-off feed points, so the generated configuration "
                              f"does not reproduce them")
        reference = None
    else:
        lines += ["", "Nominal position against the top's sign-off run", ""]
        reference = read_json(arguments.reference, "sign-off report") if arguments.reference else None
    read = {value[:12] for name, value in reference.get("inputs", {}).items() if name.endswith(".def")} \
        if reference else set()
    if arguments.own:
        pass
    elif reference is None:
        lines.append("  no sign-off run given")
    elif layout_digest not in read:
        lines.append("  the sign-off run read another layout, so it is not compared")
    else:
        power, drops = run_figures(reference, arguments.reference)
        basis = "the sign-off run"
        theirs = {name: value for name, value in reference.get("inputs", {}).items() if not name.startswith("build/")}
        differ = sorted(name for name, value in theirs.items() if nominal["inputs"].get(name) != value)
        lines.append(f"  sources: {len(theirs) - len(differ)} of {len(theirs)} as in the sign-off run"
                     + (f", others: {', '.join(differ)}" if differ else ""))
        lines.append(f"  power drawn: {nominal['power']:.2f} mW here, {power:.2f} mW in the sign-off run")
        for rail in RAILS:
            lines.append(f"  {rail}: {nominal['drops'][rail]:.5f}% here, {drops[rail]:.5f}% in the sign-off run")
            if abs(nominal["drops"][rail] - drops[rail]) > 0.01 * drops[rail]:
                faults.append(f"nominal: the {rail} drop {nominal['drops'][rail]:.5f}% differs from the "
                              f"sign-off run's {drops[rail]:.5f}%, so the generated configuration does not "
                              f"reproduce it")
    for result in results:
        if abs(result["power"] - power) > POWER_TOLERANCE * power:
            faults.append(f"{result['name']}: the solver drew {result['power']:.2f} mW against {power:.2f} mW "
                          f"in {basis}, so the run did not solve the same design")

    lines.append("")
    if faults:
        lines += ["Faults", ""] + [f"  {fault}" for fault in faults] + ["", "BUMP SHIFT IR FAIL"]
    else:
        lines.append("BUMP SHIFT IR PASS")
    report = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(report)
    print(report, end="")
    return 1 if faults else 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Summed IR drop with the bump array shifted")
    commands = parser.add_subparsers(dest="command", required=True)

    place = commands.add_parser("positions", help="write a sign-off configuration for each array position")
    place.add_argument("--settings", required=True, help="top layout settings with the bump pitch and pad")
    place.add_argument("--layout", required=True, help="top DEF with the M9 straps and the outline")
    place.add_argument("--config", required=True, help="top sign-off configuration")
    place.add_argument("--shifts", required=True, help="x,y shifts as fractions of the pitch, spaced")
    place.add_argument("--tree", default="", help="source tree that the runs start in")
    place.add_argument("--out", required=True)

    verdict = commands.add_parser("judge", help="worst summed drop over the positions")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--reference", default="", help="report.json of the top's sign-off run, or with --own "
                         "the log of the top's own solve at the sign-off feed points")
    verdict.add_argument("--own", action="store_true", help="each position is an own solve of the top (top-ir/)")

    arguments = parser.parse_args()
    try:
        if arguments.command == "positions":
            positions(arguments)
            return 0
        return judge(arguments)
    except CheckError as error:
        print(f"bump shift: {error}", file=sys.stderr)
        print("BUMP SHIFT IR FAIL", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
