======================================================================
Tracking clock trees and the layouts of release 1.1
======================================================================

Release 1.1 builds the clock trees of both levels from SLVT cells, aims
the slice clock pins so that the two levels' registers are clocked
together at every corner, and sets the slice's hold budgets from the
assembled block. The slice of this release was routed at commit 38b00b7
and is unchanged since. The top was routed at commit cd0038a. Every run
below read those layouts unless it names a trial. Times are in ps.

1 Clock tracking
================

Run ``tracking-2`` is ``make check-clock-tracking`` on the flow's routed
files of commit b22e9e8. It failed on ``core_clk`` at SS, with the
slices' registers clocked 11.0 ps after the top's against the limit of
10 ps (+4.5 ps at TT and +0.4 ps at FF).

The aim of the slice clock pins (Kafue-PERM specification, section 11)
judges each slice on the wires that placement estimates. On that layout
the aim had expected -1.8 ps at SS and +2.6 ps at FF on average, in its
own terms of late SS and early FF arrival. The routed layout was 13.4 ps
later at SS and 2.2 ps earlier at FF, because the estimate puts the
top's register leaves later against the slice pins than routing does.
The aim now adds the offset of each clock and corner to its errors, and
a delay cell goes below a slice pin only while the corrected mean of the
SS and FF errors is more than 5 ps early. The aim's report lists every
step. For slice 6 it reads as follows.

::

    clock      slice    SS_pin   SS_view    SS_top  SS_error    FF_pin   FF_view  FF_error  steps
    core_clk       6     281.7     108.8     431.6     -27.7     169.7      69.8     -21.4      0
    core_clk       6     306.0     108.1     431.6      -4.0     181.4      68.9     -10.6      1
    core_clk       6     326.2     108.6     431.6      16.7     191.9      69.1       0.1      2

The top was rebuilt from the tree stage and timed flat again. The aim
had expected +7.4 ps at SS and -1.8 ps at FF, and run ``tracking-3`` on
the flow's files gave the figures below. Run ``tracking-4`` is the same
check on the sign-off exports of runs slice-signoff-4 and top-signoff-4,
which ``make signoff`` reads.

======  ========  ==========  ==========  ==========  ==========
corner  clock     tracking-2  tracking-3  tracking-4  limit
======  ========  ==========  ==========  ==========  ==========
SS      core_clk  +11.0       +7.5        +6.2        10
TT      core_clk  +4.5        +2.0        +0.7        10
FF      core_clk  +0.4        -1.6        -2.8        10
SS      ring_clk  +4.7        +4.6        +3.9        10
TT      ring_clk  +0.9        +0.8        +0.3        10
FF      ring_clk  -1.6        -1.8        -2.0        10
======  ========  ==========  ==========  ==========  ==========

The routed top has ten delay cells below the slice pins on ``core_clk``,
two on ``ring_clk`` and none in front of its own register leaves. Each
went in because the slice's corrected mean error was more than 5 ps
early, as given below from the aim's report (estimated wires, corrected,
mean of SS and FF).

========  =====  =====  ============  ============
clock     slice  cells  mean before   mean after
========  =====  =====  ============  ============
core_clk  0      1      -22.9         -2.8
core_clk  1      1      -22.0         -4.1
core_clk  2      1      -17.0         +3.4
core_clk  3      1      -14.6         +3.3
core_clk  4      1      -9.8          +9.8
core_clk  5      1      -9.0          +8.6
core_clk  6      2      -24.5, -7.3   +8.4
core_clk  7      2      -24.3, -6.0   +6.2
ring_clk  4      1      -8.2          +10.0
ring_clk  5      1      -10.7         +6.8
========  =====  =====  ============  ============

A cell moves a slice by about 18 to 20 ps of mean error, twice the
window, so five of the twelve (slices 4 to 7 on ``core_clk`` and slice 4
on ``ring_clk``) left their slice about as late as it had been early.
The gap between the levels is a mean over all eight slices and passes,
but a rule that steps only while a cell brings the mean nearer zero
would have left those five out. It is listed in section 7. The
rebuilt top's flow reports gave setup +113.6 ps at SS and hold +9.3 ps at
FF, 3,991 hold cells against 3,858 before, and flat timing and the
partition budgets passed.

