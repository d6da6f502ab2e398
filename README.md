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
the top flow's picture stage; the routed top and the summed IR maps are in
doc/pictures.

**Status: not signed off.** Both levels have a whole sign-off run that
ends in SIGNOFF PASS: the slice in run slice-signoff-2 (commit 60f9d48)
and the routed top in run top-signoff-2 (commit 1abad24). One of the
project's own checks fails: flat timing across the levels misses the
load-return paths, because the slices' registers are clocked 84 ps after
the top's at SS (runs/top_signoff.rst, signoff/pending). The block is
signed off only when that check passes too. `make signoff` from a clean
checkout repeats both SIGNOFF PASS verdicts and the flat-timing miss
(run make-signoff, commit cc6f06a).

**RTL freeze:** the RTL is frozen at commit 4f96e6d. A later change to
rtl/ needs a reason from a report, a review or a failing test.

## Targets

The table gives each target of the requirements against the latest measured
result, with the run and commit it comes from (runs/runs.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 64 bytes a cycle | 64 | top-signoff-2, 1abad24 |
| latency, registered ports included | at most 7 cycles | 5 | top-signoff-2, 1abad24 |
| load-return bus | exactly 1 cycle | 1 | top-signoff-2, 1abad24 |
| setup, both modes, SS with OCV | slack >= 0 | slice +18.3 ps, top +19.8 ps (func); shift +197.5 ps and +251.2 ps | slice-signoff-2 60f9d48, top-signoff-2 1abad24 |
| hold, SS and FF | slack >= 0 | slice +8.1 ps, top +8.1 ps (FF) | slice-signoff-2 60f9d48, top-signoff-2 1abad24 |
| flat timing across the levels | slack >= 0 | open: see signoff/pending | flat timing, runs/top_signoff.rst |
| SLVT share | at most 32% of cells | slice 0.8%, top 7.7% | make-signoff, cc6f06a |
| static IR drop at 1.25 x power-virus power | at most 3% a rail | VDD 1.37%, VSS 1.31% at the worst cell, both levels summed | make-signoff, cc6f06a |
| drop at clock buffers and gates | at most 2% a rail | VDD 1.36%, VSS 1.30%, both levels summed | make-signoff, cc6f06a |
| slice utilization at start | 52% | 52.0% | slice-radix, b22a4dd |
| channels between slices | at most 10 um | 6.048 um | top-place, 71e70af |
| outline | about 6:1 | 501.984 x 100.170 um, 5.0:1 (the slice is 56 um, not the planned 64) | top-signoff-2, 1abad24 |
| scan chains | 33, equal within one flop | 33 of 677 to 678 flops, flushed in simulation | make-signoff, cc6f06a |
| size | about 20,000 cells a slice, 12,000 at the top | 12,191 a slice (R = 8), 24,176 at the top, 121,704 in all, routed | slice-signoff-2, top-signoff-2 |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing clean at both levels | slice-signoff-2, top-signoff-2 |

## Open items

Every open item stands in `signoff/pending` with its figure. Flat timing
across the levels is open (lr_out setup -62.4 ps at SS, lr_in hold
-43.6 ps at SS and -26.0 ps at FF); the top's and the slice's hand-off
timing views share the cause, so their load-return arcs are optimistic
until it is fixed. The slice's planned size is corrected in the specification,
since no first-select radix comes near 20,000 cells (runs/slice_radix.rst).
Four mutants survive that no port can show, each changing only when data
registers are clocked between permutes (runs/bench_mutants.rst,
runs/slice_signoff.rst).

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

It runs the lock, design, bench, coverage and mutant checks of the sign-off command,
every bench run in the four-state simulator, the slice flow through global
placement with its constraint, macro and supply checks, the equivalence
proof of that netlist against the RTL, the early sign-off run of both
levels, and the floorplan and scan checks of both placed levels. It ends
with a line `ci: N passed, N failed`. A clean run takes about four minutes.

Other targets: `make signoff` builds both levels from the sources to GDS,
runs the sign-off command on the slice and then the top, and runs the
project's own checks (`make checks`, `make check-flat-timing`, `make
check-summed-ir`). `make handoff` collects the hand-off views in
build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC).
`make bench` runs the bench in the four-state simulator.
