======================================================================
Power grid of release 3.1
======================================================================

1 Drop of release 3.0 at the window's power
===========================================

Run ir-window-3.0 solved the release 3.0 layouts again at 1.25 times the
power of the power-virus window (145.712 mW for the block, run virus-3.0,
the record "Power of the power-virus window"), with the project's own
solver for the top and for the slice and the whole-block solve. The
whole block passes, but the summed check and seven of the ten array
positions fail at slice clock buffers.

===================================  ========  ========  =======
check (worst clock cell)             VDD       VSS       limit
===================================  ========  ========  =======
whole block, nominal array           1.635%    1.610%    2.0%
summed, nominal array                2.343%    2.144%    2.0%
summed, worst of ten positions       3.007%    2.872%    2.0%
===================================  ========  ========  =======

Solved again at the 24 positions of release 3.1 (run ir-window-3.0, make
ir-bump-shift with every quarter pitch and the eighths around the worst),
15 positions are over the clock-cell limit, and the worst stays 3.007%.

.. code-block:: text

   rail cells       position        summed     mV     top   slice  limit  cell (x, y um)
   VDD  clock cells x+0.25_y-0.25   3.007%  21.05  2.286%  0.721%   2.0%  g_slice[0].u_slice/clkbuf_leaf_2__02451_ (10.2, 46.2)
   VSS  clock cells x-0.25_y-0.25   2.872%  20.11  2.201%  0.672%   2.0%  g_slice[7].u_slice/clkbuf_leaf_2__02451_ (445.6, 45.9)

Three quarters of the worst sum is the top's drop at the feed of slice 0
(VDD) or slice 7 (VSS), the slices farthest from a bump of their net when
the array is shifted. That part runs across the M8 and M9 mesh from the
nearest bump, about 55 um away. The slice's own part is at a leaf clock
buffer of the P1 band along its south edge (y below 14 um), where the
drop map of the slice shows the whole band at 0.4% to 0.7% and the rest
of the slice under 0.3%. That band lies outside the second M5 pair of
release 3.0, which covered only the middle 40% of the width.

2 Trials
========

