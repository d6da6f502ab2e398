# Kafue-PERM

Kafue-PERM is the byte permute unit of one core of a wide-SIMD server part.
Each core cycle it accepts one permute of two 512-bit tables by a 512-bit
index operand under a 64-bit write mask, so that every destination byte can
take any of the 128 table bytes. It also carries the core's 576-bit
load-return bus through one register stage and holds a configuration ring
with slice enables, clock-gate overrides and a 48-bit issued-permute counter.
It is built in ASAP7 at SS (0.63 V, 100 C) as one top level, `kafue_perm`,
with eight hardened slices, `perm_slice`, in a row above a spine. Release
3.0 is the 1.2 GHz grade (a `core_clk` period of 0.833 ns), with the same
function and the same cycles at every port as release 2.0, which stays the
1.0 GHz grade.

![Routed top: eight slices above the spine](doc/pictures/top_routed.png)

The picture is the routed top of release 3.0 (run release-3.0, commit 61ce93a), drawn by
the top flow's picture stage. doc/pictures also holds each level's spare
cells (`top_spares.png`, `slice_spares.png`) and the whole block's drop
maps (`ir_block_VDD.png`, `ir_block_VSS.png`) of the same layout, the
top's placement and summed drop maps of release 1.2, and the slice's
placement of release 1.0.

**Status: release 3.0 (commit 61ce93a) is the signed-off 1.2 GHz grade,
with nothing open.** In a clean checkout of the release commit with an
empty `build/`, `make signoff` ended in `signoff: 14 passed, 0 failed`,
with SIGNOFF PASS at both levels and every one of the project's own checks
passing, `signoff run --release` gave SIGNOFF PASS at both levels (28 and
30 checks), and `make handoff` collected the hand-off (run release-3.0,
the release note Kafue-PERM release 3.0). Release 2.0 (commit 8baec35)
stays the signed-off 1.0 GHz grade.

Every goal of release 3.0 is met on the release layouts: setup at SS is
+28.7 ps in the slice, +25.9 ps at the top and +26.4 ps flat (goal
15 ps), and the block leaks 0.979% of its workload power at SS (goal 1%).
The slice's worst setup path runs from `bc_table[905]` to its P1 register
`table_p1[905]`. The top's worst path and the flat worst path are the
load-return bus from `lr_in[431]` to the load-return register of slice 5,
through the slice's hold delay for its `lr_in` budget. The worst hold path
is at FF, the scan path from `u_result_stage.g_group[2].result_p4[42]` to
`u_operand_stage.g_group[2].table_b_p0[50]`, +7.8 ps at the top and flat;
the slice's is from `lr_in[0]` to its load-return register, +4.8 ps. The
old destination is selected after P0, so that the opcode drives eight
registers instead of 512 across the spine (Kafue-PERM specification,
section 19.3).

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
release 3.0 the lock gives `core_clk` 0.833 ns, so at release 2.0's commit
and before that one check also reports the two limits files, which carry
1.0 ns there.

| release | commit | core_clk | rebuild | open | record |
|---|---|---|---|---|---|
| 3.0 | 61ce93a | 0.833 ns | `git checkout 61ce93a && make signoff && make handoff` | nothing | Kafue-PERM release 3.0, run release-3.0 |
| 2.0 | 8baec35 | 1.0 ns | `git checkout 8baec35 && make signoff && make handoff` | nothing | Kafue-PERM release 2.0, run release-2.0 |
| 1.3 | 6946b72 | 1.0 ns | `git checkout 6946b72 && make signoff && make handoff` | nothing | Kafue-PERM release 1.3, run release-1.3 |
| 1.2 | 3821528 | 1.0 ns | `git checkout 3821528 && make signoff && make handoff` | nothing | Kafue-PERM release 1.2, run release-1.2 |
| 1.1 | 7982127 | 1.0 ns | `git checkout 7982127 && make signoff && make handoff` | nothing | Kafue-PERM release 1.1, run release-1.1 |
| 1.0 | 51cb90f | 1.0 ns | `git checkout 51cb90f && make signoff && make handoff` | nothing | Kafue-PERM release 1.0, run release-1.0 |

Their figures are kept in the record "Runs".

**RTL freeze:** the RTL was frozen at commit 4f96e6d. In release 2.0
rtl/ and tb/ were locked as release 1.3 made them. From release 3.0 rtl/
is no longer locked, so that logic can be retimed for the shorter cycle
within the same cycles at every port, while tb/, its pending list and
tests/cases/ stay locked. A later change of function is a patch in eco/
that make applies to a copy.

