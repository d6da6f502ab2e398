.. ==============================================================================
.. release_2_0.rst
.. New base layers of release 2.0
.. ==============================================================================

======================================================================
New base layers of release 2.0
======================================================================

Release 2.0 builds new base layers at both levels on the frozen outline,
with the ring byte change of release 1.3 in the RTL, the scan ports at
their chains, the slice's hold budgets derived again, a new spare plan
and an IR solve of the whole block (Kafue-PERM specification, section
18). This record gives the review of the plan, the RTL and bench change,
the top's timing closure on the new layouts, the budget round, and the
sign-off and hand-off of the release. The scan ports, the spares and the
IR solve have records of their own: "Scan ports at their chains",
"Spare plan of release 2.0" and "IR drop of the whole block". The working
runs were made on the commits named in the record "Runs".

1 Review of the plan
====================

The plan was written into the specification, section 18, before the
layout work, and a reviewer who had no part in it worked cases through
it for about ten minutes (run review-2.0). It reported five faults, rows
H1 to H5 of the Kafue-PERM design review, each checked against the
layout files of release 1.3 and fixed in the plan: budget rounds with no
reachable end (high), chain 32's flops under the slices (medium), short
port paths that miss hold with the stand-alone SDC of FF (medium), a
byte-wide change at the port registers that would break the spare reach
(medium), and the byte cluster's count (low). It found nothing to show
against the IR plan.

2 Ring change in the RTL
========================

``rtl/`` and ``tb/`` were brought to the lock, which is release 1.2's
files with the two patches of release 1.3 applied and the ring probe
added. The patches apply in reverse to the committed files, so the files
are release 1.3's patched copy. Both sign-off configurations now carry
the ring probe in their extra benches, and CI runs the design's bench,
with its ring checks, on ``rtl/`` itself (``ci-function``). The steps that
patched a copy are gone from CI and from the make files.

``make bench-ring-bad-input`` takes the RTL patch out of a copy of
``rtl/`` and runs every bench run and the four-state bench there (run
bench-ring-bad-1). All twelve runs and the four-state bench fail on the
byte check, as the release 1.3 bench did on the released RTL
(runs/excerpts/bench_ring_bad_input.txt).

::

    FAIL  +test=ring_reset
    ERROR: ...: ring byte not zero while not valid: ring_out after ring edge 5, valid 0, byte xx
    FOUR STATE FAIL 0 unknowns, 27 failures

Mutants and coverage on the new RTL (runs ci-function-2.0 and
slice-function-2.0, ``--only lock,design,bench,coverage,mutants``) are
given below. Each draw put one mutant in the new gate, the valid
register's next state (top 27, slice 9), and the design's bench killed
both.

=======================  ============================  ============================
figure                   ``kafue_perm``                ``perm_slice``
=======================  ============================  ============================
line and branch cover    100.0% and 100.0%             100.0% and 100.0%
mutants, all draw        30 of 30 killed, 29 by the    30 of 30 killed by the
                         design's bench alone          design's bench
mutants, control draw    20 of 20 by the design's      18 of 20 by the design's
                         bench                         bench
survivors of the bench   11 (slice 0's override        103 (caught by the clock
                         synchronizer stage, caught    gate probe), 107 (no test
                         by the clock gate probe)      can show it)
=======================  ============================  ============================

These are the survivors of release 1.2 and 1.3. The bench is locked, so
no run can be added to it, and each survivor stays listed with its cause
(the record "Bench and mutants").

3 Timing of the top on the new layouts
======================================

The first builds of both levels with the new RTL and the scan ports at
their chains showed that the top's worst setup path moves by tens of ps
between builds that change little. Three causes were found and fixed.
Each row below is the routed top's worst ``func`` setup at SS, timed by
the flow's own sessions.

==========  =======  =====================================================  ==========
run         commit   change                                                 setup
==========  =======  =====================================================  ==========
top-base-1  87482b7  new RTL, hold repair asks every port for the hand-off  +11.2 ps
                     SDC's reconvergence credit
top-base-2  7367c3c  issue ports left out of that credit                    -31.5 ps
top-base-3  15242d1  hold cells barred from the design and setup repair     +26.4 ps
merge-1     34858ac  scan ports at their chains                             -37.7 ps
merge-2     a98af37  strong guard leaves, spares of release 2.0             +29.4 ps
budgets-r1  7a4ac49  slice hold budgets of release 2.0                      +31.4 ps
==========  =======  =====================================================  ==========

