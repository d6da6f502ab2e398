# Kafue-PERM

Kafue-PERM is the byte permute unit of one core of a wide-SIMD server part.
Each core cycle it accepts one permute of two 512-bit tables by a 512-bit
index operand under a 64-bit write mask, so that every destination byte can
take any of the 128 table bytes. It also carries the core's 576-bit
load-return bus through one register stage and holds a configuration ring
with slice enables, clock-gate overrides and a 48-bit issued-permute counter.
It is built in ASAP7 at SS (0.63 V, 100 C) as one top level, `kafue_perm`,
with eight hardened slices, `perm_slice`, in a row above a spine. Release
3.2 is the 1.2 GHz grade (a `core_clk` period of 0.833 ns), with the same
function and the same cycles at every port as releases 2.0, 3.0 and 3.1.
Release 2.0 stays the 1.0 GHz grade.

![Routed top: eight slices above the spine](doc/pictures/top_routed.png)

The picture is the routed top of release 3.1 (run release-3.1, commit
051f4cf), drawn by the top flow's picture stage, whose layouts release 3.2
keeps bit for bit. doc/pictures also holds each level's spare cells
(`top_spares.png`, `slice_spares.png`) of the same layout, the whole
block's drop maps at 1.25 times the power of the power-virus window
(`ir_block_VDD.png`, `ir_block_VSS.png`) of run release-3.2, the top's
placement and summed drop maps of release 1.2, and the slice's placement
of release 1.0.

**Status: release 3.2 (commit ae9781a) is the signed-off 1.2 GHz grade,
with nothing open.** In a clean checkout of the release commit with an
empty `build/`, `make signoff` ended in `signoff: 18 passed, 0 failed`,
with SIGNOFF PASS at both levels and every one of the project's own checks
passing, the power-virus window and the drop at its power among them;
`signoff run --release` gave SIGNOFF PASS at both levels, and `make
handoff` collected the hand-off with the IR maps at 1.25 times the
window's power (run release-3.2, the release note Kafue-PERM release 3.2).
Release 3.1 (commit 051f4cf) was the grade before it, on the same
layouts, and release 2.0 (commit 8baec35) stays the signed-off 1.0 GHz
grade.

Release 3.2 judges the drop at the load that the requirements name. In
release 3.1 the bench's workload run drove random load-return data, so a
bit of `lr_in` changed at about half the edges of the power-virus window
(288 of 576 bits an edge). The workload run now drives the inverse of the
bus at every edge, and `make virus-power` fails a window in which any bit
keeps its value; on release 3.1's workload it fails at all 1,020 edges
(run virus-old-3.2). On the same layouts the window's power rises from
140.43 mW to 144.41 mW at TT, 120.29 pJ a permute, and every drop limit
is still met at 1.25 times it, so neither the grid nor the layout
changes (Kafue-PERM specification, section 21). Release 3.2 also bounds
the global override into each slice at 533 ps in the top's shift
constraints, as in func, in place of the 700 ps share of the 1.0 ns
grade, and mends the other 1.0 ns figures of the documents.

Release 3.1 corrected how the heaviest load is measured. The sign-off's
workload power is the average over the testbench's whole workload run, in
which permutes fill only 58.5% of the core cycles at 0.833 ns. `make
virus-power` measures the power of the permute window itself, where a
permute issues every cycle with every lane unmasked (Kafue-PERM
specification, section 20.1), and every drop check and the hand-off's IR
maps solve at 1.25 times that power. Release 3.0's drop figures as released
were solved at 1.25 times the whole run's average power; at the window's power
release 3.0 misses the 2% clock-cell limit in the summed check (2.343%)
and at 15 of 24 array positions, and release 2.0 misses it at 9 of 24
array positions (worst 2.358%). Release 3.1 widened the top's M8 and M9
straps and gave the slice a second M5 pair in every column (section
20.2), and took out hold cells and leakage that settings of release 3.0
had added.

