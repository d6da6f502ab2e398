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

The picture is the routed top of release 1.2 (run top-signoff-5, the
same layout as the release run's), drawn by the top flow's picture
stage; release 1.3 changes only wires near the two ring nodes. doc/pictures also holds each
level's spare cells (`top_spares.png`, `slice_spares.png`), the top's
placement and the summed IR maps of the same layout, and the slice's
placement of release 1.0.

**Status: main is between releases.** Release 2.0 is being built: new
base layers at both levels, with the ring byte change of release 1.3 in
the RTL, the scan ports at their chains, the slice's hold budgets derived
again, a new spare plan and an IR solve of the whole block (Kafue-PERM
specification, section 18). Until release 2.0 is cut, the table below
gives release 1.3's figures, and a build of main is not a release.

**Release 1.3 (commit 6946b72)** is signed off at both levels, with
one project item open. Release 1.3 is release 1.2's base layers with a
metal-only change: every ring node holds its output byte at 0x00 while
its valid bit is 0 (Kafue-PERM interface, section 6.5), made with eleven
spare cells a level and no cell added, removed, resized or moved. `make
signoff` in a clean checkout of the release commit rebuilt both levels
from the sources, found their layouts equal to release 1.2's, applied the
ECO of the slice and then of the top, and ended in SIGNOFF PASS for both
changed levels, with every one of the project's own checks passing but
the spare reach (run release-1.3, the record "Whole sign-off from a clean checkout"). `signoff run
--release` gave SIGNOFF PASS at both levels on the same checkout, and
`make handoff` collected the hand-off of the changed levels there. Open:
the ECO used every AND2 and NAND2 of the cluster nearest each ring node,
so those two kinds no longer reach every register within the spare
plan's limit (signoff/pending). The release note is Kafue-PERM release 1.3
and the record "Ring byte ECO of release 1.3".

**Earlier releases** are rebuilt from their own commits, each in a clean
checkout of that commit with an empty `build/`, by the commands below.
`make signoff` rebuilds the levels from the sources and runs the sign-off
command and the project's own checks, and `make handoff` collects the
hand-off. Release 1.3's `make signoff` rebuilds release 1.2's layouts,
checks them against release 1.2's sums and applies its metal-only change
from that commit's `eco/`. The sign-off command's lock check compares the
checkout with the current lock, which from release 2.0 holds the ring byte
change in `rtl/` and `tb/`, so at commits before release 2.0 that one check
reports the changed files (`signoff lock` at 6946b72 lists six).

| release | commit | rebuild | record |
|---|---|---|---|
| 1.3 | 6946b72 | `git checkout 6946b72 && make signoff && make handoff` | Kafue-PERM release 1.3, run release-1.3 |
| 1.2 | 3821528 | `git checkout 3821528 && make signoff && make handoff` | Kafue-PERM release 1.2, run release-1.2 |
| 1.1 | 7982127 | `git checkout 7982127 && make signoff && make handoff` | Kafue-PERM release 1.1, run release-1.1 |
| 1.0 | 51cb90f | `git checkout 51cb90f && make signoff && make handoff` | Kafue-PERM release 1.0, run release-1.0 |

Their figures are kept in the record "Runs".

**RTL freeze:** the RTL was frozen at commit 4f96e6d. From release 2.0
rtl/ and tb/ are locked as release 1.3 made them, release 1.2's files
with the ring byte change applied in place, and tests/cases/ is
unchanged. A later change of function is a patch in eco/ that make
applies to a copy.

## Targets

The table gives each target of the requirements against the result of the
release run, or of the run named, with its commit (the record "Runs").

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 64 bytes a cycle | 64 | release-1.3, 6946b72 |
| latency, registered ports included | at most 7 cycles | 5 | release-1.3, 6946b72 |
| load-return bus | exactly 1 cycle | 1 | release-1.3, 6946b72 |
| ring byte while not valid (release 1.3) | 0x00 at every node | checked at every ring edge at `ring_out` (bench), at every node (probe, four-state) | release-1.3, 6946b72 |
| metal-only change | no cell added, removed, resized or moved; base layers of release 1.2 | 0, 0, 0, 0 at both levels; layouts rebuilt equal to release 1.2's; 22 and 24 nets rerouted | release-1.3, 6946b72 |
| setup, both modes, SS with OCV | slack >= 0 (release keeps 15 ps) | slice +51.1 ps, top +30.6 ps (func); shift +176.2 ps and +132.7 ps | release-1.3, 6946b72 |
| hold, SS and FF | slack >= 0 | slice +7.3 ps, top +7.2 ps (FF) | release-1.3, 6946b72 |
| flat timing across the levels | slack >= 0 | setup +16.6 ps (SS), hold +7.1 ps (FF), both modes | release-1.3, 6946b72 |
| clock insertion of the two levels, timed flat | within 10 ps at SS, TT and FF | +4.6, -0.4 and -3.9 ps (core_clk) | release-1.3, 6946b72 |
| slice hold budgets from the assembled block | proven flat at SS and FF | every class holds, +1.9 ps at least | release-1.3, 6946b72 |
| SLVT share | at most 32% of cells | slice 0.6%, top 1.4% | release-1.3, 6946b72 |
| leakage at SS (100 C), block | at most 1% of workload power (release goal) | 642.6 uW, 0.77% | release-1.3, 6946b72 |
| spare cells | 1% to 3% of placed cells, each kind in reach | slice 2.94%, top 2.78% (ties in); 11 used a level; AND2 and NAND2 reach 24.0 um and 43.3 um after the ECO, over the 15 um and 32 um limits (open) | release-1.3, 6946b72 |
| static IR drop at 1.25 x power-virus power | at most 3% a rail | VDD 1.144%, VSS 1.111% at the worst cell, both levels summed | release-1.3, 6946b72 |
| drop at clock buffers and gates | at most 2% a rail | VDD 1.126%, VSS 1.058%, both levels summed | release-1.3, 6946b72 |
| slice utilization at start | 52% | 52.0% | slice-radix, b22a4dd |
| channels between slices | at most 10 um | 6.048 um | top-place, 71e70af |
| outline | about 6:1 | 501.984 x 100.170 um, 5.0:1; deviation, see below | release-1.3, 6946b72 |
| die area, frozen outline | slice at most 3,170 um2, top 50,500 um2 | 3,153.9 um2, 50,283.7 um2 | release-1.3, 6946b72 |
| scan chains | 33, equal within one flop | 33 of 677 to 678 flops, flushed in simulation | release-1.3, 6946b72 |
| size | about 20,000 cells a slice, 12,000 at the top | 11,991 a slice (R = 8), 22,142 at the top, 118,070 in all, routed, spares included | release-1.3, 6946b72 |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing clean at both levels | release-1.3, 6946b72 |

The flat setup figure is the design's: the flat check times each output
port's reference register at its early arrival with the credit of the
clock path that it shares with the launch, while the top's own sign-off
takes the reference's late arrival. On the path to `scan_out[25]` that
gives +16.6 ps flat against +39.4 ps in the top's sign-off (the record "Ring byte ECO of release 1.3",
section 6).

