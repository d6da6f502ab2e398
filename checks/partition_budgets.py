#!/usr/bin/env python3
# ==============================================================================
# partition_budgets.py
# Slice hold budgets against the flat design
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]

# Slice ports that must each have a budget line in every mode
CLASSES = ["bc_table", "bc_index", "bc_old", "bc_mask", "bc_valid", "rc_data", "lr_in", "lr_out",
           "scan_in", "scan_out"]

CLOCKS = {"core": "core_clk", "ring": "ring_clk"}

BUDGET = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(core|ring)_arrival\s+-min\s+(-?\d+(?:\.\d+)?)\s+"
                    r"\[get_ports\s+(\{[^{}]*\}|[A-Za-z_]\w*)\]\s*$")
PORT_WORD = re.compile(r"^[A-Za-z_*?][\w*?]*(\[\d+\])?$")
MIN_OPTION = re.compile(r"(^|\s)-min(\s|$)")
HOLD_UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-hold\s+(-?\d+(?:\.\d+)?)\s+\[all_clocks\]\s*$")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Budget lines of a slice SDC
# ------------------------------------------------------------------------------

def budget_lines(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"slice SDC {path} is missing")
    budgets = []
    unparsed = []
    uncertainties = []
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        stripped = text.strip()
        if stripped.startswith("#"):
            continue
        if stripped.startswith("set_clock_uncertainty") and re.search(r"(^|\s)-hold(\s|$)", stripped):
            match = HOLD_UNCERTAINTY.match(stripped)
            if not match:
                unparsed.append((number, stripped))
            else:
                uncertainties.append(float(match.group(1)))
            continue
        if not MIN_OPTION.search(stripped):
            continue
        match = BUDGET.match(stripped)
        ports = []
        if match:
            ports = match.group(4).strip("{}").split()
        if not match or not ports or not all(PORT_WORD.match(port) for port in ports):
            unparsed.append((number, stripped))
            continue
        budgets.append({"line": number, "kind": match.group(1), "clock": CLOCKS[match.group(2)],
                        "value": float(match.group(3)), "ports": ports})
    # An output's hold check in the slice's own timing adds the slice's hold
    # uncertainty on top of the budget, and the flat need already holds the
    # top's, so the uncertainty is credited once.
    if len(uncertainties) != 1:
        raise CheckError(f"slice SDC {path} sets {len(uncertainties)} hold uncertainties on all clocks, not one")
    for budget in budgets:
        budget["uncertainty"] = uncertainties[0]
    return budgets, unparsed


def write_budgets(arguments):
    budgets, unparsed = budget_lines(arguments.sdc)
    with open(arguments.out, "w") as table:
        table.write("line\tkind\tclock\tvalue_ps\tports\n")
        for budget in budgets:
            table.write(f"{budget['line']}\t{budget['kind']}\t{budget['clock']}\t{budget['value']:g}\t"
                        f"{' '.join(budget['ports'])}\n")
    for number, text in unparsed:
        print(f"{arguments.sdc} line {number} is no budget line: {text}")
    return 0


# Short name of a line's ports, such as scan_in[0:3]
def class_name(ports):
    bits = [re.fullmatch(r"(\w+)\[(\d+)\]", port) for port in ports]
    if len(ports) > 1 and all(bits) and len({bit.group(1) for bit in bits}) == 1:
        indices = sorted(int(bit.group(2)) for bit in bits)
        if indices == list(range(indices[0], indices[-1] + 1)):
            return f"{bits[0].group(1)}[{indices[0]}:{indices[-1]}]"
    return " ".join(ports)


def port_class(port):
    return re.sub(r"\[\d+\]$", "", port)


# ------------------------------------------------------------------------------
# Session tables
# ------------------------------------------------------------------------------

def read_table(path, columns):
    if not path.is_file():
        log = path.parent / "budgets.log"
        if not log.is_file():
            log = path.parent / "reference.log"
        raise CheckError(f"{path} is missing, so its session did not finish ({log.name}: {last_words(log)})")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CheckError(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path} line {number} is not parsed: {line!r}")
        rows.append(dict(zip(columns, fields)))
    return rows


def last_words(log):
    if not log.is_file():
        return "no log"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1] if lines else "an empty log"