**Released grades** are rebuilt from their own commits, each in a clean
checkout of that commit with an empty `build/`, by the commands below.
`make signoff` rebuilds the levels from the sources and runs the sign-off
command and the project's own checks, and `make handoff` collects the
hand-off. Release 1.3's `make signoff` rebuilds release 1.2's layouts,
checks them against release 1.2's sums and applies its metal-only change
from that commit's `eco/`. The sign-off command's lock check compares the
checkout with the current lock. From release 2.0 the lock holds the ring
byte change in `tb/`, so at commits before release 2.0 that one check
reports the changed files (`signoff lock` at 6946b72 lists six). From
release 3.0 the lock gives `core_clk` 0.833 ns, and from release 3.1 it
holds `rtl/` as release 3.0 made it, so at release 2.0's commit and before
that one check reports `rtl/operand_stage.sv` besides the two limits
files, which carry 1.0 ns there. The commits before release 3.1 have no
`make virus-power`, and their drop checks take 1.25 times the whole run's
average power. From release 3.2 the lock holds the bench whose workload
run toggles the load-return bus at every edge, so at release 3.1's commit
and before the lock check also reports `tb/kafue_perm_tb.sv`.

| release | commit | core_clk | rebuild | open | record |
|---|---|---|---|---|---|
| 3.2 | ae9781a | 0.833 ns | `git checkout ae9781a && make signoff && make handoff` | nothing | Kafue-PERM release 3.2, run release-3.2 |
| 3.1 | 051f4cf | 0.833 ns | `git checkout 051f4cf && make signoff && make handoff` | nothing as released; its window's power had the load-return bus at half the required toggle rate (run virus-old-3.2), and its shift constraints bounded the global override at 700 ps; the same layouts meet every limit at the full toggle (release 3.2) | Kafue-PERM release 3.1, run release-3.1 |
| 3.0 | 61ce93a | 0.833 ns | `git checkout 61ce93a && make signoff && make handoff` | nothing as released; at the power-virus window's power its summed drop misses the 2% clock-cell limit (run ir-window-3.0) | Kafue-PERM release 3.0, run release-3.0 |
| 2.0 | 8baec35 | 1.0 ns | `git checkout 8baec35 && make signoff && make handoff` | nothing as released; at the window's power 9 of 24 array positions miss the 2% clock-cell limit (run ir-window-2.0) | Kafue-PERM release 2.0, run release-2.0 |
| 1.3 | 6946b72 | 1.0 ns | `git checkout 6946b72 && make signoff && make handoff` | nothing | Kafue-PERM release 1.3, run release-1.3 |
| 1.2 | 3821528 | 1.0 ns | `git checkout 3821528 && make signoff && make handoff` | nothing | Kafue-PERM release 1.2, run release-1.2 |
| 1.1 | 7982127 | 1.0 ns | `git checkout 7982127 && make signoff && make handoff` | nothing | Kafue-PERM release 1.1, run release-1.1 |
| 1.0 | 51cb90f | 1.0 ns | `git checkout 51cb90f && make signoff && make handoff` | nothing | Kafue-PERM release 1.0, run release-1.0 |

Their figures are kept in the record "Runs". No 1.0 GHz build with the
grid of release 3.1 has been made.

**RTL freeze:** the RTL was frozen at commit 4f96e6d. In release 2.0
rtl/ and tb/ were locked as release 1.3 made them. In release 3.0 rtl/
was open, so that logic could be retimed for the shorter cycle within the
same cycles at every port. From release 3.1 rtl/ is locked again as
release 3.0 made it, and tb/, its pending list and tests/cases/ stay
locked. A later change of function is a patch in eco/ that make applies
to a copy.

## Targets

The table gives each target of the requirements and of the release
against the results of release 3.1's release run (run release-3.1) and of
release 3.2's (run release-3.2), or of the run named (the record "Runs").
The two releases have the same layouts. Release 3.1's power and drop
figures were measured with random load-return data in the power-virus
window, and release 3.2's with every `lr_in` bit toggling at every edge.
Release 3.0's figures are in the release note Kafue-PERM release 3.1.