2 Class of the trees
====================

Run ``tree-class-1`` built both levels with each threshold class from
the flow of commit cd0038a, changing only the class of the clock cells
in the two settings files. Each trial was routed at 4 threads. The
aim's offsets stayed those of the SLVT layout, so each trial's gap
includes that calibration. Clock power is the clock network's at TT on
the routed layout with 0.1 toggles a cycle on every input, the same for
each trial, for the top and its eight slices.

=======================================  =======================  =======================  =======================
figure                                   SLVT                     LVT                      RVT
=======================================  =======================  =======================  =======================
slice insertion, SS / TT / FF            116.9 / 88.2 / 73.2      149.0 / 107.9 / 85.4     250.7 / 176.1 / 134.3
top register insertion, SS / TT / FF     388.0 / 305.0 / 261.7    401.3 / 304.8 / 250.7    614.6 / 442.2 / 343.5
``core_clk`` gap, SS / TT / FF           +7.5 / +2.0 / -1.6       +7.7 / +3.6 / +1.5       -27.8 / -19.6 / -14.6
``ring_clk`` gap, SS / TT / FF           +4.6 / +0.8 / -1.8       -6.3 / -3.0 / -0.6       +11.6 / +6.8 / +4.6
clock network power, block               10.459 mW                10.202 mW                11.587 mW
clock cells, slice / top                 61 / 196                 64 / 219                 111 / 464
slice setup at SS, hold at FF            +43.5 / +7.5             +23.4 / +10.2            +14.2 / +8.9
top setup at SS, hold at FF              +113.6 / +9.3            +76.0 / +7.9             +24.7 / -3.2
hold cells, slice / top                  1,432 / 3,991            1,467 / 3,724            1,576 / 5,398
SLVT share, slice / top                  0.5% / 22.1%             0.0% / 2.5%              1.5% / 16.5%
=======================================  =======================  =======================  =======================

SLVT is kept. It has the shortest insertion and the most setup slack at
both levels. LVT saves 0.26 mW of clock power, 0.3% of the block's
workload power, for 32 ps more slice insertion and 20 ps less slice
setup slack. RVT fails the tracking limit on both clocks and misses hold
at the top at FF on 50 ``res_data`` ends: its delay cell moves a slice by
about 60 ps at SS, too coarse for the aim.

The LVT trial's top stopped in the ECO stage (``flow/top/eco.tcl``, an
invalid command name "NULL"). There a buffer that the tree stage's
design repair put on the output of ``u_reset_control.core_seen_q2``
drives ``scan_in[4]`` of slice 0, where the ECO expects a register, so
its figures are from the layout before the ECO. This is a weakness of
the ECO stage that the release layout does not meet, and it is listed in
section 6.

3 SLVT share of the top
=======================

The routed top has 4,794 SLVT cells of 21,689 (22.1%) against 2,329
(10.8%) in release 1.0. The clock cells are 196 of them. The others are
data cells that placement repair sizes on ideal clocks, where the port
paths miss by hundreds of picoseconds, in both releases (3,890 SLVT
cells after placement in 1.0 and 4,377 now). In release 1.0 the setup
repair of the tree stage began with one failing end (-40.5 ps at a clock
gate enable), sized all cells together and took SLVT down to 642. With
the shorter SLVT trees that end has +41.6 ps, the repair sized only 572
cells, and the placement's classes stayed. Behind the tree 3,556 of the
4,296 SLVT data cells have more than 300 ps of setup slack at SS.

Two trials moved data cells to RVT after the tree, in batches, most
slack first, each cell going back where it then ended under the setup
margin or drove a net over a limit. Neither was kept, because the
global-route repair then found failing ends on the spine trunks, whose
RVT repeaters it prices up to 155 ps later than placement, and sized
all cells up again.

