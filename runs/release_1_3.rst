.. ==============================================================================
.. release_1_3.rst
.. Ring byte ECO of release 1.3
.. ==============================================================================

======================================================================
Ring byte ECO of release 1.3
======================================================================

Release 1.3 holds every ring node's byte at 0x00 while its valid bit is 0
(Kafue-PERM interface, section 6.5), made in metal alone on the base
layers of release 1.2 with the spares of the cluster nearest each ring
node (Kafue-PERM specification, section 15). This record gives the
review of the plan, the bench, the two ECO stages, the sign-off of the
changed levels, the project's own checks on them, and the trace of a
flat-timing figure of release 1.2. The working runs were made on the
commits named in the record "Runs", and the release run is in
the record "Whole sign-off from a clean checkout".

From release 2.0 the ring change is in ``rtl/`` and ``tb/`` and the
copy-and-patch targets of this record (``make ring-eco``,
``make ring-spare-trials``, ``make signoff-1.2`` and the others of the
release 1.3 make files) are gone from the main line. Release 1.3 is
rebuilt from its own commit, 6946b72, where ``make signoff`` and
``make handoff`` run as this record describes.

1 Review of the plan
====================

Before the edit lists were final, a reviewer who had no part in the plan
worked cases through it (run review-1.3). It confirmed the gate at both
levels: the net on the D pin of ``u_ring_node.out_valid`` is an AND2 of
the node's reset and its input valid (``_07546_`` in the slice,
``_06641_`` at the top), every byte register's D pin carries the true
next byte, and the edge counts of the interface match the RTL. It
reported four faults, which are rows G1 to G4 of the Kafue-PERM design
review: no check judged the rule (high), the top's ECO rewired two
untouched nets (medium), ``make signoff`` and ``make handoff`` left the
ECO out (medium), and the interface understated the rule (low). Each is
fixed as the design review gives.

2 Bench
=======

The bench patch (``eco/ring_zero_bench.patch``) was written from the
interface by a writer other than the RTL patch's. Every run of the
design's bench checks at each ring edge from the fifth after the first
fall of ``ring_rst_n`` that ``ring_out_data`` is 0x00 while
``ring_out_valid`` is 0, and the scoreboard predicts 0x00 there. A probe
bound into every slice checks the top node's byte on slice 0's inputs
from the fourth edge and each slice's own byte on its outputs from the
fifth, in the extra benches. The four-state bench requires every node's
byte, read through the top's ring nets, to be known and 0x00 while its
valid bit is 0.

The runs are listed below (run bench-ring-1, with the RTL and bench
patches applied to the copy, and eco-bench-bad-input with the bench patch
alone on the released RTL).

==============================================  ===========================================================
run                                             result
==============================================  ===========================================================
bench, ``kafue_perm_ring``                      PASS, 16 of 16 items
bench, ``perm_slice_ring``                      PASS, 16 of 16 items
coverage, both configurations                   lines and branches 100%, the probe placed 8 of 8
mutants, ``kafue_perm_ring``                    30 of 30, control 20 of 20
mutants, ``perm_slice_ring``                    30 of 30, control 19 of 20 (survivor 107, as in release 1.2)
four-state bench on the patched RTL             pass, no unknowns
bench on the released RTL                       every one of the 12 runs fails
four-state bench on the released RTL            fails, 27 failures
==============================================  ===========================================================

The released RTL fails the new check at once::

    ERROR: build/eco/bench_only/tb/kafue_perm_tb_pkg.sv:281: ring byte not zero
        while not valid: ring_out after ring edge 5, valid 0, byte xx
    ERROR 58.3 ring byte not zero while not valid: top node byte xx, valid 0
        after ring edge 5
    FOUR STATE FAIL 0 unknowns, 27 failures

Two mutants were drawn in the new logic, ``rst_n`` inverted in
``out_valid_next`` at the top (27) and in the slice (9), and the workload
run caught both. A second draw of the top (seed 2) drew none there and
left one survivor, 11 (``u_reset_control.u_core_seen_sync.meta_q`` stuck
at 1), which is not in the changed logic. It shortens the synchronizer
that tells the ring side of a core reset by one stage, so core in reset
falls after the third ring edge after the rise of ``core_rst_n`` instead
of the fourth or fifth. The interface gives only the edge after which it
is 0 (the fifth), so no test written from it can tell the mutant apart;
the interface could give the earliest edge as well. No test was added.