def time_value(text, where):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a time") from None
    if not math.isfinite(value) or abs(value) > 1e6:
        raise CheckError(f"{where}: '{text}' is no finite time")
    return value


# Each budget line's pins measured against their copy's mean clock arrival.
# An input gives its earliest arrival less the mean, an output its latest
# hold need less the mean.
def measure_session(folder, budgets, faults, label):
    copies = read_table(folder / "copies.tsv", ["copy", "clock", "registers", "mean_ps"])
    ports = read_table(folder / "ports.tsv", ["port", "direction"])
    pins = read_table(folder / "pins.tsv", ["line", "copy", "port", "direction", "clock", "rise_ps", "fall_ps", "note"])

    means = {}
    for row in copies:
        means[(row["copy"], row["clock"])] = time_value(row["mean_ps"], f"{folder}/copies.tsv {row['copy']}")
    if len({row["copy"] for row in copies}) != 8:
        faults.append(f"{label}: {len({row['copy'] for row in copies})} slice copies measured, not 8")

    # Every port of the budget classes under exactly one line of its own direction
    directions = {row["port"]: row["direction"] for row in ports}
    covered = {}
    first = pins[0]["copy"] if pins else None
    for row in pins:
        if row["copy"] == first:
            covered.setdefault(row["port"], set()).add(int(row["line"]))
    uncovered = {}
    for port in directions:
        if port_class(port) not in CLASSES:
            continue
        lines = covered.get(port, set())
        if not lines:
            uncovered.setdefault(port_class(port), []).append(port)
        elif len(lines) > 1:
            faults.append(f"{label}: {port} has budget lines {', '.join(str(line) for line in sorted(lines))}")
    for name, names in uncovered.items():
        faults.append(f"{label}: {len(names)} {name} ports have no budget line ({' '.join(names[:3])}"
                      f"{' ...' if len(names) > 3 else ''})")
    for name in CLASSES:
        if not any(port_class(port) == name for port in directions):
            faults.append(f"{label}: the slice has no {name} port")

    results = {}
    for budget in budgets:
        rows = [row for row in pins if int(row["line"]) == budget["line"]]
        result = {"checked": 0, "untimed": [], "worst": None, "where": None}
        results[budget["line"]] = result
        if not rows:
            faults.append(f"{label}: line {budget['line']} ({class_name(budget['ports'])}) matches no slice pin")
            continue
        for row in rows:
            where = f"{folder}/pins.tsv {row['copy']}/{row['port']}"
            if row["direction"] != budget["kind"]:
                faults.append(f"{label}: line {budget['line']} sets an {budget['kind']} delay on "
                              f"{row['direction']} {row['port']}")
                continue
            mean = means.get((row["copy"], budget["clock"]))
            if mean is None:
                faults.append(f"{label}: {row['copy']} has no {budget['clock']} register to count from")
                continue
            times = [time for time in (time_value(row["rise_ps"], where), time_value(row["fall_ps"], where))
                     if time is not None]
            if not times:
                result["untimed"].append(f"{row['copy']}/{row['port']}")
                continue
            result["checked"] += 1
            if budget["kind"] == "input":
                value = min(times) - mean
                worse = result["worst"] is None or value < result["worst"]
            else:
                value = max(times) - mean
                worse = result["worst"] is None or value > result["worst"]
            if worse:
                result["worst"] = value
                result["where"] = f"{row['copy']}/{row['port']}"
        if result["checked"] == 0:
            faults.append(f"{label}: no pin of line {budget['line']} ({class_name(budget['ports'])}) "
                          f"has a timed {'arrival' if budget['kind'] == 'input' else 'hold path'}")
    return results


# The largest budget that the measured value allows. The slice's own check
# asks an output for its mean arrival plus the hold uncertainty less V.
def allowed(budget, worst):
    return worst if budget["kind"] == "input" else budget["uncertainty"] - worst


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def read_sdcs(arguments, faults):
    found = {}
    for entry in arguments.sdcs:
        mode, _, path = entry.partition("=")
        if mode not in MODES or not path:
            raise CheckError(f"--sdc {entry}: expected func=PATH or shift=PATH")
        try:
            budgets, unparsed = budget_lines(path)
        except CheckError as error:
            faults.append(str(error))
            continue
        for number, text in unparsed:
            faults.append(f"{path} line {number} is not a budget line of the expected form: {text}")
        if not budgets:
            faults.append(f"{path} has no budget line")
        found[mode] = (path, budgets)
    for mode in MODES:
        if mode not in found and not any(fault.startswith("slice SDC") for fault in faults):
            faults.append(f"no slice SDC of the {mode} mode")
    return found


