#!/usr/bin/env python3
# ==============================================================================
# release_table.py
# Figures of two releases side by side
# ==============================================================================

import argparse
import json
import math
import re
import sys
import textwrap
from pathlib import Path

import leakage
import slvt_share

SLICES = 8
CORNERS = ["SS", "TT", "FF"]
FLAT_CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
CLOCKS = ["core_clk", "ring_clk"]
LEVELS = {"slice": "perm_slice", "top": "kafue_perm"}
HOLD_NAMES = ("hold", "port_hold")
SPARE_NAME = "spare_"
TIE_CELLS = ("TIELO", "TIEHI")
LEAKAGE_CORNERS = ["SS", "TT"]
RAILS = ["VDD", "VSS"]
IR_SCALE = 1.25
SUMMED_HEADER = ["rail", "cells", "at", "summed", "mV", "top", "slice", "limit", "cell"]
SUMMED_ROW = re.compile(r"^(VDD|VSS)\s+(every cell|clock cells)\s+(top|slice)\s+(\d+\.\d+)%\s+\d+\.\d+"
                        r"\s+\d+\.\d+%\s+\d+\.\d+%\s+\d+\.\d+%\s+\S+$")
ECO_COUNTS = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_touched", "nets_rerouted",
              "untouched_rerouted"]
EDIT_WORDS = {"level": 2, "net": 2, "connect": 3, "rewire": 4}
LABEL_COMMIT = re.compile(r"\b[0-9a-f]{7,40}\b")
LABEL_RUN = re.compile(r"\brun \S+")


class TableError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise TableError(f"{where}: '{text}' is not a number")
    return value


def read_lines(path, what):
    if not path.is_file():
        raise TableError(f"{what} {path} is missing")
    try:
        return path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"{what} {path} cannot be read: {error}") from None


# ------------------------------------------------------------------------------
# Sign-off report of one level
# ------------------------------------------------------------------------------

FIGURES = ["placed_cells", "cell_area_um2", "die_area_um2", "power_mw", "clock_power_mw", "macro_power_mw",
           "period_ns"] + [
    f"{check}_slack_{mode}_{corner}_ns" for check in ("setup", "hold") for mode in MODES for corner in CORNERS]


def read_report(path, design, run):
    if not path.is_file():
        raise TableError(f"sign-off report {path} is missing")
    try:
        report = json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise TableError(f"sign-off report {path} is not parsed: {error}") from None
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise TableError(f"sign-off report {path} has no figures section")
    if report.get("top") != design or report.get("name") not in (design, run):
        raise TableError(f"sign-off report {path} is of {report.get('top')!r} (run {report.get('name')!r}), "
                         f"not {design}")

    figures = {}
    faults = []
    for key in FIGURES:
        value = report["figures"].get(key)
        if value is None:
            faults.append(f"sign-off report {path} lacks the figure {key}")
        elif isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            faults.append(f"sign-off report {path}: {key} is {value!r}, not a number")
        else:
            figures[key] = float(value)
    if faults:
        raise TableError("\n".join(faults))
    return figures


# ------------------------------------------------------------------------------
# Sign-off netlist of one level
# ------------------------------------------------------------------------------

# Cells are classed by check-slvt's own patterns, so that the share and the
# cell count are those of that check.
def read_netlist(path):
    text = "\n".join(read_lines(path, "netlist"))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise TableError(f"netlist {path} holds {len(modules)} modules, expected one level")

    counts = {"cells": 0, "slvt": 0, "lvt": 0, "rvt": 0, "hold": 0, "spare": 0, "spare_ties": 0, "blocks": {},
              "spare_names": set(), "hold_names": set()}
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement or slvt_share.DECLARATION.match(statement):
            continue
        match = slvt_share.INSTANCE.match(statement)
        if not match:
            raise TableError(f"netlist {path}: unparsed statement {statement[:80]!r}")
        master, name = match.group(1), match.group(2).lstrip("\\")
        if slvt_share.PHYSICAL.match(master):
            continue
        kit = slvt_share.KIT_CELL.match(master)
        if not kit:
            counts["blocks"][master] = counts["blocks"].get(master, 0) + 1
            continue
        counts["cells"] += 1
        counts["slvt"] += kit.group(2) == "SL"
        counts["lvt"] += kit.group(2) == "L"
        counts["rvt"] += kit.group(2) == "R"
        if name.startswith(HOLD_NAMES):
            counts["hold"] += 1
            counts["hold_names"].add(name)
        if name.startswith(SPARE_NAME):
            tie = master.startswith(TIE_CELLS)
            counts["spare_ties" if tie else "spare"] += 1
            if not tie:
                counts["spare_names"].add(name)
    if counts["cells"] == 0:
        raise TableError(f"netlist {path} holds no kit cells")
    return modules[0], counts


# Power of the named instances in a sign-off's instance power list, in mW.
# Every name must be listed, or the list is not of the same layout.
def read_instance_power(path, names):
    lines = read_lines(path, "instance power list")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise TableError(f"instance power list {path} has no header of instance, cell and powers")
    total = 0.0
    found = set()
    for number_of_line, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != 6:
            raise TableError(f"instance power list {path}, line {number_of_line}: unparsed line {line[:80]!r}")
        name = words[0].lstrip("\\")
        if name in names:
            total += number(words[5], f"{path}, line {number_of_line}")
            found.add(name)
    missing = names - found
    if missing:
        raise TableError(f"instance power list {path} lacks {len(missing)} hold cells, such as {sorted(missing)[0]}")
    return 1e3 * total


# ------------------------------------------------------------------------------
# Reports of the flat checks
# ------------------------------------------------------------------------------

def read_tracking(path):
    lines = read_lines(path, "clock tracking report")
    verdicts = [line for line in lines if line.startswith("check-clock-tracking: ")]
    if len(verdicts) != 1:
        raise TableError(f"clock tracking report {path} has no verdict line")
    verdict = verdicts[0].split()[1]
    if verdict not in ("pass", "FAIL"):
        raise TableError(f"clock tracking report {path}: verdict '{verdict}' is not read")

    header = next((index for index, line in enumerate(lines) if line.split()[:2] == ["corner", "clock"]), None)
    if header is None:
        raise TableError(f"clock tracking report {path} has no table of means")
    rows = {}
    for line_number, line in enumerate(lines[header + 1:], start=header + 2):
        fields = line.split()
        if not fields:
            break
        where = f"clock tracking report {path}, line {line_number}"
        if len(fields) != 8:
            raise TableError(f"{where} is not parsed: {line!r}")
        corner, clock = fields[:2]
        rows[(corner, clock)] = {"top": number(fields[3], where), "slices": number(fields[5], where),
                                 "gap": number(fields[6], where)}

    missing = [f"{corner} {clock}" for corner in CORNERS for clock in CLOCKS if (corner, clock) not in rows]
    if missing:
        raise TableError(f"clock tracking report {path} has no row for {', '.join(missing)}")
    return rows, verdict


