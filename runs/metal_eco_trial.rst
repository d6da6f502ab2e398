.. ==============================================================================
.. metal_eco_trial.rst
.. Metal-only ECO trial on the spare layout
.. ==============================================================================

======================================================================
Metal-only ECO trial on the spare layout
======================================================================

Release 1.2 places clusters of spare gates, with tie cells holding their
inputs low, in the base layers of both levels. The metal-only ECO stage
rewires such spares on a routed level, routes only the nets that it
touches and checks that no cell, fill included, has changed. This record
gives its trial on the routed top with spares, the development layouts it
was first run on, the refusals of a bad edit list, and a repair of the
top's scan-order ECO where a buffer drives slice 0's ``scan_in[4]``.

The edit format and the checks of the stage are described in *Edit lists
of metal-only ECOs*, sections 2 and 3.

1 Trial
=======

1.1 Layout and edit
-------------------

The trial (run eco-trial-1) ran on the routed top of release 1.2, commit
4364ac5, with 28 spare clusters (560 spare gates and 56 ``TIELOx1`` tie
cells), as the flow of that commit builds it (``build/top/final.def`` and
its database, run top-signoff-5). Cluster ``c00`` lies at (21.5, 9.7) um,
beside the ring node on the west edge.

The edit puts two spare inverters of ``c00`` as a buffer in front of the
readout inverter ``_10010_`` of ring register
``u_ring_node.write_data_q[16]``, on net ``_02127_``. The net's other load,
the next scan input, stays on the register, so neither the function nor
the chain changes. The path through the load runs from ring_clk to
ring_clk at a 10 ns period.

::

    net      eco_trial_mid
    net      eco_trial_out
    connect  spare_c00_inv_0/A  _02127_
    connect  spare_c00_inv_0/Y  eco_trial_mid
    connect  spare_c00_inv_1/A  eco_trial_mid
    connect  spare_c00_inv_1/Y  eco_trial_out
    rewire   _10010_/A          _02127_  eco_trial_out

The run was ``make eco eco-timing eco-bad-input``, then ``make eco-gds
eco-signoff``, with the defaults (``ECO=trial_top``) at 4 threads. The two
inverters sit on different tie nets, so five nets were touched. The router
also rewired two nets that the edits did not touch, which the stage lists
and does not fail on.

::

    metal_eco: 5 pin changes on 5 nets; routing (build/eco/trial_top/logs/route.log)
    metal_eco: wrote build/eco/trial_top/final.odb, final.def and final.v; base layers unchanged

The first ``make eco-gds`` called itself without end: the level's GDS
rule runs in a make of its own on the ECO's folder, where the ECO's rule
named the same file. It was stopped and fixed (commit 71efa61, before the
release commit 3821528), and the GDS then took about a minute.

1.2 Figures
-----------

The stage's own check and the sign-off's frozen check are given below.

==========================  ==============  ================
figure                      stage's check   sign-off, frozen
==========================  ==============  ================
cells_added                 0               0
cells_removed               0               0
cells_moved                 0               0
nets_rerouted               7               7
untouched nets rerouted     2               (none given)
router markers              0               0
==========================  ==============  ================

The worst path through the rewired load, timed on extracted wires one
corner a session, is given below in picoseconds.

=================  ==========  =========  ========
slack              before      after      change
=================  ==========  =========  ========
setup, SS          9,760.6     9,738.1    -22.5
hold, SS           97.8        114.5      +16.7
setup, FF          9,866.4     9,855.9    -10.5
hold, FF           43.0        51.0       +8.0
=================  ==========  =========  ========

The design's worst slacks moved as given below (ns), from the sign-off
of the release layout (run top-signoff-5) to the trial's sign-off. The
two untouched nets that the router rewired account for the small changes.

==========================  ==========  ==========
worst slack (ns)            start       result
==========================  ==========  ==========
setup, func, SS             0.029860    0.030651
setup, shift, SS            0.132796    0.132787
hold, func and shift, FF    0.007158    0.007158
==========================  ==========  ==========

1.3 Sign-off
------------