## Targets

The table gives each target of the requirements and of the release
against the results of release 2.0's release run (run release-2.0) and
of release 3.0's (run release-3.0), or of the run named (the record
"Runs"). The top's hold cells and the bump positions of release 3.0
were measured on the working tree's layouts of run signoff-3.0-14, which
the release run rebuilt bit for bit.

| target | limit | release 2.0, 8baec35, 1.0 ns | release 3.0, 61ce93a, 0.833 ns | other run |
|---|---|---|---|---|
| throughput | 64 bytes a cycle | 64 | 64 |  |
| latency, registered ports included | at most 7 cycles | 5 | 5 |  |
| load-return bus | exactly 1 cycle | 1 | 1 |  |
| ring byte while not valid | 0x00 at every node | checked at every ring edge at `ring_out` (bench), at every node (probe, four-state); every run fails without the change | checked at every ring edge at `ring_out` (bench), at every node (probe, four-state) |  |
| setup, both modes, SS with OCV | slack >= 0 (release goal 15 ps) | slice +29.3 ps, top +40.7 ps (func); shift +205.3 ps and +140.9 ps | slice +28.7 ps, top +25.9 ps (func); shift +209.5 ps and +219.1 ps |  |
| hold, SS and FF | slack >= 0 | slice +9.1 ps, top +8.9 ps (FF) | slice +4.8 ps, top +7.8 ps (FF) |  |
| flat timing across the levels | slack >= 0 (release goal 15 ps at setup) | setup +40.6 ps (SS), hold +9.0 ps (FF), both modes | setup +26.4 ps (SS), hold +7.8 ps (FF), both modes |  |
| every port with the stand-alone hand-off SDCs | setup and hold met, both modes, SS, TT and FF | met; least setup +37.6 ps (`iss_opcode`, SS), least hold +12.1 ps (`iss_table_b[487]`, FF) | met; least setup +15.7 ps (`lr_out[64]`, SS), least hold +10.3 ps (`ring_in_data[1]`, FF) |  |
| clock insertion of the two levels, timed flat | within 10 ps at SS, TT and FF | -1.4, -3.9 and -5.8 ps (core_clk) | -3.8, -4.7 and -5.4 ps (core_clk); -7.0, -4.0 and -2.7 ps (ring_clk) |  |
| slice hold budgets from the assembled block | each class 10 ps over its budget at SS and FF, both modes | +15.2 ps at least (`scan_in[4]`, FF), one derivation round | +14.6 ps at least (`bc_valid`, FF) |  |
| SLVT share | at most 32% of cells | slice 0.8%, top 1.0% | slice 1.1%, top 2.3% |  |
| leakage at SS (100 C), block | at most 1% of workload power (release goal) | 549.2 uW, 0.64% of 86.1 mW | 871.4 uW, 0.979% of 89.0 mW |  |
| workload (power-virus) power and energy of one permute | none | 86.13 mW at TT, 86.13 pJ | 88.97 mW at TT, 74.11 pJ |  |
| spare cells | 1% to 3% of placed cells, each kind in reach | slice 2.89%, top 2.47% (ties in); reach 14.4 um (limit 15) and 30.6 um (limit 32), held after the ring change and a byte-wide port change | slice 2.60%, top 2.56% (ties in); reach 13.6 um (limit 15) and 30.3 um (limit 32), held after the ring change and a byte-wide port change |  |
| static IR drop at 1.25 x power-virus power | at most 3% a rail | whole block VDD 0.949%, VSS 1.093% at the worst cell; summed 1.229% and 1.167% | whole block VDD 1.027%, VSS 0.982% at the worst cell; summed 1.362% and 1.211% |  |
| drop at clock buffers and gates | at most 2% a rail | whole block VDD 0.944%, VSS 1.093% | whole block VDD 1.027%, VSS 0.982% |  |
| summed drop at ten bump-array alignments | at most 3% a rail, 2% at clock cells | not run | every alignment passes; worst VDD 1.818% at a clock cell (+12.5, -12.5 um), VSS 1.600% | bump-shift-3.0b, 61ce93a |
| slice utilization at start | 52% | 52.0% | 52.0% | slice-radix, b22a4dd |
| channels between slices | at most 10 um | 6.048 um | 6.048 um | top-place, 71e70af |
| outline | about 6:1 | 501.984 x 100.170 um, 5.0:1; deviation, see below | 501.984 x 100.170 um, 5.0:1; deviation, see below |  |
| die area, frozen outline | slice at most 3,170 um2, top 50,500 um2 | 3,153.9 um2, 50,283.7 um2 | 3,153.9 um2, 50,283.7 um2 |  |
| scan chains | 33, equal within one flop | 33 of 677 to 678 flops, flushed in simulation; every scan port within 7.6 um of its chain end, no repeater | 33 of 664 to 665 flops, flushed in simulation; every scan port within 7.6 um of its chain end, no repeater |  |
| size | about 20,000 cells a slice, 12,000 at the top | 10,709 a slice (R = 8), 22,398 at the top, 108,070 in all, routed, spares included | 12,492 a slice (R = 8), 21,637 at the top, 121,573 in all, routed, spares included |  |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing clean at both levels | 0 judged markers, LVS and routing clean at both levels |  |