| target | limit | release 3.1, 051f4cf, 0.833 ns | release 3.2, ae9781a, 0.833 ns |
| --- | --- | --- | --- |
| throughput | 64 bytes a cycle | 64 | the same |
| latency, registered ports included | at most 7 cycles | 5 | the same |
| load-return bus | exactly 1 cycle | 1 | the same |
| ring byte while not valid | 0x00 at every node | checked at every ring edge at `ring_out` (bench), at every node (probe, four-state) | the same |
| setup, both modes, SS with OCV | slack >= 0 (release goal 15 ps) | slice +28.2 ps, top +22.6 ps (func); shift +211.0 ps and +193.3 ps | slice +28.2 ps, top +22.6 ps (func); shift +211.0 ps and +26.3 ps (the global override into slice 7, now bounded at 533 ps) |
| hold, SS and FF | slack >= 0 | slice +7.3 ps, top +10.2 ps (FF) | the same |
| flat timing across the levels | slack >= 0 (release goal 15 ps at setup) | setup +22.7 ps (SS), hold +9.8 ps (FF), both modes | the same |
| every port with the stand-alone hand-off SDCs | setup and hold met, both modes, SS, TT and FF | met; least setup +25.0 ps (`lr_in[544]`, SS), least hold +10.2 ps (`ring_in_data[7]`, FF) | the same, the shift SDCs bounding the global override at 533 ps |
| clock insertion of the two levels, timed flat | within 10 ps at SS, TT and FF | +0.3, +1.0 and +1.3 ps (core_clk); +4.4, +0.6 and -2.0 ps (ring_clk) | the same |
| slice hold budgets from the assembled block | each class 10 ps over its budget at SS and FF, both modes | +10.2 ps at least (`core_rst_n`, FF) | the same |
| SLVT share | at most 32% of cells | slice 1.4%, top 2.1% | the same |
| leakage at SS (100 C), block | at most 1% of workload power (release goal 0.9%) | 619.0 uW, 0.721% of 85.89 mW; 0.441% of the window's 140.43 mW | 619.0 uW, 0.692% of 89.52 mW; 0.429% of the window's 144.41 mW |
| workload power at TT, sign-off's, and energy of one permute | none | 85.89 mW; 71.55 pJ the same way | 89.52 mW; 74.57 pJ the same way |
| power of the power-virus window at TT, block (run average) | none | 140.43 mW (87.00 mW); 116.98 pJ a permute | 144.41 mW (90.57 mW); 120.29 pJ a permute, with every `lr_in` bit toggling at every edge |
| hold cells and their power at TT | none | slice 495 (0.087 mW) beside 959 port buffers sized into delay cells, top 4,383 (0.951 mW), block 8,343 (1.648 mW) | the same |
| spare cells | 1% to 3% of placed cells, each kind in reach | slice 2.80%, top 2.82% (ties in); reach 13.6 um (limit 15) and 30.05 um (limit 32), held after the ring change and a byte-wide port change | the same |
| static IR drop at 1.25 x power-virus power, whole block | at most 3% a rail, 2% at clock buffers and gates | VDD 1.141%, VSS 0.999%, at top clock buffers | VDD 1.148%, VSS 1.017%, at top clock buffers |
| summed drop of both levels | at most 3% a rail, 2% at clock cells | 1.266% and 1.166% at slice clock buffers, every level within its share | 1.297% and 1.191% at slice clock buffers, every level within its share |
| summed drop at the bump-array alignments | at most 3% a rail, 2% at clock cells | 24 positions: worst 1.614% on VDD and 1.582% on VSS, at clock buffers | 24 positions: worst 1.656% on VDD and 1.621% on VSS, at clock buffers |
| slice utilization at start | 52% | 52.0% | 52.0% |
| channels between slices | at most 10 um | 6.048 um | 6.048 um |
| outline | about 6:1 | 501.984 x 100.170 um, 5.0:1; deviation, see below | the same |
| die area, frozen outline | slice at most 3,170 um2, top 50,500 um2 | 3,153.9 um2, 50,283.7 um2 | 3,153.9 um2, 50,283.7 um2 |
| scan chains | 33, equal within one flop | 33 of 664 to 665 flops, flushed in simulation; every scan port within 7.6 um of its chain end, no repeater | the same |
| size | about 20,000 cells a slice, 12,000 at the top | 11,609 a slice (R = 8), 19,626 at the top, 112,498 in all, routed, spares included | the same |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing clean at both levels | the same |

