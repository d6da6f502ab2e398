#!/usr/bin/env python3
# ==============================================================================
# virus_bad_inputs.py
# Faulty dumps and power files for the virus-power checks
# ==============================================================================

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PORTS = ("core_clk", "iss_valid", "iss_mask", "res_valid", "lr_in")


def reduce_dump(vcd, scope, out):
    """The dump with only the ports that the window is found from."""
    path = []
    codes = {}
    header = []
    with open(vcd, buffering=1 << 24) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
            elif words[:1] == ["$upscope"]:
                path.pop()
            elif words[:1] == ["$var"] and ".".join(path) == scope and words[4] in PORTS:
                codes.setdefault(words[3], line)
            elif words[:1] == ["$timescale"]:
                header.append(line)
                while "$end" not in line:
                    line = next(source)
                    header.append(line)
            elif words[:1] == ["$enddefinitions"]:
                break
        with open(out, "w") as target:
            target.writelines(header)
            for part in scope.split("."):
                target.write(f"$scope module {part} $end\n")
            target.writelines(codes.values())
            for _ in scope.split("."):
                target.write("$upscope $end\n")
            target.write("$enddefinitions $end\n")
            for line in source:
                first = line[:1]
                if first == "#" or first == "$":
                    target.write(line)
                elif first in "01xzXZ" and line[1:].rstrip("\n") in codes:
                    target.write(line)
                elif first in "bB" and line.rstrip("\n").rpartition(" ")[2] in codes:
                    target.write(line)


def valid_code(vcd):
    with open(vcd) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["$var"] and words[4] == "iss_valid":
                return words[3]
    raise SystemExit("no iss_valid in the reduced dump")


def gap(vcd, window, out):
    """iss_valid low for one cycle in the middle of the window."""
    code = valid_code(vcd)
    middle = (window["window_begin"] + window["window_end"]) // 2
    period = round(window["window_period_ps"] / window["time_step_ps"])
    done = False
    with open(vcd) as source, open(out, "w") as target:
        for line in source:
            if not done and line.startswith("#") and line[1:].strip().isdigit() and int(line[1:]) >= middle:
                target.write(f"#{middle}\n0{code}\n")
                target.write(f"#{middle + period}\n1{code}\n")
                done = True
                if int(line[1:]) in (middle, middle + period):
                    continue
            target.write(line)


def held_bus(vcd, window, out):
    """The load-return bus keeps its value over one cycle in the middle of the window."""
    code = None
    with open(vcd) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["$var"] and words[4] == "lr_in":
                code = words[3]
                break
    if code is None:
        raise SystemExit("no lr_in in the reduced dump")
    middle = (window["window_begin"] + window["window_end"]) // 2
    period = round(window["window_period_ps"] / window["time_step_ps"])
    time = 0
    with open(vcd) as source, open(out, "w") as target:
        for line in source:
            if line.startswith("#") and line[1:].strip().isdigit():
                time = int(line[1:])
            elif line[:1] in "bB" and line.rstrip("\n").rpartition(" ")[2] == code \
                    and middle <= time < middle + period:
                continue
            target.write(line)


def lr_in_code(vcd):
    with open(vcd) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["$var"] and words[4] == "lr_in":
                return words[3], int(words[2])
    raise SystemExit("no lr_in in the reduced dump")


def rewrite_bus(vcd, window, out, change):
    """Each lr_in value in the window replaced by change(previous, value, time)."""
    code, width = lr_in_code(vcd)
    time = 0
    previous = None
    with open(vcd) as source, open(out, "w") as target:
        for line in source:
            if line.startswith("#") and line[1:].strip().isdigit():
                time = int(line[1:])
            elif line[:1] in "bB" and line.rstrip("\n").rpartition(" ")[2] == code:
                value = line[1:].rstrip("\n").partition(" ")[0].lower()
                value = value.rjust(width, value[0] if value[0] in "xz" else "0")
                if window["window_begin"] <= time < window["window_end"] and previous is not None:
                    value = change(previous, value, time)
                    line = f"b{value} {code}\n"
                previous = value
            target.write(line)


def one_bit_kept(vcd, window, out):
    """At one edge in the middle of the window, bit 0 of lr_in keeps its value."""
    middle = (window["window_begin"] + window["window_end"]) // 2
    period = round(window["window_period_ps"] / window["time_step_ps"])

    def change(previous, value, time):
        if middle <= time < middle + period:
            return value[:-1] + previous[-1]
        return value
    rewrite_bus(vcd, window, out, change)


def random_bus(vcd, window, out):
    """New random load-return data at every edge of the window, as in a run
    that does not toggle the bus: about half the bits change an edge."""
    draw = random.Random(1)

    def change(previous, value, time):
        return format(draw.getrandbits(len(value)), f"0{len(value)}b")
    rewrite_bus(vcd, window, out, change)


def cut(vcd, window, out):
    """The dump ends one time step before the window does."""
    end = window["window_end"] - 1
    with open(vcd) as source, open(out, "w") as target:
        for line in source:
            if line.startswith("#") and line[1:].strip().isdigit() and int(line[1:]) > end:
                target.write(f"#{end}\n")
                break
            target.write(line)


