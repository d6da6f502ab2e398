.. ==============================================================================
.. block_ir.rst
.. Whole-block static drop against the summed check
.. ==============================================================================

======================================================================
IR drop of the whole block
======================================================================

The summed check adds the top's drop at each slice copy's node to the
slice's own drop, and neither level holds the drop along the slice's M6
pin straps between the top's vias. Run block-ir-1 solved both levels at
once and compared the result with the summed check, cell by cell. It ran
at commit 649da77 on the sign-off runs ``signoff/kafue_perm`` (DEF sha256
6cf4b2745504) and ``signoff/perm_slice`` (DEF sha256 7f09777110c5,
7.4139 mW in the power-virus run) of the release 1.3 build, on which the
summed check gives the figures of the Kafue-PERM specification, section
12, with the feed points of ``signoff/kafue_perm.toml``.

1 Method
========

``make check-block-ir`` writes the top's layout with each of the eight
copies replaced by the slice's 54,073 components and its special nets from
M1 to M6, placed as the copy and named under its path, 1,061,533
instances in all. The top's 1,428 vias from M7 onto each rail's M6 straps
over the slices then land on the slice's own straps. Every cell takes the
power of its level's sign-off list (83.898 mW in all, which the solver
drew on both rails), and each rail is solved once by the router's grid
solver from the 300 feed points of its bumps, with the layer resistances
of the top's own analysis. Drops are scaled to 1.25 times the power and
counted against the 0.7 V of the solve.

``make block-ir-compare`` sets the result beside three references. The
first is the summed check on the sign-off drops of both levels. The second
is the same sum with the top solved alone by the same solver and feed
points, each copy one cell at its centre, so that the solver drops out of
the comparison. The third is the whole block with the slice's own M6 wires
eight times as wide. That takes seven eighths of the drop along the straps
away, so the straps' share is the change times 8/7.

2 Figures
=========

Every cell of both levels meets the limits of 3% at every cell and 2% at
clock buffers and gates. The worst drops at 1.25 times the power are given
below for each reference, at slice cells unless the row says otherwise.

==============================  ==========  ===========  ===========  ============
cells                           summed      summed, top  whole block  whole block,
                                (sign-off)  same solver               M6 x8 wide
==============================  ==========  ===========  ===========  ============
VDD, every cell                 1.144%      1.181%       0.871%       0.764%
VDD, clock buffers and gates    1.126%      1.163%       0.871%       0.750%
VSS, every cell                 1.111%      1.110%       0.850%       0.743%
VSS, clock buffers and gates    1.058%      1.057%       0.850%       0.730%
VDD, top cells                  0.695%      0.896%       0.829%       0.802%
VSS, top cells                  0.937%      1.084%       1.131%       1.109%
==============================  ==========  ===========  ===========  ============

The worst slice cells of the whole block are clock buffers, on both rails
and in both kinds::

    VDD  clock cells slice   0.871%   6.09   2.0%  11.83, 80.18      g_slice[0].u_slice/clkbuf_leaf_2__02449_
    VSS  clock cells slice   0.850%   5.95   2.0%  484.76, 79.37     g_slice[7].u_slice/clkbuf_leaf_15__02449_
    VSS  clock cells top     1.131%   7.92   2.0%  231.82, 37.80     clkbuf_2_0_0_core_clk

The whole block is 0.274% below the summed check at the worst VDD cell and
0.261% below at the worst VSS cell, and 0.255% and 0.208% below at the
clock cells. Over all 95,928 slice cells the change is -0.234% on VDD on
average (-0.718% to +0.269%). The top's own cells are 0.135% and 0.195%
above it, and the top's worst VSS clock buffer has the least margin of the
block, 0.869% under the 2% limit.

3 Cause
=======

The solver accounts for little of the change at slice cells. The summed
check on the top solved alone by the same solver is 0.037% above the
sign-off sum on VDD and 0.001% below on VSS. At the top's own cells it is
0.201% and 0.147% above, and the whole block is within 0.07% of it there,
so the top cells' rise against the sign-off comes from the solver.

The change at slice cells comes from the copy's single node. The top's own
solve draws each copy's 10.6 mA at one node in its centre, where the copy
in place takes it through some 180 vias spread over its area. The table
below gives the node's drop at 1.25 times the power beside the whole
block less the slice's own drop at the copy's cells, for the copies that
hold the worst cells (``against_summed_alone.txt``).

