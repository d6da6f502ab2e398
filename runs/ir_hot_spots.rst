======================================================================
IR hot spots and bump array positions
======================================================================

Run ``ir-hot-spots`` measures where the static drop of the power-virus
run comes from on the routed layouts of both levels, and how it moves
when the bump array stands elsewhere on the block. It read the top's
sign-off folder, whose layout (DEF sha256 2c2f7566dadc) and drop are
those of run top-signoff, and the slice's, which is run
slice-signoff-2. The limits are the specification's: 3% of a rail at
every cell and 2% at every clock buffer and clock gate, both levels
summed, at 1.25 times the power-virus power. Drops are in percent of the
0.7 V supply at which sign-off solves the grid.

Every figure below was made by this run. The top's layout is being
rebuilt, so the figures are first figures, and the targets of section 7
are to be run again on the final layout.

1 Power density
===============

Each slice instance was given the unit of the registers whose D cone it
lies in, traced through the slice's routed netlist. The index decode is
the part of the first select's cone that only the index registers feed.
A region is the set of 2.7 um bins in which the cells of its units hold
at least half of the cell area. Powers are the per-instance powers of the
power-virus run that sign-off wrote, the slice's from its own run
(8.519 mW) and the top's from the top's run. The densities are given
below in mW per 1,000 um2.

======================================  ==========  ========  =========
area                                    um2         mW        density
======================================  ==========  ========  =========
slice core, every cell                  3,033.8     8.519     2.81
decode and first-select region          1,071.6     2.172     2.03
P1 register region                      780.0       3.950     5.06
hot band of the slice's grid script     606.8       1.456     2.40
spine, the top's cells in its rows      18,934.2    30.773    1.63
densest 5.4 um window of the slice      29.2                  7.28
densest 5.4 um window of the spine      29.2                  5.18
======================================  ==========  ========  =========

The decode and first-select region is not the densest current of the
slice. It is 0.72 times the slice average and 1.25 times the spine. The
densest current is in the band along the slice's south edge, below
about y = 14 um, where the table bits enter. The P1 registers
(2.44 mW), their input and hold buffers (0.65 mW) and about half of the
clock tree's 1.01 mW lie there. The band holds 46% of the slice's power
in a quarter of its area, and the densest window (7.28) is at
(27.5, 3.2) um in the slice. The decode and first-select cells spread
from y = 11.7 to 47.7 um, and only 31.6% of their power lies inside the
hot band (x 30% to 70%, y 25% to 75% of the core) that the grid script
gives its extra straps. The density map and the routed track use are in
``build/ir-work/hot-spots`` (``slice_density.png``,
``slice_tracks.png``).