def read_flat(path):
    lines = read_lines(path, "flat timing report")
    verdicts = [line for line in lines if line.startswith("FLAT TIMING ")]
    if len(verdicts) != 1 or verdicts[0].split()[2] not in ("PASS", "FAIL"):
        raise TableError(f"flat timing report {path} has no verdict line")
    verdict = verdicts[0].split()[2]

    try:
        start = lines.index("Slack by mode and corner (ps)")
    except ValueError:
        raise TableError(f"flat timing report {path} has no slack section") from None
    rows = {}
    for line_number, line in enumerate(lines[start + 1:], start=start + 2):
        fields = line.split()
        if not fields:
            if rows:
                break
            continue
        if fields[0] == "mode":
            continue
        where = f"flat timing report {path}, line {line_number}"
        if len(fields) != 7:
            raise TableError(f"{where} is not parsed: {line!r}")
        rows[(fields[0], fields[1])] = {"setup": number(fields[2], where), "hold": number(fields[4], where)}

    missing = [f"{mode} {corner}" for mode in MODES for corner in FLAT_CORNERS if (mode, corner) not in rows]
    if missing:
        raise TableError(f"flat timing report {path} has no slack of {', '.join(missing)}")
    return rows, verdict


def read_summed_ir(path):
    lines = read_lines(path, "summed IR report")
    verdicts = [line for line in lines if line.startswith("SUMMED IR ")]
    if len(verdicts) != 1 or verdicts[0].split()[2:] not in (["PASS"], ["FAIL"]):
        raise TableError(f"summed IR report {path} has no verdict line")
    verdict = verdicts[0].split()[2]

    start = next((index for index, line in enumerate(lines) if line.startswith("Summed drop at ")), None)
    if start is None:
        raise TableError(f"summed IR report {path} has no summed drop section")
    header = next((index for index in range(start + 1, len(lines)) if lines[index].strip()), None)
    if header is None or lines[header].split() != SUMMED_HEADER:
        raise TableError(f"summed IR report {path} has no header of the summed drop")
    rows = {}
    for line_number, line in enumerate(lines[header + 1:], start=header + 2):
        if not line.strip():
            break
        match = SUMMED_ROW.match(line)
        if not match:
            raise TableError(f"summed IR report {path}, line {line_number} is not parsed: {line!r}")
        rail, cells, level = match.group(1, 2, 3)
        if (rail, cells, level) in rows:
            raise TableError(f"summed IR report {path}, line {line_number} repeats {rail} {cells} {level}")
        rows[(rail, cells, level)] = number(match.group(4), f"summed IR report {path}, line {line_number}")

    missing = [f"{rail} {cells} {level}" for rail in RAILS for cells in ("every cell", "clock cells")
               for level in LEVELS if (rail, cells, level) not in rows]
    if missing:
        raise TableError(f"summed IR report {path} has no summed drop of {', '.join(missing)}")
    return rows, verdict


BLOCK_ROW = re.compile(r"^(VDD|VSS)\s+(every cell|clock cells)\s+(top|slice)\s+(\d+\.\d+)%\s+\d+\.\d+\s+"
                       r"\d+\.\d+%\s+\S+\s+\S+\s+\S+$")


def read_block_ir(path):
    lines = read_lines(path, "whole-block IR report")
    verdicts = [line for line in lines if line.startswith("BLOCK IR ")]
    if len(verdicts) != 1 or verdicts[0].split()[2:] not in (["PASS"], ["FAIL"]):
        raise TableError(f"whole-block IR report {path} has no verdict line")
    verdict = verdicts[0].split()[2]
    start = next((index for index, line in enumerate(lines) if line.startswith("Drop at ")), None)
    if start is None:
        raise TableError(f"whole-block IR report {path} has no drop section")
    header = next((index for index in range(start + 1, len(lines)) if lines[index].strip()), None)
    if header is None or lines[header].split()[:4] != ["rail", "cells", "at", "drop"]:
        raise TableError(f"whole-block IR report {path} has no header of the drop")
    rows = {}
    for line_number, line in enumerate(lines[header + 1:], start=header + 2):
        if not line.strip():
            break
        match = BLOCK_ROW.match(line)
        if not match:
            raise TableError(f"whole-block IR report {path}, line {line_number} is not parsed: {line!r}")
        rows[match.group(1, 2, 3)] = number(match.group(4), f"whole-block IR report {path}, line {line_number}")
    missing = [f"{rail} {cells} {level}" for rail in RAILS for cells in ("every cell", "clock cells")
               for level in LEVELS if (rail, cells, level) not in rows]
    if missing:
        raise TableError(f"whole-block IR report {path} has no drop of {', '.join(missing)}")
    return rows, verdict


# Power that an IR report was solved at, from its header lines (power scale,
# and listed power or slice run power)
def read_ir_power(path, what, name):
    lines = read_lines(path, what)
    figures = {}
    for key in ("power scale", name):
        found = [line for line in lines if line.startswith(key + " ")]
        words = found[0][len(key):].split() if len(found) == 1 else []
        if not words:
            raise TableError(f"{what} {path} has no line '{key}'")
        figures[key] = number(words[0], f"{what} {path}, line '{key}'")
    if figures["power scale"] != IR_SCALE:
        raise TableError(f"{what} {path} scales the power by {figures['power scale']}, not {IR_SCALE}")
    return figures[name]


BUMP_ROW = re.compile(r"^(VDD|VSS)\s+(every cell|clock cells)\s+(\S+)\s+(\d+\.\d+)%\s+\d+\.\d+\s+\d+\.\d+%\s+"
                      r"\d+\.\d+%\s+\d+\.\d+%\s+\S.*$")
BUMP_POSITION = re.compile(r"^(\S+)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+\d+\+\d+\s+(\d+\.\d+)mW\s")


# Worst summed drop over the bump array positions, with the power of the
# nominal position
def read_bump_shift(path):
    lines = read_lines(path, "bump position report")
    where = f"bump position report {path}"
    verdicts = [line for line in lines if line.startswith("BUMP SHIFT IR ")]
    if len(verdicts) != 1 or verdicts[0].split()[3:] not in (["PASS"], ["FAIL"]):
        raise TableError(f"{where} has no verdict line")
    verdict = verdicts[0].split()[3]
    scale = [line.split() for line in lines if line.startswith("scale ")]
    if len(scale) != 1 or len(scale[0]) < 2 or number(scale[0][1], f"{where}, scale line") != IR_SCALE:
        raise TableError(f"{where} gives no scale of {IR_SCALE} times the listed power")

    nominal = [BUMP_POSITION.match(line) for line in lines if line.startswith("nominal ")]
    if len(nominal) < 1 or not nominal[0]:
        raise TableError(f"{where} has no row of the nominal position")
    power = number(nominal[0].group(2), f"{where}, nominal position")

    try:
        start = lines.index("Worst position of each rail and kind")
    except ValueError:
        raise TableError(f"{where} has no table of the worst position") from None
    header = next((index for index in range(start + 1, len(lines)) if lines[index].strip()), None)
    if header is None or lines[header].split()[:4] != ["rail", "cells", "position", "summed"]:
        raise TableError(f"{where} has no header of the worst position")
    rows = {}
    for line_number, line in enumerate(lines[header + 1:], start=header + 2):
        if not line.strip():
            break
        match = BUMP_ROW.match(line)
        if not match:
            raise TableError(f"{where}, line {line_number} is not parsed: {line!r}")
        rows[match.group(1, 2)] = (number(match.group(4), f"{where}, line {line_number}"), match.group(3))
    missing = [f"{rail} {cells}" for rail in RAILS for cells in ("every cell", "clock cells")
               if (rail, cells) not in rows]
    if missing:
        raise TableError(f"{where} has no worst position of {', '.join(missing)}")
    return rows, power, verdict