===================  ============  ============  ============
figure               release 1.1   slvt-1        slvt-2
===================  ============  ============  ============
rule                 none          slack 10 ps   slack 165 ps
SLVT share           22.1%         3.2%          10.2%
cell area            3,126.0 um2   3,476.9 um2   3,224.7 um2
setup at SS          +113.6        +103.0        +66.1
hold at FF           +9.3          +9.8          +9.8
hold cells           3,991         3,830         3,934
``core_clk`` gap SS  +7.5          +8.3          +7.5
===================  ============  ============  ============

The figures are the flow's routed reports. The share stays under the
32% limit, and this release recovers area, so the tree stage's classes
are kept.

4 Sign-off
==========

Run ``top-signoff-4`` is ``signoff run signoff/kafue_perm.toml -j 8
--record`` on the top of commit cd0038a, against the slice of run
slice-signoff-4. It ended in SIGNOFF PASS with 29 checks passing, and
its figures went into runs/signoff.csv. Its log lines of the verdicts
are in runs/excerpts/top_signoff_4.txt. The limiting paths of each level
are given below, with release 1.0 (runs slice-signoff-3 and
top-signoff-3) beside them.

=====  ===========  ========  ===============================================================
level  check        slack     path
=====  ===========  ========  ===============================================================
slice  setup SS     +18.3     1.0: ``bc_index[43]`` to ``index_p1[43]``
slice  setup SS     +54.9     1.1: ``bc_table[417]`` to ``table_p1[417]``
slice  hold FF      +8.1      1.0: ``bc_table[22]`` to ``table_p1[22]``
slice  hold FF      +5.9      1.1: ``bc_table[522]`` to ``table_p1[522]``
top    setup SS     +84.7     1.0: ``scan_in[31]`` to ``g_slice[7].u_slice/scan_in[3]``
top    setup SS     +95.5     1.1: ``iss_table_a[257]`` to ``u_operand_stage.g_group[4].old_p0[1]``
top    hold FF      +7.3      1.0: ``result_p4[38]`` of group 0 to ``table_b_p0[38]/SI``
top    hold FF      +8.7      1.1: ``result_p4[27]`` of group 6 to ``table_a_p0[43]/SI``
=====  ===========  ========  ===============================================================

The own checks of ``make signoff`` were run on the same layouts and
exports: scan shift, four-state reset, SLVT share and clock slew (run
checks-4), flat timing (flat-timing-3), the partition budgets
(budgets-4), the clock tracking (tracking-4), the summed drop
(summed-ir-4) and the slice views. All passed.

5 What the release recovers
===========================

The table below compares release 1.0 with these layouts. It was
generated by ``make release-table`` from both releases' sign-off reports
and netlists and from the tracking and flat reports of the sign-off
exports (runs tracking-1.0 and tracking-4, and the flat runs of both).

.. include:: release_1_1_table.rst

``make release-table-bad-input`` was run on the release 1.0 inputs. The
table of release 1.0 against itself was written, and both bad inputs
failed with their fault named and no table left behind::

    release-table: release 1.0, 51cb90f: sign-off report .../perm_slice/report.json lacks the figure power_mw
    release-table: FAIL (1 fault)
    release-table: release 1.0, 51cb90f: clock tracking report .../tracking.txt has no row for FF core_clk, FF ring_clk
    release-table: FAIL (1 fault)

The top's hold cells on the ``rc_data`` to P4 paths fell from 998 to 19.
The slice's hold cells fell only by 53, because its port limits hold the
positive input budgets at 0 ps (Kafue-PERM specification, section 9).

6 IR drop with the bump array shifted
=====================================