def judge(arguments):
    out = Path(arguments.out)
    faults = []
    sdcs = read_sdcs(arguments, faults)
    corners = arguments.corners.split()

    rows = []
    untimed_lines = []
    for mode, (path, budgets) in sdcs.items():
        for corner in corners:
            label = f"{mode} {corner}"
            try:
                results = measure_session(out / f"{mode}_{corner}", budgets, faults, label)
            except CheckError as error:
                faults.append(f"{label}: {error}")
                continue
            for budget in budgets:
                result = results[budget["line"]]
                margin = None
                if result["worst"] is not None:
                    margin = allowed(budget, result["worst"]) - budget["value"]
                    if margin < 0:
                        faults.append(f"{label}: {class_name(budget['ports'])} misses its budget of "
                                      f"{budget['value']:g} ps by {-margin:.1f} ps at {result['where']}")
                    elif margin < arguments.margin:
                        faults.append(f"{label}: {class_name(budget['ports'])} keeps {margin:.1f} ps over its "
                                      f"budget of {budget['value']:g} ps, less than the margin of "
                                      f"{arguments.margin:g} ps, at {result['where']}")
                rows.append((mode, corner, budget, result, margin))
                if result["untimed"]:
                    untimed_lines.append(f"{label:<9} {class_name(budget['ports'])}: {len(result['untimed'])} pins, "
                                         f"{' '.join(result['untimed'][:3])}"
                                         f"{' ...' if len(result['untimed']) > 3 else ''}")

    lines = ["Hold budgets of the slice partition pins in the flat design", ""]
    for name, value in arguments.inputs:
        lines.append(f"{name:<22} {value}")
    lines += ["", "Inputs give the earliest arrival at the pin, outputs the latest arrival that the top's",
              "capturing registers need, each less the copy's mean clock arrival. A budget V holds where",
              "the input figure is V or more, or the output figure is U - V or less, U being the slice's",
              "hold uncertainty. Every class must keep a margin of at least "
              f"{arguments.margin:g} ps over its budget.", "Times in ps.", ""]
    width = max([len(class_name(row[2]["ports"])) for row in rows] + [5])
    lines.append(f"{'mode':<6} {'corner':<6} {'class':<{width}} {'side':<6} {'clock':<8} {'pins':>5} {'untimed':>7} "
                 f"{'worst':>8} {'budget':>7} {'margin':>8}  verdict  worst pin")
    for mode, corner, budget, result, margin in rows:
        worst = "none" if result["worst"] is None else f"{result['worst']:.1f}"
        shown = "-" if margin is None else f"{margin:.1f}"
        verdict = "FAIL" if margin is None or margin < arguments.margin else "pass"
        lines.append(f"{mode:<6} {corner:<6} {class_name(budget['ports']):<{width}} {budget['kind']:<6} "
                     f"{budget['clock']:<8} {result['checked']:>5} {len(result['untimed']):>7} {worst:>8} "
                     f"{budget['value']:>7g} {shown:>8}  {verdict:<7}  {result['where'] or '-'}")
    lines += ["", "Pins without a timed arrival or hold path, which prove nothing", ""]
    lines += untimed_lines or ["none"]
    lines.append("")
    faults = list(dict.fromkeys(faults))
    if faults:
        lines += ["Faults", ""] + [f"  {fault}" for fault in faults] + [""]
        lines.append(f"check-partition-budgets: FAIL ({len(faults)} faults, first: {faults[0]})")
    else:
        lines.append("check-partition-budgets: pass")
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    return 1 if faults else 0


# ------------------------------------------------------------------------------
# Budgets from the layout
# ------------------------------------------------------------------------------

