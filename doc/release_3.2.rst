=================================
Kafue-PERM release 3.2
=================================

1 Release
=========

Release 3.2 of Kafue-PERM is commit ae9781a, the 1.2 GHz speed grade:
``core_clk`` has a period of 0.833 ns at both levels, with the function,
the RTL, the cycles at every port, the outline and the layouts of release
3.1. Release 2.0 stays the 1.0 GHz grade. ``make signoff`` in a clean
checkout of the release commit, with a copy of the lock beside it, rebuilt
both levels from the sources, signed off the slice and then the top, and
ran every one of the project's own checks, the power of the power-virus
window and the drop at 1.25 times that power among them (run
release-3.2). ``signoff run --release`` was run on both levels in the same
checkout, and ``make handoff`` collected the hand-off there, with the IR
maps at 1.25 times the window's power.

2 What changed
==============

The changes from release 3.1 are listed below. Their plan is in the
Kafue-PERM specification, section 21, and the runs that decided them in
the record "Load-return bus of the power virus".

* The bench's workload run drives the inverse of the load-return bus at
  every core edge, so that every ``lr_in`` bit toggles every cycle, as the
  power virus of the requirements asks. The other runs keep random
  load-return data. Release 3.1's workload changed about half the bits an
  edge.
* The window of ``make virus-power`` fails where any ``lr_in`` bit keeps
  its value from one edge of the window to the next. On release 3.1's
  workload it fails at all 1,020 edges (run virus-old-3.2), and ``make
  virus-bad-inputs`` has two more faults of the bus, 11 in all.
* The window's power, every drop check and the hand-off's IR maps follow
  the heavier load. Every limit is met on the grid and the layouts of
  release 3.1, which are kept bit for bit.
* The top's shift constraints bound the global override into each slice
  at 533 ps, the top's share of the 833 ps core cycle, as its functional
  constraints, the flat shift check and the integration notes do. They
  kept the 700 ps of the 1.0 ns grade, and the shift hand-off SDCs passed
  it on. The other 1.0 ns figures of the specification and the interface
  (clock table, frequency, bandwidth, reset times, scan port budgets and
  the slice split) were mended.

3 What was signed off
=====================

The verdicts of the release run are given below (the release's excerpt in
the excerpts folder).

==============================================  ==========================================
run                                             verdict
==============================================  ==========================================
sign-off of ``perm_slice``                      SIGNOFF PASS, 28 checks passed
sign-off of ``kafue_perm``                      SIGNOFF PASS, 30 checks passed
``signoff run --release``, ``perm_slice``       SIGNOFF PASS, 28 checks passed
``signoff run --release``, ``kafue_perm``       SIGNOFF PASS, 30 checks passed
``make signoff``                                18 passed, 0 failed, in 59 minutes
``make handoff``                                34 files, every hand-off SDC checked
==============================================  ==========================================

The four layouts equal those of release 3.1 bit for bit (slice DEF sha256
9eb4ec41c1625418, top 57c2e965caabe0db, GDS be5cf4728ac43f3a and
c50bae1e83c9d609).

4 Figures
=========

The main figures of release 3.2 are given below beside those of release
3.1 (runs release-3.1 and release-3.2). The drop is at 1.25 times the
power of the power-virus window. No generated release table was made for
this release, since release 3.1's build was not at hand on the machine of
the release run; the figures of release 3.1 are those of its own release
table.

============================================  ==========================  ==========================
figure                                        release 3.1                 release 3.2
============================================  ==========================  ==========================
setup at SS, slice / top / flat               +28.2 / +22.6 / +22.7 ps    the same
setup at SS in shift, top                     +193.3 ps                   +26.3 ps (override, 533 ps)
hold at FF, slice / top / flat                +7.3 / +10.2 / +9.8 ps      the same
least hold budget margin                      +10.2 ps (``core_rst_n``)   the same
``lr_in`` bits changed an edge, window        288.0 of 576                576 of 576
sign-off's workload power at TT               85.89 mW                    89.52 mW
power of the window at TT                     140.43 mW                   144.41 mW
energy of one permute, window                 117.0 pJ                    120.3 pJ
leakage at SS, of workload / window power     0.721% / 0.441%             0.692% / 0.429%
summed drop, VDD / VSS                        1.266% / 1.166%             1.297% / 1.191%
whole-block drop, VDD / VSS                   1.141% / 0.999%             1.148% / 1.017%
worst array position, VDD / VSS               1.614% / 1.582%             1.656% / 1.621%
============================================  ==========================  ==========================

5 Open
======

Nothing is open in signoff/pending. The known weaknesses are listed in the
README. Release 3.1 keeps its figures as measured, at the lighter load.