The sign-off ran as ``make eco-signoff``, that is ``signoff run
signoff/kafue_perm_eco.toml -D eco=trial_top -D start=build/top/final.def
-j 4 --only frozen,equiv,structure,slack,electrical,routing,antenna,drc,lvs``,
whose ``[frozen]`` table keeps ports, pins, pin order, outline, logic,
clock tree, placement and base layers against the release's routed top.
The equivalence check compared the result with the release's synthesized
netlist. The run took 21 minutes, of which DRC took most.

::

    PASS  structure    7 of 7 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  frozen       8 of 8 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 252 s
    PASS  slack        39 of 39 items passed, 254 s
    PASS  routing      6 of 6 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 304 s
    PASS  drc          3 of 3 items passed, 1246 s
    SIGNOFF PARTIAL kafue_perm_eco (not signed off): 8 passed; not applicable: antenna

Every check that a metal-only change can break passed, with
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 7. The verdict is PARTIAL because
the other checks were left out by ``--only``. The trial is not part of
the release layout.

An earlier run of the same edit on a build before the threshold recovery
(load ``_10013_``, database sha256 1fc336401419) also passed the eight
checks, with 5 nets rerouted and no untouched net rewired.

2 Development layouts
=====================

Before the spare layout existed, the stage was developed on copies of the
release 1.1 layouts with a few test spares. Eleven fillers were removed
from one row of each copy, a ``TIELOx1`` (``spare_tie_c03_0``), three
``INVx2`` and a ``NAND2x1`` were placed there with their inputs on the tie,
the tie net was routed and the rest of the gap filled. These layouts and
the script that made them lie only in the build folder.

The results on those copies are given below. The top's ran with
``ECO_START_top=build/eco/scratch ECO_NAME=scratch_trial``, the slice's
with ``ECO_EDITS`` pointing at an edit list in the build folder and
``ECO_START_slice`` at its copy.

==============================  ======================  ======================
figure                          top, net ``_02065_``    slice, net ``_02275_``
==============================  ======================  ======================
load moved behind the pair      ``_09847_/A``           ``_12732_/A``
nets touched and rerouted       4                       4
cells added, moved, removed     0                       0
setup at SS, before and after   829.6 and 809.3 ps      788.6 and 763.8 ps
hold at FF, before and after    44.8 and 52.0 ps        35.0 and 43.9 ps
GDS                             top rule                slice rule
sign-off (eight checks above)   PASS, 20.5 min          not run
==============================  ======================  ======================

The top's path through ``_09847_/A`` ends at ``u_counter.count_q[2]``, a
core_clk register, which is why the trial on the spare layout took a net
whose paths stay within ring_clk.

