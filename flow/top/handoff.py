#!/usr/bin/env python3
# ==============================================================================
# handoff.py
# Stand-alone SDC, integration figures and file list
# ==============================================================================

import argparse
import hashlib
import math
import re
import subprocess
import sys
import textwrap
from pathlib import Path


class HandoffError(Exception):
    pass


def read_table(path, columns, what):
    path = Path(path)
    if not path.is_file():
        raise HandoffError(f"{what} {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise HandoffError(f"{what} {path} does not start with the header {' '.join(columns)}")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise HandoffError(f"{what} {path}, line {line_number} is not parsed: {line!r}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise HandoffError(f"{what} {path} has no rows")
    return rows


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise HandoffError(f"{what}: {text!r} is not a number") from None


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ------------------------------------------------------------------------------
# SDC commands
# ------------------------------------------------------------------------------

# Commands of the timer's written SDC, joined over their continuation lines
def sdc_commands(path):
    path = Path(path)
    if not path.is_file():
        raise HandoffError(f"SDC {path} is missing")
    commands = []
    pending = []
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending.append(line)
        if not line.endswith("\\"):
            commands.append((line_number, "\n".join(pending)))
            pending = []
    if pending:
        raise HandoffError(f"SDC {path} ends inside a continued command")
    return commands


# Words of one command, with bracketed and braced groups kept whole
def words(text):
    text = text.replace("\\\n", " ")
    found = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(text):
            char = text[index]
            if char in "[{":
                depth += 1
            elif char in "]}":
                depth -= 1
            elif char.isspace() and depth == 0:
                break
            index += 1
        if depth != 0:
            raise HandoffError(f"unbalanced brackets in {text!r}")
        found.append(text[start:index])
    return found


def object_names(word, kind):
    match = re.fullmatch(r"\[%s \{([^{}]*)\}\]" % kind, word)
    if not match:
        raise HandoffError(f"{word!r} is not a {kind} of one braced list")
    return match.group(1).split()


# One set_input_delay or set_output_delay of the timer's SDC
def port_delay(text):
    parts = words(text)
    delay = {"kind": parts[0], "value": number(parts[1], parts[0]), "sides": ["max", "min"],
             "clock": None, "reference": None, "ports": None}
    index = 2
    while index < len(parts):
        word = parts[index]
        if word == "-clock":
            delay["clock"] = object_names(parts[index + 1], "get_clocks")[0]
            index += 2
        elif word == "-reference_pin":
            delay["reference"] = object_names(parts[index + 1], "get_pins")[0]
            index += 2
        elif word in ("-max", "-min"):
            delay["sides"] = [word[1:]]
            index += 1
        elif word == "-add_delay":
            index += 1
        elif word.startswith("[get_ports") and index == len(parts) - 1:
            delay["ports"] = object_names(word, "get_ports")
            index += 1
        else:
            raise HandoffError(f"{parts[0]}: option {word!r} is not handled")
    if delay["clock"] is None or delay["ports"] is None:
        raise HandoffError(f"{parts[0]} without a clock or ports: {text!r}")
    return delay


# ------------------------------------------------------------------------------
# Stand-alone SDC
# ------------------------------------------------------------------------------

MODE_NAMES = {"func": "functional", "shift": "scan shift"}
KEPT = ["current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
        "set_timing_derate", "set_case_analysis", "set_max_delay", "set_false_path"]
SECTIONS = {"create_clock": "clocks", "set_clock_uncertainty": "clocks", "set_propagated_clock": "clocks",
            "set_timing_derate": "clocks", "set_case_analysis": "mode",
            "set_max_delay": "exceptions", "set_false_path": "exceptions"}


def port_pattern(names, buses):
    chosen = set(names)
    patterns = []
    for bus, bits in buses.items():
        if len(bits) > 1 and bits <= chosen:
            patterns.append((natural_key(bus), f"{bus}[*]"))
            chosen -= bits
    patterns.extend((natural_key(name), name) for name in chosen)
    return [pattern for _, pattern in sorted(patterns)]


def wrapped(head, patterns, tail="]"):
    lines = []
    line = head + "{"
    for index, pattern in enumerate(patterns):
        piece = pattern if index == 0 else " " + pattern
        if len(line) + len(piece) > 100 and index > 0:
            lines.append(line + " \\")
            line = "    " + pattern
        else:
            line += piece
    return "\n".join(lines + [line + "}" + tail])


def port_delays(delays, references):
    # port -> {(kind, clock, side): (delay, budget)}
    found = {}
    for delay in delays:
        for side in delay["sides"]:
            shift = 0.0
            if delay["reference"] is not None:
                if delay["reference"] not in references:
                    raise HandoffError(f"reference pin {delay['reference']} has no measured arrival")
                early, late = references[delay["reference"]]
                if delay["kind"] == "set_input_delay":
                    shift = late if side == "max" else early
                else:
                    shift = -(early if side == "max" else late)
            for port in delay["ports"]:
                key = (delay["kind"], delay["clock"], side)
                if key in found.setdefault(port, {}):
                    raise HandoffError(f"{port} has two {delay['kind']} -{side} on {delay['clock']}")
                found[port][key] = (round(delay["value"] + shift, 1), delay["value"])
    return found


def write_sdc(arguments):
    ports = read_table(arguments.ports, ["port", "direction", "quantity", "value_ps"], "port table")
    directions = {row["port"]: row["direction"] for row in ports if row["direction"] in ("input", "output")}
    buses = {}
    for name in directions:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), set()).add(name)

    references = {}
    means = []
    for row in read_table(arguments.references, ["kind", "clock", "name", "early_ps", "late_ps", "count"],
                          "reference table"):
        early = number(row["early_ps"], row["name"])
        late = number(row["late_ps"], row["name"])
        if row["kind"] == "reference":
            references[row["name"]] = (early, late)
            means.append(("reference", row["clock"], row["name"], early, late))
        elif row["kind"] == "mean":
            means.append(("mean", row["clock"], f"{row['count']} top registers", early, late))
        else:
            raise HandoffError(f"reference table: kind {row['kind']!r} is not known")

    kept = {"clocks": [], "mode": [], "exceptions": []}
    delays = []
    loads = {}
    drivers = {}
    design = None
    for line_number, text in sdc_commands(arguments.timer):
        command = text.split()[0]
        if command in ("set_input_delay", "set_output_delay"):
            delays.append(port_delay(text))
        elif command == "set_load":
            parts = words(text)
            if len(parts) != 4 or parts[1] != "-pin_load":
                raise HandoffError(f"timer SDC line {line_number}: set_load form not handled: {text!r}")
            loads.setdefault(number(parts[2], "set_load"), []).extend(object_names(parts[3], "get_ports"))
        elif command == "set_driving_cell":
            parts = words(text)
            options = " ".join(parts[1:-1])
            options = options.replace(" -input_transition_rise 0.0000 -input_transition_fall 0.0000", "")
            options = options.replace("-pin {Y}", "-pin Y")
            drivers.setdefault(options, []).extend(object_names(parts[-1], "get_ports"))
        elif command == "current_design":
            design = text
        elif command in KEPT:
            kept[SECTIONS[command]].append(text)
        else:
            raise HandoffError(f"timer SDC line {line_number}: command {command} is not handled")
    if design is None or not delays or not kept["clocks"]:
        raise HandoffError("timer SDC has no design, clocks or port delays")

    clock_order = []
    for text in kept["clocks"]:
        match = re.match(r"create_clock -name (\S+)", text)
        if match:
            clock_order.append(match.group(1))

    inputs = sorted((name for name, kind in directions.items() if kind == "input"), key=natural_key)
    outputs = sorted((name for name, kind in directions.items() if kind == "output"), key=natural_key)

    def environment(groups, every, command, head):
        lines = []
        for key, names in groups.items():
            if set(names) == set(every) and len(names) == len(every):
                lines.append(f"{command} {head(key)} [{'all_inputs' if every is inputs else 'all_outputs'}]")
            else:
                lines.append(wrapped(f"{command} {head(key)} [get_ports ", port_pattern(names, buses)))
        return lines

    found = port_delays(delays, references)
    groups = {}
    for port, entries in found.items():
        groups.setdefault(tuple(sorted(entries.items())), []).append(port)

    def group_order(item):
        entries, names = item
        clock = entries[0][0][1]
        kind = entries[0][0][0]
        return (clock_order.index(clock) if clock in clock_order else len(clock_order),
                kind != "set_input_delay", natural_key(port_pattern(names, buses)[0]))

    mode_name = MODE_NAMES.get(arguments.mode, arguments.mode)
    corner = arguments.corner
    design_name = design.split()[-1]
    if not arguments.corner_name.startswith(corner + " ("):
        raise HandoffError(f"corner name {arguments.corner_name!r} does not name corner {corner}")
    others = [f"{design_name}_{arguments.mode}_{other}.sdc" for other in arguments.corners.split() if other != corner]
    rule = "# " + "-" * 78
    lines = []
    lines.append("# " + "=" * 78)
    lines.append(f"# {Path(arguments.out).name}")
    lines.append(f"# Stand-alone constraints of kafue_perm, {mode_name} mode at {corner}")
    lines.append("# " + "=" * 78)
    lines.append("")
    lines.append(f"# Corner: {arguments.corner_name}. Valid at this corner only.")
    lines.append("#")
    text = (f"Written from the block's own {mode_name} constraints on the routed top at {corner}, with the "
            f"slices by their {corner} views. Times are in ps and loads in fF.")
    lines.extend(textwrap.wrap(text, 76, initial_indent="# ", subsequent_indent="# "))
    lines.append("#")
    text = ("Every port delay is a number from the clock edge at the clock port. It is the block's budget, "
            "which counts from the clock at a reference register, plus the insertion from the clock port to "
            f"that register at {corner} with the derates below: the late arrival for input -max and output "
            "-min, the early arrival for input -min and output -max, where it is subtracted. The insertion, "
            "and with it every delay, differs from corner to corner, so another corner is timed with its own "
            f"file ({', '.join(others)}).")
    lines.extend(textwrap.wrap(text, 76, initial_indent="# ", subsequent_indent="# ", break_on_hyphens=False))
    lines.append("#")
    means.sort(key=lambda entry: (clock_order.index(entry[1]) if entry[1] in clock_order else len(clock_order),
                                  entry[0] != "reference"))
    name_width = max(len(entry[2]) for entry in means)
    lines.append(f"#   {'clock':<10} {'measured at':<{name_width}} {'early':>8} {'late':>8}")
    for kind, clock, name, early, late in means:
        lines.append(f"#   {clock:<10} {name:<{name_width}} {early:8.1f} {late:8.1f}")
    lines.append("")
    lines.append(design)
    lines.append("")
    lines.append(rule)
    lines.append("# Clocks")
    lines.append(rule)
    lines.append("")
    lines.extend(kept["clocks"])
    if kept["mode"]:
        lines.append("")
        lines.append(rule)
        lines.append("# Mode")
        lines.append(rule)
        lines.append("")
        lines.extend(kept["mode"])
    lines.append("")
    lines.append(rule)
    lines.append("# Drivers and loads")
    lines.append(rule)
    lines.append("")
    lines.extend(environment(drivers, inputs, "set_driving_cell", lambda key: key))
    lines.extend(environment(loads, outputs, "set_load", lambda key: f"{key:g}"))

    current_clock = None
    added = {}
    for entries, names in sorted(groups.items(), key=group_order):
        clock = entries[0][0][1]
        if clock != current_clock:
            current_clock = clock
            lines.append("")
            lines.append(rule)
            lines.append(f"# {clock} ports")
            lines.append(rule)
        budgets = ", ".join(f"-{side} {budget:g}" for (kind, _, side), (_, budget) in entries)
        lines.append("")
        lines.append(f"# budget {budgets}")
        patterns = port_pattern(names, buses)
        for (kind, clock_name, side), (value, _) in entries:
            extra = ""
            for port in names:
                if added.setdefault((kind, port), clock_name) != clock_name:
                    extra = " -add_delay"
            lines.append(wrapped(f"{kind} -clock {clock_name} -{side} {value:.1f}{extra} [get_ports ", patterns))

    if kept["exceptions"]:
        lines.append("")
        lines.append(rule)
        lines.append("# Exceptions")
        lines.append(rule)
        lines.append("")
        lines.append("# Crossings, asynchronous resets and the slice override inputs, as the")
        lines.append("# Kafue-PERM integration notes give them in section 4")
        lines.extend(kept["exceptions"])

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"handoff sdc: {out}, {len(found)} ports with delays in {len(groups)} groups")


