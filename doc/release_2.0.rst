=================================
Kafue-PERM release 2.0
=================================

1 Release
=========

Release 2.0 of Kafue-PERM is commit 8baec35. It builds new base layers at
both levels on the outline frozen at the RTL freeze. The ring byte change
of release 1.3 is in the RTL, so every ring node holds its byte at 0x00
while its valid bit is 0 (Kafue-PERM interface, section 6.5) without a
spare cell. ``make signoff`` in a clean checkout of the release commit
rebuilt both levels from the sources, signed off the slice and then the
top, and ran every one of the project's own checks (run release-2.0).
``signoff run --release`` was run on both levels in the same checkout, and
``make handoff`` collected the hand-off there.

2 What changed
==============

The changes from release 1.3 are listed below. The plan of each is in the
Kafue-PERM specification, section 18, and its review in the Kafue-PERM
design review, section 5.

* ``rtl/`` and ``tb/`` hold the ring byte change and the ring probe, as the
  lock requires. Both sign-off configurations run the probe in their extra
  benches, and CI runs the bench with its ring checks on ``rtl/`` itself.
* Each ``scan_in[k]`` (k < 32) stands on the north edge above the slice
  pin that it drives, which moves to the slice's north edge, and each
  ``scan_out[k]`` on the south edge under its chain's top segment.
  ``scan_in[32]`` and ``scan_out[32]`` stay on the west edge. Every scan
  port is within 7.612 um of its chain's first or last element, with no
  repeater, where release 1.3 had ports up to 520.7 um away through up to
  14 repeaters.
* The top's hold repair asks every port path but the issue ports for the
  reconvergence credit that the stand-alone hand-off SDCs give up, and
  keeps its hold cells out of the design and setup repair.
* The slice's hold budgets were derived again on the new layouts with a
  margin of 20 ps, and every class keeps at least 10 ps over its budget.
* Each level has a byte cluster of spares on its ring node, and the
  slice's grid clusters lie on its port registers. The spare check also
  makes the ring change of release 1.3 and a byte-wide change at the port
  registers on the base and judges the reach that is left.
* ``make check-block-ir`` solves the static drop of the whole block at
  once, the slice copies' grids in the top's, and the hand-off's IR maps
  come from it.
* Releases 1.0 to 1.3 are rebuilt from their own commits, and their
  copy-and-patch targets are gone from the main line.

3 What was signed off
=====================

The verdicts of the release run are given below
(runs/excerpts/release_2.0.txt).

==============================================  ==========================================
run                                             verdict
==============================================  ==========================================
sign-off of ``perm_slice``                      SIGNOFF PASS, 28 checks passed
sign-off of ``kafue_perm``                      SIGNOFF PASS, 30 checks passed
``signoff run --release``, ``perm_slice``       SIGNOFF PASS, 28 checks passed
``signoff run --release``, ``kafue_perm``       SIGNOFF PASS, 30 checks passed
``make signoff``                                14 passed, 0 failed, in 26 minutes
``make handoff``                                34 files, every hand-off SDC checked
==============================================  ==========================================

4 Figures
=========

The main figures of release 2.0 are given below beside those of release
1.3 (runs release-1.3 and release-2.0). The whole table is the generated
release table of release 2.0.

==============================================  ========================  ========================
figure                                          release 1.3               release 2.0
==============================================  ========================  ========================
setup at SS, slice / top / flat                 +51.1 / +30.6 / +16.6     +29.3 / +40.7 / +40.6
hold at FF, slice / top / flat                  +7.3 / +7.2 / +7.1        +9.1 / +8.9 / +9.0
least port slack, stand-alone SDCs              -12.0 (``scan_out[23]``)  +12.1 (hold, FF)
least slice hold budget margin                  +1.9 (``lr_in``)          +15.2 (``scan_in[4]``)
whole-block drop, VDD / VSS                     0.871% / 1.131%           0.949% / 1.093%
spare reach after the ring change, slice / top  24.0 / 43.3 um            14.4 / 30.6 um
leakage at SS, share of workload power          0.77%                     0.64%
placed cells, block                             118,070                   108,070
==============================================  ========================  ========================

Slack figures are in ps. The top's worst path and the flat worst path
are both the functional path from ``iss_opcode`` to the old-destination
registers of lane group 0.

5 Open items
============

signoff/pending is empty, and every target of the requirements is met.
The known weaknesses are listed in the README: the design's bench sees
the ring byte at ``ring_out`` only, three mutants survive it, the
whole-block drop rests on the layout tool's coarser grid solver, and the
slice's spare share lies 0.11 points under its 3% limit.

6 Note of release 3.1
=====================

The drop figures above were solved at 1.25 times the average power of the
testbench's whole workload run. Release 3.1 measures the power of the
power-virus window itself (Kafue-PERM specification, section 20.1). On
this release's layouts, rebuilt from commit 8baec35, the window draws
119.50 mW at TT, 119.5 pJ a permute (run virus-2.0). At 1.25 times that
power the summed check gives 1.818% at a slice clock buffer at the
nominal array, and 9 of 24 array positions are over the 2% clock-cell
limit, the worst 2.358% on VDD (run ir-window-2.0). The figures above
stay as they were measured. No 1.0 GHz build with the grid of release 3.1
was made.