The outline deviates from the planned 6:1. The spine along the south edge
must carry the 1,024 table trunks on the horizontal layers and is 140 rows
(37.8 um) high whatever the slice, while the slices came out 56.16 um
square at 52% starting utilization instead of the planned 64 um, and the
channels between them stay under the 10 um limit. Eight slices in one row
with those channels give 501.984 um by 100.170 um, 5.0 to 1. The
Kafue-PERM specification, section 10.3, derives each dimension, and the
locked goals on the die area hold the outline as frozen at the RTL freeze.

## Open items

Nothing is open in signoff/pending: both levels of release 3.2 sign off,
every one of the project's own checks passes, and every goal of the
release is met. The known weaknesses are listed below, each with its
record.

* Release 2.0, the 1.0 GHz grade, misses the 2% clock-cell limit at 9 of
  24 array positions when solved at its own window's power (worst 2.358%
  on VDD at +12.5, -12.5 um), and release 3.0 misses it in the summed
  check. Both were released against 1.25 times the whole run's average
  power. No build of the 1.0 GHz grade with the grid of release 3.1 was
  made (the record "Power grid of release 3.1").
* Release 3.1's power and drop figures rest on random load-return data,
  about half the toggle rate that the power virus asks (run
  virus-old-3.2). Its limits are met at the full rate on the same layouts
  (release 3.2).
* The top's worst setup path in shift is now the global override into
  slice 7, +26.3 ps at SS against its 533 ps bound (Kafue-PERM
  specification, section 21.2).
* The locked four-state reset bench clocks the core at 1.0 ns, ten core
  periods to a ring period, and not at 0.833 ns. Its zero-delay run of the
  RTL does not depend on the period, but the phases of the two clocks
  that it visits are those of the 1.0 ns grade.
* The slice's hold budgets keep at least 10.2 ps over the 10 ps that the
  budget check asks (`core_rst_n` at FF), and rebuilds moved such margins
  by several ps (the record "Hold cells of the 1.2 GHz grade").
* The top's clock aim is calibrated from one routed layout: the estimated
  wires of the tree stage put the slices 8 ps later against the top than
  the routed layout does at SS, and the step that brings the slices to
  the top is a BUFx12f of about 13 ps, against 26 ps for the BUFx2 of
  release 3.0 (the record "Power grid of release 3.1", section 5).
* The power of the window comes from a four-state run on the netlists
  with a 20 ps clock-to-output at each flop and none at the gates. Its
  whole-run figure is 1.3% over the sign-off's for the block and 1.9% for
  a slice, and glitches between clock edges are in neither (the record
  "Power of the power-virus window").
* The slice's flow times its port paths against a reference register
  whose clock lay 22.5 ps earlier than sign-off's on the candidate of
  release 3.0, so its own reports of those paths differ from its sign-off
  by about that much (the record "Timing closure of the 1.2 GHz grade",
  section 12).