# ------------------------------------------------------------------------------
# Check of the stand-alone SDC
# ------------------------------------------------------------------------------

ALLOWED = set(KEPT) | {"set_load", "set_driving_cell", "set_input_delay", "set_output_delay", "set_units"}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "all_inputs", "all_outputs", "list"}
TOLERANCE = 0.06


def stand_alone(path):
    faults = []
    for line_number, text in sdc_commands(path):
        command = text.split()[0]
        if command not in ALLOWED:
            faults.append(f"line {line_number}: {command} is not a constraint")
        bare = text
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "BRACED", bare)
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                faults.append(f"line {line_number}: command substitution {query}")
        if "-reference_pin" in text:
            faults.append(f"line {line_number}: a reference pin")
        if re.search(r"(^|[\s{\"])(/|~/|\$env|\$::env)", text):
            faults.append(f"line {line_number}: a path or environment of this machine")
    return faults


def session_faults(log, step, name_warning, mode, corner):
    log = Path(log)
    if not log.is_file():
        return [f"session log {log} is missing"]
    text = log.read_text(errors="replace").splitlines()
    faults = []
    if f"handoff_sdc: {step} step of {mode} at {corner} done" not in text:
        faults.append(f"session {log} did not finish {mode} at {corner}")
    reading = False
    warning = re.compile(name_warning)
    for line in text:
        if line.startswith("handoff_sdc: reading"):
            reading = True
        elif line.startswith("handoff_sdc: read"):
            reading = False
        if re.search(r"\bERROR\b|^Error", line):
            faults.append(f"session error: {line.strip()}")
        elif warning.search(line):
            faults.append(f"unmatched name: {line.strip()}")
        elif reading and "WARNING" in line:
            faults.append(f"warning while the SDC was read: {line.strip()}")
    return faults


