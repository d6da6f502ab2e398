======================================================================
IR hot spots and bump array positions
======================================================================

The static drop of the power-virus run was traced to its place and cause
on the routed layouts of both levels, and solved again with the bump
array shifted against the block. Two runs did this. Run ``ir-hot-spots``
read the top of run top-signoff (DEF sha256 2c2f7566dadc) and the slice
of run slice-signoff-2 (8.519 mW in the workload), and its drop runs
started in the sources of commit 92b988d. Run ``ir-hot-spots-2`` read
the signed-off top of run top-signoff-3 (DEF sha256 9a91c9a97849) and
the slice of run slice-signoff-3 (the same slice layout, 7.826 mW on the
changed testbench), with sources of commit ddab909. Where a figure is
given once, it is from ``ir-hot-spots-2``.

The limits are the specification's: 3% of a rail at every cell and 2%
at every clock buffer and clock gate, both levels summed, at 1.25 times
the power-virus power. Drops are in percent of the 0.7 V supply at which
sign-off solves the grid.

1 Power density
===============

Each slice instance was given the unit of the registers whose D cone it
lies in, traced through the slice's routed netlist. The index decode is
the part of the first select's cone that only the index registers feed.
A region is the set of 2.7 um bins in which the cells of its units hold
at least half of the cell area. Powers are the per-instance powers of the
power-virus run that sign-off wrote, the slice's from its own run. The
densities are given below in mW per 1,000 um2.

=============================================  ==========  ==============  ================
area                                           um2         ir-hot-spots    ir-hot-spots-2
=============================================  ==========  ==============  ================
slice core, every cell                         3,033.8     2.81            2.58
decode and first-select region                 1,071.6     2.03            1.86
P1 register region                             780.0       5.06            4.64
hot band, where both extra strap sets cross    606.8       2.40            2.20
spine, the top's cells in its rows             18,934.2    1.63            1.49
densest 5.4 um window of the slice             29.2        7.28            6.68
densest 5.4 um window of the spine             29.2        5.18            4.88
=============================================  ==========  ==============  ================

The decode and first-select region is not where the slice's current is
densest. It is 0.72 times the slice average and 1.24 times the spine.
The densest current is in the band along the slice's south edge, below
about y = 14 um, where the table bits enter. The P1 registers
(2.24 mW), their input and hold buffers (0.60 mW) and about half of the
clock tree's 0.93 mW lie there, 46% of the slice's power in a quarter of
its area, and the densest window is at (27.5, 3.2) um in the slice. The
decode and first-select cells spread from y = 11.7 to 47.7 um, and 31.5%
of their power lies where the grid script's extra M5 straps
(x = 17.1 to 39.1 um, full height) cross its extra M6 straps
(y = 14.3 to 41.9 um, full width). The south band has neither.

The clock cells follow the registers. Of the slice's 111 clock buffers
and gates, 48 stand in the P1 register region, where their own drop is
largest. The own drops at the run's power are given below, against the
slice's 0.4% share for clock cells.

================================  =====  =========  =========
region                            cells  VDD        VSS
================================  =====  =========  =========
decode and first-select region    38     0.089%     0.118%
P1 register region                48     0.256%     0.249%
elsewhere                         25     0.105%     0.101%
================================  =====  =========  =========

2 Worst drop and its cause
==========================

With the bumps where the Kafue-PERM integration notes, section 6, place
them, the worst summed drops are those below, at 1.25 times the power.
The values of run ``ir-hot-spots`` are in parentheses.

====  ===========  ================  ========  ========  ==============================================
rail  cells        summed            top       slice     cell (unit)
====  ===========  ================  ========  ========  ==============================================
VDD   every cell   1.256% (1.368%)   0.932%    0.324%    ``g_slice[0]/table_p1[758]`` (P1 registers)
VDD   clock cells  1.252% (1.364%)   0.932%    0.320%    ``g_slice[0]/clkbuf_leaf_22__02451_`` (tree)
VSS   every cell   1.208% (1.314%)   0.881%    0.327%    ``g_slice[7]/table_p1[10]`` (P1 registers)
VSS   clock cells  1.192% (1.299%)   0.881%    0.311%    ``g_slice[7]/clkbuf_leaf_18__02451_`` (tree)
====  ===========  ================  ========  ========  ==============================================