The outline deviates from the planned 6:1. The spine along the south edge
must carry the 1,024 table trunks on the horizontal layers and is 140 rows
(37.8 um) high whatever the slice, while the slices came out 56.16 um
square at 52% starting utilization instead of the planned 64 um, and the
channels between them stay under the 10 um limit. Eight slices in one row
with those channels give 501.984 um by 100.170 um, 5.0 to 1. The
Kafue-PERM specification, section 10.3, derives each dimension, and the
locked goals on the die area hold the outline as frozen at the RTL freeze.

## Open items

One row is open in signoff/pending, `spare_reach_after_eco`. The ECO
takes all five AND2 and three NAND2 of the spare cluster nearest each
ring node, as the change requires, so round those clusters the nearest
AND2 and NAND2 lie 23.7 and 24.0 um from a register in the slice (limit
15 um) and 43.3 and 43.0 um at the top (limit 32 um). No cell can be
added in metal. Every other kind keeps its reach, and the clusters keep
an AO21, an OA21 and an AO22, each an AND function while its tied input
stays low (design review G5). Three spare choices were tried (`make
ring-spare-trials`, the record "Ring byte ECO of release 1.3", section 5.1): AO21, OA21 and
AO22 in place of the NAND2 fail worse, and taking two of the eight
functions from the second-nearest cluster meets the reach at both levels
but breaks the change's rule of the nearest cluster, so it was not
released.