# The corner that the header names, from its one corner line
def header_corner(path):
    found = [match.group(1) for match in
             (re.fullmatch(r"# Corner: (.+)\. Valid at this corner only\.", line)
              for line in Path(path).read_text().splitlines()) if match]
    if len(found) != 1:
        raise HandoffError(f"SDC {path} has {len(found)} corner lines in its header, not 1")
    return found[0]


def compare_sdc(arguments):
    faults = []
    project_folder = Path(arguments.project)
    handoff_folder = Path(arguments.handoff)
    mode, corner = arguments.mode, arguments.corner

    # Table readers raise on a missing file or an unparsed line. Each such
    # fault is kept and the pair ends as failed, with its result written.
    def load(reader, *details):
        try:
            return reader(*details)
        except HandoffError as error:
            faults.append(str(error))
            return None

    if not arguments.corner_name.startswith(corner + " ("):
        faults.append(f"corner {corner} has no name of its own ({arguments.corner_name!r})")
    faults += load(stand_alone, arguments.sdc) or []
    written_for = load(header_corner, arguments.sdc) if Path(arguments.sdc).is_file() else None
    if written_for is not None and written_for != arguments.corner_name:
        faults.append(f"the SDC is written for {written_for} and checked at {arguments.corner_name}")
    faults += session_faults(handoff_folder / "handoff.log", "handoff", arguments.name_warning, mode, corner)
    faults += session_faults(handoff_folder / "reader.log", "reader", arguments.name_warning, mode, corner)
    project_log = project_folder / "project.log"
    if not project_log.is_file() or f"handoff_sdc: project step of {mode} at {corner} done" not in \
            project_log.read_text(errors="replace").splitlines():
        faults.append(f"the project session {project_log} did not finish {mode} at {corner}")

    columns = ["port", "direction", "quantity", "value_ps"]
    project_rows = load(read_table, project_folder / "ports.tsv", columns, "project ports")
    handoff_rows = load(read_table, handoff_folder / "ports.tsv", columns, "hand-off ports")
    if project_rows is None or handoff_rows is None:
        project_rows = handoff_rows = []
    project = {(row["port"], row["quantity"]): row for row in project_rows}
    handoff = {(row["port"], row["quantity"]): row for row in handoff_rows}
    compared = 0
    worst = (0.0, "no port")
    for key in sorted(set(project) | set(handoff)):
        if key not in handoff:
            faults.append(f"{key[0]} {key[1]}: missing in the hand-off session")
            continue
        if key not in project:
            faults.append(f"{key[0]} {key[1]}: missing in the project session")
            continue
        first, second = project[key]["value_ps"], handoff[key]["value_ps"]
        if first == second:
            compared += 1
            continue
        try:
            gap = abs(float(first) - float(second))
        except ValueError:
            faults.append(f"{key[0]} {key[1]}: {first} in the project session, {second} in the hand-off one")
            continue
        if math.isnan(gap) or gap > TOLERANCE:
            faults.append(f"{key[0]} {key[1]}: {first} ps in the project session, {second} ps in the hand-off one")
        else:
            compared += 1
            if gap > worst[0]:
                worst = (gap, f"{key[0]} {key[1]}")
    ports = len({port for port, quantity in project if quantity != "clock"})

    summary_columns = ["quantity", "value_ps"]
    project_summary = {row["quantity"]: row["value_ps"] for row in
                       load(read_table, project_folder / "summary.tsv", summary_columns, "project summary") or []}
    handoff_summary = {row["quantity"]: row["value_ps"] for row in
                       load(read_table, handoff_folder / "summary.tsv", summary_columns, "hand-off summary") or []}
    lines = []
    results = []
    for quantity in ["setup_wns", "hold_wns", "setup_tns", "hold_tns", "setup_wns_with_credit", "hold_wns_with_credit"]:
        if quantity not in project_summary or quantity not in handoff_summary:
            faults.append(f"summary {quantity} is missing")
            continue
        first = load(number, project_summary[quantity], quantity)
        second = load(number, handoff_summary[quantity], quantity)
        if first is None or second is None:
            continue
        lines.append(f"{quantity:<24} {first:10.3f} {second:10.3f}")
        results.append((f"{quantity}_project", f"{first:.3f}"))
        results.append((f"{quantity}_handoff", f"{second:.3f}"))
        if quantity.endswith("wns") and abs(first - second) > TOLERANCE:
            faults.append(f"{quantity}: {first} ps with the project SDC, {second} ps with the hand-off one")

    # What the plain numbers give up: the reconvergence credit of the
    # reference register, port by port. Every port must still meet setup and
    # hold with the hand-off SDC alone.
    credit_columns = ["port", "setup_ps", "hold_ps"]
    project_credit = {row["port"]: row for row in
                      load(read_table, project_folder / "credit.tsv", credit_columns, "project credit") or []}
    handoff_credit = {row["port"]: row for row in
                      load(read_table, handoff_folder / "credit.tsv", credit_columns, "hand-off credit") or []}
    if set(project_credit) != set(handoff_credit):
        faults.append("the two credit tables list different ports")
    losses = {}
    for port in sorted(set(project_credit) & set(handoff_credit)):
        for side in ("setup_ps", "hold_ps"):
            first, second = project_credit[port][side], handoff_credit[port][side]
            try:
                loss = float(first) - float(second)
            except ValueError:
                faults.append(f"credit of {port}: {first!r} or {second!r} is not a number")
                continue
            if math.isfinite(loss) and loss > losses.get(side, (0.0, ""))[0]:
                losses[side] = (loss, port)
            if float(second) < 0:
                faults.append(f"{port} misses {side[:-3]} by {-float(second):.1f} ps with the hand-off SDC "
                              f"({float(first):.1f} ps with the project's)")

    report = [f"hand-off SDC {arguments.sdc}, {mode} at {arguments.corner_name}",
              f"{'ports checked':<28}{ports}",
              f"{'port quantities compared':<28}{compared}, equal within {TOLERANCE} ps "
              f"(largest gap {worst[0]:.3f} ps, {worst[1]})"]
    results += [("ports", str(ports)), ("quantities", str(compared)), ("largest_gap_ps", f"{worst[0]:.3f}")]
    for side, name in (("setup_ps", "setup"), ("hold_ps", "hold")):
        loss, port = losses.get(side, (0.0, "no port"))
        report.append(f"{name + ' credit given up':<28}{loss:.1f} ps at most ({port})")
        results.append((f"{name}_credit_given_up_ps", f"{loss:.1f}"))
        for session, table in (("project", project_credit), ("hand-off", handoff_credit)):
            slacks = [(float(row[side]), row["port"]) for row in table.values()
                      if re.fullmatch(r"-?[\d.]+", row[side])]
            if slacks:
                slack, port = min(slacks)
                report.append(f"{'worst port ' + name + ', ' + session:<28}{slack:.1f} ps ({port})")
                results.append((f"worst_port_{name}_{session.replace('-', '')}_ps", f"{slack:.1f} {port}"))
    report += ["", f"{'summary':<24} {'project':>10} {'hand-off':>10}"] + lines
    if faults:
        report += [""] + [f"FAIL: {fault}" for fault in faults[:40]]
        if len(faults) > 40:
            report.append(f"FAIL: and {len(faults) - 40} more")
        report.append(f"check-handoff-sdc: {mode} at {corner}: FAIL ({len(faults)} faults)")
    else:
        report.append(f"check-handoff-sdc: {mode} at {corner}: pass")
    results += [("faults", str(len(faults))), ("verdict", "FAIL" if faults else "pass")]
    text = "\n".join(report) + "\n"
    handoff_folder.mkdir(parents=True, exist_ok=True)
    (handoff_folder / "report.txt").write_text(text)
    (handoff_folder / "result.tsv").write_text(
        "quantity\tvalue\n" + "".join(f"{key}\t{value}\n" for key, value in [("mode", mode), ("corner", corner)] + results))
    print(text, end="")
    if faults:
        sys.exit(1)