The clock cells follow the registers, as the specification feared. Of
the slice's 111 clock buffers and gates, 48 stand in the P1 register
region, and their own drop is the largest, as given below (run's power,
against the slice's 0.4% share for clock cells).

================================  =====  =========  =========
region                            cells  VDD        VSS
================================  =====  =========  =========
decode and first-select region    38     0.097%     0.127%
P1 register region                48     0.279%     0.271%
elsewhere                         25     0.106%     0.103%
================================  =====  =========  =========

2 Worst drop and its cause
==========================

With the bumps where the Kafue-PERM integration notes, section 6, place
them, the worst summed drops are those below (1.25 times the power).

====  ===========  =======  ======  ======  =========================================  =================
rail  cells        summed   top     slice   cell                                       unit
====  ===========  =======  ======  ======  =========================================  =================
VDD   every cell   1.368%   1.016%  0.352%  ``g_slice[0].u_slice/table_p1[758]``       P1 registers
VDD   clock cells  1.365%   1.016%  0.349%  ``g_slice[0].u_slice/clkbuf_leaf_22__02451_``  slice clock tree
VSS   every cell   1.315%   0.960%  0.355%  ``g_slice[7].u_slice/table_p1[10]``        P1 registers
VSS   clock cells  1.299%   0.960%  0.339%  ``g_slice[7].u_slice/clkbuf_leaf_18__02451_``  slice clock tree
====  ===========  =======  ======  ======  =========================================  =================

Three quarters of each sum is the top's drop at the slice's feed. The
cause is the distance from the nearest bump of that net. The array has
one bump row at y = 25.1 um, in the spine, and one at y = 75.1 um, over
the slices, and the checkerboard puts a VSS bump over slice 0
(26.0, 75.1) and a VDD bump over slice 7 (476.0, 75.1). Slice 0 therefore
has no VDD bump over it and draws its VDD from (26.0, 25.1), 43.0 um
from its centre, and slice 7 has no VSS bump and draws from
(476.0, 25.1). The slice's own part lies at the P1 registers and leaf
clock buffers of the south band (cell at (47.5, 5.1) um in the slice),
2.1 um from the nearest VDD M5 strap on the stock 5.4 um pitch, in a bin
of 7.6 mW per 1,000 um2. It is current density under the stock pitch,
not a strap gap.

At the top level alone the worst cells are clock buffers:
``clkbuf_3_0__f_core_clk`` on VSS at 1.066%, in the spine's top row at
(114.2, 38.3) um, 38.6 um from the nearest VSS bump and 5.3 um above the
spine's last VSS M6 strap, and ``clkbuf_0__03409_`` on VDD at 0.869%, in
the spine's bottom row at (280.1, 0.8) um, 51.9 um from the nearest VDD
bump.

3 Bump array positions
======================

The bump array was shifted by a quarter and by half of the 50 um pitch
in x and in y, and by half a pitch in both at once. The positions were
generated by ``checks/bump_shift.py`` from the bump pitch, pad size and
feed step of the top's settings and the outline and M9 straps of the
layout, by the rule of the top's grid script: each bump feeds the M9
straps of its net under its 25 um pad, every 2.5 um, and the array
keeps its checkerboard as it moves. A bump whose pad only overlaps the
block's edge feeds the straps under the overlapping part. The nominal
position gives exactly the 600 feed points of the sign-off
configuration. Each position was solved by the sign-off command's own
drop analysis (``signoff run CONFIG --only ir``), one at a time, on a
generated configuration that differs from the top's in the feed points
and the layout path only. The worst summed drops are given below.

RESULTS_TABLE

The nominal run reproduced the top's sign-off drop within RESULTS_REPRO.
It drew 99.4 mW against 99.1 mW in the sign-off run, because it started
in the committed sources of commit 92b988d, whose functional constraints
changed after the sign-off run.

4 Grid
======

Every position passes, so no change to the grid scripts is needed for
the limits. The worst clock cell is at RESULTS_CLOCK against 2%, and the
worst cell at RESULTS_CELL against 3%.

The slice's hot band does not lie over the densest current. If margin is
wanted, the extra M6 pair belongs over the south band (y 0% to 25% of
the core) rather than y 25% to 75%. M6 carries 3.9% of its tracks there
in the routed slice, so the straps cost almost nothing, while M5 there
is at 63.1% and would not take an extra pair. The slice's own part at
the worst cell is 0.35% of the 1.37%, so the gain would be a fraction of
that. The top's part, set by the bump distance, is the larger lever.
Neither change was tried.

5 Maps
======

``make ir-maps`` writes the hand-off maps of the nominal position into
``build/ir-work/maps``: ``ir_summed.tsv`` with the summed drop of both
levels at every cell that draws current (121,704 cells a rail), and
``ir_summed_VDD.png``, ``ir_summed_VSS.png``, ``ir_top_RAIL.png`` and
``ir_slice_RAIL.png``. The table's header and each picture's title name
the run and the bump position, and the table's header gives the sums of
both layouts. ``IR_MAPS_POSITION`` selects a position of
``ir-bump-shift`` instead, and ``IR_RUN`` names the run.

6 Bad inputs
============

``make ir-bad-inputs`` runs each check on a faulty input and passes only
if every case fails in its check. The cases and the line that each
printed are given below.

BAD_TABLE

The judge's power check was first seen to fail on a real run. The first
set of positions started in a copy of the sources without the slice's
sign-off report, and sign-off then drew the eight slice copies at 0 W.
It printed no note of it. The judge failed that set on the nominal drop
(0.619% against 0.812%) and on the power (31.30 mW against 99.10 mW), and
the report now goes into the copy.

7 Targets and run times
=======================

The targets are in ``checks/ir.mk``. The times below were measured on
this run, beside other runs on the machine.

==========================  ============================================================  ==========
target                      writes                                                        time
==========================  ============================================================  ==========
``ir-hot-spots``            densities, units, worst drop and cause, track use, two maps   16 s
``ir-bump-shift``           one sign-off drop run and one sum for each position, verdict  TIME_SHIFT
``ir-bump-shift-judge``     the verdict alone, on finished positions                      1 s
``ir-maps``                 hand-off table and maps, in ``IR_MAPS``                       17 s
``ir-bad-inputs``           ten faulty inputs, after ``ir-bump-shift``                    TIME_BAD
``check-summed-ir``         as before                                                     17 s
==========================  ============================================================  ==========

8 Not checked
=============

The top's solver draws each slice copy at one node, at its centre, so
the top's part is one value for each copy. How the top's drop varies
across a slice as the bumps move over it, and the drop along the slice's
M6 pin straps between the top's vias, are in neither level's result.
The sums assume every copy draws the slice run's power. The positions
were run on the layout of run top-signoff, not on the layout that is
being rebuilt. Timing after a grid change was not checked, since no
change was made.
