#!/usr/bin/env python3
# ==============================================================================
# clock_insertion.py
# Clock insertion and hold budgets from the timer's paths
# ==============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]

# Delay, time and pin of a report line, with the slew in front where the
# report gives one
LINE = re.compile(r"^\s+(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+) ([v^ ]) (.+?)\s*$")
CELL = re.compile(r"^(\S+) \((\S+)\)$")


class MeasureError(Exception):
    pass


def threshold_class(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return "-"


def short_master(master):
    return master.replace("_ASAP7_75t", "")


class Step:
    def __init__(self, slew, delay, time, edge, text):
        self.slew = float(slew) if slew is not None else None
        self.delay = float(delay)
        self.time = float(time)
        self.edge = edge
        self.text = text
        match = CELL.match(text)
        self.pin, self.master = (match.group(1), match.group(2)) if match else (None, None)

    @property
    def instance(self):
        return self.pin.rsplit("/", 1)[0] if self.pin and "/" in self.pin else self.pin

    @property
    def port(self):
        return self.master in ("in", "out")


def parse_line(line, where):
    match = LINE.match(line)
    if not match:
        raise MeasureError(f"{where}: unparsed line '{line.strip()}'")
    return Step(*match.groups())


def blocks(path, kind):
    """The header words and lines of every block. The file must end in
    '== end N', N being its count of blocks of the kind."""
    path = Path(path)
    if not path.is_file():
        raise MeasureError(f"{path} is missing")
    session = Path(str(path) + ".session")
    if not session.is_file():
        raise MeasureError(f"{session} is missing")
    header, lines, count, ended = None, [], 0, False
    found = []
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if line.startswith("== "):
                if header is not None:
                    found.append((header, lines))
                words = line.split()
                if words[1] == "end":
                    ended = int(words[2])
                    header = None
                    break
                header, lines = words[1:], []
                if words[1] == kind:
                    count += 1
            elif header is not None:
                lines.append(line)
    if ended is False:
        raise MeasureError(f"{path} stops short of its end line")
    if ended != count:
        raise MeasureError(f"{path} ends on {ended} {kind} blocks but holds {count}")
    return found


def session_facts(path):
    facts = {}
    for line in open(str(path) + ".session"):
        key, _, value = line.rstrip("\n").partition("\t")
        facts[key] = value
    return facts


def corner_files(values, what):
    files = {}
    for value in values or []:
        corner, _, name = value.partition("=")
        if corner not in CORNERS or not name:
            raise MeasureError(f"{what} takes CORNER=FILE, not {value}")
        files[corner] = name
    return files


def table(headings, rows, title=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [title, ""] if title else []
    text.append(rule)
    text.append("  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip())
    text.append(rule)
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    text.append("")
    return "\n".join(text)


def ps(value):
    return f"{value:.1f}"


# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------

STAGES = ["port driver", "trunk buffers", "aim cells", "tap buffer", "top clock gates", "top buffers behind a gate",
          "wire from tap to slice root", "slice root buffer", "slice buffers ahead of a gate", "slice clock gates",
          "slice buffers behind a gate", "wire to register pin"]


class ClockPath:
    """The late clock path of one register, cut into tree stages."""

    def __init__(self, owner, register, early, late, lines, where):
        self.owner = owner
        self.register = register
        self.early = float(early)
        self.late = float(late)
        steps = [parse_line(line, where) for line in lines]
        steps = [step for step in steps if not step.text.startswith("clock ")]
        if not steps or not steps[0].port or steps[-1].pin != register:
            raise MeasureError(f"{where}: the clock path of {register} does not run from the port to the pin")
        if abs(steps[-1].time - self.late) > 0.01:
            raise MeasureError(f"{where}: the path of {register} ends at {steps[-1].time}, the pin says {self.late}")
        self.stages = {stage: [0, 0.0, 0.0, []] for stage in STAGES}
        self.cells = []
        self.stages["port driver"][1] += steps[0].delay
        gated = {"top": False, "slice": False}
        wire = 0.0
        for step in steps[1:-1]:
            alone = owner == "slice" and not register.startswith("g_slice")
            side = "slice" if alone or "/" in step.instance else "top"
            if step.pin.endswith(("/A", "/CLK")):
                wire = step.delay
                continue
            name = step.instance.rsplit("/", 1)[-1]
            if step.master.startswith("ICG"):
                stage = "top clock gates" if side == "top" else "slice clock gates"
                gated[side] = True
            elif side == "top":
                if name.startswith("core_clk_aim"):
                    stage = "aim cells"
                elif name.startswith("core_clk_tap"):
                    stage = "tap buffer"
                else:
                    stage = "top buffers behind a gate" if gated["top"] else "trunk buffers"
            elif not any(cell[2] == "slice" for cell in self.cells):
                stage = "slice root buffer"
            else:
                stage = "slice buffers behind a gate" if gated["slice"] else "slice buffers ahead of a gate"
            entry = self.stages[stage]
            entry[0] += 1
            entry[1] += step.delay
            if stage == "slice root buffer" and any(cell[2] == "top" for cell in self.cells):
                self.stages["wire from tap to slice root"][2] += wire
            else:
                entry[2] += wire
            entry[3].append(short_master(step.master))
            self.cells.append((step.instance, step.master, side, step.delay, wire, step.slew))
        self.stages["wire to register pin"][2] += steps[-1].delay
        self.pin_slew = steps[-1].slew
        self.levels = len(self.cells)
        total = sum(entry[1] + entry[2] for entry in self.stages.values())
        if abs(total - self.late) > 0.05:
            raise MeasureError(f"{where}: the stages of {register} add up to {total:.3f}, not {self.late:.3f}")

    def part(self, side):
        names = [stage for stage in STAGES if stage.startswith("slice") or stage == "wire from tap to slice root"]
        if self.owner == "slice":
            names.append("wire to register pin")
        if side == "slice":
            return sum(sum(self.stages[stage][1:3]) for stage in names)
        return self.late - self.part("slice")

    def wire_share(self):
        return sum(entry[2] for entry in self.stages.values()) / self.late


def clock_paths(path):
    paths = []
    slice_pins = {}
    for header, lines in blocks(path, "register"):
        if header[0] == "register":
            owner, register, early, late = header[1:5]
            if not lines or lines == ["-- no clock path"]:
                raise MeasureError(f"{path}: no clock path for {register}")
            paths.append(ClockPath(owner, register, early, late, lines, path))
        elif header[0] == "slice_pin":
            slice_pins[header[1]] = (float(header[2]), float(header[3]))
    if not paths:
        raise MeasureError(f"{path} holds no register")
    return paths, slice_pins


def typical_and_worst(paths):
    mean = statistics.fmean(path.late for path in paths)
    typical = min(paths, key=lambda path: (abs(path.late - mean), path.register))
    worst = max(paths, key=lambda path: (path.late, path.register))
    return mean, typical, worst


def stage_rows(chosen):
    rows = []
    for stage in STAGES:
        entries = [path.stages[stage] for path in chosen]
        if not any(entry[0] or entry[1] or entry[2] for entry in entries):
            continue
        row = [stage]
        for entry in entries:
            masters = sorted(set(entry[3]))
            row += [entry[0] or "", ps(entry[1]) if entry[0] or entry[1] else "", ps(entry[2]) if entry[2] else "",
                    " ".join(masters)]
        rows.append(row)
    return rows


def inventory(paths, side):
    cells = {}
    for path in paths:
        for instance, master, where, delay, wire, slew in path.cells:
            if where == side:
                key = instance.rsplit("/", 1)[-1] if side == "slice" else instance
                cells[key] = master
    counts = {}
    for master in cells.values():
        counts[master] = counts.get(master, 0) + 1
    return counts


def tree(arguments):
    slice_files = corner_files(arguments.slice, "--slice")
    flat_files = corner_files(arguments.flat, "--flat")
    if not slice_files and not flat_files:
        raise MeasureError("no clock paths given")
    report = []
    totals = {}
    means = {}

    def cell_means(paths, corner, sides):
        delays = {}
        for path in paths:
            for instance, master, side, delay, wire, slew in path.cells:
                if side not in sides:
                    continue
                kind = "ICG" if master.startswith("ICG") else "BUF"
                group = f"cell {side} {threshold_class(master)} {kind}" if kind == "BUF" else f"cell {side} ICG"
                delays.setdefault(group, {})[instance] = delay
        for group, cells in delays.items():
            means[(group, corner)] = statistics.fmean(cells.values())

    for corner, name in slice_files.items():
        paths, _ = clock_paths(name)
        facts = session_facts(name)
        mean, typical, worst = typical_and_worst(paths)
        totals[("slice alone", corner)] = (mean, typical, worst)
        means[("slice alone", corner)] = mean
        means[("wire slice alone", corner)] = statistics.fmean(
            sum(cell[4] for cell in path.cells) + path.stages["wire to register pin"][2] for path in paths)
        cell_means(paths, corner, {"slice"})
        levels = {}
        for path in paths:
            levels[path.levels] = levels.get(path.levels, 0) + 1
        report.append(f"Slice alone at {corner} ({facts.get('cells')} cells, {len(paths)} core_clk registers): "
                      f"late arrival {min(p.late for p in paths):.1f} to {max(p.late for p in paths):.1f} ps, "
                      f"mean {mean:.1f} ps, mean of early and late "
                      f"{statistics.fmean((p.early + p.late) / 2 for p in paths):.1f} ps")
        report.append("cells from the clock pin to a register: " +
                      ", ".join(f"{levels[count]} registers behind {count}" for count in sorted(levels)))
        shares = [path.wire_share() for path in paths]
        report.append(f"wire share of the insertion: {100 * statistics.fmean(shares):.1f}% mean, "
                      f"{100 * max(shares):.1f}% at most")
        slews = [path.pin_slew for path in paths if path.pin_slew is not None]
        tree_slews = [cell[5] for path in paths for cell in path.cells if cell[5] is not None]
        if slews:
            report.append(f"slew at the register pins {min(slews):.1f} to {max(slews):.1f} ps, "
                          f"at tree cell outputs up to {max(tree_slews):.1f} ps")
        counts = inventory(paths, "slice")
        report.append("tree cells: " + ", ".join(f"{counts[master]} {short_master(master)}"
                                                  for master in sorted(counts)))
        report.append("")
        headings = ["stage"]
        for label in ("typical", "worst"):
            headings += [f"{label} cells", f"{label} cell ps", f"{label} wire ps", f"{label} masters"]
        report.append(table(headings, stage_rows([typical, worst]),
                            f"Slice alone at {corner}: typical {typical.register} ({typical.late:.1f} ps), "
                            f"worst {worst.register} ({worst.late:.1f} ps)"))

    for corner, name in flat_files.items():
        paths, slice_pins = clock_paths(name)
        facts = session_facts(name)
        report.append(f"Flat at {corner} ({facts.get('cells')} cells); port budgets from "
                      f"{facts.get('port_reference')}, top mean {float(facts.get('top_mean_ps', 'nan')):.1f} ps")
        if slice_pins:
            report.append("slice core_clk pins, late: " + ", ".join(
                f"{pin.split('.')[0]} {times[1]:.1f}" for pin, times in sorted(slice_pins.items())))
        for owner in ("top", "slice"):
            group = [path for path in paths if path.owner == owner]
            if not group:
                raise MeasureError(f"{name} holds no {owner} register")
            mean, typical, worst = typical_and_worst(group)
            totals[(f"flat {owner}", corner)] = (mean, typical, worst)
            means[(f"flat {owner}", corner)] = mean
            report.append(f"{owner} registers: {len(group)}, late arrival {min(p.late for p in group):.1f} to "
                          f"{max(p.late for p in group):.1f} ps, mean {mean:.1f} ps, mean of early and late "
                          f"{statistics.fmean((p.early + p.late) / 2 for p in group):.1f} ps")
        inside = []
        for path in paths:
            if path.owner == "slice":
                pin = path.register.split("/", 1)[0] + "/core_clk"
                if pin not in slice_pins:
                    raise MeasureError(f"{name} gives no arrival at {pin}")
                inside.append(path.late - slice_pins[pin][1])
        means[("flat slice inside", corner)] = statistics.fmean(inside)
        means[("flat slice pins", corner)] = statistics.fmean(times[1] for times in slice_pins.values())
        top_paths = [path for path in paths if path.owner == "top"]
        means[("wire flat top", corner)] = statistics.fmean(
            sum(cell[4] for cell in path.cells) + path.stages["wire to register pin"][2] for path in top_paths)
        cell_means(paths, corner, {"top"})
        counts = inventory(paths, "top")
        report.append("top tree cells on these paths: " + ", ".join(f"{counts[master]} {short_master(master)}"
                                                                    for master in sorted(counts)))
        report.append("")
        for owner in ("slice", "top"):
            mean, typical, worst = totals[(f"flat {owner}", corner)]
            headings = ["stage"]
            for label in ("typical", "worst"):
                headings += [f"{label} cells", f"{label} cell ps", f"{label} wire ps", f"{label} masters"]
            report.append(table(headings, stage_rows([typical, worst]),
                                f"Flat at {corner}, {owner} register: typical {typical.register} "
                                f"({typical.late:.1f} ps), worst {worst.register} ({worst.late:.1f} ps)"))

    rows = []
    for label, key in (("slice tree alone, clock pin to register", "slice alone"),
                       ("slice tree in the flat design, slice pin to register", "flat slice inside"),
                       ("top tree, port to slice pin", "flat slice pins"),
                       ("top tree, port to top register", "flat top"),
                       ("slice RVT buffer, one cell", "cell slice RVT BUF"),
                       ("slice clock gate, one cell", "cell slice ICG"),
                       ("top SLVT buffer, one cell", "cell top SLVT BUF"),
                       ("top RVT aim cell, one cell", "cell top RVT BUF"),
                       ("top clock gate, one cell", "cell top ICG"),
                       ("slice tree wire, one register path", "wire slice alone"),
                       ("top tree wire, port to top register", "wire flat top")):
        values = {corner: means[(key, corner)] for corner in CORNERS if (key, corner) in means}
        if not values:
            continue
        row = [label] + [ps(values[corner]) if corner in values else "" for corner in CORNERS]
        row.append(f"{values['SS'] / values['FF']:.2f}" if "SS" in values and "FF" in values else "")
        rows.append(row)
    report.append(table(["mean, late", "SS ps", "TT ps", "FF ps", "SS / FF"], rows,
                        "Scaling between the corners (means over every register, or over every distinct cell)"))

    Path(arguments.report).write_text("\n".join(report))


# ------------------------------------------------------------------------------
# Hold paths
# ------------------------------------------------------------------------------

def register_label(name):
    prefix = ""
    if name.startswith("g_slice"):
        prefix = "slice "
        name = name.split("/", 1)[1]
    stage = re.search(r"_p(\d)\b", name)
    if stage:
        return prefix + f"P{stage.group(1)}"
    for pattern, group in (("u_load_return.", "lr"), ("u_ring_node.", "ring"), ("_sync.", "synchronizer")):
        if pattern in name:
            return prefix + group
    return prefix + "register"


def port_label(name):
    return "port " + re.sub(r"\[\d+\]$", "", name)


class HoldPath:
    def __init__(self, cell, master, lines, where, hold_names, early, late):
        self.cell = cell
        self.master = master
        text = "\n".join(lines)
        start = re.search(r"^Startpoint: (\S+)\s*\n?\s*\((.*?)\)", text, re.M)
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\((.*?)\)", text, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
        if not start or not end or not slack or "Path Type: min" not in text:
            raise MeasureError(f"{where}: the hold path through {cell} is not a complete min path report")
        self.start, self.end, self.slack = start.group(1), end.group(1), float(slack.group(1))
        start_port = "port" in start.group(2)
        end_port = "output port" in end.group(2)
        body = [line for line in lines if LINE.match(line) or "data arrival time" in line or "required time" in line]
        arrival_at = next((i for i, line in enumerate(body) if "data arrival time" in line), None)
        required_at = next((i for i, line in enumerate(body) if "data required time" in line), None)
        if arrival_at is None or required_at is None or required_at < arrival_at:
            raise MeasureError(f"{where}: the hold path through {cell} has no arrival or required time")
        arrival_steps = [parse_line(line, where) for line in body[:arrival_at]]
        required_steps = [parse_line(line, where) for line in body[arrival_at + 1:required_at]]
        self.arrival = float(body[arrival_at].split()[0])
        self.required = float(body[required_at].split()[0])

        # Launch clock, then the outside delay or the start register, then the data
        launch = []
        data = []
        self.outside = 0.0
        for index, step in enumerate(arrival_steps):
            if step.text == "input external delay":
                self.outside = step.delay
                launch = arrival_steps[:index]
                data = arrival_steps[index + 1:]
                break
            if step.pin and step.instance == self.start and not start_port:
                launch = arrival_steps[:index + 1]
                data = arrival_steps[index + 1:]
                break
        else:
            raise MeasureError(f"{where}: the hold path through {cell} shows no start of its data")
        launch = [step for step in launch if step.pin]
        capture = [step for step in required_steps if step.pin]
        terms = {step.text: step.delay for step in required_steps if not step.pin}
        self.uncertainty = terms.get("clock uncertainty", 0.0)
        self.crpr = terms.get("clock reconvergence pessimism", 0.0)
        self.hold_time = terms.get("output external delay" if end_port else "library hold time")
        if self.hold_time is None:
            raise MeasureError(f"{where}: the hold path through {cell} gives no hold time")
        if not launch or not capture:
            raise MeasureError(f"{where}: the hold path through {cell} shows no clock path")
        self.launch = launch[-1].time
        self.capture = capture[-1].time
        check = self.capture + self.uncertainty + self.crpr + self.hold_time
        if abs(check - self.required) > 0.01:
            raise MeasureError(f"{where}: the required time through {cell} adds up to {check:.3f}, not {self.required}")

        # Where the two clock paths part
        shared = 0
        for one, other in zip(launch, capture):
            if one.pin != other.pin:
                break
            shared += 1
        early_part = launch[shared - 1].time if shared else 0.0
        late_part = capture[shared - 1].time if shared else 0.0
        self.parting = launch[shared - 1].pin if shared else "the source"
        self.shared_pessimism = late_part - early_part
        self.launch_unshared = self.launch - early_part
        self.capture_unshared = self.capture - late_part
        self.derate = self.capture_unshared * (late - 1) / late + self.launch_unshared * (1 - early) / early
        self.skew = self.capture_unshared / late - self.launch_unshared / early

        # The data path, and the hold cells on it
        self.need = self.required - self.launch - self.outside
        self.data = self.arrival - self.launch - self.outside
        self.hold_cells = 0.0
        self.hold_count = 0
        self.other_delay_cells = 0.0
        self.pair = 0.0
        self.cell_delay = None
        for step in data:
            if not step.pin or step.pin.endswith("/A") or "/" not in step.pin:
                continue
            instance = step.instance
            if instance == cell:
                self.cell_delay = step.delay
            if any(re.fullmatch(pattern.replace("*", ".*"), instance) for pattern in hold_names):
                self.hold_cells += step.delay
                self.hold_count += 1
                if instance.startswith("port_hold"):
                    self.pair += step.delay
            elif step.master.startswith("HB"):
                self.other_delay_cells += step.delay
        if self.cell_delay is None:
            raise MeasureError(f"{where}: the hold path through {cell} does not show the cell itself")
        self.own = self.data - self.hold_cells
        if abs(self.data - self.need - self.slack) > 0.01:
            raise MeasureError(f"{where}: the slack through {cell} is {self.slack}, the terms give "
                               f"{self.data - self.need:.3f}")

        start_label = port_label(self.start) if start_port else register_label(self.start)
        end_pin = self.end
        end_step = data[-1] if data else None
        if end_port:
            end_label = port_label(self.end)
        else:
            end_label = register_label(self.end)
            if end_step and end_step.pin.endswith("/SI"):
                end_label += " scan input"
            elif end_step and end_step.pin.endswith("/SE"):
                end_label += " scan enable"
        self.end_pin = end_step.pin if end_step else end_pin
        self.label = f"{start_label} -> {end_label}"


def hold_paths(path, hold_names, early, late):
    found = []
    for header, lines in blocks(path, "cell"):
        if header[0] != "cell":
            continue
        found.append(HoldPath(header[1], header[2], lines, path, hold_names, early, late))
    if not found:
        raise MeasureError(f"{path} holds no hold path")
    return found


def structural_classes(path, level):
    counts = []
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else None
    if not lines:
        raise MeasureError(f"{path} is missing or empty")
    for line in lines[1:]:
        fields = line.split("\t")
        if level == "slice" and len(fields) == 3:
            counts.append((int(fields[0]), fields[1], fields[2]))
        elif level == "top" and len(fields) == 2:
            counts.append((int(fields[0]), "hold cell", fields[1]))
        else:
            raise MeasureError(f"{path}: unparsed line '{line}'")
    return counts


TERMS = [("outside", "outside"), ("launch", "launch clock"), ("capture", "capture clock"),
         ("capture_unshared", "capture unshared"), ("launch_unshared", "launch unshared"),
         ("shared_uncredited", "shared, not credited"), ("derate", "derate on unshared"), ("skew", "nominal skew"),
         ("uncertainty", "uncertainty"), ("hold_time", "hold time"), ("need", "need"), ("own", "own earliest"),
         ("hold_cells", "hold cells"), ("slack", "slack")]


def term(path, key):
    if key == "shared_uncredited":
        return path.shared_pessimism + path.crpr
    return getattr(path, key)


def spread(values):
    return f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}"


def pair_table(pairs, corner):
    """The port hold cells of each port, judged on the worst path through
    them: what the pair gives against what the port needs."""
    groups = {}
    for port, path in pairs.items():
        groups.setdefault(port_label(port), []).append(path)
    rows = []
    for label, group in sorted(groups.items()):
        rows.append([label, len(group), spread([path.need for path in group]), spread([path.own for path in group]),
                     spread([path.need - path.own for path in group]), spread([path.pair for path in group]),
                     spread([path.hold_cells - path.pair for path in group]),
                     spread([path.own + path.pair - path.need for path in group]),
                     spread([path.slack for path in group]),
                     sum(1 for path in group if path.own + path.pair - path.need < 0)])
    return table(["ports", "count", "need", "own earliest", "shortfall", "pair", "other hold cells",
                  "slack with the pair alone", "slack", "ports short with the pair alone"], rows,
                 f"Port hold pairs at {corner}, worst path of each port (min / median / max, ps)")


def hold(arguments):
    path_files = corner_files(arguments.paths, "--paths")
    if not path_files:
        raise MeasureError("no hold paths given")
    hold_names = ["hold*"] if arguments.level == "slice" else ["hold*", "port_hold*"]
    classes = structural_classes(arguments.classes, arguments.level)
    report = []

    total = sum(count for count, kind, label in classes)
    named = sum(count for count, kind, label in classes if kind == "hold cell")
    report.append(f"{arguments.level}: {total} cells in the count by class, {named} of them named as hold cells")
    report.append("")
    report.append(table(["cells", "kind", "path class"],
                        [[count, kind, label] for count, kind, label in classes], "Count by class (netlist)"))

    rows_out = []
    for corner in CORNERS:
        if corner not in path_files:
            continue
        paths = hold_paths(path_files[corner], hold_names, arguments.early, arguments.late)
        facts = session_facts(path_files[corner])
        if len(paths) != total and arguments.level == "slice":
            raise MeasureError(f"{path_files[corner]} times {len(paths)} cells, the count has {total}")
        by_label = {}
        for path in paths:
            by_label.setdefault(path.label, []).append(path)
            rows_out.append([corner, path.cell, path.master, path.label, path.start, path.end_pin] +
                            [f"{term(path, key):.3f}" for key, title in TERMS] +
                            [str(path.hold_count), f"{path.other_delay_cells:.3f}", f"{path.pair:.3f}", path.parting,
                             f"{path.cell_delay:.3f}"])
        report.append(f"Hold paths at {corner}: {len(paths)} cells, session hold WNS "
                      f"{float(facts.get('hold_wns_ps', 'nan')):.1f} ps"
                      + (f", port budgets from {facts['port_reference']}" if "port_reference" in facts else ""))
        report.append("")
        rows = []
        worst_rows = []
        for label, group in sorted(by_label.items(), key=lambda item: -len(item[1])):
            unique = {}
            for path in group:
                unique[(path.start, path.end_pin)] = path
            distinct = list(unique.values())
            cells_per_path = statistics.median([path.hold_count for path in distinct])
            rows.append([label, len(group), len(distinct), f"{cells_per_path:g}"] +
                        [ps(statistics.median([term(path, key) for path in distinct])) for key, title in TERMS])
            worst = min(distinct, key=lambda path: (path.slack, path.end_pin))
            worst_rows.append([label, worst.end_pin] + [ps(term(worst, key)) for key, title in TERMS])
        pairs = {}
        for path in paths:
            if path.cell.startswith("port_hold"):
                known = pairs.get(path.start)
                if known is None or path.slack < known.slack:
                    pairs[path.start] = path
        if pairs:
            report.append(pair_table(pairs, corner))
        headings = ["class", "cells", "paths", "cells a path"] + [title for key, title in TERMS]
        report.append(table(headings, rows, f"Median terms by class at {corner} (ps)"))
        report.append(table(["class", "end"] + [title for key, title in TERMS], worst_rows,
                            f"Worst path of each class at {corner} (ps)"))

    with open(arguments.table, "w") as out:
        out.write("\t".join(["corner", "cell", "master", "class", "start", "end"] + [key for key, title in TERMS] +
                            ["hold_cells_on_path", "other_delay_cells", "port_hold_cells", "parting_pin",
                             "cell_delay"]) + "\n")
        for row in rows_out:
            out.write("\t".join(row) + "\n")
    Path(arguments.report).write_text("\n".join(report))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    tree_command = commands.add_parser("tree")
    tree_command.add_argument("--slice", action="append")
    tree_command.add_argument("--flat", action="append")
    tree_command.add_argument("--report", required=True)

    hold_command = commands.add_parser("hold")
    hold_command.add_argument("--level", choices=["slice", "top"], required=True)
    hold_command.add_argument("--classes", required=True)
    hold_command.add_argument("--paths", action="append")
    hold_command.add_argument("--early", type=float, required=True)
    hold_command.add_argument("--late", type=float, required=True)
    hold_command.add_argument("--table", required=True)
    hold_command.add_argument("--report", required=True)

    arguments = parser.parse_args()
    try:
        {"tree": tree, "hold": hold}[arguments.command](arguments)
    except MeasureError as error:
        print(f"clock_insertion: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
