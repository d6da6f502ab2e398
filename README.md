# Kafue-PERM

Kafue-PERM is the byte permute unit of one core of a wide-SIMD server part.
Each core cycle it accepts one permute of two 512-bit tables by a 512-bit
index operand under a 64-bit write mask, so that every destination byte can
take any of the 128 table bytes. It also carries the core's 576-bit
load-return bus through one register stage and holds a configuration ring
with slice enables, clock-gate overrides and a 48-bit issued-permute counter.
It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as one top level,
`kafue_perm`, with eight hardened slices, `perm_slice`, in a row above a
spine.

![Placed top: eight slices above the spine](doc/pictures/top_placement.png)

The picture is the placed top of run top-place (commit 71e70af), drawn by
the top flow's picture stage.

**Status: not signed off.** Both levels are placed at full size; no clock
tree, routing, GDS or whole sign-off run has landed yet.

## Targets

The table gives each target of the requirements against the latest measured
result, with the run and commit it comes from (runs/runs.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 64 bytes a cycle | 64 | bench workload, 315f5dc |
| latency, registered ports included | at most 7 cycles | 5 | bench workload, 315f5dc |
| load-return bus | exactly 1 cycle | 1 | bench workload, 315f5dc |
| setup, both modes, SS with OCV | slack >= 0 | placed, ideal clocks: slice +67.7 ps, top +114.8 ps (func), +166.9 ps (shift) | slice-radix b22a4dd, top-place 71e70af |
| hold, SS and FF | slack >= 0 | placed, ideal clocks: slice +14.5 ps, top -10.3 ps (open, repaired after the tree) | slice-radix b22a4dd, top-place 71e70af |
| SLVT share | at most 32% of cells | slice 0%, top 16.1% (placed) | slice-radix b22a4dd, top-place 71e70af |
| static IR drop at 1.25 x power-virus power | at most 3% a rail | not measured yet | open |
| drop at clock buffers and gates | at most 2% a rail | not measured yet | open |
| slice utilization at start | 52% | 52.0% | slice-radix b22a4dd |
| channels between slices | at most 10 um | 6.048 um | top-place 71e70af |
| outline | about 6:1 | 501.984 x 100.170 um, 5.0:1 (the slice is 56 um, not the planned 64) | top-place 71e70af |
| scan chains | 33, equal within one flop | 33 of 677 to 678 flops | top-place 71e70af |
| size | about 20,000 cells a slice, 12,000 at the top | 10,579 a slice (R = 8), 16,881 at the top, placed | slice-radix b22a4dd, top-place 71e70af |
| placed timing for this stage | WNS at least -50 ps | met at both levels | as above |

## Open items

Every open item stands in `signoff/pending` with its figure. The main ones
are the clock trees, routing and GDS of both levels, the whole sign-off runs,
the project's own scripts (scan shift simulation, four-state reset
simulation, flat timing, SLVT share, summed IR drop, clock slew), coverage
and RTL freeze. The slice's planned size is corrected in the specification,
since no first-select radix comes near 20,000 cells (runs/slice_radix.rst).
One mutant survives that no port can show (runs/bench_mutants.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of the directed cases |
| `tests/cases/` | directed test inputs and their expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels (OpenROAD Tcl and Python) |
| `tools/` | the tool layer: command variables, synthesis script, hooks, versions |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and the records of the runs that decided something |

## Tools

The flow needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and the steps they run. The
ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7`.

## Tests

The test command, which CI runs, is:

    make ci

It runs the lock, design, bench and mutant checks of the sign-off command,
every bench run in the four-state simulator, the slice flow through global
placement with its constraint, macro and supply checks, the equivalence
proof of that netlist against the RTL, the early sign-off run of both
levels, and the floorplan and scan checks of both placed levels. It ends
with a line `ci: N passed, N failed`. A clean run takes about four minutes.

Other targets: `make slice-abstract` builds the slice to its placed abstract,
`make top-groute` the top to global route, and `make bench` runs the bench
in the four-state simulator.