# ------------------------------------------------------------------------------
# Power-virus window
# ------------------------------------------------------------------------------

VIRUS_FIGURES = ["label", "period_ns", "block_w.window", "block_w.run", "slice_mean_w.window", "slice_mean_w.run",
                 "top.window.total_w", "top.run.total_w", "energy_pj.block", "signoff_mw.slice", "signoff_mw.block",
                 "slice_heaviest", "copies", "problems"]


def read_virus(path):
    where = f"virus summary {path}"
    if not path.is_file():
        raise TableError(f"{where} is missing")
    try:
        summary = json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise TableError(f"{where} is not parsed: {error}") from None

    figures = {}
    faults = []
    for key in VIRUS_FIGURES:
        value = summary
        for part in key.split("."):
            value = value.get(part) if isinstance(value, dict) else None
        if value is None:
            faults.append(f"{where} lacks {key}")
        elif key in ("label", "slice_heaviest"):
            figures[key] = str(value)
        elif key in ("copies", "problems"):
            figures[key] = value
        elif isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
            faults.append(f"{where}: {key} is {value!r}, not a positive number")
        else:
            figures[key] = float(value)
    if faults:
        raise TableError("\n".join(faults))

    if figures["problems"]:
        faults.append(f"{where} lists problems: {'; '.join(map(str, figures['problems']))}")
    if not isinstance(figures["copies"], dict) or len(figures["copies"]) != SLICES:
        faults.append(f"{where} does not measure {SLICES} slice copies")
    else:
        try:
            heaviest = 1e3 * float(figures["copies"][figures["slice_heaviest"]]["window"]["total_w"])
        except (KeyError, TypeError, ValueError):
            heaviest = None
            faults.append(f"{where} gives no window power of its heaviest copy {figures['slice_heaviest']}")
        figures["heaviest_mw"] = heaviest
    for part in ("window", "run"):
        parts = figures[f"top.{part}.total_w"] + SLICES * figures[f"slice_mean_w.{part}"]
        if not math.isclose(parts, figures[f"block_w.{part}"], rel_tol=1e-6):
            faults.append(f"{where}: the block's {part} power {1e3 * figures[f'block_w.{part}']:.3f} mW is not the "
                          f"top's and eight slices' {1e3 * parts:.3f} mW")
    energy = 1e3 * figures["block_w.window"] * figures["period_ns"]
    if not math.isclose(energy, figures["energy_pj.block"], rel_tol=1e-6):
        faults.append(f"{where}: the energy of one permute {figures['energy_pj.block']:.3f} pJ is not the window's "
                      f"power times the period, {energy:.3f} pJ")
    if faults:
        raise TableError("\n".join(faults))
    return figures


# Figures at the power-virus window's power, which an earlier release without
# its own sign-off build gives as well
def window_figures(virus_path, ir_path, block_ir_path, bump_path):
    values = {}
    faults = []
    try:
        virus = read_virus(Path(virus_path))
    except TableError as error:
        return values, [str(error)], None
    window_mw = 1e3 * virus["block_w.window"]

    for part, title in (("window", "window"), ("run", "run")):
        values[f"{title}_power_slice"] = ("power", 1e3 * virus[f"slice_mean_w.{part}"])
        values[f"{title}_power_top"] = ("power", 1e3 * virus[f"top.{part}.total_w"])
        values[f"{title}_power_block"] = ("power", 1e3 * virus[f"block_w.{part}"])
    values["energy_window"] = ("energy", virus["energy_pj.block"])

    try:
        listed = read_ir_power(Path(ir_path), "summed IR report", "slice run power")
        if not math.isclose(listed, virus["heaviest_mw"], abs_tol=2e-4):
            raise TableError(f"summed IR report {ir_path} lists {listed:.4f} mW a slice, not the "
                             f"{virus['heaviest_mw']:.4f} mW of the heaviest copy in the window of {virus_path}")
        rows, verdict = read_summed_ir(Path(ir_path))
        for rail in RAILS:
            for cells, key in (("every cell", "window_summed"), ("clock cells", "window_summed_clock")):
                drop, level = max((rows[(rail, cells, level)], level) for level in LEVELS)
                values[f"{key}_{rail}"] = ("drop", drop, level)
        values["window_ir_verdict"] = ("verdict", verdict.lower())
    except TableError as error:
        faults.append(str(error))

    try:
        listed = read_ir_power(Path(block_ir_path), "whole-block IR report", "listed power")
        if not math.isclose(listed, window_mw, abs_tol=2e-3):
            raise TableError(f"whole-block IR report {block_ir_path} lists {listed:.3f} mW, not the window's "
                             f"{window_mw:.3f} mW in {virus_path}")
        rows, verdict = read_block_ir(Path(block_ir_path))
        for rail in RAILS:
            for cells, key in (("every cell", "window_block"), ("clock cells", "window_block_clock")):
                drop, level = max((rows[(rail, cells, level)], level) for level in LEVELS)
                values[f"{key}_{rail}"] = ("drop", drop, level)
        values["window_block_ir_verdict"] = ("verdict", verdict.lower())
    except TableError as error:
        faults.append(str(error))

    # The solver gives the power it drew to the nearest milliwatt or so.
    try:
        rows, power, verdict = read_bump_shift(Path(bump_path))
        if not math.isclose(power, window_mw, rel_tol=0.01):
            raise TableError(f"bump position report {bump_path} solved the nominal position at {power:.2f} mW, "
                             f"not at the window's {window_mw:.3f} mW in {virus_path}")
        for rail in RAILS:
            for cells, key in (("every cell", "bump"), ("clock cells", "bump_clock")):
                drop, position = rows[(rail, cells)]
                values[f"{key}_{rail}"] = ("drop", drop, position)
        values["bump_verdict"] = ("verdict", verdict.lower())
    except TableError as error:
        faults.append(str(error))
    return values, faults, virus


SHARE_SENTENCE = re.compile(r"Share of the power-virus window's power, for information only: .*? draws "
                            r"(\d+\.\d+) mW at TT, of which the SS leakage is (\d+\.\d+)%\.")


# The leakage report's own share of the window's power, where it gives one
def read_window_share(path, window_mw):
    text = " ".join(" ".join(read_lines(Path(path), "leakage report")).split())
    found = SHARE_SENTENCE.findall(text)
    if not found:
        return None
    if len(found) > 1:
        raise TableError(f"leakage report {path} gives the share of the window's power {len(found)} times")
    drawn, share = (number(value, f"leakage report {path}, window share") for value in found[0])
    if not math.isclose(drawn, window_mw, abs_tol=2e-3):
        raise TableError(f"leakage report {path} takes a window of {drawn:.3f} mW, and the virus summary "
                         f"gives {window_mw:.3f} mW")
    return share