Two hazards were met on the way. With the spares and their tie net set
dont_touch, the database refused every connection
(``[ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance
spare_c03_inv_0``), so the stage now lifts the flag for each edit and sets
it again. A start DEF from one build with a database from another stopped
the stage before any change (``the database has no cell
spare_c03_inv_0``), and nothing was written.

3 Refusals
==========

``make eco-bad-input`` runs the stage on ``bad_top.edits``, which holds
one edit of each refused kind, and requires a refusal on every line and
every expected reason. It then shifts one filler of the result by a site
and requires the stage's check to fail on it, and the unchanged result to
pass. On the release layout it printed the following.

::

    metal_eco: refused: eco/bad_top.edits:8: 'add' adds a cell, and a metal-only ECO keeps every cell
    metal_eco: refused: eco/bad_top.edits:9: 'remove' removes a cell, and a metal-only ECO keeps every cell
    metal_eco: refused: eco/bad_top.edits:10: 'move' moves a cell, and a metal-only ECO keeps every cell
    metal_eco: refused: eco/bad_top.edits:11: 'resize' resizes a cell, and a metal-only ECO keeps every cell
    metal_eco: refused: eco/bad_top.edits:12: u_ring_node.write_data_q[16]$_DFFE_PP_/D: u_ring_node.write_data_q[16]$_DFFE_PP_ is not a spare, and only spares are wired in
    metal_eco: refused: eco/bad_top.edits:13: no cell spare_c99_inv_0
    metal_eco: refused: eco/bad_top.edits:14: spare_c00_inv_2 (INVx2_ASAP7_75t_R) has no signal pin Z
    metal_eco: refused: eco/bad_top.edits:15: no net eco_no_such_net
    metal_eco: refused: eco/bad_top.edits:16: u_ring_node.write_data_q[16]$_DFFE_PP_/D is on net _06343_, not on net _02127_
    metal_eco: 9 faults in eco/bad_top.edits; nothing was run
    metal_eco: check: 1 cells moved, resized or turned: FILLER_0_10
    metal_eco: check: 1 gaps in the rows, the first at y 0.540 um, x 1.080 to 1.134 um

The target failed once where the list still named a cell of the release
1.1 layout, which is an ``INVx1`` on the spare layout and so gave "no
signal pin" in place of "is not a spare". The same drift showed in a later
build of the spare layout, where ``_10013_`` reads another net. Written
without the net that the load leaves, the trial list was accepted there
and would have moved a counter register's load. ``rewire`` now names that
net, and the list is refused (``_10013_/A is on net _02176_, not on net
_02127_``). Faults found only once the whole
list is read were tried by hand: a second driver on a net, a load moved
onto a net that no spare drives, a spare driving its own input and a spare
input taken while in use were each refused.

4 Top ECO with a buffered scan tail
===================================

The top's ECO stage places the lockup latch of chain 32 beside the last
ring register and gives it that register's clock leaf. It took the
register as the driver of slice 0's ``scan_in[4]``, and where a buffer
drives that pin it placed the latch beside the buffer and asked it for a
clock pin.

::

    Error: eco.tcl, 109 invalid command name "NULL": a call before this one found nothing

The stage now follows the driver back through buffers and delay cells
(``BUF*``, ``HB*``) to the register, and stops with a message if it ends
on a cell without a clock pin. The latch still holds the register's bit on
the net at the slice pin. The runs below used the stage of commit a200222,
which writes ``10_eco.def``, and gave the same files as a second
implementation of the same walk.

For the failing case, a ``BUFx2`` was put between
``u_reset_control.ring_rst_q1`` and slice 0's ``scan_in[4]`` with
``insert_buffer -load_pins`` in a copy of the release 1.1
``9_finish.odb``, placed, routed and filled, in ``build/eco/scan_buffer``.
The stage ran there as ``make PNR_THREADS=8
TOP_BUILD=build/eco/scan_buffer build/eco/scan_buffer/10_eco.odb``, with
``SLICE_ABSTRACT_DIR`` and ``SLICE_CHAINS`` at copies of the release 1.1
slice, and ``-o`` on that ``9_finish.odb`` and on the slice's views so
that make rebuilt nothing else. The stage before the change stopped as
above. The changed stage passed in 16 s with no router marker, put the
latch at (22.950, 11.070) um on ``clknet_leaf_9_ring_clk``, the leaf of
``ring_rst_q1``, and reported the following.

::

    chain 32: scan_in[32] to slice 0, slice 7 to u_ring_node.out_data\[3\]$_DFF_P_,
        u_reset_control.ring_rst_q1$_DFF_P_ to the latch, 8 repeaters behind the latch removed

On the unchanged release 1.1 input the stage gives the same layout as
before. The same command on a folder holding only the release 1.1
``9_finish.odb`` wrote a DEF with md5 2f28413963ee6f311adb1797dbb22e88,
equal to the release's ``final.def``. Before the stage's slew repair was
held to the chain's nets, the walk alone also gave that md5 and a database
equal to the release's (md5 c1961236634d).

5 Not done and weaknesses
=========================

- The trial's sign-off ran the eight checks above, not a whole run.
- The slice's stage ran only on the development copy, without sign-off.
  No sign-off configuration or bad edit list exists for a slice ECO.
- The edit lists name nets and cells of one build (``_02127_``,
  ``_10010_``). A new synthesis renames gates, and the lists must then be
  written again.
- The stage counts untouched nets whose wiring the router changed and
  lists them, but does not fail on them. Two changed in the trial on the
  release layout.
- The first ``make eco-gds`` on the release layout called itself without
  end until it was stopped (fixed at commit 71efa61).
- A detailed route that stops on a pin without access, on nets that were
  not touched, is not retried. It was not seen here.
- The timing of the rewired loads comes from the stage's own sessions
  (the worst path through each load), not from the sign-off, which gives
  only the design's worst slacks.