The bench's reach is limited as follows.

* The design's bench sees only ``ring_out``, since the sign-off's design
  check bars it from the inside of the design. The probe sees every node,
  but it runs in the extra benches, which the coverage and mutant checks
  count and a release does not.
* In the top configuration's mutant runs the netlist keeps no ring nets
  of the slices, so the probe is not placed there, and a mutant of the
  top node's gate would rest on the equivalence proof alone. None was
  drawn.
* The sign-off's simulator is two-state, so an unknown byte shows only in
  the four-state runs.
* The reference model predicts only the bytes that leave the ring with
  valid 1, so it needed no change.

3 ECO stages
============

3.1 Edit lists
--------------

``make ring-edits`` writes both lists from the release layouts
(``flow/common/ring_edits.py``). Each names the spares, the registers and
their pins only: a net is given as the pin that it reaches
(``@u_ring_node.out_valid$_SDFF_PP0_/D``), so no edit rests on a net name
that synthesis makes up. The stage resolves each such name on the start
DEF. The spares used are listed below.

=======  =======  ==================================================================
level    cluster  spares
=======  =======  ==================================================================
slice    c00      ``and2_0`` to ``and2_4``, ``nand2_0`` to ``nand2_2``, ``inv_0`` to ``inv_2``
top      c01      ``and2_0`` to ``and2_4``, ``nand2_0`` to ``nand2_2``, ``inv_0``, ``inv_1``,
                  ``inv_3``
=======  =======  ==================================================================

3.2 Results
-----------

The slice's ECO ran on ``build/slice/final.odb``. Its LEF, written again
from the changed slice, is byte for byte the release's, and its timing
views at SS, TT and FF were written in a session a corner and moved to the
changed slice's pin timing (0 arcs over 0.5 ps). The top's ECO then ran
on ``build/top/final.odb`` with the changed slice's LEF, views and GDS
(run ring-eco-2). The stage's figures are given below.

=======================  =========  =========
figure                   slice      top
=======================  =========  =========
cells added              0          0
cells removed            0          0
cells resized            0          0
cells moved              0          0
nets touched             22         22
nets rerouted            22         24
untouched nets rewired   0          2
router markers           0          0
=======================  =========  =========

At the top the router moved segments of two untouched nets beside the
touched ones: ``lr_out[26]`` (an M3 jog, one M2 segment on M4 and a short
M5 stub at the port) and ``_02183_``, the scan output of
``u_counter.snapshot_q[24]`` (one M3 segment by 0.108 um). Their worst
paths keep the same slack to 0.1 ps: ``lr_out[26]`` +177.4 ps setup and
+237.7 ps hold at SS, +110.5 ps hold at FF; ``_02183_`` +57.8 ps hold at
SS and +21.7 ps at FF.

The worst paths into the changed registers before and after are given
below, from ``make ring-eco`` (the timing step reads the SDC with the
clock trees built; run ring-eco-1 read it without, and its port paths at
the top were 124 ps short).

=====  ======  =====  ==========  ==========  ========================================
level  corner  check  release     ECO         worst path after
=====  ======  =====  ==========  ==========  ========================================
slice  SS      setup  +3,651.5    +3,623.0    ``ring_in_valid`` to ``out_data[7]``
slice  SS      hold   +56.3       +82.7       ``ring_in_data[2]`` to ``out_data[2]``
slice  FF      setup  +3,813.0    +3,798.4    ``ring_in_valid`` to ``out_data[7]``
slice  FF      hold   +28.7       +41.2       ``ring_in_data[2]`` to ``out_data[2]``
top    SS      setup  +5,574.2    +5,544.4    ``ring_in_valid`` to ``out_data[7]``
top    SS      hold   +59.7       +60.9       ``ring_in_valid`` to ``out_data[6]``
top    FF      setup  +5,775.5    +5,761.1    ``ring_in_valid`` to ``out_data[7]``
top    FF      hold   +21.6       +21.9       ``ring_in_valid`` to ``out_data[4]``
=====  ======  =====  ==========  ==========  ========================================