Each trial was solved on the release 3.0 layouts (run grid-trial-3.1). The
top's straps were widened in place by ``checks/grid_trial.py``, which keeps
the old vias and so understates the gain. A slice grid was built by the
slice flow's grid stage alone from release 3.0's floorplan and set into
the routed slice by ``checks/strap_trial.py``; set in unchanged, release
3.0's own grid stage gave the routed slice's drop exactly (0.58% and 0.54%
at the window's power).

======================================  =============  ============  ==============
trial                                   slice's own    worst sum     worst sum
                                        VDD, VSS       VDD           VSS
======================================  =============  ============  ==============
release 3.0                             0.58%, 0.54%   3.007%        2.872%
top M8 2.0 um, M9 3.0 um (8 um pitch)   as above       2.405%        2.278%
slice second M6 pair over the P1 band   0.58%, 0.54%   not solved    not solved
slice second M5 pair in every column    0.35%, 0.37%   not solved    not solved
both slice pairs and the wider top      0.35%, 0.37%   2.118%        2.070%
======================================  =============  ============  ==============

The M6 pair over the P1 band changed nothing, because the slice's drop is
in the M1 and M2 rails and the via stacks up to the nearest M5 pair, not
along M5. The second M5 pair in every column halves that distance. The
wider top straps alone left two positions over 2%, and M8 carries the
current along the block, so its pitch went from 8 to 6 um at its 2.0 um
maximum width, which keeps the 1.0 um wide-metal spacing. M7 is at the
largest width of its width table (0.544 um) already.

3 Grid of release 3.1
=====================

The top's M8 straps are 2.0 um wide on a 6 um pitch and its M9 straps
3.0 um on 8 um, and the slice has a second M5 pair in every column. The
bump feed points on the M9 straps came out the same as before, so the
sign-off configuration's points stand. Run grid-1 rebuilt both levels of
release 3.0's settings with this grid alone (commit f66ff3b), and
measured them with the flow's TT parasitics for the window's power
(146.797 mW for the block).

===================================  ========  ========  =======
check (worst clock cell)             VDD       VSS       limit
===================================  ========  ========  =======
whole block, nominal array           1.119%    1.186%    2.0%
summed, nominal array                1.328%    1.209%    2.0%
summed, worst of ten positions       1.694%    1.645%    2.0%
===================================  ========  ========  =======

.. code-block:: text

   rail cells       position        summed     mV     top   slice  limit  cell (x, y um)
   VDD  clock cells x+0.25_y-0.25   1.694%  11.86  1.304%  0.390%   2.0%  g_slice[0].u_slice/clkbuf_1_1__f__02451_ (47.1, 44.0)
   VSS  clock cells x-0.25_y-0.25   1.645%  11.51  1.260%  0.385%   2.0%  g_slice[7].u_slice/clkbuf_1_1__f__02451_ (482.6, 44.3)

The rebuilt grid gains far more than the trials, since its wider straps
carry more vias. The second M5 pair took 5.6% of the slice's M5 routing
resources at global route (93,605 against 99,134), M5 use stayed at
48.3%, and the slice routed with one track of overflow at global route
and no marker after detailed routing, as before. On grid-1 the flow's
routed timing gave the top +1.0 ps at SS on ``lr_in[224]``, through a
larger hold cell at the top before the slice's own hold delay on that
input, which the hold-cell work of release 3.1 took up (the record "Hold
cells of the 1.2 GHz grade").

4 Release 2.0 at its window's power
===================================

Run ir-window-2.0 solved the layouts of release 2.0, rebuilt from commit
8baec35, at 1.25 times its own window's power (119.503 mW for the block,
run virus-2.0), with the bump positions of this release. The nominal
array passes, with 1.818% at a slice clock buffer summed and 1.320% as a
whole block, but 9 of the 24 positions are over the 2% clock-cell limit.

.. code-block:: text

   position        shift x  shift y  bumps    power  VDD cell  VDD clk VSS cell  VSS clk
   x+0.25_y-0.25    12.500  -12.500  10+10 120.00mW    2.371%   2.358%   1.481%   1.481%
   x-0.25_y-0.25   -12.500  -12.500  10+10 120.00mW    1.726%   1.712%   2.257%   2.257%
   y-0.25            0.000  -12.500  10+10 120.00mW    2.162%   2.149%   1.926%   1.926%

Release 2.0 is the 1.0 GHz grade and is not rebuilt here. A 1.0 GHz build
with the grid of release 3.1 was not made.

5 Clock tracking after the grid and hold changes
================================================

Run signoff-3.1-1, the first whole sign-off with this grid and the hold
and extraction changes of release 3.1, passed everything but the clock
tracking check: the slices' registers were 13.6 ps before the top's at SS
and 10.1 ps at TT. The top's aim had put no delay in front of the slice
clock pins, since its estimate on placed wires gave -5.4 ps at SS and
-1.6 ps at FF. Four top builds from the tree on, in a clone of that
commit, followed (runs aim-3.1-1 to aim-3.1-4); tracking is timed flat
with the sign-off's extraction of each top.

==========  ==========================================  ==============  ==============  ==========  ==========
run         change                                      core_clk SS     ring_clk SS     top setup   top hold
                                                        TT, FF                          SS (flow)   FF (flow)
==========  ==========================================  ==============  ==============  ==========  ==========
aim-3.1-1   aim offset taken from signoff-3.1-1,        +13.2, +8.7,    +8.0            not read    not read
            BUFx2 step at the pin                       +6.1
aim-3.1-2   as 1 with a BUFx12f step                    +1.8, +2.0,     +4.4            +6.6        +9.3
                                                        +2.1
aim-3.1-3   BUFx2 step beside the leaf                  +2.9, +0.8,     +12.5           +9.7        +9.4
                                                        -0.4
aim-3.1-4   as 2, and no boundary hold aim on           +1.8, +2.0,     +4.7            +25.0       +10.2
            ``lr_in``                                   +2.0
==========  ==========================================  ==============  ==============  ==========  ==========

A BUFx2 step adds 26 ps at SS at a slice pin and overshot. A BUFx12f
drives the pin's wire faster and adds about 13 ps. With the slices later,
the top's repair gave 427 ``lr_in`` bits an HB2 cell for the 20 ps of
boundary hold aim, and those paths then kept +38 ps of hold at FF and
+6.6 ps of setup at SS. The aim exists to put the boundary's hold delay on
the top's short local paths, which have setup to spare, and ``lr_in`` has
none, so its minimum delay in the layout stages takes the aim back. Run
signoff-3.1-2, a whole sign-off of that commit (f61d3c9 and the checks and
records after it, 8541e2d), gave +0.3, +1.0 and +1.3 ps on ``core_clk``
and +22.6 ps of setup at the top.

6 Release layouts
=================

On the layouts of run release-3.1 at 1.25 times the window's power
(140.430 mW for the block, run release-3.1), every check passes.

===================================  ========  ========  =======
check (worst clock cell)             VDD       VSS       limit
===================================  ========  ========  =======
whole block, nominal array           1.141%    0.999%    2.0%
summed, nominal array                1.266%    1.166%    2.0%
summed, worst of 24 positions        1.614%    1.582%    2.0%
===================================  ========  ========  =======

Each level keeps its share of section 12 at the window's power at every
position, which the summed check of each position judges: at the nominal
array the top's worst drop is 0.884% on VDD against 1.2%, and the slice's
worst at a clock cell 0.306% on VSS, against 0.4%.

7 Left out
==========

The solves are static and hold the bumps as ideal sources on their feed
points. The trials' slice solves put a grid into a routed slice without
checking it against the signal wires. Timing, DRC and LVS of the new grid
are judged on the release layouts by the sign-off, not in this record.