# ------------------------------------------------------------------------------
# ECO of one level
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_eco_report(path):
    lines = read_lines(path, "ECO report")
    where = f"ECO report {path}"
    counts = {}
    header = {}
    lists = {"Touched nets": [], "Untouched nets whose wiring changed": []}
    section = None
    verdict = None
    for line_number, line in enumerate(lines, start=1):
        fields = line.split()
        if verdict == "FAIL" and line.startswith("  "):
            continue
        if not fields:
            section = None
            continue
        if verdict is not None:
            raise TableError(f"{where}, line {line_number} follows the verdict: {line!r}")
        if line in lists:
            section = line
        elif section and line.startswith("  ") and len(fields) == 1:
            lists[section].append(fields[0])
        elif line in ("PASS", "FAIL"):
            verdict = line
        elif len(fields) == 2 and fields[0] in ("start", "edits", "result") and fields[0] not in header:
            header[fields[0]] = fields[1]
        elif len(fields) == 2 and re.fullmatch(r"[a-z_]+", fields[0]) and fields[1].isdigit():
            if fields[0] in counts:
                raise TableError(f"{where}, line {line_number} gives {fields[0]} again")
            counts[fields[0]] = int(fields[1])
        elif len(fields) == 3 and fields[0] == "markers" and fields[2].isdigit():
            counts[f"markers {fields[1]}"] = int(fields[2])
        else:
            raise TableError(f"{where}, line {line_number} is not parsed: {line!r}")

    missing = [key for key in ECO_COUNTS if key not in counts] + [key for key in ("edits",) if key not in header]
    if missing:
        raise TableError(f"{where} lacks the line{'s' if len(missing) > 1 else ''} {', '.join(missing)}")
    if verdict is None:
        raise TableError(f"{where} has no verdict line")

    touched, untouched = lists["Touched nets"], lists["Untouched nets whose wiring changed"]
    faults = []
    if counts["nets_touched"] != len(touched):
        faults.append(f"{where} gives nets_touched {counts['nets_touched']} and lists {len(touched)} touched nets")
    if counts["untouched_rerouted"] != len(untouched):
        faults.append(f"{where} gives untouched_rerouted {counts['untouched_rerouted']} and lists "
                      f"{len(untouched)} untouched nets")
    if not counts["untouched_rerouted"] <= counts["nets_rerouted"] <= len(touched) + len(untouched):
        faults.append(f"{where} gives nets_rerouted {counts['nets_rerouted']}, which is not between the "
                      f"{len(untouched)} untouched and the {len(touched) + len(untouched)} touched or untouched nets")
    if faults:
        raise TableError("\n".join(faults))
    return {"counts": counts, "edits": header["edits"], "touched": {plain(name) for name in touched},
            "verdict": verdict}


# Every line of an edit list is read as the ECO stage reads it, so that a
# line that the stage would refuse is not counted here.
def read_edits(path, level):
    lines = read_lines(path, "edit list")
    where = f"edit list {path}"
    levels = []
    nets = set()
    used = set()
    for line_number, line in enumerate(lines, start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] not in EDIT_WORDS or len(words) != EDIT_WORDS[words[0]]:
            raise TableError(f"{where}, line {line_number} is not parsed: {line!r}")
        if words[0] == "level":
            levels.append(words[1])
        elif words[0] == "net":
            nets.add(plain(words[1]))
        elif words[0] == "connect":
            if "/" not in words[1]:
                raise TableError(f"{where}, line {line_number} names no pin: {line!r}")
            used.add(plain(words[1].rsplit("/", 1)[0]))
    if levels != [level]:
        raise TableError(f"{where} is of the level {', '.join(levels) or 'none'}, not the {level}")
    if not used:
        raise TableError(f"{where} connects no spare")
    return {"nets": nets, "used": used}


def read_eco(level, report_path, edits_path, spares):
    named = [bool(report_path.strip()), bool(edits_path.strip())]
    if not any(named):
        return None
    if not all(named):
        raise TableError(f"the {level}'s ECO is named by {'an ECO report' if named[0] else 'an edit list'} alone, "
                         f"and takes an ECO report and an edit list or neither")
    report = read_eco_report(Path(report_path))
    edits = read_edits(Path(edits_path), level)

    faults = []
    if Path(report["edits"]).name != Path(edits_path).name:
        faults.append(f"ECO report {report_path} was made from {report['edits']}, not {edits_path}")
    lost = sorted(edits["nets"] - report["touched"])
    if lost:
        faults.append(f"edit list {edits_path} adds the nets {', '.join(lost)}, which ECO report {report_path} "
                      f"does not list as touched")
    foreign = sorted(edits["used"] - spares)
    if foreign:
        faults.append(f"edit list {edits_path} connects {', '.join(foreign)}, which the {level}'s sign-off netlist "
                      f"does not hold as spare cells")
    if faults:
        raise TableError("\n".join(faults))
    return {"counts": report["counts"], "used": len(edits["used"]), "verdict": report["verdict"]}


# ------------------------------------------------------------------------------
# Figures of one release
# ------------------------------------------------------------------------------

