.. ==============================================================================
.. hold_cells_3_1.rst
.. Hold cells of the 1.2 GHz grade by class
.. ==============================================================================

======================================================================
Hold cells of the 1.2 GHz grade
======================================================================

Each slice of release 3.0 names 1,513 hold cells, 12% of its 12,492
cells, against 298 in release 2.0, and the eight copies draw 1.93 mW of
the block's 3.00 mW of hold cells at TT. This record counts the slice's
and the top's hold cells by class on both releases, names the cause of
each class, and gives the flow changes that followed with their effect.
Run hold-3.1-0 is ``make slice-hold-classes`` and ``make top-hold-power``
of commit 40b90a4 on the release layouts (release 3.0 from run
release-3.0, release 2.0 from its clean rebuild), timed on each sign-off's
parasitics, one corner a session, as hold repair times them (``scan_en``
free). Runs hold-3.1-1 to hold-3.1-5 rebuilt the levels from the sources
in one clone and ran ``signoff run ... --only slack,electrical`` and
``--only power`` on each level with its own ``--out``. Times are in ps,
power is the sign-off's power at TT in the workload run.

1 Runs
======

The commits named below are those of the branch on which the runs were
made. Main holds them under other hashes, listed in the record "Runs".

The runs are given below. Setup is the worst at SS and hold the worst at
FF, from each level's sign-off timing. The budget column is the least
margin of ``make check-partition-budgets`` over the budgets, on the
sign-off netlists and parasitics of both levels.

============  =======  ============================================  ======  =============  =============  ======================
run           commit   change                                        slice   slice          top            budgets
                                                                     cells
============  =======  ============================================  ======  =============  =============  ======================
release-3.0   61ce93a  release 3.0                                   12,492  +28.7 / +4.8   +25.9 / +7.8   pass, 14.6 (bc_valid)
hold-3.1-1    4ef87be  registers keep their class, RVT hold cells    12,379  +29.8 / +0.5   not built      not run
hold-3.1-2    f3920c8  budgets raised to the rule                    12,387  +28.7 / +3.5   +30.2 / +6.8   pass, 12.0 (bc_table)
hold-3.1-3    84c5bbf  ``bc_table`` port buffers take the delay      11,429  +29.0 / +5.1   +23.6 / +10.0  FAIL, rc_data 7.9 (SS)
hold-3.1-4    9f4ddf7  top: P4 scan inputs repaired without the aim  11,429  +29.0 / +5.1   +23.6 / +8.4   pass, 10.9 (rc_data)
hold-3.1-5    e8d00b6  top: RVT registers                            11,429  +29.0 / +5.1   +23.6 / +8.6   pass, 10.7 (bc_mask)
============  =======  ============================================  ======  =============  =============  ======================

