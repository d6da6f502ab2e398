=================================
Kafue-PERM release 1.2
=================================

1 Release
=========

Release 1.2 of Kafue-PERM is commit 3821528. The RTL and the testbench
are those of releases 1.0 (commit 51cb90f) and 1.1 (commit 7982127), with
the RTL frozen at commit 4f96e6d. The release is the base that later
metal-only changes build on. It carries spare cells in the base layers of
both levels, applies the slice's hold budgets as the assembled block
derives them, and recovers leakage at the hot corner. ``make signoff`` in
a clean checkout of the release commit built both levels from the sources
and ran the sign-off command on the slice and then on the top, and the
project's own checks after them (run release-1.2). ``make handoff`` in the
same checkout collected the hand-off views described in the Kafue-PERM
integration notes, now with a list of the spare cells of each level.
Commit 3821528 builds the same layouts as commit 4364ac5, on which the
working runs of section 4 were made, and differs from it only in two CI
checks of the placed slice and the ECO stage's GDS rule.

2 What changed
==============

The changes from release 1.1 are listed below.

* Each slice holds 16 fixed clusters of 20 RVT spare cells and the top 28,
  placed before global placement with every input tied low (Kafue-PERM
  specification, section 14). Every cluster has eight AND functions, so
  that one cluster can gate a ring node's output byte by its valid.
  ``make check-spare-reach`` measures the reach from every register to
  each kind of spare, the AND functions at each ring node, the tie-offs
  and the share of placed cells.
* A metal-only ECO stage (``make eco``) rewires named spares on the routed
  database of either level, routes only the touched nets again, refills,
  and fails if any cell of the base layers changed. It was tried once on
  the routed top (the record "Metal-only ECO trial on the spare layout"). The trial is not part of the
  release layout.
* The slice's hold budgets are written as derived, positive ones
  included, in the slice's SDCs and its sign-off configuration. Release
  1.1 held them at 0 ps on the false premise that the locked limits
  required it (design review F4). The derive step now takes the lower of
  SS and FF, as the specification states.
* A stage after the top's ECO moves the SLVT data cells of the routed top
  to LVT or RVT where the setup slack allows, without moving a cell or a
  wire. The block's leakage at SS fell from 1.87% to 0.77% of its workload
  power, and the top's SLVT share from 22.1% to 1.4% (Kafue-PERM
  specification, section 11.1).
* The top's scan-order ECO stage follows buffers back to the last ring
  flop before slice 0, and its slew repair works on the chain's nets
  alone.
* ``make leakage`` and ``make spare-classes`` report leakage at SS, TT
  and FF and the spare cells' leakage against speed in each class.

3 What was signed off
=====================

The verdicts of the release run are given below
(runs/excerpts/release_1.2.txt).

==============================================  ==========================================
run                                             verdict
==============================================  ==========================================
sign-off of ``perm_slice``                      SIGNOFF PASS, 28 checks passed
sign-off of ``kafue_perm``                      SIGNOFF PASS, 30 checks passed
``signoff run --release``, ``perm_slice``       SIGNOFF PASS, 28 checks passed
``signoff run --release``, ``kafue_perm``       SIGNOFF PASS, 30 checks passed
scan shift through all 33 chains                pass
four-state reset simulation                     pass
SLVT share                                      pass, slice 0.6%, top 1.4%
clock slew                                      pass
flat timing across the levels                   pass, both modes, SS and FF
partition hold budgets                          pass, every class at SS and FF in both modes
clock tracking between the levels               pass, +4.6, -0.4 and -3.9 ps at SS, TT and FF
summed IR drop at 1.25 x power-virus power      pass, VDD 1.144%, VSS 1.111%
slice views against the slice's routed timing   pass, within 0.9 ps at every pin
spare reach, tie-offs and share                 pass, slice 13.6 um, top 30.8 um
==============================================  ==========================================

Both layouts came out the same, bit for bit, as those of runs
slice-signoff-5 and top-signoff-5. The summed drop was also solved with
the bump array shifted by a quarter and by half a pitch in x and in y,
where every position met both limits, at 1.581% at worst (run
ir-hot-spots-4, the record "Hold budgets, spare cells and leakage of release 1.2", section 5). The metal-only ECO
trial on the release's routed top passed the eight checks that a change
in metal alone can break, with no cell added or moved and 7 nets routed
again (run eco-trial-1).

4 What the release costs and recovers
=====================================

The table below gives release 1.1 beside release 1.2, both from their
release runs' sign-off reports, the flat checks of their sign-off exports
and their leakage reports. It was generated by ``make release-table``.

.. include:: ../runs/release_1_2_table.rst

5 Open items and weaknesses
===========================

Nothing is open in signoff/pending. The weaknesses below are listed in
the record "Hold budgets, spare cells and leakage of release 1.2", section 7.

* Six classes of slice hold budgets keep less than their 10 ps margin on
  the release layout, ``lr_in`` the least with +1.9 ps at SS. Every class
  holds.
* Flat setup at SS is +16.6 ps after threshold recovery, 1.6 ps above the
  15 ps that the release keeps.
* The positive budgets removed 163 inserted hold cells a slice, and the
  broadcast port buffers became delay cells instead.
* The top's spares reach every register within 30.8 um, the slice's
  within 13.6 um.
* With the stand-alone SDC of SS, which gives up the clock reconvergence
  credit, ``scan_out[23]`` misses setup in ``func`` by 12.0 ps. The
  project's SDC gives it +29.2 ps, and in ``shift`` it keeps +4,845 ps
  (Kafue-PERM integration notes, section 4).