The port credit (specification, section 18.1) first went on every port.
On the opcode it cost the far branches 20 ps, and the operand bits carry
port hold cells of their own, so the issue ports were left out. The
opcode's path then fell to -31.5 ps for another cause. The tree stage
freed the hold cells before its design repair, and the slew repair strung
HB1xp67 delay cells as repeaters on long nets: 129 of them on that
layout (15 in release 1.3), 800 ps on the global override's path to the
lane-group clock gates at the tree stage. With the hold cells free only
for hold repair, the worst path came back to +26.4 ps.

With the scan ports moved, the opcode's path to group 5's old-destination
registers fell to -37.7 ps through one buffer:

::

    25   21.4  166.0   97.9 1279.6 ^ guard_leaf88710/Y (BUFx2_ASAP7_75t_R)
     1    0.7   21.7   40.8 1320.4 ^ _09426_/Y (AO32x1_ASAP7_75t_SL)
                             -37.7   slack (VIOLATED)

The hold repair of the route stage splits every trunk net that also
feeds gates, after that stage's setup repair, and its BUFx2 drove 25
old-destination selects with no later stage to size it. A guard leaf of
more than four gates now takes a BUFx6f, and the worst path is +29.4 ps.

4 Slice hold budgets
====================

Timed on the layouts of run merge-2 with release 1.2's budgets (run
budgets-r0), ``core_rst_n`` missed its budget by 0.4 ps at FF, and four
classes kept less than 10 ps (``scan_out[3:0]`` +1.1 ps at SS,
``lr_out`` +8.3, ``bc_index`` +8.5 and ``scan_out[3:0]`` +3.2 at FF). The
budgets were derived there with the margin of 20 ps (run derive-r1),
written into both slice SDCs and the slice configuration by ``make
partition-budgets-apply``, and both levels were rebuilt (run budgets-r1,
commit 7a4ac49). Every class then kept at least 15.6 ps (``scan_in[4]`` at
FF), so one round was needed. The largest move of a figure between the
derivation and the rebuilt layout was 4.4 ps (``scan_in[4]``), inside the
10 ps that the margin leaves. The figures are in the specification,
section 9.

The check now fails a class that keeps less than 10 ps over its budget.
Run on the release 1.3 layout it fails eight classes, ``lr_in`` with
1.9 ps the least (runs/excerpts/budgets_margin_on_1.3.txt).

5 Hand-off constraints
======================

``make check-handoff-sdc`` now fails any port that misses setup or hold
with a stand-alone hand-off SDC. On the hand-off work of release 1.3 it
fails four scan outputs at SS, ``scan_out[23]`` by 12.0 ps
(runs/excerpts/handoff_check_on_1.3.txt).

The first release run (run release-2.0a, commit a49e07a) passed ``make
signoff`` with every step, and was stopped during its ``--release`` runs
when its hand-off SDCs were read: every ``-min`` delay but the issue
ports' was 35 ps under the budget (``lr_in`` at 314.2 ps against an early
arrival of 349.2 ps at SS). The port hold credit was a global setting of
the top flow, so every session that sourced the settings, the hand-off
SDC's among them, read the func SDC with the credit, and not the repair
sessions alone. The setting was renamed and the three repair sessions
passed it on by name (commit 325fa64). An incremental build gave the same
layouts, but the second release run (run release-2.0b, on a clean
checkout of 325fa64) placed the top differently: the top's sign-off
setup came out +74.0 ps, so its record check failed against +40.7 ps, and
``core_rst_n`` kept only 6.8 ps over its budget at FF. Placement reads the
port hold bounds too, and it had read them with the credit. Every layout
stage of the top now passes the credit to the SDC, and no session that
reports timing or writes the hand-off SDCs does (commit 8baec35). A clean
build of that commit gave the layouts of the first release run bit for
bit (slice DEF sha256 5a77daece0b30c0b, top f58b4a1e986edde2), and the
hand-off SDCs carry the budgets. All six mode and corner pairs pass on
them (run handoff-sdc-r2).

======  ======================================  ======================================
corner  worst port setup, hand-off SDC          worst port hold, hand-off SDC
======  ======================================  ======================================
SS      +37.6 ps (``iss_opcode``)               +58.6 ps (``iss_table_b[451]``)
TT      +182.9 ps (``res_data[8]``)             +31.4 ps (``iss_table_b[87]``)
FF      +250.2 ps (``res_data[8]``)             +12.1 ps (``iss_table_b[487]``)
======  ======================================  ======================================

The credit that the plain figures give up is at most 32.2 ps at SS,
26.0 ps at TT and 22.6 ps at FF, against 52.5, 30.7 and 33.9 ps in
release 1.2.

6 Spares
========

The spares were planned again (the record "Spare plan of release 2.0")
and two parts were added after that record's run. The byte cluster takes
the NOR2 that the plan's count held (19 cells and two ties), and the spare
reach check computes a byte-wide change at the port registers by the rule
that keeps every kind in every cluster, beside release 1.3's change at
the ring node. On the release layouts both levels pass (run release-2.0).