def derive(arguments):
    out = Path(arguments.out)
    faults = []
    sdcs = read_sdcs(arguments, faults)
    corners = arguments.corners.split()
    if not corners:
        raise CheckError("no corner to derive from")

    lines = [f"Hold budgets that the flat design gives at {' and '.join(corners)}, the lower of the corners,",
             f"less a margin of {arguments.margin:g} ps", ""]
    for name, value in arguments.inputs:
        lines.append(f"{name:<22} {value}")
    lines += ["", "Inputs give the earliest arrival less the copy's mean clock arrival, outputs the latest",
              "hold need less the mean. Times in ps, budgets rounded down to whole ps.", ""]
    width = max([len(class_name(budget["ports"])) for _, budgets in sdcs.values() for budget in budgets] + [5])
    heading = "".join(f" {'worst ' + corner:>9} {'at ' + corner:>6}" for corner in corners)
    lines.append(f"{'mode':<6} {'class':<{width}} {'side':<6} {'clock':<8} {'pins':>5}{heading} {'budget':>7}"
                 f" {'now':>6}  worst pin")
    proposals = []
    for mode, (path, budgets) in sdcs.items():
        sessions = {}
        for corner in corners:
            try:
                sessions[corner] = measure_session(out / f"{mode}_{corner}", budgets, faults, f"{mode} {corner}")
            except CheckError as error:
                faults.append(f"{mode} {corner}: {error}")
        if len(sessions) != len(corners):
            continue
        proposals.append(f"{mode}:")
        for budget in budgets:
            cells = ""
            values = []
            where = ""
            for corner in corners:
                result = sessions[corner][budget["line"]]
                if result["worst"] is None:
                    faults.append(f"{mode} {corner}: no pin of {class_name(budget['ports'])} was timed")
                    cells += f" {'none':>9} {'-':>6}"
                    continue
                value = math.floor(allowed(budget, result["worst"]) - arguments.margin + 1e-9)
                if not values or value < min(values):
                    where = result["where"]
                values.append(value)
                cells += f" {result['worst']:>9.1f} {value:>6}"
            if len(values) != len(corners):
                continue
            value = min(values)
            lines.append(f"{mode:<6} {class_name(budget['ports']):<{width}} {budget['kind']:<6} {budget['clock']:<8} "
                         f"{sessions[corners[0]][budget['line']]['checked']:>5}{cells} {value:>7} "
                         f"{budget['value']:>6g}  {where}")
            command = f"set_{budget['kind']}_delay" + (" " if budget["kind"] == "input" else "")
            ports = " ".join(budget["ports"])
            proposals.append(f"    {command} {{*}}${budget['clock'].split('_')[0]}_arrival -min {value} "
                             f"[get_ports {{{ports}}}]")
    lines += ["", "As budget lines", ""] + proposals + [""]
    faults = list(dict.fromkeys(faults))
    if faults:
        lines += ["Faults", ""] + [f"  {fault}" for fault in faults] + [""]
        lines.append(f"partition-budgets-derive: FAIL ({len(faults)} faults, first: {faults[0]})")
    else:
        lines.append("partition-budgets-derive: done")
    report = "\n".join(lines) + "\n"
    (out / "derived.txt").write_text(report)
    print(report, end="")
    return 1 if faults else 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
# Derived budgets into the slice's SDCs and configuration
# ------------------------------------------------------------------------------

DERIVED_LINE = re.compile(r"^\s+set_(input|output)_delay\s+\{\*\}\$(core|ring)_arrival\s+-min\s+(-?\d+)\s+"
                          r"\[get_ports\s+\{([^}]*)\}\]$")


def stems(ports):
    return {port.rstrip("*") for port in ports}


def same_class(first, second):
    return any(a.startswith(b) or b.startswith(a) for a in stems(first) for b in stems(second))


def read_derived(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"derived budgets {path} are missing")
    text = path.read_text()
    if "partition-budgets-derive: done" not in text:
        raise CheckError(f"{path} is not a finished derivation")
    derived = []
    mode = None
    inside = False
    for line in text.splitlines():
        if line == "As budget lines":
            inside = True
            continue
        if not inside or not line.strip():
            continue
        if line.rstrip(":") in MODES and line.endswith(":"):
            mode = line[:-1]
            continue
        if line.startswith("Faults") or line.startswith("partition-budgets-derive"):
            break
        match = DERIVED_LINE.match(line)
        if not match or mode is None:
            raise CheckError(f"{path}: cannot read the budget line {line!r}")
        derived.append({"mode": mode, "kind": match.group(1), "value": int(match.group(3)),
                        "ports": match.group(4).split()})
    if not derived:
        raise CheckError(f"{path} holds no budget line")
    return derived