# Each figure is a value with its kind, and a slack also the corner where it
# is worst.
def release_figures(build, runs, tracking_path, flat_path, leakage_path, ir_path, block_ir_path, ecos, virus_path,
                    window_ir_path, window_block_ir_path, bump_path):
    build = Path(build)
    values = {}
    faults = []

    # A release signed off at the workload power gives its drop at the
    # window's power in reports of its own, and keeps its released drop.
    separate = [bool(window_ir_path.strip()), bool(window_block_ir_path.strip())]
    if any(separate) and not all(separate):
        faults.append("the drop at the window's power is named by a "
                      f"{'summed' if separate[0] else 'whole-block'} IR report alone, and takes both or neither")
    separate = all(separate)
    window_values, window_faults, virus = window_figures(virus_path, window_ir_path if separate else ir_path,
                                                         window_block_ir_path if separate else block_ir_path,
                                                         bump_path)
    values.update(window_values)
    faults += window_faults
    reports = {}
    netlists = {}
    folders = {level: build / "signoff" / runs[level] for level in LEVELS}

    for level, design in LEVELS.items():
        folder = folders[level]
        try:
            reports[level] = read_report(folder / "report.json", design, runs[level])
        except TableError as error:
            faults.append(str(error))
        try:
            module, counts = read_netlist(folder / "layout" / "final.v")
            if module != design:
                raise TableError(f"netlist {folder}/layout/final.v is of {module}, not {design}")
            netlists[level] = counts
        except TableError as error:
            faults.append(str(error))

    # Netlist against report, and the slices in the top
    for level in LEVELS:
        if level in reports and level in netlists and netlists[level]["cells"] != reports[level]["placed_cells"]:
            faults.append(f"{folders[level]}: the netlist holds {netlists[level]['cells']} cells "
                          f"and report.json gives {reports[level]['placed_cells']:.0f}, so they are not of one layout")
    if "top" in netlists and netlists["top"]["blocks"] != {LEVELS["slice"]: SLICES}:
        faults.append(f"{folders['top']}/layout/final.v holds the blocks {netlists['top']['blocks']}, "
                      f"not {SLICES} {LEVELS['slice']}")
    if "top" in reports and "slice" in reports:
        counted = reports["top"]["macro_power_mw"] / SLICES
        if not math.isclose(counted, reports["slice"]["power_mw"], rel_tol=1e-6):
            faults.append(f"{folders['top']}: the top's sign-off counts each slice at {counted:.3f} mW and the "
                          f"slice's report gives {reports['slice']['power_mw']:.3f} mW, so they are not of one "
                          f"slice run")

    if len(reports) == 2 and len(netlists) == 2:
        slice_figures, top_figures = reports["slice"], reports["top"]
        for level, figures in reports.items():
            values[f"cells_{level}"] = ("count", figures["placed_cells"])
            values[f"hold_{level}"] = ("count", netlists[level]["hold"])
            values[f"area_{level}"] = ("area", figures["cell_area_um2"])
            values[f"die_{level}"] = ("area", figures["die_area_um2"])
            for vt in ("slvt", "lvt", "rvt"):
                values[f"{vt}_{level}"] = ("percent", 100.0 * netlists[level][vt] / netlists[level]["cells"])
            try:
                values[f"hold_power_{level}"] = ("power", read_instance_power(
                    folders[level] / "power" / "instances.tsv", netlists[level]["hold_names"]))
            except TableError as error:
                faults.append(str(error))
        values["cells_block"] = ("count", top_figures["placed_cells"] + SLICES * slice_figures["placed_cells"])
        values["hold_block"] = ("count", netlists["top"]["hold"] + SLICES * netlists["slice"]["hold"])
        values["area_block"] = ("area", top_figures["cell_area_um2"] + SLICES * slice_figures["cell_area_um2"])
        if "hold_power_top" in values and "hold_power_slice" in values:
            values["hold_power_block"] = ("power", values["hold_power_top"][1] + SLICES * values["hold_power_slice"][1])
        if slice_figures["period_ns"] != top_figures["period_ns"]:
            faults.append(f"the slice's sign-off times core_clk at {slice_figures['period_ns']} ns and the top's at "
                          f"{top_figures['period_ns']} ns")
        values["period"] = ("period", 1000.0 * top_figures["period_ns"])

        for kind in ("spare", "spare_ties"):
            for level in LEVELS:
                values[f"{kind}_{level}"] = ("count", netlists[level][kind])
            values[f"{kind}_block"] = ("count", netlists["top"][kind] + SLICES * netlists["slice"][kind])
        for level in ("slice", "top", "block"):
            share = 100.0 * values[f"spare_{level}"][1] / values[f"cells_{level}"][1]
            values[f"spare_share_{level}"] = ("share", share)

        # ECO of each level, none counting 0
        changes = {}
        for level in LEVELS:
            try:
                changes[level] = read_eco(level, *ecos[level], netlists[level]["spare_names"])
            except TableError as error:
                faults.append(str(error))
        if len(changes) == len(LEVELS):
            for level, change in changes.items():
                counts = change["counts"] if change else dict.fromkeys(ECO_COUNTS, 0)
                for key in ECO_COUNTS:
                    values[f"{key}_{level}"] = ("count", counts[key])
                values[f"spares_used_{level}"] = ("count", change["used"] if change else 0)
                values[f"eco_verdict_{level}"] = ("verdict", change["verdict"].lower() if change else "-")
            for key in ECO_COUNTS + ["spares_used"]:
                values[f"{key}_block"] = ("count", values[f"{key}_top"][1] + SLICES * values[f"{key}_slice"][1])
            for level in ("slice", "top", "block"):
                left = values[f"spare_{level}"][1] - values[f"spares_used_{level}"][1]
                values[f"spares_left_{level}"] = ("count", left)

        powers = {
            "slice": (slice_figures["power_mw"], slice_figures["clock_power_mw"]),
            "top": (top_figures["power_mw"] - top_figures["macro_power_mw"], top_figures["clock_power_mw"]),
            "block": (top_figures["power_mw"],
                      top_figures["clock_power_mw"] + SLICES * slice_figures["clock_power_mw"]),
        }
        # One permute a core cycle, so the energy of a permute is the power
        # over the clock frequency: mW times ns is pJ.
        values["energy_block"] = ("energy", top_figures["power_mw"] * top_figures["period_ns"])
        for level, (power, clock) in powers.items():
            values[f"power_{level}"] = ("power", power)
            values[f"clock_power_{level}"] = ("power", clock)
            values[f"clock_share_{level}"] = ("percent", 100.0 * clock / power)

        for level, figures in reports.items():
            for check in ("setup", "hold"):
                for mode in MODES:
                    slack, corner = min((1000.0 * figures[f"{check}_slack_{mode}_{corner}_ns"], corner)
                                        for corner in CORNERS)
                    values[f"{check}_{mode}_{level}"] = ("slack", slack, corner)

        if virus:
            if not math.isclose(virus["period_ns"], top_figures["period_ns"], rel_tol=1e-6):
                faults.append(f"virus summary {virus_path} times core_clk at {virus['period_ns']} ns and the "
                              f"sign-off at {top_figures['period_ns']} ns")
            for level, design, figures in (("slice", "slice", slice_figures), ("block", "top", top_figures)):
                if not math.isclose(virus[f"signoff_mw.{level}"], figures["power_mw"], rel_tol=1e-6):
                    faults.append(f"virus summary {virus_path} was measured beside a sign-off power of "
                                  f"{virus[f'signoff_mw.{level}']:.3f} mW for the {level}, and the {design}'s "
                                  f"report gives {figures['power_mw']:.3f} mW, so they are not of one layout")

    try:
        figures = leakage.read_report(leakage_path)
        for level in ("slice", "top", "block"):
            cells = values.get(f"cells_{level}")
            if cells and figures[level]["cells"] != cells[1]:
                raise TableError(f"leakage report {leakage_path} counts {figures[level]['cells']:,.0f} cells of the "
                                 f"{level} and the sign-off reports {cells[1]:,.0f}, so they are not of one layout")
            for corner in LEAKAGE_CORNERS:
                if corner not in figures[level]:
                    raise TableError(f"leakage report {leakage_path} has no figure at {corner}")
                values[f"leakage_{level}_{corner}"] = ("leakage", 1e6 * figures[level][corner])
        if "power_block" in values:
            share = 100.0 * figures["block"]["SS"] / (values["power_block"][1] * 1e-3)
            values["leakage_share_SS"] = ("share", share)
        if virus:
            window_mw = 1e3 * virus["block_w.window"]
            share = read_window_share(leakage_path, window_mw)
            if share is None:
                share = 100.0 * figures["block"]["SS"] / (window_mw * 1e-3)
            values["leakage_window_share_SS"] = ("share", share)
    except (TableError, leakage.LeakageError) as error:
        faults.append(str(error))

    try:
        rows, verdict = read_tracking(Path(tracking_path))
        for corner in CORNERS:
            values[f"insertion_top_{corner}"] = ("time", rows[(corner, "core_clk")]["top"])
            values[f"insertion_slices_{corner}"] = ("time", rows[(corner, "core_clk")]["slices"])
            for clock in CLOCKS:
                values[f"gap_{clock}_{corner}"] = ("gap", rows[(corner, clock)]["gap"])
        values["tracking_verdict"] = ("verdict", verdict.lower())
    except TableError as error:
        faults.append(str(error))

    try:
        rows, verdict = read_flat(Path(flat_path))
        for check in ("setup", "hold"):
            for mode in MODES:
                slack, corner = min((rows[(mode, corner)][check], corner) for corner in FLAT_CORNERS)
                values[f"{check}_{mode}_flat"] = ("slack", slack, corner)
        values["flat_verdict"] = ("verdict", verdict.lower())
    except TableError as error:
        faults.append(str(error))

    if not separate:
        for key in RUN_IR_KEYS:
            values[key] = ("none",)
        return values, faults

    try:
        rows, verdict = read_summed_ir(Path(ir_path))
        listed = read_ir_power(Path(ir_path), "summed IR report", "slice run power")
        if "slice" in reports and not math.isclose(listed, reports["slice"]["power_mw"], abs_tol=2e-4):
            raise TableError(f"summed IR report {ir_path} lists {listed:.4f} mW a slice, not the slice's "
                             f"workload power of {reports['slice']['power_mw']:.4f} mW")
        for rail in RAILS:
            drop, level = max((rows[(rail, "every cell", level)], level) for level in LEVELS)
            values[f"summed_drop_{rail}"] = ("drop", drop, level)
        values["ir_verdict"] = ("verdict", verdict.lower())
    except TableError as error:
        faults.append(str(error))

    try:
        rows, verdict = read_block_ir(Path(block_ir_path))
        listed = read_ir_power(Path(block_ir_path), "whole-block IR report", "listed power")
        if "top" in reports and not math.isclose(listed, reports["top"]["power_mw"], abs_tol=2e-3):
            raise TableError(f"whole-block IR report {block_ir_path} lists {listed:.3f} mW, not the block's "
                             f"workload power of {reports['top']['power_mw']:.3f} mW")
        for rail in RAILS:
            for cells, key in (("every cell", "block_drop"), ("clock cells", "block_clock_drop")):
                drop, level = max((rows[(rail, cells, level)], level) for level in LEVELS)
                values[f"{key}_{rail}"] = ("drop", drop, level)
        values["block_ir_verdict"] = ("verdict", verdict.lower())
    except TableError as error:
        faults.append(str(error))

    return values, faults


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