==========================================  ===================  ===================
figure                                      slice                top
==========================================  ===================  ===================
spare share of placed cells, ties in        2.89%                2.47%
reach, largest over the kinds (limit)       14.4 um (15 um)      30.6 um (32 um)
ring node, eight AND functions (limit)      0.51 um (10 um)      0.56 um (15 um)
ring change of release 1.3, reach after     no kind moves        no kind moves
worst port byte change, cells taken         12, four clusters    11, three clusters
worst port byte change, reach after         +0.76 um at most     +0.65 um at most
==========================================  ===================  ===================

``make check-spare-reach-bad-input`` fails all eight of its bad inputs,
the two new ones among them: clusters left with one AND2 and one NAND2
each ("only 0 AND functions can be taken by the rule") and a port pattern
that matches no register. On the layouts of commit 7a4ac49, which the
release builds again, ``make trial-ring-edits`` and ``make
trial-ring-eco`` made the ring change with the byte clusters' eight AND2
at each level: no cell added, removed, resized or moved, 20 nets rerouted
in the slice (one untouched net among them) and 19 at the top, no router
marker, and the spare reach check with the trial's spares counted as used
passes. ``make eco-bad-input`` refuses every bad edit on the new base and
fails the shifted filler.

7 IR drop
=========

The whole-block solve (the record "IR drop of the whole block") was run
on the release 1.3 layouts first (run block-ir-1), where it gives 0.871%
on VDD and 0.850% on VSS at the worst slice cell against the summed
1.144% and 1.111%, since the top's one node a copy overstates the feed.
The straps between the top's vias add 0.12% to 0.14% at the worst cells.
On the release layouts (run release-2.0) both checks pass.

==========================  ===================  ===================
drop at 1.25 x P            VDD                  VSS
==========================  ===================  ===================
whole block, every cell     0.949% (slice)       1.093% (top)
whole block, clock cells    0.944% (slice)       1.093% (top)
summed, every cell          1.229% (slice)       1.167% (slice)
==========================  ===================  ===================

The solve is static, takes every copy at slice 0's power, holds the bumps
as ideal sources, and runs in the layout tool's solver, whose network
holds about a third of the sign-off's resistors. OpenROAD's solver gave
drops of 75% to 81% on the flattened block, and its cause was not found.

8 Release run
=============

Run release-2.0 (the record "Whole sign-off from a clean checkout")
built both levels from the sources in a clean checkout of commit 8baec35
and ended in ``signoff: 14 passed, 0 failed`` in 26 minutes, with SIGNOFF
PASS at both levels (28 and 30 checks) and every own check passing.
``signoff run --release`` gave SIGNOFF PASS at both levels, and ``make
handoff`` wrote 34 files. ``make release-table`` gives release 1.3 beside
release 2.0 (the generated release table of release 2.0), and its main
rows are below.

=========================================  ===================  ===================
figure                                     release 1.3          release 2.0
=========================================  ===================  ===================
placed cells, slice and top                11,991 and 22,142    10,709 and 22,398
hold cells, slice and top                  1,269 and 3,786      298 and 4,983
setup at SS, slice, top, flat              +51.1, +30.6, +16.6  +29.3, +40.7, +40.6
hold at FF, slice, top, flat               +7.3, +7.2, +7.1     +9.1, +8.9, +9.0
workload power, block                      83.897 mW            86.129 mW
leakage at SS, share of workload power     0.77%                0.64%
whole-block drop, VDD and VSS              0.871%, 1.131%       0.949%, 1.093%
summed drop, VDD and VSS                   1.144%, 1.111%       1.229%, 1.167%
SLVT share, slice and top                  0.6%, 1.4%           0.8%, 1.0%
=========================================  ===================  ===================

Slack figures are in ps. The slice's setup fell by 21.8 ps and stays
above the release's 15 ps, and its hold cells fell from 1,269 to 298
with its budgets of release 2.0. The slice's worst setup path was not
traced. The top's own workload power rose by 2.0 mW and its hold cells by
1,197, 113 of them on the scan port paths (the record "Scan ports at
their chains", section 7), the rest not counted by class.

9 Not run
=========

The bump positions of the run record "IR hot spots and bump array
positions" were not solved again on release 2.0, whose grid and bumps are
release 1.2's. The full ``make ir-bad-inputs`` list, which needs a
finished bump shift run, was not run; ``make block-ir-bad-inputs`` was
(the record "IR drop of the whole block"). The slice's worst setup path
of release 2.0 was not traced. No functional or gate-level simulation was
run beyond the sign-off's own and the project's scan shift and four-state
checks.