Runs hold-3.1-4 and hold-3.1-5 are the slice of hold-3.1-3 with the top
built again. The flat timing (``make check-flat-timing``) of run
hold-3.1-5 passed with +24.4 ps of setup at SS (``lr_in[447]`` to slice
6's load-return register) and +8.6 ps of hold at FF, against +26.4 and
+7.8 ps on the release (+22.1 and +8.4 ps in run hold-3.1-4), and the
block holds 112,924 cells against 121,573.

2 Slice classes
===============

The slice's delay cells by class are given below: cells, the sum of their
own delays on their worst hold paths at FF and SS (ns), and their power
(uW). Release 2.0 counts the port buffers that its repair had sized into
delay cells with its hold cells, and so does run hold-3.1-3. Release 2.0
ran at 1.0 ns, so its power is not that of the same clock.

=====================================  ======================  ======================  ======================
class                                  release 2.0             release 3.0             hold-3.1-3
=====================================  ======================  ======================  ======================
``bc_table`` to P1                     1,093, 26.1 / 58.0,     1,092, 15.5 / 33.1,     966, 22.8 / 50.7,
                                       245.3                   168.6                   208.9
``lr_in`` to the load-return register  117, 2.8 / 5.9, 24.6    119, 2.7 / 5.7, 32.8    122, 2.8 / 5.8, 32.8
``bc_index``, ``bc_old``, ``bc_mask``  145, 3.6 / 8.0, 32.6    53, 1.0 / 2.1, 6.0      52, 0.9 / 1.9, 5.7
and ``bc_valid`` to P1
P3 to ``rc_data``                      44, 0.6 / 1.2, 8.7      56, 0.7 / 1.5, 7.9      31, 0.4 / 0.8, 4.7
P1 to P2 through logic                 3, 0.0 / 0.1, 0.4       40, 0.5 / 1.1, 5.2      8, 0.1 / 0.2, 1.1
registers to scan inputs (shift)       51, 0.8 / 1.8, 6.9      122, 1.9 / 4.2, 16.4    105, 1.7 / 3.7, 15.2
scan ports (shift)                     13, 0.3 / 0.7, 2.0      33, 0.6 / 1.2, 4.5      22, 0.4 / 0.9, 1.3
all                                    1,466, 34.3 / 75.8,     1,515, 23.0 / 48.9,     1,306, 29.1 / 64.0,
                                       320.5                   241.4                   269.7
=====================================  ======================  ======================  ======================

Every class is bound at FF but ``bc_table`` (676 of its cells at FF and
416 at SS in release 3.0) and ``lr_in`` (85 and 34). The functional
classes bind in func, the scan classes in shift. The power of a class
leaves out the port buffers that stand beside its hold cells, so the
``bc_table`` inputs are compared whole below: every buffer and delay cell
from the pin to the P1 register.

==============  ==========================  ===========
layout          cells on the 1,024 inputs   power
==============  ==========================  ===========
release 2.0     1,093 (1.07 a bit)          245.2 uW
release 3.0     2,092 (2.04 a bit)          539.0 uW
hold-3.1-2      2,048 (2.00 a bit)          502.3 uW
hold-3.1-3      1,111 (1.08 a bit)          278.6 uW
==============  ==========================  ===========

The slice's workload power went from 7.971 mW (release 3.0) to 7.955,
7.940 and 7.696 mW in runs hold-3.1-1 to hold-3.1-3, so that eight
copies draw 2.20 mW less than in the release.

3 Causes
========

``bc_table``. Each table bit needs its delay in both releases, but
release 3.0 holds every port buffer through hold repair (the record
"Timing closure of the 1.2 GHz grade", section 6), so the delay that
release 2.0's repair had put into the port buffer itself, sized to an
HB1 or HB2, came as a second cell beside a BUFx2 of LVT or SLVT, which
the slice's setup repair and speed-up had chosen for the slice's worst
path. The need of the path also grew by 6.9 ps at FF (median, 15.8
against 8.9 ps): the budget went from 16 to 12 ps, the P1 register's
hold time from 5.4 to 7.4 ps, and its clock came 1.1 ps later against
the reference. Without their hold cells the paths kept -2.5 ps at FF and
-1.6 ps at SS (median), so no budget that the rule allows frees them at
the repair's margin of 10 ps. A sign-off path of release 3.0 at FF:

::

    0.0120    0.0786 v input external delay
    0.0120    0.0914 v hold3471/Y (BUFx2_ASAP7_75t_R)
    0.0103    0.1018 v input1903/Y (BUFx2_ASAP7_75t_L)
    0.0002    0.1019 v table_p1[284]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    0.0082    0.0958   library hold time
              0.0061   slack (MET)

``lr_in``. The count is release 2.0's, but each bit now takes two HB1
for 87 ps at SS (median), since the port credit of the top took its own
576 ``lr_in`` hold cells away and the budget went from +2 to -25 ps. The
rule gives -28 ps from the release's figures (-7.9 ps at SS), so the
budget cannot rise, and the delay stays on the path that bounds the top
and the flat timing.

Scan inputs, ``rc_data`` and P1 to P2. Setup repair at global route gave
81 registers an LVT or SLVT twin (none before it), 54 of them the P3
result registers, and 43 of the 48 hold cells on the load-return chain's
scan inputs and every ``rc_data`` hold cell follow such a register. Hold
repair also placed 57 BUFx2 of LVT and SLVT as hold cells. The 40 cells
from P1 to P2 were not needed on the release layout: every one of their
paths kept more than 10 ps at FF and SS without them.

Settings that are not causes. The derates (5% early and late) and the
slice's hold margin (10 ps) and buffer share (40%) are those of release
2.0. The boundary aim is a setting of the top and reaches the slice only
through the slice views.

4 Changes
=========

Run hold-3.1-1 bars the LVT and SLVT registers from the repair stages of
the slice, so that registers keep the scan swap's class until the
speed-up after routing, which checks hold, and bars LVT and SLVT buffers
from hold repair. The slice took 1,365 delay cells: 25 on the load-return
chain's scan inputs against 48, 4 from P1 to P2 against 40, 1,024 on
``bc_table`` against 1,092 (207.2 uW against 241.4 uW). Its hold at FF
went to +0.5 ps on ``lr_in``, whose count moves by 20 cells between
builds (119, 100, 124 and 122 in the four slices), and came back to +5.1
ps in run hold-3.1-3. ``rc_data`` took 64 cells in that build and 31 in
the next, so the faster P3 registers are not its cause.

Run hold-3.1-2 raises every budget that stood under the rule to the rule,
on the release's figures less 20 ps, and leaves the classes above it as
they were: ``bc_table`` 12 to 17 ps, ``bc_index`` 11 to 12, the ring
inputs 9 to 23, ``scan_out[0:3]`` -59 to -48, ``scan_in[4]`` -13 to -12
and ``scan_out[4]`` -4 to 16 ps (the derivation of
``checks/partition_budgets.py`` on a copy of the release's budget
sessions). The ``bc_table`` paths then kept
+2.1 ps at FF without their cells, still under the margin, and kept one
each. On the rebuilt top the ``bc_table`` figure fell from 37.3 to
29.0 ps at FF and the class kept 12.0 ps over its budget.

Run hold-3.1-3 lets hold repair size the ``bc_table`` port buffers into
delay cells, as in release 2.0, since each drives at most 15.5 um to its
P1 register (8.3 um at the median). 962 port buffers took the delay and
4 hold cells were added. The table bits' inputs draw 278.6 uW against
539.0 uW, the slice's setup stayed at +29.0 ps on the ``bc_table`` class
(+28.7 ps in the release) and the electrical check passed.

5 Top classes
=============

The top's hold cells by class are given below (``make top-hold-power``
on each top; power for release 3.0 and run hold-3.1-4 only).

