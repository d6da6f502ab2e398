#!/usr/bin/env python3
# ==============================================================================
# virus_window.py
# The power-virus window of the bench's workload run, found in its dump
# ==============================================================================
#
# The window is the longest run of core_clk rising edges at which a permute
# issues with every lane unmasked, a result leaves and the load-return bus
# takes a new value, so that every stage and the bus switch. A port's value at
# an edge is the one that it held before the edge's time step. The period in
# the window must be the SDC's within the dump's rounding of two half periods.
# The power virus toggles every load-return bit at every edge (Kafue-PERM
# specification, sections 16 and 20.1), so the window fails where any lr_in
# bit keeps its value from one edge to the next: a bus of random data, which
# changes about half its bits an edge, is a lighter load and fails.

import argparse
import json
import sys

PORTS = ("core_clk", "iss_valid", "iss_mask", "res_valid", "lr_in")


class WindowError(Exception):
    pass


def read_header(stream, scope):
    """Return {port: (code, width)} for PORTS in scope, and the time step in ps."""
    path = []
    found = {}
    step_ps = None
    timescale = []
    in_timescale = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if in_timescale or words[0] == "$timescale":
            timescale += [w for w in words if w not in ("$timescale", "$end")]
            in_timescale = "$end" not in words
            if not in_timescale:
                step_ps = parse_timescale(" ".join(timescale))
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if ".".join(path) == scope and words[4] in PORTS and words[4] not in found:
                found[words[4]] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            break
    else:
        raise WindowError("the dump has no $enddefinitions")
    missing = [p for p in PORTS if p not in found]
    if missing:
        raise WindowError(f"the dump has no {', '.join(missing)} in scope {scope}")
    if step_ps is None:
        raise WindowError("the dump has no $timescale")
    return found, step_ps


def parse_timescale(text):
    text = text.replace(" ", "")
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    for unit, scale in units.items():
        if text.endswith(unit):
            number = text[: -len(unit)]
            if number in ("1", "10", "100"):
                return int(number) * scale
    raise WindowError(f"timescale '{text}' cannot be read")


def widen(value, width):
    """A dumped vector at its full width: the dump leaves out leading zeros,
    and a leading x or z stands for all the bits that it leaves out."""
    value = value.lower()
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value and value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


def scan(stream, codes):
    """Yield (time, code, value) for the codes of interest."""
    time = 0
    wanted = set(codes)
    for number, line in enumerate(stream):
        if not line or line == "\n":
            continue
        first = line[0]
        if first == "#":
            try:
                time = int(line[1:])
            except ValueError:
                raise WindowError(f"time line '{line.strip()}' cannot be read")
        elif first in "01xzXZ":
            code = line[1:].rstrip("\n")
            if code in wanted:
                yield time, code, first
        elif first in "bB":
            value, _, code = line[1:].rstrip("\n").partition(" ")
            if code in wanted:
                yield time, code, value
        elif first in "rR":
            continue
        elif first == "$":
            # $dumpvars, $dumpon, $end and kin carry no change of their own
            continue
        else:
            raise WindowError(f"line '{line.strip()[:60]}' cannot be read")
    yield time, None, None


