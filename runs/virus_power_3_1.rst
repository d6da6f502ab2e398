======================================================================
Power of the power-virus window
======================================================================

1 Cause
=======

The sign-off's ``power_mw`` is the average over the testbench's whole
workload run. In the slice's sign-off of release 3.0 the activity log gives
1,461.585 ns of simulation, 1,752 ``core_clk`` edges at 0.834 ns, 145
``ring_clk`` edges and 1,025 permutes, so permutes fill 58.5% of the core
cycles. The reset at the start is counted in ring cycles and the closing
ring settle runs at the 10 ns ring clock, so neither shortens with the core
clock. The project's drop checks took 1.25 times that average as the power
of the power virus, and the energy of one permute was the average over the
frequency. At 1.0 GHz the 1,025 permutes filled 70.1% of a run of about the
same length, which is why the workload power rose only 3.3% from release
2.0 to 3.0 while the clock rose 20%, and the energy of one permute seemed
to fall from 86.13 pJ to 74.11 pJ.

2 Measure
=========

``make virus-power`` simulates the workload run on both levels' final
netlists and dumps every signal (about 2.5 GB), finds the window in the
dump at the block's ports, and computes each level's power at TT with the
sign-off parasitics and the SDC's loads over the window and over the whole
run, with the timer reading the dump (one session for the top's own cells
and one for each slice copy in the slice's layout). It takes about 13
minutes with five sessions at a time and 9.5 minutes with nine.

The window is the longest run of ``core_clk`` rising edges at which
``iss_valid`` is 1, ``iss_mask`` is all ones and ``res_valid`` is 1. On
both releases it runs over 1,020 core cycles, every one an issue cycle.

.. code-block:: text

   virus window: window_begin 175557
   virus window: window_end 1026237
   virus window: window_core_edges 1020
   virus window: window_issue_cycles 1020
   virus window: window_period_ps 834.0
   virus window: run_end 1461585
   virus window: run_core_edges 1753
   virus window: run_issue_cycles 1025
   virus window: PASS

The clock edges of the dump stand 834 ps apart, since the testbench rounds
the 0.833 ns half period to the picosecond, and the check takes the SDC's
period within 2 ps, two half periods of rounding.

3 Release 3.0 and release 2.0
=============================

Run virus-3.0 measured the layouts of release 3.0 (commit 61ce93a, the
release run's clean build), and run virus-2.0 those of release 2.0 rebuilt
from commit 8baec35 with its own limits and its own constraints, bench and
sign-off parasitics. Powers are in mW at TT.

=====================  ======================  ======================
figure                 release 2.0 (virus-2.0)  release 3.0 (virus-3.0)
=====================  ======================  ======================
clock                  1.000 ns                 0.833 ns
window                 177.5 to 1,197.5 ns      175.6 to 1,026.2 ns
core cycles in the run 1,463                    1,753
issue cycles, run      1,025 (70.1%)            1,025 (58.5%)
top cells, window      36.044                   40.337
top cells, run         26.592                   25.192
one slice, window      10.432 (mean)            13.172 (mean)
one slice, run         7.570 (mean)             8.093 (mean)
block, window          119.503                  145.712
block, run             87.152                   89.935
window over run        1.371                    1.620
energy of one permute  119.5 pJ                 121.4 pJ
=====================  ======================  ======================

The eight copies of a slice lie within 0.1% of each other. The energy of
one permute rises 1.6% from release 2.0 to 3.0, with 13,503 more cells and
the hold cells of the 1.2 GHz grade, where the run's average had shown a
fall of 14%.

4 Against the sign-off's figure
===============================

The whole-run figures, computed the same way as the window's, come within
a few percent of the sign-off's ``power_mw``.

===========================  ==========  ==========  ==========
figure                       sign-off    this check  difference
===========================  ==========  ==========  ==========
slice, release 3.0           7.971 mW    8.093 mW    +1.53%
block, release 3.0           88.970 mW   89.935 mW   +1.08%
slice, release 2.0           7.443 mW    7.570 mW    +1.70%
block, release 2.0           86.129 mW   87.152 mW   +1.19%
===========================  ==========  ==========  ==========

Most of the difference is in the sequential cells (4.31 mW against the
sign-off's 4.19 mW in slice 0's whole run), and its cause was probed in
the dump of run virus-3.0
(``checks/vcd_glitches.py``). The dump holds no second change of a signal
within one time step, so no zero-time glitch is counted, and 0.25% of a
slice's changes go to an unknown value in reset. The simulator is
four-state and the cell models give each flop a clock-to-output of 20 ps,
so a gate fed by registers and by the ports can switch twice in a cycle
where the sign-off's delay-free two-state run sees one change. The two
parts were not separated further. The check fails above 5%.

5 Bad inputs
============

``make virus-bad-inputs`` cuts the ports out of the kept dump of run
virus-3.0 and spoils them and the finished power files one fault at a
time. Each fails with its fault named.

.. code-block:: text

   failed as expected   one idle cycle in the window         virus window: FAIL: the window holds 510 issue cycles, fewer than 1000
   failed as expected   dump ends inside the window          virus window: FAIL: the dump ends at 1026236 before the window's end at 1026237
   failed as expected   SDC period of another grade          virus window: FAIL: core_clk runs at 834.0 ps in the window, and the SDC gives 1000.0 ps (
   failed as expected   unreadable line in the dump          virus window: FAIL: line '?? not a value change' cannot be read
   failed as expected   unreadable power of one instance     virus power: FAIL: .../unreadable_power_of_one_instance/slice_3/wi
   failed as expected   activity for too few pins            virus power: FAIL: g_slice[3].u_slice: the dump gives 58415 of 98415 pins in the window, f
   failed as expected   unreadable pin counts                virus power: FAIL: .../unreadable_pin_counts/slice_3/window.annota
   failed as expected   no Total line                        virus power: FAIL: .../no_Total_line/slice_3/run.power.txt has no
   virus bad inputs: 8 of 8 bad inputs failed their check

6 What follows
==============

From release 3.1 the whole-block check, the summed check, the bump
positions and the hand-off's IR maps take their instance powers from the
window and scale them by 1.25, and each report names the power and the run
that gave it. The sign-off's ``power`` and ``ir`` checks and their figures
stay as the command gives them. The drop at the new power and the grid
change that it called for are in the record "Power grid of release 3.1".
The power of a glitch between clock edges is in neither figure, since both
runs have no cell delays but the flops' 20 ps.
