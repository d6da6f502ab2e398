.. ==============================================================================
.. spare_plan.rst
.. Spare plan of release 2.0
.. ==============================================================================

======================================================================
Spare plan of release 2.0
======================================================================

Release 2.0 plans the spare cells of both levels from the ring byte change
of release 1.3 (Kafue-PERM specification, section 18.3), and its spare
reach check makes that change again on every new base.

1 Cause
=======

The change of release 1.3 needed eight AND functions at one register group.
Its edit rule takes them from the cluster nearest the ring node, and that
cluster held exactly five AND2 and three NAND2, so the change emptied it of
both kinds. The registers round it then reached an AND2 or NAND2 only in the
next cluster, 23.7 um away in the slice (limit 15 um) and 43.3 um at the
top (limit 32 um). No cell can be added in metal, so the fix is in the base
layers.

The spare reach check now makes that change on any base without an ECO and
judges what is left. On the release 1.3 layouts it reproduces the figures of
that release's own ECO and fails, as it must::

    Ring change computed on this base: the 8 functions above taken (11 cells, cluster c00)
    nand2      3   13.20  23.95  +10.75  u_second_select.result_p3[0]$_DFF_P_
    and2       5   12.82  23.68  +10.85  u_second_select.result_p3[0]$_DFF_P_
      after the ring change, reach of nand2 is 23.95 um, over the limit of 15 um
    check-spare-reach: FAIL (2 faults)

2 Plan as built
===============

Each level has one byte cluster on its ring node and a grid of clusters
whose mix is listed below (``flow/common/spares.tcl``). The byte cluster
alone holds eight AND2, so a byte-wide change at the ring node leaves every
grid cluster whole.

=======  ==========  =====  =====  ===============================================
kind     cell        grid   byte   note
=======  ==========  =====  =====  ===============================================
and2     AND2x2      3      8      the byte cluster's are placed first
nand2    NAND2x1     2      2
inv      INVx2       4      4      3 in the slice's grid clusters, see below
buf      BUFx2       1      1
or2      OR2x2       1      1
ao22     AO22x1      1      1
sdfh     SDFHx1      1      1
nor2     NOR2x1      1      0
ao21     AO21x1      1      0
oa21     OA21x2      1      0
xor2     XOR2x1      1      0
tie      TIELOx1     2      2
=======  ==========  =====  =====  ===============================================

The byte cluster's centre is the centroid of ``u_ring_node.out_data[0..7]``
and ``out_valid`` as global placement leaves them. The slice's 4 by 4 grid
keeps its even columns, and its rows run from the median height of the P1
registers (7.85 um) to that of the load-return registers (50.21 um). The top
keeps its grid of two rows of twelve in the spine and four in the north
strip. Every cluster is now set after global placement on the free sites
nearest its centre and fixed, and detailed placement legalises round it.

Three details of the planned figures could not be kept.

* The listed byte mix holds 18 cells, not the 19 of the plan's count, so
  the planned mix gives 324 spares in the slice and 552 at the top, not 325
  and 553. The listed mix was built.
* Set before global placement, the byte cluster did not hold the ring node.
  A placement without spares put the node's byte registers at (8.78, 10.76)
  um, and with the clusters set there before placement they landed at
  (9.18, 12.43) um in one build and at (16.56, 12.01) um in the next, where
  the farthest of the eight AND2 lay 9.11 um from the node against the limit
  of 10 um (runs spare-plan-2 and spare-plan-3). After global placement the clusters stand
  on the registers as placed, and detailed placement moves them little.
* The slice placed 10,701, 11,344 and 11,041 cells in three builds of the
  new base, mostly as its hold repair varies (744 hold cells in run
  spare-plan-1, 634 in spare-plan-4, 1,269 in release 1.3). With the planned 324 spares the
  share was 3.03% in the first, over the limit of 3% (run spare-plan-2).
  The slice's grid clusters therefore hold three inverters
  (``spare_mix_counts`` in ``flow/slice/settings.tcl``), which gives 308
  spares and keeps the share within 3% down to 10,267 placed cells.

3 Counts, share and reach
=========================

The runs of this record are listed below. The release 1.3 layouts and runs
spare-plan-1 and spare-plan-4 were read with the spare reach check of
commit de27380, and runs spare-plan-2 and spare-plan-3 with the check as it
then stood, which did not yet compute the change.

============  ======================================  ==================================================
run           commit                                  content, folder
============  ======================================  ==================================================
spare-plan-1  691f0a8, the release 1.2 plan           both levels from the sources, build/baseline
spare-plan-2  691f0a8 and the plan set before global  the slice with 324 spares,
              placement, not committed                build/spares-work/pre-gp-324
spare-plan-3  as spare-plan-2                         the slice with 308 spares,
                                                      build/spares-work/pre-gp-308
spare-plan-4  de27380                                 both levels from a clean build folder, every
                                                      check, the trial ECO and the sign-off runs, build
============  ======================================  ==================================================

Each column below is one run of ``make check-spare-reach``. The release
1.3 column reads that release's layouts, the second the release 1.2 plan
on the new RTL (run spare-plan-1), and the last the plan as built (run
spare-plan-4). Reach is the largest over the kinds, and the ring figure is
the farthest of the eight AND functions nearest the node.