ROWS = [
    ("``core_clk`` period", "period"),
    ("placed cells, slice", "cells_slice"),
    ("placed cells, top", "cells_top"),
    ("placed cells, block", "cells_block"),
    ("hold cells, slice", "hold_slice"),
    ("hold cells, top", "hold_top"),
    ("hold cells, block", "hold_block"),
    ("hold cell power, slice", "hold_power_slice"),
    ("hold cell power, top", "hold_power_top"),
    ("hold cell power, block", "hold_power_block"),
    ("cell area, slice", "area_slice"),
    ("cell area, top", "area_top"),
    ("cell area, block", "area_block"),
    ("die area, slice", "die_slice"),
    ("die area, top", "die_top"),
    ("workload power, slice", "power_slice"),
    ("clock tree power, slice", "clock_power_slice"),
    ("clock tree share, slice", "clock_share_slice"),
    ("workload power, top's own", "power_top"),
    ("clock tree power, top", "clock_power_top"),
    ("clock tree share, top", "clock_share_top"),
    ("workload power, block", "power_block"),
    ("clock tree power, block", "clock_power_block"),
    ("clock tree share, block", "clock_share_block"),
    ("energy of one permute, block, from workload power", "energy_block"),
]
for part, title in (("window", "window power"), ("run", "whole-run power")):
    ROWS += [(f"{title}, slice", f"{part}_power_slice"), (f"{title}, top's own", f"{part}_power_top"),
             (f"{title}, block", f"{part}_power_block")]
ROWS.append(("energy of one permute, block, from window power", "energy_window"))

for corner in CORNERS:
    ROWS += [
        (f"``core_clk`` insertion at {corner}, top", f"insertion_top_{corner}"),
        (f"``core_clk`` insertion at {corner}, slices", f"insertion_slices_{corner}"),
        (f"``core_clk`` gap at {corner}, slices less top", f"gap_core_clk_{corner}"),
        (f"``ring_clk`` gap at {corner}, slices less top", f"gap_ring_clk_{corner}"),
    ]
ROWS.append(("clock tracking check", "tracking_verdict"))

for level in ("slice", "top", "flat"):
    for check in ("setup", "hold"):
        for mode in MODES:
            ROWS.append((f"{check} slack, {mode}, {level}", f"{check}_{mode}_{level}"))
ROWS += [
    ("flat timing check", "flat_verdict"),
    ("summed drop at window power, VDD", "window_summed_VDD"),
    ("summed drop at window power, VSS", "window_summed_VSS"),
    ("summed drop at window power at clock cells, VDD", "window_summed_clock_VDD"),
    ("summed drop at window power at clock cells, VSS", "window_summed_clock_VSS"),
    ("summed IR check at window power", "window_ir_verdict"),
    ("whole-block drop at window power, VDD", "window_block_VDD"),
    ("whole-block drop at window power, VSS", "window_block_VSS"),
    ("whole-block drop at window power at clock cells, VDD", "window_block_clock_VDD"),
    ("whole-block drop at window power at clock cells, VSS", "window_block_clock_VSS"),
    ("whole-block IR check at window power", "window_block_ir_verdict"),
    ("worst bump position, VDD", "bump_VDD"),
    ("worst bump position, VSS", "bump_VSS"),
    ("worst bump position at clock cells, VDD", "bump_clock_VDD"),
    ("worst bump position at clock cells, VSS", "bump_clock_VSS"),
    ("bump position check", "bump_verdict"),
    ("released summed drop at workload power, VDD", "summed_drop_VDD"),
    ("released summed drop at workload power, VSS", "summed_drop_VSS"),
    ("released summed IR check at workload power", "ir_verdict"),
    ("released whole-block drop at workload power, VDD", "block_drop_VDD"),
    ("released whole-block drop at workload power, VSS", "block_drop_VSS"),
    ("released whole-block drop at workload power at clock cells, VDD", "block_clock_drop_VDD"),
    ("released whole-block drop at workload power at clock cells, VSS", "block_clock_drop_VSS"),
    ("released whole-block IR check at workload power", "block_ir_verdict"),
    ("SLVT share, slice", "slvt_slice"),
    ("SLVT share, top", "slvt_top"),
    ("LVT share, slice", "lvt_slice"),
    ("LVT share, top", "lvt_top"),
    ("RVT share, slice", "rvt_slice"),
    ("RVT share, top", "rvt_top"),
]
for corner in LEAKAGE_CORNERS:
    ROWS += [
        (f"leakage at {corner}, slice", f"leakage_slice_{corner}"),
        (f"leakage at {corner}, top's own", f"leakage_top_{corner}"),
        (f"leakage at {corner}, block", f"leakage_block_{corner}"),
    ]
ROWS.append(("leakage at SS, share of workload power, block", "leakage_share_SS"))
ROWS.append(("leakage at SS, share of window power, block", "leakage_window_share_SS"))
for kind, title in (("spare", "spare cells"), ("spare_ties", "spare ties"), ("spare_share", "spare cell share")):
    ROWS += [(f"{title}, {level}", f"{kind}_{level}") for level in ("slice", "top", "block")]

ROWS += [("ECO check, slice", "eco_verdict_slice"), ("ECO check, top", "eco_verdict_top")]
for kind, title in (("cells_added", "cells added"), ("cells_removed", "cells removed"),
                    ("cells_resized", "cells resized"), ("cells_moved", "cells moved"),
                    ("nets_rerouted", "nets rerouted"), ("untouched_rerouted", "untouched nets rewired"),
                    ("spares_used", "spares used"), ("spares_left", "spares left")):
    ROWS += [(f"{title}, {level}", f"{kind}_{level}") for level in ("slice", "top", "block")]