# Every mode at every corner must have a passing result. A pair that was not
# checked, or whose check stopped before its result, fails here.
def verdict(arguments):
    folder = Path(arguments.folder)
    faults = []
    rows = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            path = folder / f"{mode}_{corner}" / "result.tsv"
            if not path.is_file():
                faults.append(f"{mode} at {corner} has no result, so it was not checked or its check stopped")
                continue
            try:
                result = {row["quantity"]: row["value"] for row in read_table(path, ["quantity", "value"], "result")}
            except HandoffError as error:
                faults.append(str(error))
                continue
            if (result.get("mode"), result.get("corner")) != (mode, corner):
                faults.append(f"result {path} is not that of {mode} at {corner}")
                continue
            if result.get("verdict") != "pass":
                faults.append(f"{mode} at {corner} failed with {result.get('faults', 'unknown')} faults "
                              f"({path.with_name('report.txt')})")
            rows.append((mode, corner, result))

    # The judged worst slacks, without reconvergence credit, and the
    # worst port hold of the hand-off SDC with it
    print()
    print(f"{'mode':<7}{'corner':<8}{'ports':>7}{'compared':>10}{'largest gap':>13}"
          f"{'setup wns':>11}{'hold wns':>10}{'port hold':>11}  verdict")
    for mode, corner, result in rows:
        port_hold = result.get("worst_port_hold_handoff_ps", "-").split()[0]
        print(f"{mode:<7}{corner:<8}{result.get('ports', '-'):>7}{result.get('quantities', '-'):>10}"
              f"{result.get('largest_gap_ps', '-'):>13}{result.get('setup_wns_handoff', '-'):>11}"
              f"{result.get('hold_wns_handoff', '-'):>10}{port_hold:>11}  {result.get('verdict', '-')}")
    pairs = len(arguments.modes.split()) * len(arguments.corners.split())
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"check-handoff-sdc: FAIL ({len(faults)} of {pairs} mode and corner pairs)")
        sys.exit(1)
    print(f"check-handoff-sdc: pass ({pairs} mode and corner pairs)")


# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

CLOCK_COLUMNS = ["kind", "clock", "pin", "cell", "early_ps", "late_ps"]


def clock_table(path):
    rows = read_table(path, CLOCK_COLUMNS, "clock table")
    last = rows.pop()
    if last["kind"] != "rows" or int(number(last["early_ps"], "row count")) != len(rows):
        raise HandoffError(f"clock table {path} is cut short: its row count does not match")
    arrivals = []
    for row in rows:
        if row["kind"] not in ("register", "slice register", "slice pin"):
            raise HandoffError(f"clock table {path}: kind {row['kind']!r} is not known")
        early = number(row["early_ps"], row["pin"])
        late = number(row["late_ps"], row["pin"])
        if not 0 < early <= late:
            raise HandoffError(f"clock table {path}: {row['pin']} has no clock arrival ({early}, {late})")
        arrivals.append({**row, "time": (early + late) / 2})
    return arrivals


def spread_row(clock, corner, sinks, times):
    if not times:
        raise HandoffError(f"{clock} at {corner}: no {sinks}")
    low, high = min(times), max(times)
    return (clock, corner, sinks, len(times), low, sum(times) / len(times), high, high - low)


def clock_figures(folder, corners):
    rows = []
    for corner in corners:
        table = clock_table(Path(folder) / f"flat_{corner}.tsv")
        for clock in ("core_clk", "ring_clk"):
            found = {kind: [row["time"] for row in table if row["kind"] == kind and row["clock"] == clock]
                     for kind in ("register", "slice pin", "slice register")}
            if len(found["slice pin"]) != 8:
                raise HandoffError(f"{clock} at {corner}: {len(found['slice pin'])} slice pins, not 8")
            rows.append(spread_row(clock, corner, "top registers", found["register"]))
            rows.append(spread_row(clock, corner, "slice pins", found["slice pin"]))
            rows.append(spread_row(clock, corner, "slice registers", found["slice register"]))
            rows.append(spread_row(clock, corner, "all registers", found["register"] + found["slice register"]))
    return rows


# Mean early and late arrival over the top's registers, from which the
# project's SDC counts the port budgets
def reference_figures(folder, corners):
    rows = []
    for corner in corners:
        top = clock_table(Path(folder) / f"flat_{corner}.tsv")
        for clock in ("core_clk", "ring_clk"):
            chosen = [row for row in top if row["kind"] == "register" and row["clock"] == clock]
            early = sum(float(row["early_ps"]) for row in chosen) / len(chosen)
            late = sum(float(row["late_ps"]) for row in chosen) / len(chosen)
            rows.append((clock, corner, early, late))
    return rows


def lockup_latches(path):
    path = Path(path)
    if not path.is_file():
        raise HandoffError(f"netlist {path} is missing")
    found = re.findall(r"^\s*(\S+)\s+(scan_lockup_\S*)\s*\(", path.read_text(), re.M)
    if not found:
        raise HandoffError(f"netlist {path} holds no lockup latch")
    return found


# ------------------------------------------------------------------------------
# Reports of the layout
# ------------------------------------------------------------------------------

def report_lines(path, what):
    path = Path(path)
    if not path.is_file():
        raise HandoffError(f"{what} {path} is missing")
    return path.read_text().splitlines()


def top_chains(path):
    lines = report_lines(path, "chain report")
    header = ["chain", "slice", "top", "latches", "total", "clock changes"]
    if not lines or lines[0].split() != header[:-1] + ["clock", "changes"]:
        raise HandoffError(f"chain report {path} does not start with its header")
    chains = []
    summary = {}
    for line_number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) == 6 and all(field.isdigit() for field in fields):
            chains.append(dict(zip(["chain", "slice", "top", "latches", "total", "changes"], map(int, fields))))
            continue
        match = re.fullmatch(r"scan flops: (\d+) at the top \((\d+) on ring_clk\), (\d+) in the slices", line)
        if match:
            summary["top"], summary["top_ring"], summary["slices"] = map(int, match.groups())
            continue
        match = re.fullmatch(r"chain lengths: (\d+) to (\d+)", line)
        if match:
            summary["shortest"], summary["longest"] = map(int, match.groups())
            continue
        raise HandoffError(f"chain report {path}, line {line_number} is not parsed: {line!r}")
    if not chains or len(summary) != 5:
        raise HandoffError(f"chain report {path} lacks its chains or its summary lines")
    if [chain["chain"] for chain in chains] != list(range(len(chains))):
        raise HandoffError(f"chain report {path} does not number its chains from 0")
    return chains, summary