Three quarters of each sum is the top's drop at the slice's feed, and
its cause is the distance from the nearest bump of that net. The array
has one bump row at y = 25.1 um, in the spine, and one at y = 75.1 um,
over the slices. The checkerboard puts a VSS bump over slice 0 and a
VDD bump over slice 7, so slice 0 has no VDD bump over it and is fed
from (26.0, 25.1) um, 43.0 um from its centre, and slice 7 likewise has
no VSS bump. The slice's own part lies at the P1 registers and leaf
clock buffers of the south band (at (47.5, 5.1) um in the slice), 2.1 um
from the nearest VDD M5 strap. The straps there are at the stock 5.4 um
pitch on both layers, so the cause is current density rather than a
strap gap.

At the top level alone the worst cells are clock buffers.
``clkbuf_3_0__f_core_clk`` has 0.954% on VSS, in the spine's top row at
(107.5, 37.3) um, 33.8 um from the nearest VSS bump and 4.2 um above the
spine's last VSS M6 strap. ``clkbuf_leaf_4_core_clk`` has 0.916% on VDD,
in the spine's bottom row at (73.3, 0.8) um, 53.2 um from the nearest
VDD bump.

3 Bump array positions
======================

The bump array was shifted by a quarter and by half of the 50 um pitch
in x and in y, by half a pitch in both, and by a quarter in both towards
the south, where run ``ir-hot-spots`` found the drop growing. A shift by
minus half a pitch is the shift by plus half with the nets swapped, so
it was not run. ``checks/bump_shift.py`` generated the positions from
the bump pitch, pad size and feed step of the top's settings and from
the outline and M9 straps of the layout, by the rule of the top's grid
script. Each bump feeds the M9 straps of its net under its 25 um pad,
every 2.5 um, the checkerboard moves with the array, and a pad that only
overlaps the block's edge feeds the straps under the overlap. The
nominal position gives exactly the 600 feed points of the sign-off
configuration.

Each position was solved by the sign-off command's own drop analysis
(``signoff run CONFIG --only ir``), one at a time, on a generated
configuration that differs from the top's in its feed points and layout
path alone. The worst summed drops of run ``ir-hot-spots-2`` are given
below. The last two columns are the top's own drop at the run's power,
which the top's sign-off holds to its 1.2% share.

==============  =======  =======  ========  ========  ========  ========  ========  ========
position        x (um)   y (um)   VDD cell  VDD clk   VSS cell  VSS clk   top VDD   top VSS
==============  =======  =======  ========  ========  ========  ========  ========  ========
nominal         0        0        1.256%    1.252%    1.208%    1.192%    0.746%    0.764%
x+0.25          +12.5    0        1.287%    1.284%    1.139%    1.123%    0.771%    0.696%
x+0.50          +25.0    0        1.146%    1.143%    1.140%    1.124%    0.658%    0.716%
x-0.25          -12.5    0        1.157%    1.154%    1.275%    1.259%    0.673%    0.759%
y+0.25          0        +12.5    1.119%    1.116%    1.242%    1.226%    0.847%    0.851%
y+0.50          0        +25.0    1.137%    1.133%    1.176%    1.160%    0.650%    0.685%
y-0.25          0        -12.5    1.607%    1.604%    1.457%    1.441%    1.027%    0.904%
x+0.50_y+0.50   +25.0    +25.0    1.123%    1.120%    1.068%    1.051%    0.640%    0.659%
x+0.25_y-0.25   +12.5    -12.5    1.716%    1.712%    1.286%    1.270%    1.114%    0.767%
x-0.25_y-0.25   -12.5    -12.5    1.377%    1.373%    1.599%    1.583%    0.843%    1.018%
limit                             3.0%      2.0%      3.0%      2.0%      1.2%      1.2%
==============  =======  =======  ========  ========  ========  ========  ========  ========

