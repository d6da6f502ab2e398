#!/usr/bin/env python3
# ==============================================================================
# bad_inputs.py
# Faulty copies of the inputs that each check must fail on
# ==============================================================================

import argparse
import pathlib
import re
import shutil
import sys


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"bad_inputs: {what}: the text to change is found {text.count(old)} times")
    return text.replace(old, new)


# The first flop whose SI is driven straight by another flop's QN takes that
# flop's SI instead, so the chain loses one flop.
def bypass_flop(netlist):
    text = netlist.read_text()
    flops = re.findall(r"(SDF[HL]x\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);)", text, re.S)
    pins = {}
    for whole, name, body in flops:
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        pins[name] = (whole, connections)
    drivers = {connections["QN"]: name for name, (_, connections) in pins.items() if "QN" in connections}
    for name, (whole, connections) in pins.items():
        previous = drivers.get(connections.get("SI"))
        if previous and previous != name:
            skipped_input = pins[previous][1]["SI"]
            changed = whole.replace(f".SI({connections['SI']})", f".SI({skipped_input})")
            return replace_once(text, whole, changed, "bypass"), f"{name} takes the SI of {previous}"
    sys.exit("bad_inputs: no flop-to-flop scan connection found")


# The -min line of one port class, rewritten
def budget_line(text, ports, change):
    pattern = re.compile(r"^(set_(?:input|output)_delay\s+\{\*\}\$\w+\s+-min\s+)(-?[\d.]+)"
                         r"(\s+\[get_ports \{" + re.escape(ports) + r"\}\])$", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"bad_inputs: the budget line of {ports} is found {len(found)} times")
    match = found[0]
    return text[:match.start()] + change(match) + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--budget-sdc-dir")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    (out / "rtl").mkdir(parents=True, exist_ok=True)
    (out / "sdc").mkdir(parents=True, exist_ok=True)
    notes = []

    # Scan: one flop bypassed in the slice, so slice chain 0 loses a flop
    text, note = bypass_flop(pathlib.Path(args.slice_netlist))
    (out / "slice_bypass.v").write_text(text)
    notes.append(f"slice_bypass.v: {note}")

    # Four-state: the slice ring node's frame tracker without its reset
    text = pathlib.Path("rtl/ring_frame.sv").read_text()
    text = replace_once(text, """    if (!rst_n) begin
      taken_q <= 1'b0;
    end else if (header) begin""", "    if (header) begin", "taken_q reset")
    (out / "rtl" / "ring_frame.sv").write_text(text)
    notes.append("rtl/ring_frame.sv: taken_q has no reset")

    # Four-state: the P1 valid clocked by the gated clock of its stage
    text = pathlib.Path("rtl/perm_slice.sv").read_text()
    text = replace_once(text, """  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_p1 <= 1'b0;""", """  always_ff @(posedge merge_clk) begin
    if (!core_rst_n) begin
      valid_p1 <= 1'b0;""", "valid_p1 clock")
    (out / "rtl" / "perm_slice.sv").write_text(text)
    notes.append("rtl/perm_slice.sv: valid_p1 on the P1 gated clock")

    # SLVT: every RVT buffer, inverter and OA332 of the slice made SLVT
    text = pathlib.Path(args.slice_netlist).read_text()
    text, count = re.subn(r"^(\s*)(BUFx\w+|INVx\w+|OA332x1)_ASAP7_75t_R\b", r"\1\2_ASAP7_75t_SL", text, flags=re.M)
    (out / "slice_slvt.v").write_text(text)
    notes.append(f"slice_slvt.v: {count} cells made SLVT")

    # SLVT: a DEF cut off inside its components
    lines = pathlib.Path(args.slice_def).read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS"))
    (out / "slice_cut.def").write_text("".join(lines[:start + 100]))
    notes.append("slice_cut.def: cut 100 lines into COMPONENTS")

    # Clock slew: a clock-path limit under the slice's worst clock pin slew
    sdc_dir = pathlib.Path(args.sdc_dir)
    for mode in ("func", "shift"):
        source = sdc_dir / f"perm_slice_{mode}.sdc"
        text = source.read_text()
        if mode == "func":
            text += "\nset_max_transition -clock_path 40 [get_clocks {core_clk ring_clk}]\n"
        (out / "sdc" / source.name).write_text(text)
    notes.append("sdc/perm_slice_func.sdc: set_max_transition -clock_path 40 on both clocks")

    # Partition budgets: a budget above the layout, a garbled line, a class gone
    budget_dir = pathlib.Path(args.budget_sdc_dir or args.sdc_dir)
    func = (budget_dir / "perm_slice_func.sdc").read_text()
    shift = (budget_dir / "perm_slice_shift.sdc").read_text()
    cases = {
        "budget_base": (func, "unchanged, for the case of missing parasitics"),
        "budget_high": (budget_line(func, "bc_table*", lambda match: f"{match[1]}500{match[3]}"),
                        "bc_table -min raised to 500 ps"),
        "budget_garbled": (budget_line(func, "bc_index*", lambda match: f"{match[1]}{match[2]} $index_ports"),
                           "bc_index -min line takes its ports from a variable"),
        "budget_dropped": (budget_line(func, "bc_mask*", lambda match: ""),
                           "bc_mask -min line removed"),
    }
    for name, (text, note) in cases.items():
        (out / name).mkdir(exist_ok=True)
        (out / name / "perm_slice_func.sdc").write_text(text)
        (out / name / "perm_slice_shift.sdc").write_text(shift)
        notes.append(f"{name}/perm_slice_func.sdc: {note}")

    (out / "notes.txt").write_text("Generated by checks/bad_inputs.py\n" + "\n".join(notes) + "\n")
    print("\n".join(notes))


if __name__ == "__main__":
    main()