def slice_chains(path):
    lines = report_lines(path, "slice chain report")
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        raise HandoffError(f"slice chain report {path} does not start with its header")
    chains = []
    enable = None
    for line_number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\d+)\s+(\w+)\s+(\d+)\s+([\d.]+)\s+\S+ \.\. \S+", line)
        if match:
            chains.append({"chain": int(match.group(1)), "clock": match.group(2), "flops": int(match.group(3))})
            continue
        match = re.fullmatch(r"scan enable tree: (\d+) branch buffers, (\d+) leaf buffers, (\d+) flops", line)
        if match:
            enable = tuple(map(int, match.groups()))
            continue
        raise HandoffError(f"slice chain report {path}, line {line_number} is not parsed: {line!r}")
    if not chains or enable is None:
        raise HandoffError(f"slice chain report {path} lacks its chains or its scan enable line")
    return chains, enable


def kept_plain(path):
    lines = report_lines(path, "scan swap report")
    swapped = plain = None
    names = []
    for line_number, line in enumerate(lines, start=1):
        match = re.fullmatch(r"swapped to scan flops\s+(\d+)", line)
        if match:
            swapped = int(match.group(1))
            continue
        match = re.fullmatch(r"kept plain\s+(\d+)", line)
        if match:
            plain = int(match.group(1))
            continue
        match = re.fullmatch(r"  (\S+)", line)
        if match and plain is not None:
            names.append(match.group(1))
            continue
        if line.strip():
            raise HandoffError(f"scan swap report {path}, line {line_number} is not parsed: {line!r}")
    if swapped is None or plain is None or plain != len(names):
        raise HandoffError(f"scan swap report {path} lacks its counts or lists {len(names)} of {plain} flops")
    return swapped, names


def lef_layers(path):
    lines = report_lines(path, "LEF")
    size = None
    pins = {}
    obstructions = {}
    pin = layer = None
    in_obs = False
    for line in lines:
        words_ = line.split()
        if not words_:
            continue
        if words_[0] == "SIZE":
            size = (number(words_[1], "SIZE"), number(words_[3], "SIZE"))
        elif words_[0] == "PIN":
            pin = words_[1]
        elif words_[0] == "OBS":
            in_obs = True
        elif words_[0] == "END" and len(words_) == 1 and in_obs:
            in_obs = False
        elif words_[0] == "LAYER":
            layer = words_[1]
            if in_obs:
                obstructions.setdefault(layer, 0.0)
            elif pin is not None:
                use = "power" if pin in ("VDD", "VSS") else "signal"
                pins.setdefault((use, layer), set()).add(pin)
        elif words_[0] == "RECT" and in_obs:
            x1, y1, x2, y2 = (number(word, "RECT") for word in words_[1:5])
            obstructions[layer] += (x2 - x1) * (y2 - y1)
    if size is None or not obstructions or not pins:
        raise HandoffError(f"LEF {path} lacks its size, pins or obstructions")
    area = size[0] * size[1]
    return size, {key: len(value) for key, value in pins.items()}, {key: value / area for key, value in obstructions.items()}


def bump_array(path):
    rows = []
    lines = report_lines(path, "bump report")
    if not lines or lines[0].split() != ["bump", "net", "x_um", "y_um", "straps", "points"]:
        raise HandoffError(f"bump report {path} does not start with its header")
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 6 or fields[1] not in ("VDD", "VSS"):
            raise HandoffError(f"bump report {path}, line {line_number} is not parsed: {line!r}")
        rows.append((fields[1], number(fields[2], "x"), number(fields[3], "y"), int(fields[5])))
    if not rows:
        raise HandoffError(f"bump report {path} lists no bump")
    xs = sorted({row[1] for row in rows})
    ys = sorted({row[2] for row in rows})
    pitches = {round(b - a, 3) for a, b in zip(xs, xs[1:])} | {round(b - a, 3) for a, b in zip(ys, ys[1:])}
    if len(pitches) > 1:
        raise HandoffError(f"bump report {path}: the bumps stand on no single pitch ({sorted(pitches)})")
    first = min(rows, key=lambda row: (row[2], row[1]))
    return {"bumps": len(rows), "columns": len(xs), "rows": len(ys), "pitch": pitches.pop() if pitches else None,
            "first": first, "VDD": sum(row[0] == "VDD" for row in rows), "VSS": sum(row[0] == "VSS" for row in rows)}


def md5(path):
    path = Path(path)
    if not path.is_file():
        raise HandoffError(f"{path} is missing")
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "not a git checkout"
    return head + (" with uncommitted changes" if changed else "")


