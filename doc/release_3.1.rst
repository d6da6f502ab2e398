=================================
Kafue-PERM release 3.1
=================================

1 Release
=========

Release 3.1 of Kafue-PERM is commit 051f4cf, the 1.2 GHz speed grade:
``core_clk`` has a period of 0.833 ns at both levels, with the function,
the RTL, the cycles at every port and the outline of release 3.0. Release
2.0 stays the 1.0 GHz grade. ``make signoff`` in a clean checkout of the
release commit, with a copy of the lock beside it, rebuilt both levels
from the sources, signed off the slice and then the top, and ran every one
of the project's own checks, the power of the power-virus window and the
drop at 1.25 times that power among them (run release-3.1). ``signoff run
--release`` was run on both levels in the same checkout, and ``make
handoff`` collected the hand-off there, with the IR maps at 1.25 times
the window's power.

2 What changed
==============

The changes from release 3.0 are listed below. Their plan is in the
Kafue-PERM specification, section 20, the review of the grid and the load
in the Kafue-PERM design review, section 7, and the runs that decided them
in the records "Power of the power-virus window", "Power grid of release
3.1", "Hold cells of the 1.2 GHz grade" and "Extraction correlation of
release 3.0".

* ``make virus-power`` measures the power of the power-virus load over
  the permute window of the testbench's workload run, where a permute
  issues every cycle with every lane unmasked and the load-return bus
  changes every cycle, at TT with the sign-off's parasitics. The
  whole-block check, the summed check, the bump positions and the
  hand-off's IR maps solve at 1.25 times that power, which is 1.61 times
  the run's average that the sign-off reports. The summed check also fails
  where a level's own drop is over its share, and the bump positions cover
  every quarter of a pitch and the eighths around the worst, 24 in all.
* Power grid: the top's M8 straps are 2.0 um wide on a 6 um pitch and its
  M9 straps 3.0 um on 8 um, and the slice has a second M5 pair in every
  column (specification, section 20.2).
* Hold cells: the slice's budgets that stood under their rule were raised
  to it, the slice's hold repair may size the ``bc_table`` port buffers
  into delay cells, no register takes a faster twin in repair, hold
  repair adds RVT cells only, and the top's P4 registers take their RVT
  twin at the scan swap (section 20.3).
* Leakage: the top's threshold stage and routed timing read the sign-off's
  extraction, so 25 ps stay on every path, and the slice's recovery takes
  its LVT port buffers but those on ``lr_in`` (section 20.4).
* Clock tracking: the top's clock aim was calibrated again and steps by a
  BUFx12f, and the load-return inputs are left out of the boundary hold
  aim of the top's repair (section 20.5).
* ``make release-table`` gives the window's power, the drop at 1.25 times
  it and an earlier release's window figures.

3 What was signed off
=====================

The verdicts of the release run are given below
(runs/excerpts/release_3.1.txt).

==============================================  ==========================================
run                                             verdict
==============================================  ==========================================
sign-off of ``perm_slice``                      SIGNOFF PASS, 28 checks passed
sign-off of ``kafue_perm``                      SIGNOFF PASS, 30 checks passed
``signoff run --release``, ``perm_slice``       SIGNOFF PASS, 28 checks passed
``signoff run --release``, ``kafue_perm``       SIGNOFF PASS, 30 checks passed
``make signoff``                                18 passed, 0 failed, in 50 minutes
``make handoff``                                34 files, every hand-off SDC checked
==============================================  ==========================================

A first release run from commit 8541e2d stopped at the clock slew check,
which read per-corner parasitics of the top that the flow no longer
writes, and commit 051f4cf, which fixes that check alone, was run again
(runs/make_signoff.rst, run release-3.1). The four layouts equal those of
run signoff-3.1-2 bit for bit.

4 Figures
=========

The main figures of release 3.1 are given below beside those of release
3.0 (runs release-3.0, virus-3.0, ir-window-3.0 and release-3.1). The
drop is at 1.25 times the power of the power-virus window. The whole table
is the generated release table of release 3.1 (runs/release_3_1_table.rst).

============================================  ==========================  ==========================
figure                                        release 3.0                 release 3.1
============================================  ==========================  ==========================
setup at SS, slice / top / flat               +28.7 / +25.9 / +26.4 ps    +28.2 / +22.6 / +22.7 ps
hold at FF, slice / top / flat                +4.8 / +7.8 / +7.8 ps       +7.3 / +10.2 / +9.8 ps
clock tracking, ``core_clk``, SS / TT / FF    -3.8 / -4.7 / -5.4 ps       +0.3 / +1.0 / +1.3 ps
least hold budget margin                      +14.6 ps (``bc_valid``)     +10.2 ps (``core_rst_n``)
SLVT share, slice / top                       1.1% / 2.3%                 1.4% / 2.1%
sign-off's workload power at TT               88.97 mW                    85.89 mW
power of the window at TT                     145.71 mW                   140.43 mW
energy of one permute, window                 121.4 pJ                    117.0 pJ
leakage at SS, of workload / window power     0.979% / 0.598%             0.721% / 0.441%
hold cells, slice / top                       1,513 / 4,999               495 / 4,383
hold-cell power at TT, block                  3.003 mW                    1.648 mW
summed drop, VDD / VSS                        2.343% / 2.144%             1.266% / 1.166%
whole-block drop, VDD / VSS                   1.635% / 1.610%             1.141% / 0.999%
worst array position, VDD / VSS               3.007% / 2.872%             1.614% / 1.582%
============================================  ==========================  ==========================

Release 3.0 was released against 1.25 times the whole run's average power,
at which its whole block gave 1.027% and 0.982% and its sum 1.362% and
1.211%. At its window's power its summed drop is over the 2% clock-cell
limit, and so is release 2.0's at 9 of 24 array positions (run
ir-window-2.0). Release 2.0's window draws 119.50 mW, 119.5 pJ a permute
(run virus-2.0).

5 Open
======

Nothing is open in signoff/pending. The known weaknesses are listed in the
README. The grades before this release keep their figures as measured, and
no 1.0 GHz build with this grid was made.

The workload run of this release drove random load-return data, so a bit
of ``lr_in`` changed at about half the edges of the window (288 of 576
bits an edge, run virus-old-3.2), where the requirements ask the bus to
toggle every cycle. The window's power, the drop figures and the IR maps
above are those of that lighter load. The top's shift constraints bound
the global override into each slice at 700 ps, the share of the 1.0 ns
grade, where the functional ones give 533 ps. Release 3.2 corrects both
on the same layouts, at 144.41 mW in the window, with every drop limit
met (Kafue-PERM release 3.2).