The design's bench checks the ring byte at `ring_out` only. The nodes
inside are checked by a probe in the extra benches and by the four-state
bench, which a release does not count, and a mutant of the top node's
gate would rest on the equivalence proof alone (the record "Ring byte ECO of release 1.3",
section 2). The top's ECO moved segments of two untouched nets
(`lr_out[26]` and one scan net), which were timed and signed off. On the
release layout six classes of slice hold budgets keep less than their
10 ps margin, `lr_in` the least with +1.9 ps at SS, and flat setup at SS
is +16.6 ps. With the stand-alone hand-off SDC of SS, which cannot carry
the clock reconvergence credit, `scan_out[23]` misses setup in `func` by
12.0 ps (+29.2 ps with the project's SDC); the integration notes,
section 4, give the cause.

The slice's planned size is corrected in the specification, since no
first-select radix comes near 20,000 cells (the record "Slice radix trial"). The
bench's known weaknesses are listed in the record "Bench and mutants": the
clock-gate probe counts only the ICGx1 cells of the RTL and runs as an
extra bench, which a release does not count; every either-outcome window
of the interface ends one way at each of its edges in the RTL at every
ring clock phase, so only copies with late synchronizers show the other
outcomes; ``scan_out`` is not checked (``ring_out_data`` while not valid is
checked from release 1.3); and three mutants survive the design's own bench (top 11 and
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
| `eco/` | edit lists and RTL and bench patches of metal-only changes, and the release 1.2 layout sums |

## Tools

The flow needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
the document "Tools of the flow" (in tools/) names with their versions and
the steps they run. The
ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7`.

## Tests

The test command, which CI runs, is:

    make ci

It runs the lock, design, bench, coverage and mutant checks of the sign-off command,
every bench run in the four-state simulator, the slice flow through global
placement with its constraint, macro and supply checks, the equivalence
proof of that netlist against the RTL, the early sign-off run of both
levels, the floorplan and scan checks of both placed levels, and the
release 1.3 bench on the patched copy of the sources, with the same bench
failing on the released RTL. It ends with a line `ci: N passed, N
failed`. A clean run takes about six minutes.

Other targets: `make signoff` builds both levels from the sources to GDS,
checks that the layouts are release 1.2's (`make release-layouts`),
applies the ring-byte ECO of the slice and then of the top (`make
ring-eco`), runs the sign-off command on each changed level
(`signoff/perm_slice_ring.toml`, `signoff/kafue_perm_ring.toml`), and
runs the project's own checks on the changed levels (`make
ring-check-NAME` for scan-shift, four-state, slvt, clock-slew,
flat-timing, partition-budgets, clock-tracking, summed-ir, views and
spare-reach). In a clean checkout it took 34 minutes on 15 cores (run
release-1.3). `make handoff` collects the hand-off of the changed levels
in build/handoff: the GDS with the slices merged, LEF, Liberty at SS, TT
and FF moved to the layout's own pin timing, the routed netlists, SPEF
for each corner, a stand-alone SDC of each mode and corner, the
integration figures, the IR maps and the spare cells of both levels with
the ECO's spares marked (Kafue-PERM integration notes). `make signoff-1.2` and
`make handoff-1.2` do the same for release 1.2's layouts. `make bench`
runs the bench in the four-state simulator. `make release-table` writes
the table of one release's figures beside another's
(the generated release table of release 1.3), `make leakage` each level's leakage at SS,
TT and FF, and `make spare-classes` the spare cells' leakage against
speed. `make eco ECO=NAME` applies the edit list `eco/NAME.edits` on the
routed level in metal alone, and `make eco-timing`, `eco-gds`,
`eco-signoff` and `eco-bad-input` time, stream, sign off and test it;
`make eco-source` makes the patched copy of the sources and `make
ring-edits` writes the ring-byte edit lists from the release layouts
(the document "Edit lists of metal-only ECOs", in eco/). `make ring-spare-trials` applies
three choices of the ring ECO's spares and judges each by the spare reach
check, and `make eco-bench-window-trial` runs the patched bench with its
valid window after a ring reset cut to `ECO_WINDOW_EDGES` edges.