def figures(arguments):
    corners = arguments.corners.split()
    clocks = clock_figures(arguments.clocks, corners)
    chains, chain_summary = top_chains(arguments.chains)
    inside, enable = slice_chains(arguments.slice_chains)
    top_swapped, top_plain = kept_plain(arguments.top_swap)
    slice_swapped, slice_plain = kept_plain(arguments.slice_swap)
    size, pins, obstructions = lef_layers(arguments.lef)
    bumps = bump_array(arguments.bumps)
    references = reference_figures(arguments.clocks, corners)
    latches = lockup_latches(arguments.netlist)
    # The chain reports come from stitching, the table from the final layout:
    # their scan flop counts must agree.
    table = clock_table(Path(arguments.clocks) / f"flat_{corners[0]}.tsv")
    top_cells = {row["pin"].rsplit("/", 1)[0]: row["cell"] for row in table if row["kind"] == "register"}
    off_chain = sorted(name for name, cell in top_cells.items() if not cell.startswith("SDF"))
    counts = {"top": len(top_cells) - len(off_chain),
              "slices": sum(row["cell"].startswith("SDF") for row in table if row["kind"] == "slice register")}
    reported = {"top": (chain_summary["top"], top_swapped), "slices": (chain_summary["slices"], 8 * slice_swapped)}
    for level, count in counts.items():
        chained, swapped = reported[level]
        if not count == chained == swapped:
            raise HandoffError(f"scan flops in the {level}: {count} in the layout, {chained} in the chain report, "
                               f"{swapped} swapped")

    out = []
    out.append(f"Hand-off figures of kafue_perm, run {arguments.run}")
    out.append(f"commit {commit()}")
    out.append(f"layout {arguments.layout} md5 {md5(arguments.layout)}")
    out.append("")
    out.append("Clock insertion from the clock port, both levels flat, midway between the")
    out.append("early and late arrival, which is the delay without the derates, in ps")
    out.append(f"{'clock':<10}{'corner':<8}{'sinks':<18}{'count':>7}{'min':>9}{'mean':>9}{'max':>9}{'spread':>9}")
    for clock, corner, sinks, count, low, mean, high, spread in clocks:
        out.append(f"{clock:<10}{corner:<8}{sinks:<18}{count:>7}{low:>9.1f}{mean:>9.1f}{high:>9.1f}{spread:>9.1f}")
    out.append("")
    out.append("Mean arrival over the top registers, early and late with the derates, in ps")
    out.append(f"{'clock':<10}{'corner':<8}{'early':>9}{'late':>9}")
    for clock, corner, early, late in references:
        out.append(f"{clock:<10}{corner:<8}{early:>9.1f}{late:>9.1f}")
    out.append("")
    lengths = [chain["total"] for chain in chains]
    out.append("Scan chains")
    out.append(f"chains                 {len(chains)}, {min(lengths)} to {max(lengths)} flops")
    out.append(f"scan flops             {chain_summary['top']} at the top ({chain_summary['top_ring']} on ring_clk), "
               f"{chain_summary['slices']} in the slices")
    for chain in chains:
        if chain["latches"] or chain["changes"]:
            out.append(f"chain {chain['chain']:<16} {chain['slice']} slice flops, {chain['top']} top flops, "
                       f"{chain['latches']} lockup latch, {chain['changes']} clock change")
    out.append("lockup latches         " + ", ".join(f"{name} ({cell})" for cell, name in latches))
    out.append("slice chains           " + ", ".join(f"{chain['chain']} {chain['clock']} {chain['flops']}" for chain in inside))
    out.append(f"slice scan enable      {enable[0]} branch and {enable[1]} leaf buffers for {enable[2]} flops")
    out.append(f"kept plain, top        {', '.join(top_plain)}")
    out.append(f"kept plain, slice      {', '.join(slice_plain)}")
    out.append(f"other top flops off    {', '.join(name for name in off_chain if name not in top_plain)}")
    out.append("")
    out.append("Abstract")
    out.append(f"outline                {size[0]:.3f} x {size[1]:.3f} um, {size[0] / size[1]:.2f} to 1")
    for (use, layer), count in sorted(pins.items()):
        out.append(f"{use} pins on {layer:<9} {count}")
    out.append("obstructed layers      " + ", ".join(f"{layer} {100 * share:.0f}%" for layer, share in obstructions.items()))
    out.append("")
    out.append("Bump array of the drop analysis")
    name, x, y, points = bumps["first"]
    out.append(f"bumps                  {bumps['bumps']} ({bumps['VDD']} VDD, {bumps['VSS']} VSS), "
               f"{bumps['columns']} columns by {bumps['rows']} rows, pitch {bumps['pitch']} um")
    out.append(f"south-west bump        {name} at x {x:.3f} um, y {y:.3f} um from the block origin")
    text = "\n".join(out) + "\n"
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(text, end="")


# ------------------------------------------------------------------------------
# File list of the hand-off
# ------------------------------------------------------------------------------

CONTENTS = [
    ("kafue_perm.gds", "GDS of the top, the eight slices merged"),
    ("kafue_perm.lef", "abstract of the top"),
    ("kafue_perm_SS.lib", "timing model of the top, SS (0.63 V, 100 C)"),
    ("kafue_perm_TT.lib", "timing model of the top, TT (0.70 V, 25 C)"),
    ("kafue_perm_FF.lib", "timing model of the top, FF (0.77 V, 0 C)"),
    ("kafue_perm.v", "routed netlist of the top, slices as instances of perm_slice"),
    ("kafue_perm_SS.spef", "parasitics of the top, SS"),
    ("kafue_perm_TT.spef", "parasitics of the top, TT"),
    ("kafue_perm_FF.spef", "parasitics of the top, FF"),
    ("kafue_perm_func_SS.sdc", "stand-alone constraints, functional mode, valid at SS only"),
    ("kafue_perm_func_TT.sdc", "stand-alone constraints, functional mode, valid at TT only"),
    ("kafue_perm_func_FF.sdc", "stand-alone constraints, functional mode, valid at FF only"),
    ("kafue_perm_shift_SS.sdc", "stand-alone constraints, scan shift mode, valid at SS only"),
    ("kafue_perm_shift_TT.sdc", "stand-alone constraints, scan shift mode, valid at TT only"),
    ("kafue_perm_shift_FF.sdc", "stand-alone constraints, scan shift mode, valid at FF only"),
    ("integration_figures.txt", "clock insertion at each corner, scan chains, abstract layers and bump array"),
    ("kafue_perm_spares.tsv", "spare cells of the top: instance, cell, lower-left corner in um, orientation"),
    ("slice/perm_slice.gds", "GDS of the slice"),
    ("slice/perm_slice.lef", "abstract of the slice"),
    ("slice/perm_slice_SS.lib", "timing model of the slice, SS"),
    ("slice/perm_slice_TT.lib", "timing model of the slice, TT"),
    ("slice/perm_slice_FF.lib", "timing model of the slice, FF"),
    ("slice/perm_slice.v", "routed netlist of the slice"),
    ("slice/perm_slice_spares.tsv", "spare cells of the slice: instance, cell, lower-left corner in um, orientation"),
    ("slice/perm_slice_SS.spef", "parasitics of the slice, SS"),
    ("slice/perm_slice_TT.spef", "parasitics of the slice, TT"),
    ("slice/perm_slice_FF.spef", "parasitics of the slice, FF"),
]