def find_window(stream, scope, period_ps, least, tolerance_ps):
    ports, step_ps = read_header(stream, scope)
    code_of = {name: code for name, (code, _) in ports.items()}
    width = {name: w for name, (_, w) in ports.items()}
    name_of = {}
    for name, code in code_of.items():
        name_of.setdefault(code, []).append(name)
    now = {name: None for name in PORTS}
    pending = {}
    pending_time = -1
    edges = []          # (time, issue_all, result and bus moved, lr_in bits changed)
    issue_edges = 0
    clock_was = None
    last_bus = None
    last_time = 0
    for time, code, value in scan(stream, code_of.values()):
        if time != pending_time:
            # values of earlier time steps become the settled ones
            now.update(pending)
            pending = {}
            pending_time = time
        last_time = time
        if code is None:
            break
        for name in name_of[code]:
            if name == "core_clk":
                if value not in "01":
                    continue
                if clock_was == "0" and value == "1":
                    valid = now["iss_valid"] == "1"
                    mask = now["iss_mask"]
                    full = mask is not None and len(mask) == width["iss_mask"] and set(mask) == {"1"}
                    result = now["res_valid"] == "1"
                    bus = now["lr_in"]
                    if bus is not None:
                        bus = widen(bus, width["lr_in"])
                    known = bus is not None and not set(bus) - {"0", "1"}
                    moved = known and bus != last_bus
                    changed = 0
                    if moved and last_bus is not None and not set(last_bus) - {"0", "1"}:
                        changed = bin(int(bus, 2) ^ int(last_bus, 2)).count("1")
                    last_bus = bus
                    edges.append((time, valid and full, result and moved, changed))
                    issue_edges += valid
                clock_was = value
            else:
                pending[name] = value
    if not edges:
        raise WindowError("core_clk never rises in the dump")
    best = (0, 0)
    start = None
    for i, (_, full, result, _changed) in enumerate(edges + [(0, False, False, 0)]):
        if full and result:
            if start is None:
                start = i
        elif start is not None:
            if i - start > best[1] - best[0]:
                best = (start, i)
            start = None
    first, after = best
    cycles = after - first
    if cycles < 2:
        raise WindowError("no two edges in a row issue with every lane unmasked while a result leaves "
                          "and the load-return bus changes")
    times = [edges[i][0] for i in range(first, after)]
    gaps = [b - a for a, b in zip(times, times[1:])]
    period = sum(gaps) / len(gaps)
    period_step = round(period)
    begin = times[0]
    end = times[-1] + period_step
    if end > last_time:
        raise WindowError(f"the dump ends at {last_time} before the window's end at {end}")
    problems = []
    if cycles < least:
        problems.append(f"the window holds {cycles} issue cycles, fewer than {least}")
    period_ps_seen = period * step_ps
    if max(gaps) - min(gaps) > tolerance_ps / step_ps:
        problems.append(f"core_clk edges in the window lie {min(gaps) * step_ps:.0f} to "
                        f"{max(gaps) * step_ps:.0f} ps apart")
    if abs(period_ps_seen - period_ps) > tolerance_ps:
        problems.append(f"core_clk runs at {period_ps_seen:.1f} ps in the window, and the SDC "
                        f"gives {period_ps} ps (tolerance {tolerance_ps} ps)")
    bits = width["lr_in"]
    changed = [edges[i][3] for i in range(first, after)]
    short = sum(1 for count in changed if count < bits)
    if short:
        problems.append(f"at {short} of {cycles} edges in the window not every one of the {bits} lr_in bits "
                        f"changed (least {min(changed)}, mean {sum(changed) / cycles:.1f} bits an edge); "
                        f"the power virus toggles every bit at every edge")
    run_issue = sum(1 for _ in edges if _[1])
    return {
        "scope": scope,
        "time_step_ps": step_ps,
        "window_begin": begin,
        "window_end": end,
        "window_core_edges": cycles,
        "window_issue_cycles": sum(1 for i in range(first, after) if edges[i][1]),
        "window_period_ps": period_ps_seen,
        "sdc_period_ps": period_ps,
        "run_begin": 0,
        "run_end": last_time,
        "run_core_edges": len(edges),
        "run_issue_cycles": run_issue,
        "run_valid_edges": issue_edges,
        "window_issue_share": sum(1 for i in range(first, after) if edges[i][1]) / cycles,
        "window_lr_in_bits": bits,
        "window_lr_in_least_changed": min(changed),
        "window_lr_in_toggle_rate": sum(changed) / (bits * cycles),
        "window_lr_in_short_edges": short,
        "run_issue_share": run_issue / len(edges),
    }, problems


def main():
    parser = argparse.ArgumentParser(description="The power-virus window of the workload run")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--least", type=int, default=1000)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.vcd, "r", buffering=1 << 24, errors="strict") as stream:
            window, problems = find_window(stream, args.scope, args.period_ps, args.least, args.tolerance_ps)
    except (OSError, UnicodeDecodeError, WindowError) as error:
        print(f"virus window: FAIL: {error}")
        sys.exit(1)
    window["problems"] = problems
    with open(args.out, "w") as out:
        json.dump(window, out, indent=1)
    for key in ("window_begin", "window_end", "window_core_edges", "window_issue_cycles", "window_period_ps",
                "window_lr_in_least_changed", "window_lr_in_toggle_rate", "window_lr_in_short_edges",
                "run_end", "run_core_edges", "run_issue_cycles"):
        print(f"virus window: {key} {window[key]}")
    if problems:
        for problem in problems:
            print(f"virus window: FAIL: {problem}")
        sys.exit(1)
    print("virus window: PASS")


if __name__ == "__main__":
    main()