Every position passes on both rails. The worst VDD position is
x+0.25_y-0.25, with 1.716% at ``g_slice[0].u_slice/table_p1[758]`` and
1.712% at the clock buffer ``g_slice[0].u_slice/clkbuf_leaf_22__02451_``,
0.288% under the 2% limit. The worst VSS position is x-0.25_y-0.25, with
1.599% and 1.583% at slice 7. The top's own drop stays within its share
at every position, at 1.114% on VDD at most. The slice's own part
(0.32% to 0.33%) does not move with the bumps, so the spread comes from
the top's part alone, 0.93% to 1.39% at the worst slice feed.

Run ``ir-hot-spots`` solved twelve positions on the earlier layout and
power, four of them further south (y shifts of -0.125 and -0.375 of a
pitch, and a quarter in both). Its worst position was x+0.25_y-0.25,
with 1.869% at a VDD cell and 1.865% at the clock buffer
``g_slice[0].u_slice/clkbuf_leaf_22__02451_``, 0.135% under the 2%
limit, and there the top's own VDD drop was 1.213%, over its 1.2% share.
Its worst VSS position was x-0.25_y-0.25 with 1.741% and 1.726%. The
y shifts of -0.125 and -0.375 gave less than -0.25 (1.564% and 1.198%
at VDD clock cells). At x+0.25_y-0.25 the rows stand at y = 12.6 and
62.6 um, a VSS bump is over slice 0, and the nearest VDD bumps are
(38.5, 12.6) and (88.5, 62.6) um, about 55 um from its centre. The
slice's own part does not move with the bumps.

In both runs the nominal position checks the generated configuration
against the top's own sign-off. In run ``ir-hot-spots-2`` it gave the
sign-off drop exactly (0.74557% on VDD, 0.76357% on VSS, 91.00 mW). In
run ``ir-hot-spots`` it was within 0.7%, because the constraints of
commit 92b988d differ from those that run top-signoff read (99.40 mW
against 99.10 mW).

4 Grid
======

No position misses a summed limit, so no grid change is needed for the
limits. The margin at the clock cells is the smallest one, and it is set
by the top's part, so a trial of run ``ir-hot-spots`` widened the M8
straps to their 2.0 um maximum width and the M9 straps to 3.0 um, which
keeps the 1.0 um wide-metal spacing between the two nets on the 8 um
pitch (``make ir-grid-trial``). M8 and M9 carry no signal, so the
routing use that limits the straps of the lower layers does not arise
there. The trial widened the stripes of the top-signoff layout and kept
its vias, so it understates the gain of a grid built at these widths.
Its results are given below, summed at 1.25 times the power, with the
top's own drop at the run's power.

==============  ===========  ================  ================  ================  ================
position        widths       VDD cell, clock   VSS cell, clock   top VDD           top VSS
==============  ===========  ================  ================  ================  ================
nominal         1.6, 1.6 um  1.368%, 1.365%    1.315%, 1.299%    0.813%            0.858%
nominal         2.0, 3.0 um  1.151%, 1.147%    1.131%, 1.115%    0.639%            0.752%
x+0.25_y-0.25   1.6, 1.6 um  1.869%, 1.865%    1.401%, 1.386%    1.213%            0.837%
x+0.25_y-0.25   2.0, 3.0 um  1.424%, 1.420%    1.238%, 1.222%    0.857%            0.707%
x-0.25_y-0.25   1.6, 1.6 um  1.504%, 1.500%    1.741%, 1.726%    0.921%            1.109%
x-0.25_y-0.25   2.0, 3.0 um  1.239%, 1.236%    1.491%, 1.476%    0.710%            0.909%
==============  ===========  ================  ================  ================  ================

The change that this supports, if the margin is wanted, is in the top's
grid settings: ``grid_m8`` from 1.600 to 2.000 um and ``grid_m9`` from
1.600 to 3.000 um wide, on the same 8 um pitch. The feed points of the
sign-off configuration must then be written again from the new M9
straps. The grid script was not changed, and design rules and timing of
such a grid were not checked. No signal wire moves, but the M7 wires
under wider M8 straps gain some capacitance, so timing must be checked
again after the change.