* The design's bench checks the ring byte at `ring_out` only. The nodes
  inside are checked by a probe in the extra benches and by the
  four-state bench, which a release does not count (the record "Ring
  byte ECO of release 1.3", section 2).
* Mutants: the top's draw on the changed RTL catches all 30 and all 20
  of control, 29 of the 30 by the design's own bench; the one that the
  design's own bench misses is mutant 11, slice 0's override
  synchronizer held at 0. The slice's survivor 107 (the ring frame's
  reset held at 1), which no test can show, stays (the records "Bench
  and mutants" and "New base layers of release 2.0", section 2).
* The whole-block drop is solved by the layout tool's grid solver, whose
  network holds about a third of the sign-off's resistors (the record "IR
  drop of the whole block"). The drop is static, every copy takes the
  cells of the copy of highest power scaled to its own total, and the
  bumps are ideal sources.
* The routed timing moves by up to 10 ps between builds that change
  little, since each places the level anew (the record "Timing closure of
  the 1.2 GHz grade", section 12).
* The stitch stage moves a chain's last flop next to its `scan_out` port
  where placement leaves it more than 5 um away, which is a workaround of
  the pin plan (the record "Scan ports at their chains", section 3).

The slice's planned size is corrected in the specification, since no
first-select radix comes near 20,000 cells (the record "Slice radix
trial").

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
| `eco/` | edit lists of metal-only changes, and the ring byte change as a patch for the bench's bad input |

## Tools

The flow needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
the document "Tools of the flow" (in tools/) names with their versions and
the steps they run. The
ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7`.

## Tests

The test command, which CI runs, is:

    make ci

It runs the lock, design, bench, coverage and mutant checks of the
sign-off command on `rtl/` with the bench's ring byte checks, every bench
run in the four-state simulator, the slice flow through global placement
with its constraint, macro and supply checks, the equivalence proof of
that netlist against the RTL, the early sign-off run of both levels, and
the floorplan and scan checks of both placed levels, the scan pin edges
among them. It ends with a line `ci: N passed, N failed`. A clean run
takes about six minutes.

Other targets: `make signoff` builds both levels from the sources to GDS,
runs the sign-off command on the slice and then on the top, and runs the
project's own checks: scan shift through every chain, the four-state
reset simulation, SLVT share, clock slew, flat timing, the slice's hold
budgets, clock tracking, the whole-block and the summed IR drop, the
slice's timing views, spare reach, the scan port report and the hand-off
SDCs on the routed top alone, the power of the power-virus window (`make
virus-power`), the own drop solves of both levels at 1.25 times that power
and the summed drop at 24 bump-array positions (`make ir-bump-shift`). `make handoff` collects the hand-off in
build/handoff: the GDS with the slices merged, LEF, Liberty at SS, TT and
FF moved to the layout's own pin timing, the routed netlists, SPEF for
each corner, a stand-alone SDC of each mode and corner, the integration
figures, the whole block's IR maps and the spare cells of both levels
(Kafue-PERM integration notes). `make bench` runs the bench in the
four-state simulator, and `make bench-ring-bad-input` runs it on a copy of
`rtl/` without the ring change, where every run must fail.
`make partition-budgets-derive` and `make partition-budgets-apply`
derive the slice's hold budgets on the routed layouts and write them into
the slice's SDCs and configuration. `make release-table` writes the
table of one release's figures beside another's (the generated release
table of release 3.1, beside release 3.0), with the power of the
power-virus window, the drop at 1.25 times it and an earlier release's
window figures in a short table of their own, `make leakage` each level's leakage at SS, TT and
FF, and `make spare-classes` the spare cells' leakage against speed.
`make eco ECO=NAME` applies the edit list `eco/NAME.edits` on the routed
level in metal alone, and `make eco-timing`, `eco-gds`, `eco-signoff` and
`eco-bad-input` time, stream, sign off and test it (the document "Edit
lists of metal-only ECOs", in eco/). `make trial-ring-edits` and `make
trial-ring-eco` make the ring byte change of release 1.3 again with the
byte clusters as a trial that is not released. `make scan-port-report`
gives every scan port's distance to its chain end, and `make
check-block-ir` the drop of the whole block. `make trial-classes` and
`make routed-classes` give the worst slack, failing endpoints and worst
path of each path class of both levels, placed behind a trial clock tree
or routed, `make port-credit` the clock reconvergence credit that each
port class gives up with the stand-alone SDCs, `make top-hold-power`
the top's hold cells by path class with their power, and `make
slice-hold-classes` the slice's, with each class's mode, binding corner
and delay (the record "Hold cells of the 1.2 GHz grade"). `make
virus-power` gives the power of the power-virus window at each level and
for the block, and `make virus-bad-inputs` runs its faulty dumps and power
files (the record "Power of the power-virus window"); `make
extraction-correlation` compares the flow's extraction with the
sign-off's by layer and net class (the record "Extraction correlation of
release 3.0"). The bad inputs of the
project's checks run with `make check-bad-inputs`, `make
scan-bad-inputs`, `make check-spare-reach-bad-input` and `make
block-ir-bad-inputs`.