# Each class takes the lowest budget that any mode derived for it, so that
# both SDCs and the configuration carry one figure a class.
def apply(arguments):
    derived = read_derived(arguments.derived)
    changes = []
    for entry in arguments.sdcs:
        mode, _, path = entry.partition("=")
        budgets, unparsed = budget_lines(path)
        if unparsed:
            raise CheckError(f"{path} line {unparsed[0][0]} is not a budget line of the expected form")
        lines = Path(path).read_text().splitlines()
        for budget in budgets:
            values = [item["value"] for item in derived
                      if item["kind"] == budget["kind"] and same_class(item["ports"], budget["ports"])]
            if not values:
                raise CheckError(f"{path}: no derived budget for {class_name(budget['ports'])}")
            value = min(values)
            old = lines[budget["line"] - 1]
            lines[budget["line"] - 1] = re.sub(r"-min\s+-?\d+(\.\d+)?", f"-min {value}", old, count=1)
            changes.append(f"{path}: {class_name(budget['ports'])} {budget['value']:g} -> {value}")
        Path(path).write_text("\n".join(lines) + "\n")

    config = Path(arguments.config)
    if not config.is_file():
        raise CheckError(f"configuration {config} is missing")
    text = config.read_text()
    blocks = re.split(r"(?m)^(?=\[\[timing\.port\]\])", text)
    updated = 0
    for index, block in enumerate(blocks):
        name = re.search(r"(?m)^name\s*=\s*\[(.*)\]\s*$", block)
        modes = re.search(r"(?m)^modes\s*=\s*\[(.*)\]\s*$", block)
        bound = re.search(r"(?m)^(input|output)_ns\s*=\s*\[\s*(-?[\d.]+)\s*,", block)
        if not block.startswith("[[timing.port]]") or not (name and modes and bound):
            continue
        ports = re.findall(r'"([^"]+)"', name.group(1))
        if ports == ["*"]:
            continue
        values = [item["value"] for item in derived
                  if item["kind"] == bound.group(1) and item["mode"] in re.findall(r'"([^"]+)"', modes.group(1))
                  and same_class(item["ports"], ports)]
        if not values:
            continue
        value = min(item["value"] for item in derived
                    if item["kind"] == bound.group(1) and same_class(item["ports"], ports))
        start, end = bound.span(2)
        blocks[index] = block[:start] + f"{value / 1000:.3f}" + block[end:]
        changes.append(f"{config}: {' '.join(ports)} {bound.group(2)} -> {value / 1000:.3f}")
        updated += 1
    if not updated:
        raise CheckError(f"{config} has no port entry of a derived class")
    config.write_text("".join(blocks))
    print("\n".join(changes))
    return 0


# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Slice hold budgets against the flat design")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("budgets", help="list the budget lines of a slice SDC for the timing session")
    table.add_argument("--sdc", required=True)
    table.add_argument("--out", required=True)

    for name, text in (("judge", "read every session's tables and give the verdict"),
                       ("derive", "give the budgets that the corners allow")):
        command = commands.add_parser(name, help=text)
        command.add_argument("--out", required=True)
        command.add_argument("--sdc", dest="sdcs", action="append", default=[], metavar="MODE=PATH")
        command.add_argument("--input", dest="inputs", nargs=2, action="append", default=[],
                             metavar=("NAME", "PATH"), help="an input to name in the report")
        command.add_argument("--corners", required=True)
        command.add_argument("--margin", type=float, required=True,
                             help="margin below the figure: derived into a budget, or required by the verdict")

    applying = commands.add_parser("apply", help="write derived budgets into the slice SDCs and configuration")
    applying.add_argument("--derived", required=True, help="derived.txt of a derivation")
    applying.add_argument("--sdc", dest="sdcs", action="append", default=[], metavar="MODE=PATH")
    applying.add_argument("--config", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "apply":
            return apply(arguments)
        if arguments.command == "budgets":
            return write_budgets(arguments)
        if arguments.command == "judge":
            return judge(arguments)
        return derive(arguments)
    except CheckError as error:
        print(f"partition budgets: {error}", file=sys.stderr)
        print(f"check-partition-budgets: FAIL ({error})", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