# Footnotes, each at the first row it explains
NOTES = {"period": "period", "cells_block": "block", "hold_slice": "hold", "hold_power_slice": "holdpower",
         "power_slice": "power", "energy_block": "energy", "insertion_top_SS": "insertion",
         "setup_func_slice": "slack", "slvt_slice": "slvt", "leakage_slice_SS": "leakage",
         "spare_slice": "spare", "summed_drop_VDD": "ir", "block_drop_VDD": "wholeir", "eco_verdict_slice": "eco",
         "spares_used_slice": "used", "window_power_slice": "window", "energy_window": "windowenergy",
         "window_summed_VDD": "windowir", "window_block_VDD": "windowblock", "bump_VDD": "bump",
         "leakage_window_share_SS": "windowshare"}

RUN_IR_KEYS = ["summed_drop_VDD", "summed_drop_VSS", "ir_verdict", "block_drop_VDD", "block_drop_VSS",
               "block_clock_drop_VDD", "block_clock_drop_VSS", "block_ir_verdict"]

# Release figures at the window's power beside an earlier release's
EARLIER_ROWS = [
    ("window power, block", "window_power_block"),
    ("whole-run power, block", "run_power_block"),
    ("energy of one permute, block, from window power", "energy_window"),
    ("summed drop at window power, VDD", "window_summed_VDD"),
    ("summed drop at window power, VSS", "window_summed_VSS"),
    ("whole-block drop at window power, VDD", "window_block_VDD"),
    ("whole-block drop at window power, VSS", "window_block_VSS"),
    ("worst bump position, VDD", "bump_VDD"),
    ("worst bump position, VSS", "bump_VSS"),
]

FORMATS = {
    "count": (0, "{:,.0f}", "{:+,.0f}", ""),
    "area": (1, "{:,.1f}", "{:+,.1f}", " um2"),
    "power": (3, "{:,.3f}", "{:+,.3f}", " mW"),
    "percent": (1, "{:.1f}", "{:+.1f}", "%"),
    "share": (2, "{:.2f}", "{:+.2f}", "%"),
    "leakage": (2, "{:,.2f}", "{:+,.2f}", " uW"),
    "time": (1, "{:.1f}", "{:+.1f}", " ps"),
    "gap": (1, "{:+.1f}", "{:+.1f}", " ps"),
    "slack": (1, "{:+.1f}", "{:+.1f}", " ps"),
    "drop": (3, "{:.3f}", "{:+.3f}", "%"),
    "period": (0, "{:.0f}", "{:+.0f}", " ps"),
    "energy": (2, "{:.2f}", "{:+.2f}", " pJ"),
}


def shown(figure):
    if figure[0] == "none":
        return "not measured"
    if figure[0] == "verdict":
        return figure[1]
    digits, text, _, unit = FORMATS[figure[0]]
    text = text.format(round(figure[1], digits) + 0.0) + unit
    return f"{text} ({figure[2]})" if figure[0] in ("slack", "drop") else text


# The change is taken between the rounded figures, so that the columns add up.
def cells(before, after):
    kind = before[0]
    if "none" in (before[0], after[0]):
        return shown(before), shown(after), "-"
    if kind == "verdict":
        change = "same" if before[1] == after[1] else "-" if "-" in (before[1], after[1]) else f"was {before[1]}"
        return before[1], after[1], change
    digits, pattern, signed, unit = FORMATS[kind]
    rounded = [round(figure[1], digits) + 0.0 for figure in (before, after)]
    texts = [pattern.format(value) + unit for value in rounded]
    if kind in ("slack", "drop"):
        texts = [f"{text} ({figure[2]})" for text, figure in zip(texts, (before, after))]
    difference = round(rounded[1] - rounded[0], digits) + 0.0
    change = signed.format(difference) + (" points" if kind in ("percent", "share", "drop") else unit)
    return texts[0], texts[1], change


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


FOOTNOTES = [
    ".. [#period] Period of ``core_clk`` in both levels' sign-off reports, which must agree.",
    ".. [#block] The top and its eight slices. Placed cells and cell area are those of each level's "
    "sign-off report, which count no taps, fillers or slice macros.",
    ".. [#hold] Instances named ``hold*`` or ``port_hold*`` in each level's sign-off netlist, as the top's "
    "cell summary counts them. Port buffers that repair resized into delay cells are not counted.",
    ".. [#holdpower] Total power of the hold cells of each level at TT in the workload run, from the sign-off's "
    "power list of its instances. The block is the top's and eight slices'.",
    ".. [#power] Sign-off power of the workload run at TT. The top's own is its power less the slices' "
    "macro power. The block is the top's power with the slices, and its clock tree is the top's and eight "
    "slices' trees. The workload run is the bench's power virus: every lane unmasked, random indices and "
    "data every cycle and the load-return bus toggling every cycle.",
    ".. [#energy] Energy of one permute from workload power: the block's workload power over the clock "
    "frequency, since the block takes one permute a cycle.",
    ".. [#window] Power at TT of the power-virus window of the bench's workload run, from the dump of the "
    "sign-off layouts (``make virus-power``), and of the whole run alike. The window holds the cycles that "
    "issue a permute, and the whole run also counts those that do not. The slice is the mean of the eight "
    "copies, each at its own activity, the top's own counts no slice, and the block is the top's own cells "
    "and every copy.",
    ".. [#windowenergy] Energy of one permute from window power: the block's window power times the clock "
    "period, since the window issues a permute every cycle.",
    ".. [#insertion] Mean clock arrival at the rising-edge registers of each level, midway between early and "
    "late, timed flat with all eight slices (``make check-clock-tracking``, which limits the gap to 10 ps).",
    ".. [#slack] Worst over SS, TT and FF in the level's sign-off report. The flat slack is the worst over SS "
    "and FF with both levels timed together (``make check-flat-timing``). The worst corner is in brackets.",
    ".. [#slvt] Share of SLVT cells in each level's sign-off netlist, counted as ``make check-slvt`` counts "
    "them, and the LVT and RVT shares alike.",
    ".. [#leakage] State-average leakage of the Liberty at each corner, summed over each level's sign-off "
    "netlist (``make leakage``). The top's own counts no slice, and the block is the top's own and eight "
    "slices. The share is that of the block's workload power at TT.",
    ".. [#windowshare] The block's leakage at SS as a share of its window power, for information only, as "
    "the leakage report gives it, or the leakage over the window power where the report gives no share. "
    "The leakage limit stands on the share of workload power.",
    ".. [#spare] Instances named ``spare_*`` in each level's sign-off netlist, without the tie cells, which "
    "are counted as spare ties. The share is that of the level's placed cells.",
    ".. [#windowir] Worst summed static drop at 1.25 times the window power, over every cell and over the "
    "clock buffers and gates of the block, the top's and the slice's drop added at each cell with the bump "
    "array at its nominal position (``make check-summed-ir``), as a share of the supply. The slice draws the "
    "power of its heaviest copy. The level of the worst cell is in brackets.",
    ".. [#windowblock] Worst static drop of one solve of the whole block, the slice copies' cells and grids "
    "in the top's and each copy at its own power (``make check-block-ir``), at 1.25 times the window power. "
    "The level of the worst cell is in brackets.",
    ".. [#bump] Worst summed drop at 1.25 times the window power over every position of the bump array "
    "(``make ir-bump-shift``). The worst position is in brackets.",
    ".. [#ir] Drop at 1.25 times the workload power, at which a release before 3.1 was signed off, from the "
    "release's own sign-off run. It is the worst summed static drop over every cell of the block, the top's "
    "and the slice's drop added at each cell (``make check-summed-ir``), as a share of the supply, with the "
    "level of the worst cell in brackets. A release signed off at the window power is not measured here.",
    ".. [#wholeir] Worst static drop of one solve of the whole block, the slice copies' cells and grids in the "
    "top's (``make check-block-ir``), at the same power as the released summed drop, over every cell and over "
    "the clock buffers and gates. The level of the worst cell is in brackets.",
    ".. [#eco] Counts of each level's metal-only ECO check (``make eco``). The block is the top and eight "
    "slices. Rerouted nets include the untouched nets whose wiring the router changed. A release without an "
    "ECO at a level counts 0 there and shows a dash for its check.",
    ".. [#used] Spare cells wired in by the ``connect`` lines of each level's edit list, each cell counted "
    "once, and the spare cells of the sign-off netlist less those. A spare used in the slice is used in "
    "every slice of the block. Tie cells are counted in neither row, as in the spare cell rows.",
]


