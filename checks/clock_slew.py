#!/usr/bin/env python3
# ==============================================================================
# clock_slew.py
# Clock tree slew against the SDC and Liberty limits
# ==============================================================================

import argparse
import gzip
import re
import sys


def fail(message):
    print(f"check-clock-slew: FAIL: {message}")
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Each cell pin's max_transition, else the library's default, in ps
def read_liberty(paths):
    limits = {}
    defaults = []
    for path in paths:
        try:
            handle = open_text(path)
            text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
        if not unit or unit.group(1) != "1ps":
            fail(f"{path} has time unit {unit.group(1) if unit else 'none'}, expected 1ps")
        default = re.search(r"default_max_transition\s*:\s*([0-9.eE+-]+)", text)
        library_default = float(default.group(1)) if default else None
        if library_default is not None:
            defaults.append(library_default)
        cell = pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                if library_default is not None:
                    limits.setdefault((cell, pin), library_default)
                continue
            match = re.match(r"\s*max_transition\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and pin:
                limits[(cell, pin)] = float(match.group(1))
    if not defaults:
        fail("no default_max_transition in the Liberty files")
    return limits, min(defaults)


# set_max_transition -clock_path VALUE [get_clocks NAMES], or none
def read_clock_path_limits(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"\\\n", " ", text)
    limits = {}
    for line in text.splitlines():
        line = line.split("#")[0]
        if "set_max_transition" not in line or "-clock_path" not in line:
            continue
        match = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s+(?:-\S+\s+)*\[get_clocks\s+\{?([^\]\}]+)\}?\]",
                          line)
        if not match:
            fail(f"unparsed set_max_transition in {path}: {line.strip()}")
        for clock in match.group(2).split():
            limits[clock] = float(match.group(1))
    return limits


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = {}
    pins = []
    ended = False
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("corner", "mode", "parasitics"):
            header[words[0]] = words[1]
        elif words == ["end"]:
            ended = True
        elif len(words) == 7 and words[0] == "pin":
            _, clock, pin, kind, master, rise, fall = words
            try:
                slew = max(float(rise), float(fall))
            except ValueError:
                fail(f"unparsed slew in {path}: {line}")
            pins.append((clock, pin, kind, master, slew))
        else:
            fail(f"unparsed line in {path}: {line}")
    if not ended:
        fail(f"{path} ends early")
    if set(header) != {"corner", "mode", "parasitics"}:
        fail(f"{path} lacks its corner, mode or parasitics line")
    if not pins:
        fail(f"{path} lists no clock pin")
    return header, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--table", action="append", required=True, metavar="FILE",
                        help="pin table of one corner and mode")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    args = parser.parse_args()

    sdc = dict(item.split("=", 1) for item in args.sdc)
    liberty = {}
    for item in args.liberty:
        corner, path = item.split("=", 1)
        liberty.setdefault(corner, []).append(path)

    clock_path = {}
    for mode, path in sorted(sdc.items()):
        clock_path[mode] = read_clock_path_limits(path)
        if clock_path[mode]:
            print(f"{path}: set_max_transition -clock_path on {', '.join(sorted(clock_path[mode]))}")
        else:
            print(f"{path}: no set_max_transition -clock_path, so each pin is held to its Liberty limit")

    problems = []
    print(f"\n{args.level}")
    print(f"{'corner':<6} {'mode':<6} {'pins':>6} {'worst ps':>9} {'limit ps':>9} {'worst clock pin ps':>19}  "
          f"{'worst pin':<40} parasitics")
    seen = set()
    corner_limits = {}
    for path in args.table:
        header, pins = read_table(path)
        corner, mode = header["corner"], header["mode"]
        seen.add((corner, mode))
        if corner not in liberty:
            fail(f"no Liberty files given for corner {corner}")
        if mode not in sdc:
            fail(f"no SDC given for mode {mode}")
        if corner not in corner_limits:
            corner_limits[corner] = read_liberty(liberty[corner])
        limits, default = corner_limits[corner]

        worst = None
        worst_clock_pin = 0.0
        for clock, pin, kind, master, slew in pins:
            port = pin.rsplit("/", 1)[-1]
            limit = default if kind == "port" else limits.get((master, port))
            if limit is None:
                fail(f"no Liberty limit for {master}/{port} at {corner}")
            if clock in clock_path[mode]:
                limit = min(limit, clock_path[mode][clock])
            if worst is None or slew - limit > worst[0] - worst[1]:
                worst = (slew, limit, pin, kind)
            if kind == "clock_pin":
                worst_clock_pin = max(worst_clock_pin, slew)
            if slew > limit:
                problems.append(f"{corner} {mode}: {pin} ({kind}) {slew:.1f} ps over {limit:.1f} ps")
        print(f"{corner:<6} {mode:<6} {len(pins):>6} {worst[0]:>9.1f} {worst[1]:>9.1f} {worst_clock_pin:>19.1f}  "
              f"{worst[2]:<40} {header['parasitics']}")

    wanted = {(corner, mode) for corner in liberty for mode in sdc}
    if seen != wanted:
        fail(f"tables for {sorted(seen)}, expected {sorted(wanted)}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{len(problems)} clock pins over their limit")
    print("check-clock-slew: PASS")


if __name__ == "__main__":
    main()