def readme(arguments):
    folder = Path(arguments.folder)
    expected = dict(CONTENTS)
    maps = sorted(path.relative_to(folder).as_posix() for path in (folder / "ir_maps").rglob("*") if path.is_file())
    if not maps:
        raise HandoffError(f"{folder / 'ir_maps'} holds no IR map")
    for name in maps:
        expected[name] = "IR drop map, " + Path(name).stem.replace("_", " ")
    present = sorted(path.relative_to(folder).as_posix() for path in folder.rglob("*") if path.is_file())
    faults = [f"{name} is missing" for name in expected if not (folder / name).is_file()]
    faults += [f"{name} is empty" for name in expected if (folder / name).is_file() and (folder / name).stat().st_size == 0]
    faults += [f"{name} is not listed" for name in present if name not in expected and name != "README"]
    if faults:
        raise HandoffError("; ".join(faults))
    width = max(len(name) for name in expected)
    lines = ["Kafue-PERM hand-off", "", f"run {arguments.run}, commit {commit()}", "",
             "Every file below was built from the routed layouts of both levels. There",
             "is one stand-alone SDC for each mode and corner, and each is valid only at",
             "the corner in its name, because its port delays hold the block's clock",
             "insertion at that corner. Their headers describe the delays, and the",
             "integration notes of the block give the rules that the views cannot carry.", "",
             f"{'file':<{width}}  {'size':>11}  {'md5':<32}  content"]
    for name, content in expected.items():
        path = folder / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>11}  {md5(path)}  {content}")
    (folder / "README").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(expected)} files listed in {folder / 'README'}")


# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

def replace_once(text, old, new, what):
    if text.count(old) < 1:
        raise HandoffError(f"bad input {what}: the text to change is not found")
    return text.replace(old, new, 1)


def bad_inputs(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    sdc = Path(arguments.sdc).read_text()
    pair = Path(arguments.sdc).stem.removeprefix("kafue_perm_")
    match = re.search(r"^set_input_delay -clock core_clk -max ([1-9][\d.]*) ", sdc, re.M)
    if not match:
        raise HandoffError("bad input: no core_clk input delay to alter")
    altered = float(match.group(1)) + 5.0
    (out / f"altered_{pair}.sdc").write_text(replace_once(sdc, match.group(0), match.group(0).replace(match.group(1), f"{altered:.1f}"), "altered"))
    (out / f"sourced_{pair}.sdc").write_text(replace_once(sdc, "current_design kafue_perm\n",
                                                       "current_design kafue_perm\nsource /opt/signoff/sdc.tcl\n", "sourced"))
    (out / f"renamed_{pair}.sdc").write_text(replace_once(sdc, " iss_opcode ", " iss_opcodes ", "renamed"))

    project = Path(arguments.project)
    (out / "cut_project").mkdir(exist_ok=True)
    for name in ("ports.tsv", "summary.tsv", "credit.tsv", "project.log"):
        text = (project / name).read_text()
        if name == "ports.tsv":
            lines = text.splitlines()
            lines[len(lines) // 2] = lines[len(lines) // 2].split("\t")[0]
            text = "\n".join(lines) + "\n"
        (out / "cut_project" / name).write_text(text)

    clocks = Path(arguments.clocks)
    (out / "clocks_cut").mkdir(exist_ok=True)
    (out / "clocks_missing").mkdir(exist_ok=True)
    for path in clocks.glob("*.tsv"):
        text = path.read_text()
        if path.name == "flat_TT.tsv":
            lines = text.splitlines()
            text = "\n".join(lines[: len(lines) // 2]) + "\n"
        (out / "clocks_cut" / path.name).write_text(text)
        if path.name != "flat_FF.tsv":
            (out / "clocks_missing" / path.name).write_text(path.read_text())

    (out / "partial" / "ir_maps").mkdir(parents=True, exist_ok=True)
    (out / "partial" / "ir_maps" / "drop_VDD.png").write_bytes(b"map")
    (out / "partial" / Path(arguments.sdc).name).write_text(sdc)

    chains = Path(arguments.chains).read_text().splitlines()
    chains[5] = chains[5] + " extra"
    (out / "chains_garbled.txt").write_text("\n".join(chains) + "\n")
    print(f"handoff bad inputs: written in {out}")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sdc")
    command.add_argument("--timer", required=True)
    command.add_argument("--references", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--mode", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--corner-name", required=True)
    command.add_argument("--corners", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run_command=write_sdc)

    command = commands.add_parser("compare")
    command.add_argument("--sdc", required=True)
    command.add_argument("--mode", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--corner-name", required=True)
    command.add_argument("--name-warning", required=True)
    command.add_argument("--project", required=True)
    command.add_argument("--handoff", required=True)
    command.set_defaults(run_command=compare_sdc)

    command = commands.add_parser("verdict")
    command.add_argument("--folder", required=True)
    command.add_argument("--modes", required=True)
    command.add_argument("--corners", required=True)
    command.set_defaults(run_command=verdict)

    command = commands.add_parser("figures")
    command.add_argument("--run", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--clocks", required=True)
    command.add_argument("--corners", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--slice-chains", required=True)
    command.add_argument("--top-swap", required=True)
    command.add_argument("--slice-swap", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--bumps", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run_command=figures)

    command = commands.add_parser("readme")
    command.add_argument("--run", required=True)
    command.add_argument("--folder", required=True)
    command.set_defaults(run_command=readme)

    command = commands.add_parser("bad-inputs")
    command.add_argument("--sdc", required=True)
    command.add_argument("--project", required=True)
    command.add_argument("--clocks", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run_command=bad_inputs)

    arguments = parser.parse_args()
    try:
        arguments.run_command(arguments)
    except HandoffError as error:
        print(f"{arguments.command}: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