Over the slice, the routed slice uses 3.9% of the M6 tracks and 63.1% of
the M5 tracks in the P1 register region, against 9.6% and 65.0% in the
hot band. If the slice's own part ever needs margin, an extra M6 pair
belongs over the south band, where M6 has room, rather than another M5
pair. The slice's own part is a quarter of the worst sum, so this was
not tried.

5 Maps
======

``make ir-maps`` writes the hand-off maps of the nominal position into
``build/ir-work/maps`` (``IR_MAPS``). ``ir_summed.tsv`` gives the summed
drop of both levels at every cell that draws current (119,092 cells a
rail in run ``ir-hot-spots-2``), in mV and percent. ``ir_summed_VDD.png``
and ``ir_summed_VSS.png`` show the sum, and ``ir_top_RAIL.png`` and
``ir_slice_RAIL.png`` each level. The table's header and each picture's
title name the run and the bump position, and the header gives the sums
of both layouts. ``IR_MAPS_POSITION`` selects a position of
``ir-bump-shift``, and ``IR_RUN`` names the run.

6 Bad inputs
============

``make ir-bad-inputs`` runs each check on a faulty input and passes only
if every case fails in its check. In run ``ir-hot-spots-2`` it ended with "11 of 11 bad inputs
failed their check". The cases and the line that each printed are given
below.

=========================================  ==========================================================================
case                                       printed
=========================================  ==========================================================================
hot spots, slice power list line 1001      ``slice_power.tsv line 1001: cannot read [... '0.0', 'n/a']``
hot spots, slice DEF missing               ``missing.def is missing``
bump shift, settings without bump_pitch    ``settings.tcl sets no bump_pitch``
bump shift, DEF cut in its special nets    ``kafue_perm.def: no complete special nets section``
judge, one position's summary missing      ``x-0.25_y-0.25/summary.json is missing``
judge, one position 0.01% over             ``x-0.25_y-0.25: clock cells on VDD at 2.010% over 2.0%``
judge, slice copies drawn at 0 W           ``the solver drew 31.30 mW against 91.00 mW in the sign-off run``
grid trial, a layer with no stripes        ``no M10 stripe of the supply nets to widen``
maps, top voltage line 5001                ``VDD.voltage.csv line 5001: cannot read [... '0.69x']``
maps, slice drop missing                   ``missing/VDD.voltage.csv is missing``
summed drop, top voltage line 5001         ``VDD.voltage.csv line 5001: cannot read [... '0.69x']``
=========================================  ==========================================================================

The power case was first seen on a real run. The first set of positions
of run ``ir-hot-spots`` started in a copy of the sources without the
slice's sign-off report, and sign-off then drew the eight slice copies
at 0 W without a note. The judge failed that set on the nominal drop
(0.619% against 0.812%) and on the power (31.30 mW against 99.10 mW),
and the report now goes into the copy.

7 Targets and run times
=======================

The targets are in ``checks/ir.mk``. The times below were measured in
run ``ir-hot-spots-2``, beside other runs on the machine.

===========================  ===========================================================  ============
target                       writes                                                       time
===========================  ===========================================================  ============
``ir-hot-spots``             densities, units, worst drop and cause, track use, maps      16 s
``ir-bump-shift``            a drop run and a sum for each of ten positions, the verdict  72 min
``ir-bump-shift-judge``      the verdict alone, on finished positions                     under 1 s
``ir-grid-trial``            the trial layout and three positions, as ``ir-bump-shift``   26 min
``ir-maps``                  hand-off table and maps, in ``IR_MAPS``                      19 s
``ir-bad-inputs``            eleven faulty inputs, after ``ir-bump-shift``                21 s
``check-summed-ir``          unchanged                                                    17 s
===========================  ===========================================================  ============

The grid trial's time is from run ``ir-hot-spots``.

8 Not checked
=============

The top's solver draws each slice copy at one node at its centre, so the
top's part is one value for each copy. How the top's drop varies across
a slice as the bumps move over it, and the drop along the slice's M6 pin
straps between the top's vias, are in neither level's result. The sums
take every copy at the slice run's power. The grid trial changed strap
widths only, with the old vias and no design rule check, and it was run
on the layout of run top-signoff only.