Run ``ir-hot-spots-3`` is ``make ir-bump-shift`` on the signed-off top of
run top-signoff-4 (DEF sha256 25b8296771de) and the slice of run
slice-signoff-4, with the sources of commit cd0038a. It solved the same
ten positions of the bump array as run ir-hot-spots-2 on release 1.0,
each by the sign-off's own drop analysis, and summed both levels at 1.25
times the power-virus power. The nominal position gave exactly the
top's sign-off drop (0.735% on VDD and 0.786% on VSS at the run's
power), and the verdict was ``BUMP SHIFT IR PASS``. The worst summed
drops of each position are given below, with release 1.0's in
parentheses.

==============  =======  =======  ================  ================  ================  ================
position        x (um)   y (um)   VDD cell          VDD clock         VSS cell          VSS clock
==============  =======  =======  ================  ================  ================  ================
nominal         0        0        1.202% (1.256%)   1.186% (1.252%)   1.145% (1.208%)   1.129% (1.192%)
x+0.25          +12.5    0        1.233% (1.287%)   1.217% (1.284%)   1.076% (1.139%)   1.060% (1.123%)
x+0.50          +25.0    0        1.091% (1.146%)   1.075% (1.143%)   1.075% (1.140%)   1.059% (1.124%)
x-0.25          -12.5    0        1.103% (1.157%)   1.087% (1.154%)   1.211% (1.275%)   1.195% (1.259%)
y+0.25          0        +12.5    1.064% (1.119%)   1.048% (1.116%)   1.171% (1.242%)   1.155% (1.226%)
y+0.50          0        +25.0    1.080% (1.137%)   1.064% (1.133%)   1.110% (1.176%)   1.094% (1.160%)
y-0.25          0        -12.5    1.548% (1.607%)   1.532% (1.604%)   1.390% (1.457%)   1.374% (1.441%)
x+0.50_y+0.50   +25.0    +25.0    1.065% (1.123%)   1.049% (1.120%)   1.006% (1.068%)   0.990% (1.051%)
x+0.25_y-0.25   +12.5    -12.5    1.657% (1.716%)   1.641% (1.712%)   1.221% (1.286%)   1.205% (1.270%)
x-0.25_y-0.25   -12.5    -12.5    1.318% (1.377%)   1.302% (1.373%)   1.528% (1.599%)   1.512% (1.583%)
limit                             3.0%              2.0%              3.0%              2.0%
==============  =======  =======  ================  ================  ================  ================

Every position passes on both rails. The worst positions are those of
release 1.0: x+0.25_y-0.25 on VDD, with 1.657% at
``g_slice[0].u_slice/table_p1[153]`` and 1.641% at the clock buffer
``g_slice[0].u_slice/clkbuf_leaf_0__02448_`` (0.359% under the 2%
limit), and x-0.25_y-0.25 on VSS, with 1.528% and 1.512% at slice 7.
Each sum fell by 0.05 to 0.07 points, most of it in the slice's own part
(0.283% against 0.324% at the worst VDD cell). The top's own drop stays within its 1.2% share
at every position, at 1.099% on VDD at most. The drop maps of the
hand-off were drawn again from the sign-off drop of both levels at the
nominal position (run ir-maps-1.1).

7 Not done and weaknesses
=========================

- The positive hold budgets of the assembled block are not applied. The
  slice's port limits allow no minimum delay above 0 ps, and a trial with
  them (run budgets-2) failed the slice's sign-off on those limits. The
  item stays open (signoff/pending, row ``hold_budgets``).
- On the release layout ``rc_data`` keeps 2.9 ps and ``lr_in`` 6.0 ps of
  the 10 ps budget margin. Both budgets hold, and the check fails on any
  that does not.
- The aim's window of 10 ps is half the step of one delay cell, so five
  of the twelve aim cells move their slice as far late as it was early
  (section 1).
- The aim's offsets were measured on one layout. A later change of the
  top's tree can move the routed gap away from the estimate, and only
  ``make check-clock-tracking`` will show it.
- The ECO stage fails where a buffer rather than a register drives
  ``scan_in[4]`` of slice 0, as in the LVT trial. The release layout has
  a register there.
- The clock power of the class trial used a vectorless activity, not the
  workload.