The outline deviates from the planned 6:1. The spine along the south edge
must carry the 1,024 table trunks on the horizontal layers and is 140 rows
(37.8 um) high whatever the slice, while the slices came out 56.16 um
square at 52% starting utilization instead of the planned 64 um, and the
channels between them stay under the 10 um limit. Eight slices in one row
with those channels give 501.984 um by 100.170 um, 5.0 to 1. The
Kafue-PERM specification, section 10.3, derives each dimension, and the
locked goals on the die area hold the outline as frozen at the RTL freeze.

## Open items

Nothing is open in signoff/pending: both levels of release 3.0 sign off,
every one of the project's own checks passes, and every goal of the
release is met. The known weaknesses are listed below, each with its
record.

* The leakage at SS keeps 0.021 points of its 1% goal (0.979% on the
  release layouts). The top keeps 35 ps rather than 25 ps on the paths to
  the slices' `bc_table` pins, because the layout tool's extraction gave
  the spine broadcast 15.5 ps less delay than sign-off's parasitics; kept
  on every path, that margin put the block at 1.029% (the record "Timing
  closure of the 1.2 GHz grade", section 12). The slice's threshold
  recovery takes SLVT cells only, and its LVT port buffers (644 a slice,
  73 uW of the block's 871 uW) stay LVT.
* The slice's hold budgets keep at least 14.6 ps over the 10 ps that the
  budget check asks, but `bc_valid` moved 4.4 ps between two builds and
  the three budgets of the local broadcast were set 14 ps under the
  figures of one layout, not by the rule's 20 ps (Kafue-PERM
  specification, section 19.4).
* The slice's flow times its port paths against a reference register
  whose clock lay 22.5 ps earlier than sign-off's on the candidate, so its
  own reports of those paths differ from its sign-off by about that much
  (the record "Timing closure of the 1.2 GHz grade", section 12).
* The design's bench checks the ring byte at `ring_out` only. The nodes
  inside are checked by a probe in the extra benches and by the
  four-state bench, which a release does not count (the record "Ring
  byte ECO of release 1.3", section 2).
* Mutants: the top's draw on the changed RTL catches all 30 and all 20
  of control, 29 of the 30 by the design's own bench; the one that the
  design's own bench misses is mutant 11, slice 0's override
  synchronizer held at 0 (noted again by run release-3.0). The slice's RTL is
  unchanged, and its survivor 107 (the ring frame's reset held at 1),
  which no test can show, stays (the records "Bench and mutants" and "New
  base layers of release 2.0", section 2).
* The whole-block drop is solved by the layout tool's grid solver, whose
  network holds about a third of the sign-off's resistors (the record "IR
  drop of the whole block"). The drop is static, every copy takes slice
  0's power and the bumps are ideal sources.
* The workload run is the bench's power virus, and the sign-off takes its
  power over the whole run with no window, the reset and the ring traffic
  around the permutes included. Its power rose 3.3% from release 2.0 while
  the clock rose 20%, and the drop is solved at 1.25 times that power.
* The routed timing moves by up to 10 ps between builds that change
  little, since each places the level anew: an aim of 25 ps at the slice
  pins in every repair took 16 ps from the issue valid's path to the
  lane-group clock gates (the record "Timing closure of the 1.2 GHz
  grade", section 12).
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
SDCs on the routed top alone. In a clean checkout it took 32 minutes on
15 cores (run release-3.0). `make handoff` collects the hand-off in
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
table of release 3.0, beside release 2.0), `make leakage` each level's leakage at SS, TT and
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
and delay (the record "Hold cells of the 1.2 GHz grade"). The bad inputs of the
project's checks run with `make check-bad-inputs`, `make
scan-bad-inputs`, `make check-spare-reach-bad-input` and `make
block-ir-bad-inputs`.
