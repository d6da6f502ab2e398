# Kafue-PERM

Kafue-PERM is the byte permute unit of one core of a wide-SIMD server part.
Each core cycle it accepts one permute of two 512-bit tables by a 512-bit
index operand under a 64-bit write mask, so that every destination byte can
take any of the 128 table bytes. It also carries the core's 576-bit
load-return bus through one register stage and holds a configuration ring
with slice enables, clock-gate overrides and a 48-bit issued-permute counter.
It is built in ASAP7 at SS (0.63 V, 100 C) as one top level, `kafue_perm`,
with eight hardened slices, `perm_slice`, in a row above a spine. Release
2.0 is the 1.0 GHz grade. Release 3.0, now in work on main, is the 1.2 GHz
grade (a `core_clk` period of 0.833 ns) with the same cycles at every port.

![Routed top: eight slices above the spine](doc/pictures/top_routed.png)

The picture is the routed top of release 2.0 (run release-2.0), drawn by
the top flow's picture stage. doc/pictures also holds each level's spare
cells (`top_spares.png`, `slice_spares.png`) and the whole block's drop
maps (`ir_block_VDD.png`, `ir_block_VSS.png`) of the same layout, the
top's placement and summed drop maps of release 1.2, and the slice's
placement of release 1.0.

**Status: main is between releases.** The locked limits now give
`core_clk` a period of 0.833 ns at both levels, and the SDCs of both levels
carry it. Nothing of release 3.0 is signed off yet, and no figure of the
table below is of the 0.833 ns grade. What of release 3.0 is closed and
open is listed under "Release 3.0 in work" with the commit of each figure.