def main():
    parser = argparse.ArgumentParser(description="Figures of two releases side by side")
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-label", required=True)
        parser.add_argument(f"--{side}-build", required=True)
        parser.add_argument(f"--{side}-tracking", required=True)
        parser.add_argument(f"--{side}-flat", required=True)
        parser.add_argument(f"--{side}-leakage", required=True)
        parser.add_argument(f"--{side}-ir", required=True)
        parser.add_argument(f"--{side}-block-ir", required=True)
        parser.add_argument(f"--{side}-virus", required=True)
        parser.add_argument(f"--{side}-window-ir", default="")
        parser.add_argument(f"--{side}-window-block-ir", default="")
        parser.add_argument(f"--{side}-bump-shift", required=True)
        for level, design in LEVELS.items():
            parser.add_argument(f"--{side}-{level}-run", default=design)
            parser.add_argument(f"--{side}-{level}-eco", default="")
            parser.add_argument(f"--{side}-{level}-edits", default="")
    for name in ("label", "virus", "ir", "block-ir", "bump-shift"):
        parser.add_argument(f"--earlier-{name}", default="")
    parser.add_argument("--target", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    figures = {}
    sides = {}
    for side in ("before", "after"):
        label, build, tracking, flat, leakage_path, ir, block_ir = (
            getattr(arguments, f"{side}_{name}")
            for name in ("label", "build", "tracking", "flat", "leakage", "ir", "block_ir"))
        runs = {level: getattr(arguments, f"{side}_{level}_run") for level in LEVELS}
        ecos = {level: (getattr(arguments, f"{side}_{level}_eco"), getattr(arguments, f"{side}_{level}_edits"))
                for level in LEVELS}
        sides[side] = label
        virus, window_ir, window_block_ir, bump = (
            getattr(arguments, f"{side}_{name}") for name in ("virus", "window_ir", "window_block_ir", "bump_shift"))
        missing = [name for name, value in (("label", label), ("build folder", build), ("tracking report", tracking),
                                            ("flat timing report", flat), ("leakage report", leakage_path),
                                            ("summed IR report", ir), ("whole-block IR report", block_ir),
                                            ("virus summary", virus), ("bump position report", bump),
                                            ("slice run", runs["slice"]),
                                            ("top run", runs["top"]))
                   if not value.strip()]
        if missing:
            faults.append(f"the {side} column has no {', no '.join(missing)}")
            continue
        # The table is committed, so a label names a commit and a run, and no
        # folder of the machine that made it.
        if not LABEL_COMMIT.search(label) or not LABEL_RUN.search(label) or "/" in label:
            faults.append(f"the {side} label '{label}' must name a commit and a run (run NAME) and no folder")
            continue
        values, side_faults = release_figures(build, runs, tracking, flat, leakage_path, ir, block_ir, ecos, virus,
                                              window_ir, window_block_ir, bump)
        faults += [f"{label}: {fault}" for fault in "\n".join(side_faults).splitlines()]
        figures[side] = values

    # Earlier release, at the window power alone
    earlier = {name: getattr(arguments, f"earlier_{name}") for name in ("label", "virus", "ir", "block_ir",
                                                                        "bump_shift")}
    if any(value.strip() for value in earlier.values()):
        label = earlier["label"]
        missing = [name for name, value in (("label", label), ("virus summary", earlier["virus"]),
                                            ("summed IR report", earlier["ir"]),
                                            ("whole-block IR report", earlier["block_ir"]),
                                            ("bump position report", earlier["bump_shift"])) if not value.strip()]
        if missing:
            faults.append(f"the earlier column has no {', no '.join(missing)}")
        elif not LABEL_COMMIT.search(label) or not LABEL_RUN.search(label) or "/" in label:
            faults.append(f"the earlier label '{label}' must name a commit and a run (run NAME) and no folder")
        else:
            values, side_faults, _ = window_figures(earlier["virus"], earlier["ir"], earlier["block_ir"],
                                                    earlier["bump_shift"])
            faults += [f"{label}: {fault}" for fault in "\n".join(side_faults).splitlines()]
            figures["earlier"] = values
            sides["earlier"] = label

    if not faults:
        for _, key in ROWS:
            for side in ("before", "after"):
                if key not in figures[side]:
                    faults.append(f"{sides[side]}: no figure for {key}")
        for _, key in EARLIER_ROWS if "earlier" in figures else []:
            if key not in figures["earlier"]:
                faults.append(f"{sides['earlier']}: no figure for {key}")

    if faults:
        for fault in faults:
            print(f"release-table: {fault}")
        print(f"release-table: FAIL ({len(faults)} fault{'' if len(faults) == 1 else 's'})")
        return 1

    rows = []
    for label, key in ROWS:
        if key in NOTES:
            label += f" [#{NOTES[key]}]_"
        rows.append([label, *cells(figures["before"][key], figures["after"][key])])
    header = ["figure", sides["before"], sides["after"], "change"]
    lines = [f".. Generated by checks/release_table.py (make {arguments.target}). Do not edit by hand.",
             f"   before: {sides['before']}", f"   after: {sides['after']}"]
    if "earlier" in sides:
        lines.append(f"   earlier: {sides['earlier']}")
    lines += [""] + simple_table(header, rows) + [""]

    if "earlier" in figures:
        lines += textwrap.wrap(f"The figures at the window power are given below beside those of {sides['earlier']}, "
                               f"each release at the power of its own window. The rows are those of the same "
                               f"names above.", width=100) + [""]
        earlier_rows = [[label, *(shown(figures[side][key]) for side in ("earlier", "before", "after"))]
                        for label, key in EARLIER_ROWS]
        lines += simple_table(["figure", sides["earlier"], sides["before"], sides["after"]], earlier_rows) + [""]

    # Footnotes in the order of their rows
    order = [NOTES[key] for _, key in ROWS if key in NOTES]
    for footnote in sorted(FOOTNOTES, key=lambda text: order.index(re.match(r"\.\. \[#(\w+)\]", text).group(1))):
        lines += textwrap.wrap(footnote, width=100, subsequent_indent="   ", break_on_hyphens=False) + [""]

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"release-table: {out} written, {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