All figures are in ps. The gate costs 15 to 30 ps of setup on paths with
more than 3.6 ns, and adds hold slack.

4 Sign-off of the changed levels
================================

Each changed level was signed off with its own configuration
(``signoff/perm_slice_ring.toml``, ``signoff/kafue_perm_ring.toml``):
every check, with the patched copy's RTL and bench and a netlist
synthesized from it as the equivalence reference (runs
slice-ring-signoff-1 and top-ring-signoff-1).

::

    SIGNOFF PASS perm_slice-ring: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kafue_perm-ring: 30 passed; not applicable: antenna, rebuilt, faults, record
    frozen: ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes each
    goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)

The sign-off counted 22 rerouted nets in the slice and 24 at the top, as
the stage did. The figures against release 1.2 are given below.

==================================  =============  =============
figure                              release 1.2    release 1.3
==================================  =============  =============
setup, slice, func, SS              +51.9 ps       +51.1 ps
hold, slice, FF                     +7.2 ps        +7.3 ps
setup, top, func, SS                +29.9 ps       +30.6 ps
hold, top, FF                       +7.2 ps        +7.2 ps
setup, slice and top, shift, SS     +176.4 ps,     +176.2 ps,
                                    +132.8 ps      +132.7 ps
workload power, block               83.898 mW      83.897 mW
cell area, slice and top            1,868.6 um2,   1,868.6 um2,
                                    3,121.3 um2    3,121.3 um2
==================================  =============  =============

The slice's worst setup slack is 0.8 ps lower after the ECO, on another
path. Release 1.2's worst path, ``bc_old[56]`` to ``old_p1[56]``, keeps
+51.9 ps; ``bc_old[48]`` to ``old_p1[48]`` falls from +53.3 to +51.1 ps
and becomes the worst (the SS setup reports of the slice's release 1.2
sign-off and of run slice-ring-signoff-1 in the working build, read side
by side). Its 2.1 ps of extra arrival are all on one net, ``net1314``
from ``input1314`` to ``hold3352``, whose load rises from 1.647 to 1.783
fF. That net's wiring is the same in both layouts (its DEF entry is equal
byte for byte): it runs on M3 at x = 6.021 um from y = 1.85 to 12.23 um,
through the ring node, and the ECO's new net ``eco_ring_byte_7`` runs on
the next M3 track (x = 6.057 um) beside it for 0.63 um, and
``eco_ring_byte_3`` two tracks off for 0.87 um. The loss is coupling
capacitance from the new wires. The top's worst path (``scan_in[24]`` into
slice 6) reads 0.7 ps better, as the changed slice's views give its
scan arcs a little differently.

5 Own checks on the changed levels
==================================

The project's own checks ran on the changed levels (run ring-checks-1),
as listed below.

==============================================  ==========================================================
check                                           result
==============================================  ==========================================================
scan shift through all 33 chains                pass, 677 to 678 flops, the ECO's netlists
four-state, with the new output                 pass, no unknowns, every node's byte 0x00 while not valid
SLVT share                                      pass, slice 0.6%, top 1.4%
clock slew                                      pass
flat timing, SS and FF, both modes              pass, setup +16.6 ps (SS), hold +7.1 ps (FF)
partition budgets                               pass, every class at SS and FF in both modes
clock tracking                                  pass, +4.6, -0.4 and -3.9 ps (``core_clk``)
slice views against the changed slice           pass, within 0.9 ps at every pin
summed IR at 1.25 x power-virus power           pass, VDD 1.144%, VSS 1.111%
spare reach, the ECO's spares counted as used   FAIL: AND2 23.7 um and NAND2 24.0 um in the slice
                                                (limit 15 um), 43.3 um and 43.0 um at the top (32 um)
==============================================  ==========================================================