**Release 2.0 (commit 8baec35) is the signed-off 1.0 GHz grade**, with
nothing open. It builds new base layers at both levels on the outline
frozen at the RTL freeze: the ring byte change of release 1.3 is in the
RTL, the scan ports stand at their chains, the slice's hold budgets were
derived again, the spares are planned from the ring change, and the drop
of the whole block is solved at once (Kafue-PERM specification, section
18). `make signoff` in a clean checkout of the release commit rebuilt
both levels from the sources and ended in `signoff: 14 passed, 0
failed`, with SIGNOFF PASS at both levels and every one of the project's
own checks passing (run release-2.0, the record "Whole sign-off from a
clean checkout"). `signoff run --release` gave SIGNOFF PASS at both
levels in the same checkout, and `make handoff` collected the hand-off
there. The release note is Kafue-PERM release 2.0 and the record "New
base layers of release 2.0".

In release 2.0 the top's worst path and the flat worst path are both the
functional path from `iss_opcode` to the old-destination registers of
lane group 0 (`u_operand_stage.g_group[0].old_p0`), +40.7 ps in the top's
sign-off and +40.6 ps flat at SS. The worst hold path is at FF, from
`u_result_stage.valid_p2` to a table register of group 0, +9.0 ps flat.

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
that one check reports the two limits files, which carry 1.0 ns there.

| release | commit | rebuild | record |
|---|---|---|---|
| 2.0 | 8baec35 | `git checkout 8baec35 && make signoff && make handoff` | Kafue-PERM release 2.0, run release-2.0 |
| 1.3 | 6946b72 | `git checkout 6946b72 && make signoff && make handoff` | Kafue-PERM release 1.3, run release-1.3 |
| 1.2 | 3821528 | `git checkout 3821528 && make signoff && make handoff` | Kafue-PERM release 1.2, run release-1.2 |
| 1.1 | 7982127 | `git checkout 7982127 && make signoff && make handoff` | Kafue-PERM release 1.1, run release-1.1 |
| 1.0 | 51cb90f | `git checkout 51cb90f && make signoff && make handoff` | Kafue-PERM release 1.0, run release-1.0 |

Their figures are kept in the record "Runs".

**RTL freeze:** the RTL was frozen at commit 4f96e6d. In release 2.0
rtl/ and tb/ were locked as release 1.3 made them, release 1.2's files
with the ring byte change applied in place, and tests/cases/ was
unchanged. From release 3.0 rtl/ is no longer locked, so that logic can be
retimed for the shorter cycle within the same cycles at every port, while
tb/, its pending list and tests/cases/ stay locked. A later change of
function is a patch in eco/ that make applies to a copy.

## Release 3.0 in work

Release 3.0 keeps the function, the 5-cycle latency, the one-cycle
load-return bus, the outline and every other limit of release 2.0, and
gives `core_clk` 0.833 ns. The port delays of the requirements stay in ns,
so the cycle leaves 433 ps after the operands' 400 ps input delay, 283 ps
after the result's 550 ps output delay and 333 ps and 383 ps for the
load-return bus. The table below gives what of it is closed and open.

| item | state | commit |
|---|---|---|
| locked limits copied, `core_clk` at 0.833 ns in the SDCs of both levels | done | this commit |
| trial at 0.833 ns through global placement, failing endpoints by class | open | |
| plan of release 3.0 in the specification, and its review | open | |
| RTL changes for timing, with bench, equivalence, mutants and coverage | open | |
| timing closed at 0.833 ns at both levels and flat | open | |
| the top's hold cells by class, port hold credit per class | open | |
| power, energy per permute, IR drop, bump shifts, spares and ECO at 1.2 GHz | open | |
| sign-off, hand-off and release 3.0 | open | |

## Targets

The table gives each target of the requirements against the result of
release 2.0's release run at 1.0 GHz, or of the run named, with its commit
(the record "Runs"). None of its timing figures is of the 0.833 ns grade.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 64 bytes a cycle | 64 | release-2.0, 8baec35 |
| latency, registered ports included | at most 7 cycles | 5 | release-2.0, 8baec35 |
| load-return bus | exactly 1 cycle | 1 | release-2.0, 8baec35 |
| ring byte while not valid | 0x00 at every node | checked at every ring edge at `ring_out` (bench), at every node (probe, four-state); every run fails without the change | release-2.0, 8baec35; bench-ring-bad-1, bc3c365 |
| setup, both modes, SS with OCV | slack >= 0 (release keeps 15 ps) | slice +29.3 ps, top +40.7 ps (func); shift +205.3 ps and +140.9 ps | release-2.0, 8baec35 |
| hold, SS and FF | slack >= 0 | slice +9.1 ps, top +8.9 ps (FF) | release-2.0, 8baec35 |
| flat timing across the levels | slack >= 0 | setup +40.6 ps (SS), hold +9.0 ps (FF), both modes | release-2.0, 8baec35 |
| every port with the stand-alone hand-off SDCs | setup and hold met, both modes, SS, TT and FF | met; least setup +37.6 ps (`iss_opcode`, SS), least hold +12.1 ps (`iss_table_b[487]`, FF) | release-2.0, 8baec35 |
| clock insertion of the two levels, timed flat | within 10 ps at SS, TT and FF | -1.4, -3.9 and -5.8 ps (core_clk) | release-2.0, 8baec35 |
| slice hold budgets from the assembled block | each class 10 ps over its budget at SS and FF, both modes | +15.2 ps at least (`scan_in[4]`, FF), one derivation round | release-2.0, 8baec35 |
| SLVT share | at most 32% of cells | slice 0.8%, top 1.0% | release-2.0, 8baec35 |
| leakage at SS (100 C), block | at most 1% of workload power (release goal) | 549.2 uW, 0.64% of 86.1 mW | release-2.0, 8baec35 |
| spare cells | 1% to 3% of placed cells, each kind in reach | slice 2.89%, top 2.47% (ties in); reach 14.4 um (limit 15) and 30.6 um (limit 32), held after the ring change and a byte-wide port change | release-2.0, 8baec35 |
| static IR drop at 1.25 x power-virus power | at most 3% a rail | whole block VDD 0.949%, VSS 1.093% at the worst cell; summed 1.229% and 1.167% | release-2.0, 8baec35 |
| drop at clock buffers and gates | at most 2% a rail | whole block VDD 0.944%, VSS 1.093% | release-2.0, 8baec35 |
| slice utilization at start | 52% | 52.0% | slice-radix, b22a4dd |
| channels between slices | at most 10 um | 6.048 um | top-place, 71e70af |
| outline | about 6:1 | 501.984 x 100.170 um, 5.0:1; deviation, see below | release-2.0, 8baec35 |
| die area, frozen outline | slice at most 3,170 um2, top 50,500 um2 | 3,153.9 um2, 50,283.7 um2 | release-2.0, 8baec35 |
| scan chains | 33, equal within one flop | 33 of 677 to 678 flops, flushed in simulation; every scan port within 7.6 um of its chain end, no repeater | release-2.0, 8baec35 |
| size | about 20,000 cells a slice, 12,000 at the top | 10,709 a slice (R = 8), 22,398 at the top, 108,070 in all, routed, spares included | release-2.0, 8baec35 |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing clean at both levels | release-2.0, 8baec35 |

The outline deviates from the planned 6:1. The spine along the south edge
must carry the 1,024 table trunks on the horizontal layers and is 140 rows
(37.8 um) high whatever the slice, while the slices came out 56.16 um
square at 52% starting utilization instead of the planned 64 um, and the
channels between them stay under the 10 um limit. Eight slices in one row
with those channels give 501.984 um by 100.170 um, 5.0 to 1. The
Kafue-PERM specification, section 10.3, derives each dimension, and the
locked goals on the die area hold the outline as frozen at the RTL freeze.

## Open items

Nothing is open in signoff/pending. The weaknesses known are listed
below, each with its record.

* The design's bench checks the ring byte at `ring_out` only. The nodes
  inside are checked by a probe in the extra benches and by the
  four-state bench, which a release does not count (the record "Ring
  byte ECO of release 1.3", section 2).
* Three mutants survive the design's own bench: top 11 (slice 0's
  override synchronizer stage) and slice 103, which the clock-gate probe
  catches, and slice 107, which no test can show. The bench is locked, so
  no run can be added to it (the records "Bench and mutants" and "New
  base layers of release 2.0", section 2).
* The whole-block drop is solved by the layout tool's grid solver, whose
  network holds about a third of the sign-off's resistors and puts single
  top cells 0.17% below to 0.22% above the sign-off's drop. OpenROAD's
  solver gave drops of 75% to 81% on the flattened block and was not used
  (the record "IR drop of the whole block"). The drop is static, every
  copy takes slice 0's power and the bumps are ideal sources.
* The top's routed timing moved by tens of ps between builds that
  changed little, until its hold cells were barred from the design repair
  and its large guard leaves took a strong buffer (the record "New base
  layers of release 2.0", section 3). The worst path keeps +40.7 ps.
* The stand-alone hand-off SDCs give up up to 32.2 ps of clock
  reconvergence credit on a port path (SS), which the top's hold repair
  asks of the port paths in advance, and every port keeps at least
  +12.1 ps of hold with them (Kafue-PERM integration notes, section 4).
* The stitch stage moves a chain's last flop next to its `scan_out` port
  where placement left it more than 5 um away (one flop in this release),
  which is a workaround of the pin plan (the record "Scan ports at their
  chains", section 3).
* The slice's cell count moves between builds with its hold cells, and
  the slice's spare share, 2.89%, is 0.11 points under the 3% limit (the
  record "Spare plan of release 2.0").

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
SDCs on the routed top alone. In a clean checkout it took 31 minutes on
15 cores (run release-2.0). `make handoff` collects the hand-off in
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
table of release 2.0), `make leakage` each level's leakage at SS, TT and
FF, and `make spare-classes` the spare cells' leakage against speed.
`make eco ECO=NAME` applies the edit list `eco/NAME.edits` on the routed
level in metal alone, and `make eco-timing`, `eco-gds`, `eco-signoff` and
`eco-bad-input` time, stream, sign off and test it (the document "Edit
lists of metal-only ECOs", in eco/). `make trial-ring-edits` and `make
trial-ring-eco` make the ring byte change of release 1.3 again with the
byte clusters as a trial that is not released. `make scan-port-report`
gives every scan port's distance to its chain end, and `make
check-block-ir` the drop of the whole block. The bad inputs of the
project's checks run with `make check-bad-inputs`, `make
scan-bad-inputs`, `make check-spare-reach-bad-input` and `make
block-ir-bad-inputs`.