def garbled(vcd, out):
    """A line that is no value change, half way through."""
    lines = Path(vcd).read_text().splitlines(keepends=True)
    at = len(lines) // 2
    Path(out).write_text("".join(lines[:at] + ["?? not a value change\n"] + lines[at:]))


def run(command, expect, name, results):
    done = subprocess.run(command, capture_output=True, text=True)
    text = done.stdout + done.stderr
    failed = done.returncode != 0 and expect in text
    results.append((name, failed, text.strip().splitlines()[-1] if text.strip() else "no output"))


def main():
    parser = argparse.ArgumentParser(description="Faulty dumps and power files for the virus-power checks")
    parser.add_argument("--vcd", required=True, help="the workload run's dump")
    parser.add_argument("--folder", required=True, help="a finished virus-power folder")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--period-ps", required=True)
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    python = sys.executable
    window_script = str(HERE / "virus_window.py")
    power_script = str(HERE / "virus_power.py")
    folder = Path(args.folder)

    small = out / "ports.vcd"
    reduce_dump(args.vcd, args.scope, small)
    results = []
    window_command = [python, window_script, "--scope", args.scope, "--period-ps", args.period_ps]
    good = subprocess.run(window_command + ["--vcd", str(small), "--out", str(out / "ports.json")],
                          capture_output=True, text=True)
    if good.returncode != 0:
        print(good.stdout + good.stderr)
        print("virus bad inputs: FAIL: the reduced dump of the good run does not pass")
        return 1
    window = json.loads((out / "ports.json").read_text())

    gap(small, window, out / "gap.vcd")
    run(window_command + ["--vcd", str(out / "gap.vcd"), "--out", str(out / "gap.json")],
        "fewer than 1000", "one idle cycle in the window", results)
    held_bus(small, window, out / "held.vcd")
    run(window_command + ["--vcd", str(out / "held.vcd"), "--out", str(out / "held.json")],
        "fewer than 1000", "load-return bus held for a cycle", results)
    one_bit_kept(small, window, out / "one_bit.vcd")
    run(window_command + ["--vcd", str(out / "one_bit.vcd"), "--out", str(out / "one_bit.json")],
        "not every one of the", "one lr_in bit kept at one edge", results)
    random_bus(small, window, out / "random_bus.vcd")
    run(window_command + ["--vcd", str(out / "random_bus.vcd"), "--out", str(out / "random_bus.json")],
        "not every one of the", "random lr_in data in the window", results)
    cut(small, window, out / "cut.vcd")
    run(window_command + ["--vcd", str(out / "cut.vcd"), "--out", str(out / "cut.json")],
        "before the window's end", "dump ends inside the window", results)
    run([python, window_script, "--scope", args.scope, "--period-ps", "1000", "--vcd", str(small),
         "--out", str(out / "period.json")], "the SDC gives 1000", "SDC period of another grade", results)
    garbled(small, out / "garbled.vcd")
    run(window_command + ["--vcd", str(out / "garbled.vcd"), "--out", str(out / "garbled.json")],
        "cannot be read", "unreadable line in the dump", results)

    # Power files of a finished run, each spoilt in one copy
    names = ["top"] + [f"slice_{index}" for index in range(8)]
    cases = [
        ("unreadable power of one instance", "window.instances.json",
         lambda text: text.replace('"total":', '"total": "x",', 1), "cannot be read"),
        ("activity for too few pins", "window.annotation.txt",
         lambda text: re.sub(r"(?m)^(\s*unannotated\s+)\d+", r"\g<1>40000", text), "fewer than 95%"),
        ("unreadable pin counts", "window.annotation.txt",
         lambda text: re.sub(r"(?m)^\s*vcd\s+\d+\s*$", "vcd many", text), "no count of pins"),
        ("no Total line", "run.power.txt",
         lambda text: text.replace("Total", "Sum"), "has no Total line"),
    ]
    for name, file, spoil, expect in cases:
        copy = out / name.replace(" ", "_")
        for level in names:
            (copy / level).mkdir(parents=True)
            for part in ("window", "run"):
                for suffix in ("instances.json", "annotation.txt", "power.txt"):
                    shutil.copy(folder / level / f"{part}.{suffix}", copy / level)
        target = copy / "slice_3" / file
        target.write_text(spoil(target.read_text()))
        command = [python, power_script, "--window", str(folder / "window.json"), "--top", str(copy / "top"),
                   "--slice-signoff", args.slice_signoff, "--top-signoff",
                   args.top_signoff, "--out", str(copy)]
        for index in range(8):
            command += ["--copies", f"g_slice[{index}].u_slice={copy / f'slice_{index}'}"]
        run(command, expect, name, results)

    passed = 0
    for name, failed, last in results:
        passed += failed
        print(f"{'failed as expected' if failed else 'NOT FAILED':<20} {name:<36} {last[:90]}")
    print(f"virus bad inputs: {passed} of {len(results)} bad inputs failed their check")
    print("VIRUS BAD INPUTS " + ("PASS" if passed == len(results) else "FAIL"))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
