#!/usr/bin/env python3
# ==============================================================================
# virus_power.py
# Power-virus power of each level and the block
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

LEAST_ANNOTATED = 0.95
TOTAL_LINE = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s")
ANNOTATION_LINE = re.compile(r"^\s*(\w+)\s+(\d+)\s*$")


class VirusError(Exception):
    pass


def read_instances(path):
    """Total watts of the listed instances, and the list itself."""
    try:
        rows = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise VirusError(f"{path} cannot be read: {error}") from None
    if not isinstance(rows, list) or not rows:
        raise VirusError(f"{path} lists no instance")
    listed = []
    for row in rows:
        try:
            listed.append((row["name"].replace("\\", ""), float(row["internal"]), float(row["switching"]),
                           float(row["leakage"]), float(row["total"])))
        except (KeyError, TypeError, ValueError):
            raise VirusError(f"{path}: an instance row cannot be read: {row}") from None
    return listed


def read_total(path):
    """The Total line of a group report, as (internal, switching, leakage, total) watts."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise VirusError(f"{path} cannot be read: {error}") from None
    for line in text.splitlines():
        found = TOTAL_LINE.match(line)
        if found:
            try:
                return tuple(float(value) for value in found.groups())
            except ValueError:
                raise VirusError(f"{path}: the Total line '{line}' cannot be read") from None
    raise VirusError(f"{path} has no Total line")


def read_annotation(path):
    """Pins annotated from the dump and pins left, from the annotation report."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise VirusError(f"{path} cannot be read: {error}") from None
    counts = {}
    for line in text.splitlines():
        found = ANNOTATION_LINE.match(line)
        if found:
            counts[found.group(1)] = int(found.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise VirusError(f"{path} gives no count of pins from the dump and of pins left")
    total = sum(counts.values())
    return counts["vcd"], total


def measure_level(folder, name):
    figures = {"name": name}
    for part in ("window", "run"):
        listed = read_instances(Path(folder) / f"{part}.instances.json")
        annotated, pins = read_annotation(Path(folder) / f"{part}.annotation.txt")
        if pins == 0 or annotated / pins < LEAST_ANNOTATED:
            raise VirusError(f"{name}: the dump gives {annotated} of {pins} pins in the {part}, "
                             f"fewer than {LEAST_ANNOTATED:.0%}")
        figures[part] = {
            "internal_w": sum(row[1] for row in listed),
            "switching_w": sum(row[2] for row in listed),
            "leakage_w": sum(row[3] for row in listed),
            "total_w": sum(row[4] for row in listed),
            "instances": len(listed),
            "annotated_pins": annotated,
            "pins": pins,
        }
        figures[part + "_list"] = listed
        figures[part + "_report_total_w"] = read_total(Path(folder) / f"{part}.power.txt")[3]
    return figures


def write_list(path, listed, note):
    with open(path, "w") as out:
        out.write("instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, internal, switching, leakage, total in listed:
            out.write(f"{name}\t{internal!r}\t{switching!r}\t{leakage!r}\t{total!r}\n")


def signoff_power(path):
    try:
        report = json.loads(Path(path).read_text())
        return float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise VirusError(f"{path} gives no power_mw: {error}") from None


def main():
    parser = argparse.ArgumentParser(description="Power-virus power of each level and the block")
    parser.add_argument("--window", required=True, help="window file of the dump")
    parser.add_argument("--top", required=True, help="folder of the top's power session")
    parser.add_argument("--copies", action="append", required=True, help="name=folder of each slice copy's session")
    parser.add_argument("--slice-signoff", required=True, help="the slice's sign-off report")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off report")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    try:
        window = json.loads(Path(args.window).read_text())
        if window.get("problems"):
            raise VirusError("the window file lists problems: " + "; ".join(window["problems"]))
        period_ns = window["sdc_period_ps"] / 1e3
        top = measure_level(args.top, "top")
        copies = []
        for item in args.copies:
            name, _, folder = item.partition("=")
            if not folder:
                raise VirusError(f"copy '{item}' is not name=folder")
            copies.append(measure_level(folder, name))
        if len(copies) != 8:
            raise VirusError(f"{len(copies)} slice copies measured, not 8")
        slice_signoff_mw = signoff_power(args.slice_signoff)
        top_signoff_mw = signoff_power(args.top_signoff)
    except (OSError, ValueError, KeyError, VirusError) as error:
        print(f"virus power: FAIL: {error}")
        sys.exit(1)

    # Block: the top's own cells and every copy with its own activity
    block = {part: sum(level[part]["total_w"] for level in [top] + copies) for part in ("window", "run")}
    heaviest = max(copies, key=lambda level: level["window"]["total_w"])
    mean = {part: sum(level[part]["total_w"] for level in copies) / len(copies) for part in ("window", "run")}
    problems = []
    for level in copies:
        if abs(level["window_report_total_w"] - level["window"]["total_w"]) > 1e-3 * level["window"]["total_w"]:
            problems.append(f"{level['name']}: the instances sum to {level['window']['total_w'] * 1e3:.4f} mW and "
                            f"the group report gives {level['window_report_total_w'] * 1e3:.4f} mW")

    # Power lists for the drop checks, at the window's power
    write_list(out / "top_window.tsv", top["window_list"],
               f"top cells at the power-virus window's power (W), {args.label}; written by virus_power.py")
    write_list(out / "slice_window.tsv", heaviest["window_list"],
               f"cells of {heaviest['name']}, the copy of highest power, at the window's power (W), {args.label}; "
               "written by virus_power.py")
    with open(out / "copies_window.tsv", "w") as listed:
        listed.write("instance\ttotal_w\n")
        for level in copies:
            listed.write(f"{level['name']}\t{level['window']['total_w']!r}\n")

    issue_window = window["window_issue_cycles"] / window["window_core_edges"]
    issue_run = window["run_issue_cycles"] / window["run_core_edges"]
    mw = 1e3
    lines = [
        f"Power of the power-virus window, {args.label}",
        "",
        f"{'window':<34} {window['window_begin'] / 1e3:.3f} to {window['window_end'] / 1e3:.3f} ns, "
        f"{window['window_core_edges']} core cycles at {window['window_period_ps']:.1f} ps (SDC {window['sdc_period_ps']:.1f} ps)",
        f"{'whole run':<34} 0 to {window['run_end'] / 1e3:.3f} ns, {window['run_core_edges']} core cycles",
        f"{'issue cycles, window':<34} {window['window_issue_cycles']} of {window['window_core_edges']} ({issue_window:.1%})",
        f"{'issue cycles, whole run':<34} {window['run_issue_cycles']} of {window['run_core_edges']} ({issue_run:.1%})",
        "",
        f"{'level':<22} {'window mW':>10} {'run mW':>10} {'ratio':>7} {'pJ/permute':>11} {'leak uW':>8}",
    ]
    for level in [top] + copies:
        lines.append(f"{level['name']:<22} {level['window']['total_w'] * mw:>10.3f} {level['run']['total_w'] * mw:>10.3f} "
                     f"{level['window']['total_w'] / level['run']['total_w']:>7.3f} "
                     f"{level['window']['total_w'] * period_ns * 1e3:>11.3f} {level['window']['leakage_w'] * 1e6:>8.2f}")
    lines.append(f"{'slice, mean of copies':<22} {mean['window'] * mw:>10.3f} {mean['run'] * mw:>10.3f} "
                 f"{mean['window'] / mean['run']:>7.3f} {mean['window'] * period_ns * 1e3:>11.3f}")
    lines.append(f"{'block':<22} {block['window'] * mw:>10.3f} {block['run'] * mw:>10.3f} "
                 f"{block['window'] / block['run']:>7.3f} {block['window'] * period_ns * 1e3:>11.3f}")
    slice_difference = (mean["run"] * mw - slice_signoff_mw) / slice_signoff_mw
    block_difference = (block["run"] * mw - top_signoff_mw) / top_signoff_mw
    lines += [
        "",
        "Whole run against the sign-off's power_mw",
        "",
        f"{'slice (mean of copies)':<24} {mean['run'] * mw:.3f} mW against {slice_signoff_mw:.3f} mW ({slice_difference:+.2%})",
        f"{'block':<24} {block['run'] * mw:.3f} mW against {top_signoff_mw:.3f} mW ({block_difference:+.2%})",
        "",
        f"The drop checks take the top's cells, {heaviest['name']}'s cells and each copy's own power from the window.",
    ]
    for limit_share in (0.05,):
        for name, difference in (("slice", slice_difference), ("block", block_difference)):
            if abs(difference) > limit_share:
                problems.append(f"the {name}'s whole-run power is {difference:+.1%} off the sign-off's, "
                                f"more than {limit_share:.0%}")
    summary = {
        "label": args.label,
        "period_ns": period_ns,
        "window": {key: window[key] for key in window if key != "problems"},
        "top": {part: top[part] for part in ("window", "run")},
        "copies": {level["name"]: {part: level[part] for part in ("window", "run")} for level in copies},
        "slice_mean_w": mean,
        "slice_heaviest": heaviest["name"],
        "block_w": block,
        "energy_pj": {"block": block["window"] * period_ns * 1e3, "block_run": block["run"] * period_ns * 1e3},
        "signoff_mw": {"slice": slice_signoff_mw, "block": top_signoff_mw},
        "difference": {"slice": slice_difference, "block": block_difference},
        "problems": problems,
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1))
    lines.append("")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    lines.append("VIRUS POWER " + ("FAIL" if problems else "PASS"))
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