===============================  ==============  ==========  ==========  ==============  ==============
class                            release 3.0     hold-3.1-2  hold-3.1-3  hold-3.1-4      hold-3.1-5
===============================  ==============  ==========  ==========  ==============  ==============
``iss_table`` to P0              2,369, 572.3    2,185       2,392       2,458, 582.8    2,484, 596.4
``iss_index`` to P0              1,178, 299.1    1,197       1,273       1,308, 309.7    1,202, 289.4
registers to logic and to        690, 105.5      630         742         818, 123.3      545, 127.0
``res_data``
registers to scan inputs         511, 70.1       519         667         597, 155.3      55, 10.6
``iss_mask`` to P0               157, 15.2       154         147         147, 14.6       161, 15.4
``lr_in`` to the slice pins      2, 0.5          7           93          94, 23.5        67, 16.3
slice ``rc_data`` to P4          33, 4.3         0           43          43, 8.0         14, 3.1
others                           59, 8.0         40          62          64, 7.1         48, 4.0
all                              4,999, 1,075.0  4,732       5,419       5,529, 1,224.3  4,576, 1,062.0
===============================  ==============  ==========  ==========  ==============  ==============

The operand and index classes follow from their 0 ps minimum input delay
and move by up to 200 cells between builds that do not touch them. Of
the 511 cells on scan inputs in release 3.0, 470 stand before the scan
inputs of the P4 registers. The boundary aim is a hold uncertainty on
the P4 clock pins, and repair leaves ``scan_en`` free, so those checks
took the aim too. Run hold-3.1-4 repairs hold with the P4 scan-input
checks left out while the aim stands, and then once more for them
without it: 539 cells before P4 scan inputs against 612 on the same slice
(run hold-3.1-3). The rest had a second cause: synthesis made all 512 P4
registers LVT (release 2.0's were RVT), and repair left 263 of them at
SLVT, so the chain's register-to-register paths were short at FF. Those
cells also toggle with the result data, 0.26 uW each in run hold-3.1-4
against 0.14 uW in release 3.0. Run hold-3.1-5 gives the P4 registers
their RVT twin at the scan swap and bars the LVT and SLVT registers from
repair: 55 cells remain on scan inputs (10.6 uW), and the top's leakage
went from 32.4 uW (run hold-3.1-4) to 16.8 uW. With the faster registers
barred, placement also took the other 600 registers that synthesis had
made LVT or SLVT to RVT, the operand registers among them, so the spine
broadcast from P0 kept +31.7 ps at SS against +37.2 ps, and the result
ports +79.5 ps against +90.4 ps. The top's own workload power was
25.29 mW, against 25.84 mW in run hold-3.1-4 and 25.20 mW in release
3.0.

With the slice of run hold-3.1-3 the top put 93 hold cells on ``lr_in``
against 2 in the release, through the slice's view of those pins, and
its worst path and the flat worst path are that class (+23.6 ps and
+22.1 ps at SS, 67 cells and +24.4 ps flat in run hold-3.1-5). Why the
view asks more was not traced.

6 Not measured
==============

No whole sign-off was run. The runs checked slack, electrical and power
at each level and the budgets and the flat timing on run hold-3.1-4, but
not gate-level simulation, DRC, LVS, the views' own check, the record check
or the hand-off SDCs, and equivalence and structure only on the slice of
run hold-3.1-3 (both passed). The top's power of runs
hold-3.1-2 and hold-3.1-3 was not measured, and the block's power is the
sum of the top's run (25.29 mW in run hold-3.1-5, whose own sign-off
reads no slice power) and eight slice runs (7.696 mW), about 86.9 mW
against 88.97 mW. The block's hold cells of run hold-3.1-5 are 2,752 in
the slices and 4,576 at the top, and 7,696 port buffers of the slices
carry the table bits' delay. The
budget check failed on the top of run hold-3.1-3, where ``rc_data``, a
class above the rule, kept 7.9 ps at SS, and passed on the tops of runs
hold-3.1-4 and hold-3.1-5 with 10.9 and 10.7 ps; on the top of run
hold-3.1-4 the rule would put ``bc_table`` at 8 ps (figure 28.6 ps at
FF), so the budgets were not derived again. Why barring the faster
registers took synthesis's LVT registers to RVT at placement was not
traced.