The spare reach fails by plan. The ECO takes all five AND2 and three
NAND2 of the cluster nearest each ring node, so the registers round that
cluster now reach those two kinds only in the next cluster. No cell can
be added in metal, and the change's edit rule (the cluster nearest the
node, AND2 or NAND2 with an inverter) takes exactly those cells, so the
figure stands in signoff/pending as ``spare_reach_after_eco``. Every
other kind keeps its reach (13.6 um at most in the slice), and the
clusters still hold an AO21, an OA21 and an AO22, each an AND function
while its tied input stays low. The other spares stay tied: the check
finds no tie fault and every used spare wired in, inputs off the ties and
output loaded.

5.1 Three spare choices
-----------------------

Three choices of the eight AND functions were made and judged on the
release layouts by the same ECO stage, timing and spare reach check
(``make ring-spare-trials``, run ring-spare-trials-1 (spare-trials-1 in
the record "Runs"), commit cce5cfb, 3
minutes; the top's trials around the changed slice of the release's own
ECO). Each is a strategy of ``flow/common/ring_edits.py``:

* nearest: the release's lists. The trial wrote them again bit for bit,
  and its layouts have the release ECO's sums (slice DEF
  f054c78e72184f3f, top DEF cc90425b589bbcfb).
* and-or: the nearest cluster's five AND2, then its AO21, OA21 and AO22
  as AND functions with their other inputs left low, so that its NAND2
  and inverters stay spare.
* spread: the clusters in order of distance from the node, each giving
  AND2 and NAND2-with-inverter functions but keeping at least one AND2,
  one NAND2 and one inverter, so that every kind stays in every cluster.

Every trial added, removed, resized and moved no cell. The figures below
are from the trials' summary (far: the farthest function cell from its
register; setup at SS and hold at FF: the worst path into the eight byte
registers, ps; reach in um with the used spares taken away).

========  =====  ========  ======  ========  =========  ========  =======  =====  =====  ===========  =====
strategy  level  clusters  far um  rerouted  untouched  setup SS  hold FF  AND2   NAND2  worst kind   check
========  =====  ========  ======  ========  =========  ========  =======  =====  =====  ===========  =====
nearest   slice  c00       6.02    22        0          +3,623.0  +41.2    23.68  23.95  NAND2 23.95  FAIL
nearest   top    c01       9.48    24        2          +5,544.4  +21.9    43.28  42.96  AND2 43.28   FAIL
and-or    slice  c00       6.02    19        0          +3,619.7  +41.2    23.68  13.20  AO22 25.43   FAIL
and-or    top    c01       9.85    21        2          +5,535.0  +21.6    43.28  29.24  OA21 44.33   FAIL
spread    slice  c00, c01  10.61   24        0          +3,623.0  +41.4    12.82  13.20  OR2 13.63    pass
spread    top    c00, c01  21.90   27        2          +5,536.5  +22.2    29.19  29.29  SDFH 30.83   pass
========  =====  ========  ======  ========  =========  ========  =======  =====  =====  ===========  =====

* and-or keeps the NAND2 reach but moves the loss to three kinds that a
  cluster holds once (AO21, OA21, AO22 to 25.4 um in the slice and 44.3
  um at the top), and the check also faults it, since a used spare's
  held inputs stay on the tie net. It is worse than the release's lists.
* spread meets the reach at both levels (every kind within 13.6 um in the
  slice and 30.8 um at the top, as in release 1.2) and the ring node's
  check, at the cost of two of the eight functions from the second
  cluster: 10.6 um from their registers in the slice and 21.9 um at the
  top, 2 and 3 more nets rerouted, and 7.9 ps of the top's 5.5 ns setup
  margin on the byte paths. It breaks the change's edit rule, which takes
  the cluster nearest each node, and was therefore not released. It was
  not run through the sign-off command.

The spare reach and the edit rule cannot both hold with release 1.2's
cluster mix, which holds exactly the eight AND functions that the change
needs. The release keeps the edit rule; the row stays open with the
release's figures, and the spread lists are written by the same target
should the rule be changed. A base-layer release would give the clusters
beside the ring nodes more AND functions than the planned change takes
(design review G5).

6 Flat timing of ``scan_out[25]``
=================================