==============================  ==================  ==================  ==================
figure, slice                   release 1.3         1.2 plan, new RTL   release 2.0
==============================  ==================  ==================  ==================
clusters                        16                  16                  16 and 1 byte
spare cells, ties               320, 32             320, 32             274, 34
placed cells                    11,991              11,019              11,041
share, ties in                  2.94%               3.19% (over)        2.79%
reach                           13.63 um (OR2)      13.58 um (NOR2)     13.85 um (NOR2)
median reach, largest           6.83 um             6.59 um             6.78 um
ring node (limit 10 um)         3.33 um             4.88 um             0.59 um
change: AND2, NAND2 reach       23.68, 23.95 um     23.36, 23.62 um     12.72, 13.10 um
check                           FAIL                FAIL                PASS
==============================  ==================  ==================  ==================

==============================  ==================  ==================  ==================
figure, top                     release 1.3         1.2 plan, new RTL   release 2.0
==============================  ==================  ==================  ==================
clusters                        28                  28                  28 and 1 byte
spare cells, ties               560, 56             560, 56             494, 58
placed cells                    22,142              22,543              21,950
share, ties in                  2.78%               2.73%               2.51%
reach                           30.83 um (SDFH)     30.97 um (SDFH)     30.29 um (SDFH)
median reach, largest           15.93 um            16.04 um            15.93 um
ring node (limit 15 um)         8.15 um             16.49 um (over)     0.58 um
change: AND2, NAND2 reach       43.28, 42.96 um     42.71, 42.39 um     28.97, 29.46 um
check                           FAIL                FAIL                PASS
==============================  ==================  ==================  ==================

On the new base the eight functions nearest each node are the byte
cluster's AND2 (c16 in the slice, c28 at the top), and taking them moves
no kind's reach. The release 1.2 plan fails on the new RTL too, by its
share in the slice, by the ring node at the top, whose eighth AND function
lay 16.49 um away, and by the change at both.
``make check-spare-reach-bad-input`` adds the new base without its byte
cluster, where the computed change takes AND2, NAND2 and inverters of c00
and c04 and fails (AND2 24.43 um, NAND2 26.00 um, INVx2 24.33 um, limit
15 um). Its six cases fail as they should.

4 Trial ECO
===========

``make trial-ring-edits`` wrote ``eco/trial_ring_slice.edits`` and
``eco/trial_ring_top.edits`` from the base layouts, and ``make
trial-ring-eco`` applied them (run spare-plan-4). The base's RTL already
gates the byte, so each AND gates it again with the same valid and the
function stays as it is. Neither list is released. The figures are those of
the stage's reports and of its timing.

==============================  ======================  ======================
figure                          slice                   top
==============================  ======================  ======================
spares used                     c16 and2_0 to and2_7    c28 and2_0 to and2_7
farthest AND2, its register     4.94 um                 10.93 um
cells added, removed, resized   0, 0, 0                 0, 0, 0
cells moved                     0                       0
nets touched, rerouted          19, 19                  19, 19
untouched nets rerouted         0                       0
router markers                  0                       0
setup at SS, start to result    +3,634.3 to +3,606.5    +5,530.0 to +5,502.2
hold at FF, start to result     +25.1 to +37.6          +19.6 to +21.3
reach, used spares taken        as before, 13.85 um     as before, 30.29 um
==============================  ======================  ======================

The timing figures are the worst paths into the byte registers, in ps.
With the trial's spares counted as used, the check gives every kind the
largest reach that it computed for the change on the base. ``make
eco-bad-input`` ran on the top's trial (now the default ECO): the 11 edits
of ``eco/bad_top.edits`` were refused, the shifted filler failed the check
of the result, and the result passed. The earlier default list,
``eco/trial_top.edits``, names synthesis nets of release 1.2 and is refused
on the new base (``_10010_/A is on net _02176_, not on net _02127_``).

5 Sign-off
==========

``signoff run signoff/perm_slice.toml --only structure,equiv`` and the same
of ``signoff/kafue_perm.toml`` passed on the layouts of run spare-plan-4
(build/so-slice, build/so-top), so the sign-off still accepts the tied
spares of both mixes. ``--only slack,electrical`` passed at both levels on
the same layouts, as listed below (build/so-slice-timing,
build/so-top-timing).

==========  =========  =========  ================================
level       setup      hold       release 1.3, sign-off
==========  =========  =========  ================================
slice       +60.4 ps   +9.3 ps    +51.1 ps, +7.3 ps
top         +24.9 ps   +7.7 ps    +30.6 ps, +7.2 ps
==========  =========  =========  ================================

The top keeps the release's 15 ps of setup. Its 5.7 ps less than release
1.3 was not traced, and the layouts differ in their RTL as well as their
spares.

6 Not run
=========

* No whole sign-off of either level, and no flat timing, budget, IR or
  hand-off step on the new layouts. The scan, hold-budget and IR plans of
  release 2.0 are not in these layouts.
* The trial ECO was not run through the sign-off command, and the top's
  trial ran round the base slice, not round the slice's trial.
* ``make signoff``, ``make ring-eco`` and ``make ring-spare-trials`` still
  read release 1.3's edit lists and layout sums, which name spares of the
  release 1.2 mix, and were not run on the new base.
* The spare pictures and hand-off spare lists were not made again.