=====  ==================  =======  =========  ==========  ==========
rail   copy                node     mean       lowest      highest
=====  ==================  =======  =========  ==========  ==========
VDD    ``g_slice[0]``      0.919%   0.550%     0.264%      0.763%
VSS    ``g_slice[7]``      0.833%   0.507%     0.258%      0.713%
=====  ==================  =======  =========  ==========  ==========

At these copies the node's drop lies above that of every cell. Over all
copies the node is 0.14% to 0.37% above the mean, though in copies under
or next to a bump of the rail some cells lie up to 0.12% above their node.

The M6 straps raise the worst drop by 0.122% on each rail and the worst
clock-cell drop by 0.138% (VDD) and 0.137% (VSS). They add 0.083% and
0.088% on average over the slice cells, and at most 0.238% and 0.254% at a
single cell (``against_wide_m6.txt``, change times 8/7). Their share is
smaller than what the single node overstates, so the whole block stays
about a quarter of a percent below the summed check at the worst cells.

4 Not covered
=============

The solve is static and takes every copy at the slice run's power
(``COPY_POWER_LIST`` can give each copy its own). Each feed point is an
ideal source on a 1.6 um square of M9, with no bump or package
resistance. Only the nominal bump position was solved. The straps' share
rests on a linear scaling of an eight-times-wide trial, whose wider straps
also moved the top's cells by 0.02% on average and up to 0.19%.

The router's network is coarser than the sign-off's. On the top alone, at
the run's power, it puts single instances from 0.17% below to 0.22% above
the sign-off's solver (compared by hand from the voltage files of
``make top-ir-analysis`` and of the top's sign-off), so the absolute
figures carry that much. OpenROAD's own solver was tried on the same
flattened layout and gave 80.95% on VDD and 74.36% on VSS, which is not
physical, and was set aside (Tools of the flow, section 7). The levels'
1.2% shares are not judged by this check.

5 Runs and times
================

The targets were run one after another with the make variables
``TOP_SIGNOFF``, ``SLICE_SIGNOFF`` and ``CHECK_SLICE_LEF`` pointing at the
release 1.3 build, at four threads. Times and peak memory of each target
are given below, measured around make.

=========================  ========  ========  ===========================================
target                     time      memory    result
=========================  ========  ========  ===========================================
``check-block-ir``         46 s      1.25 GB   BLOCK IR PASS, solve 8 s (1.06 GB)
``block-ir-compare``       88 s      1.25 GB   three comparisons, two solves
``ir-maps``                38 s      1.25 GB   maps, ``ir_block.tsv`` (236,140 rows)
``block-ir-bad-inputs``    70 s      1.25 GB   8 of 8 bad inputs failed their check
``check-summed-ir``        17 s      1.35 GB   SUMMED IR PASS, 1.144% and 1.111% as before
=========================  ========  ========  ===========================================

The bad inputs and the lines that they printed are given below.

=========================================  ===================================================================
case                                       printed
=========================================  ===================================================================
maps, slice power list line 1001           ``slice_power.tsv line 1001: cannot read [... '0.0', 'n/a']``
maps, slice layout missing                 ``missing.def is missing``
check, slice layout missing                ``missing.def is missing``
check, slice grid point garbled            ``slice_point.def line 60063: cannot read the point ( 540 19710x )``
check, no vias from M7 onto slice M6       ``the solver stopped: [ERROR PSM-0069] Check connectivity failed``
verdict, top voltage line 5001             ``VDD.voltage.csv line 5001: cannot read [... '0.69x']``
verdict, slice clock buffer at 0.685 V     ``VDD: 1 clock cells over 2.0% (worst 2.679%)``
verdict, solver power 24.6 mW              ``the solver drew 24.60 mW against 83.90 mW in the power list``
=========================================  ===================================================================

``make ir-bad-inputs``, which adds these cases to those of the other IR
checks, was not run, because its bump-position cases need a finished
``ir-bump-shift`` of about 72 minutes. The check has not been run on the
layouts of release 2.0, is not a step of ``make signoff``, and the
mirrored placement of a copy was tested only on a hand-edited top (cell
places and orientations, no solve).