Release 1.2 recorded that the flat check reads the path from
``u_operand_stage.g_group[6].table_b_p0[11]`` to ``scan_out[25]`` (func,
SS, setup) 13 ps worse than the top's sign-off (run flat-trace-1, on the
release 1.2 inputs). On that one path the figures are +16.6 ps flat and
+39.4 ps in the sign-off. The 13 ps compared two different paths: the
top's worst is ``scan_in[24]`` into slice 6 (+29.9 ps).

The data arrival (961.4 ps), the derates, the uncertainty, the 400 ps
output delay, the load, the parasitics and the libraries are the same in
both. The output delay counts from a reference register's clock pin, and
the two timers read that pin differently, as given below.

===============================  ==============================  ==============================
element                          sign-off                        flat check
===============================  ==============================  ==============================
reference register               ``g_group[6].table_a_p0[55]``   ``g_group[2].table_a_p0[44]``
arrival used at the reference    late, 430.8 ps                  early, 378.4 ps
reconvergence credit             none                            +29.6 ps (to ``clkbuf_4_1_0``)
required time                    1,000.8 ps                      978.0 ps
slack                            +39.4 ps                        +16.6 ps
===============================  ==============================  ==============================

Of the 22.8 ps, 22.0 ps come from the treatment of the reference pin and
0.8 ps from the pin chosen among registers within 0.04 ps of the mean
arrival. The top alone, timed in the flat check's timer with the same
reference as the sign-off, gave +32.9 ps, and in the sign-off's timer
+39.4 ps. With the reference folded into the output delay as a plain
number (late for setup, early for hold), the flat check's timer gave
+39.4 ps, and every one of the 1,131 output ports matched the sign-off's
timer within 0.35 ps.

The flat check is right, and it was not changed. It takes the capturing
reference at its early arrival with the credit of the clock path that it
shares with the launch, which is how on-chip variation is timed for any
capturing register. The sign-off's timer takes the reference's late
arrival and gives no credit, which is optimistic by the variation on the
unshared part of the reference's clock path. The README therefore gives
the flat figure, +16.6 ps, as the design's setup slack at SS, and the
top's sign-off figure beside it. The stand-alone hand-off SDC, whose
delays are plain numbers at the early arrival with no credit, reads
``scan_out[23]`` 12.0 ps short at SS for the same reason (Kafue-PERM
integration notes, section 4).

7 Not done and weaknesses
=========================

* The spare reach check fails after the ECO, by plan (section 5); of
  three spare choices only one that breaks the edit rule meets it
  (section 5.1).
* The design's bench checks ``ring_out`` only. The nodes inside are
  checked by the probe in the extra benches and by the four-state bench,
  neither of which binds at a release, and no run could catch a mutant of
  the top node's gate in the top configuration's mutant runs.
* The top's ECO moved segments of two untouched nets. Their paths were
  timed and signed off, but their wiring is not release 1.2's.
* The slice's ECO cost 0.8 ps of its worst setup slack, by coupling of
  the new ring wires to an untouched port net that runs through the ring
  node (section 4).
* The sign-off's timer reads the port budgets' reference pins at their
  late arrival (section 6), so the top's own setup figure on output ports
  is up to 22.8 ps optimistic against the flat one.
* Mutant survivor 11 of the top's second draw cannot be told apart
  through the interface, which does not bound how early core in reset
  falls after the release (section 2).
* The bench (release 1.2's, in the lock) accepts either value of
  ``ring_out_valid`` after the first to fifth ring edges after a fall of
  ``ring_rst_n`` (``model_ring_fall`` marks those five slots as either
  outcome), where the interface gives 0 after the fifth edge (Kafue-PERM
  interface, section 10.3): the fifth edge is not judged. Traced with
  ``make eco-bench-window-trial`` (run window-trial-1, commit named in
  the record "Runs"), which cuts the window in a scratch copy of the
  patched sources and runs all 12 bench runs: with 4 and with 3 edges
  every run passes, with 2 edges 11 runs fail (``ring_out_valid`` 1 after
  the third edge, and unknown before the first reset). The patched RTL
  therefore meets the interface's bound with one edge to spare, as its
  synchronizers have no delay; the released bench keeps its window.