7 Release layouts
=================

Release 3.1 adds the grid of the record "Power grid of release 3.1" and
the top's clock aim of its section 5 to these changes, and its sign-off
passed every check (runs signoff-3.1-2 and release-3.1). On those layouts
``make slice-hold-classes`` gives the slice 1,456 delay cells drawing
297.0 uW at TT: 959 ``bc_table`` port buffers sized into delay cells
(209.3 uW), 230 hold cells on ``lr_in`` (50.3 uW, their paths keep
-40.1 ps at FF without them, so the budget of -25 ps needs them), 64 and
59 on ``bc_table`` and ``bc_index``, and 113 on shift paths into scan
inputs and out of ``scan_out``. Of the hold cells, 39 would keep 10 ps
at FF and SS without them. ``make top-hold-power`` gives the top 4,383
hold cells drawing 0.951 mW: 2,386 on ``iss_table``, 1,230 on
``iss_index`` and 171 on ``iss_mask``, which follow from the operand
ports' 0 ps minimum input delay, 491 between the top's registers and its
logic and 105 others. The release table counts the slice's cells named as
hold cells, 495, beside its port buffers.

===============================  ===============  ==============
figure                           release 3.0      release 3.1
===============================  ===============  ==============
slice hold cells (named)         1,513            495
slice delay cells, all           1,515            1,456
slice delay-cell power at TT     241.4 uW         297.0 uW
top hold cells                   4,999            4,383
top hold-cell power at TT        1.075 mW         0.951 mW
slice sign-off power at TT       7.971 mW         7.626 mW
===============================  ===============  ==============

The slice's delay cells draw more than in release 3.0 because the table
bits' port buffers are counted among them once sized into delay cells;
counted from the pin to the P1 register, the table inputs drew 539.0 uW a
slice in release 3.0 against 278.6 uW in run hold-3.1-3 (section 4).
