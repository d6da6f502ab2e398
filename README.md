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

![Routed top: eight slices above the spine](doc/pictures/top_routed.png)

The picture is the routed top of run top-signoff-4 (commit cd0038a),
drawn by the top flow's picture stage. doc/pictures also holds the top's
placement and the summed IR maps of the same layout (run summed-ir-4),
and the slice's placement of release 1.0.

**Status: release 1.1 (commit 7982127), signed off at both levels.**
`make signoff` in a clean checkout of the release commit built both levels
from the sources and ended in SIGNOFF PASS for the slice and for the
routed top, with every one of the project's own checks passing (run
release-1.1, runs/make_signoff.rst). `signoff run --release` gave SIGNOFF
PASS at both levels on the same checkout, and `make handoff` collected the
hand-off there. One item is open (below). The release note is
doc/release_1.1.rst. Release 1.1 builds both clock trees from SLVT cells so
that the two levels track within 10 ps at SS, TT and FF, sets the slice's
hold budgets from the assembled block, and hands off a stand-alone SDC for
each corner. Against release 1.0 it has 691 fewer placed cells, 917.5 um2
less cell area and 3.3 mW less workload power.

**Release 1.0** is commit 51cb90f (doc/release_1.0.rst). Its whole
sign-off from a clean checkout is run release-1.0, and `make ci` passed
again on a clean clone of that commit after release 1.1 was cut (8
passed, 0 failed). Its figures are kept in runs/runs.rst.

**RTL freeze:** the RTL is frozen at commit 4f96e6d. A later change to
rtl/ needs a reason from a report, a review or a failing test.

## Targets

The table gives each target of the requirements against the result of the
release run, or of the run named, with its commit (runs/runs.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 64 bytes a cycle | 64 | release-1.1, 7982127 |
| latency, registered ports included | at most 7 cycles | 5 | release-1.1, 7982127 |
| load-return bus | exactly 1 cycle | 1 | release-1.1, 7982127 |
| setup, both modes, SS with OCV | slack >= 0 | slice +54.9 ps, top +95.5 ps (func); shift +203.1 ps and +166.6 ps | release-1.1, 7982127 |
| hold, SS and FF | slack >= 0 | slice +5.9 ps, top +8.7 ps (FF) | release-1.1, 7982127 |
| flat timing across the levels | slack >= 0 | setup +95.8 ps (SS), hold +8.7 ps (FF), both modes | release-1.1, 7982127 |
| clock insertion of the two levels, timed flat | within 10 ps at SS, TT and FF | +6.2, +0.7 and -2.8 ps (core_clk) | release-1.1, 7982127 |
| slice hold budgets from the assembled block | proven flat at SS and FF | every class holds, +2.9 ps at least; positive budgets held at 0 ps (open) | release-1.1, 7982127 |
| SLVT share | at most 32% of cells | slice 0.5%, top 22.1% | release-1.1, 7982127 |
| static IR drop at 1.25 x power-virus power | at most 3% a rail | VDD 1.202%, VSS 1.145% at the worst cell, both levels summed | release-1.1, 7982127 |
| drop at clock buffers and gates | at most 2% a rail | VDD 1.186%, VSS 1.129%, both levels summed | release-1.1, 7982127 |
| slice utilization at start | 52% | 52.0% | slice-radix, b22a4dd |
| channels between slices | at most 10 um | 6.048 um | top-place, 71e70af |
| outline | about 6:1 | 501.984 x 100.170 um, 5.0:1; deviation, see below | release-1.1, 7982127 |
| die area, frozen outline | slice at most 3,170 um2, top 50,500 um2 | 3,153.9 um2, 50,283.7 um2 | release-1.1, 7982127 |
| scan chains | 33, equal within one flop | 33 of 677 to 678 flops, flushed in simulation | release-1.1, 7982127 |
| size | about 20,000 cells a slice, 12,000 at the top | 12,089 a slice (R = 8), 21,689 at the top, 118,401 in all, routed | release-1.1, 7982127 |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing clean at both levels | release-1.1, 7982127 |

The outline deviates from the planned 6:1. The spine along the south edge
must carry the 1,024 table trunks on the horizontal layers and is 140 rows
(37.8 um) high whatever the slice, while the slices came out 56.16 um
square at 52% starting utilization instead of the planned 64 um, and the
channels between them stay under the 10 um limit. Eight slices in one row
with those channels give 501.984 um by 100.170 um, 5.0 to 1. The
Kafue-PERM specification, section 10.3, derives each dimension, and the
locked goals on the die area hold the outline as frozen at the RTL freeze.

## Open items

One item is open, in signoff/pending (row hold_budgets). The slice's port
limits allow no minimum delay above 0 ps on a partition pin, so the
positive hold budgets that the assembled block gives the broadcast pins,
`bc_valid`, `core_rst_n`, the ring inputs and `scan_in[4]` (up to +14 ps
at FF after the 10 ps margin) are written as 0 ps, and the slice keeps the
hold cells that those budgets would save (891 against 1,432 in a trial).
The budgets at or below 0 ps are applied and proven. On the release layout
`rc_data` keeps 2.9 ps and `lr_in` 6.0 ps of the 10 ps margin
(runs/release_1_1.rst, section 7).

The slice's planned size is corrected in the specification, since no
first-select radix comes near 20,000 cells (runs/slice_radix.rst). The
bench's known weaknesses are listed in runs/bench_mutants.rst: the
clock-gate probe counts only the ICGx1 cells of the RTL and runs as an
extra bench, which a release does not count; every either-outcome window
of the interface ends one way at each of its edges in the RTL at every
ring clock phase, so only copies with late synchronizers show the other
outcomes; ``ring_out_data`` while not valid and ``scan_out`` are not
checked; and three mutants survive the design's own bench (top 11 and
slice 103, which the probe catches, and slice 107, which no test can
show).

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
check-partition-budgets`, `make check-clock-tracking`, `make
check-summed-ir`, `make check-views`). `make handoff` collects the
hand-off in build/handoff: the GDS with the slices merged, LEF, Liberty at
SS, TT and FF moved to the layout's own pin timing, the routed netlists,
SPEF for each corner, a stand-alone SDC of each mode and corner, the integration
figures and the IR maps (doc/integration.rst). `make bench` runs the
bench in the four-state simulator. In a clean checkout `make signoff`
took 33 minutes on 15 cores (run release-1.1). `make release-table`
writes the table of one release's figures beside another's
(runs/release_1_1_table.rst).
