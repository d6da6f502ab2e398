======================================================================
Hold budgets, spare cells and leakage of release 1.2
======================================================================

Release 1.2 is the base that later metal-only changes build on. It
applies the slice's hold budgets as the assembled block derives them,
puts fixed spare clusters into the base layers of both levels, recovers
leakage at the top by threshold swaps on the routed database, and adds a
metal-only ECO stage. The RTL and the testbench are unchanged. Every
figure below comes from the layout of commit 4364ac5 (runs
slice-signoff-5, top-signoff-5 and the checks of ``make signoff``, run
signoff-12b) unless a run is named. The release commit 3821528 differs
from it only in two CI checks of the placed slice and the ECO stage's GDS
rule, and the release run rebuilds it from a clean checkout with the same
layouts (run release-1.2, the record "Whole sign-off from a clean checkout"). Times are in ps.

1 Slice hold budgets
====================

The open row ``hold_budgets`` of release 1.1 was wrong. The locked
limits of the slice hold no port entry. The 0 ps bound came from the
project's own ``signoff/perm_slice.toml``, whose port entries wrote every
minimum as 0, so the sign-off's SDC check failed the trial with positive
budgets (budgets-2). That failure named the configuration's bound, and
it was read as a limit of the specification without tracing the bound to
its file (design review F4).

The derive step (``make partition-budgets-derive``) timed FF alone. It
now times SS and FF and gives the lower figure less 10 ps, as the
specification, section 9, states. Three derivations were made.

=============  ==================================  ===============================
run            layout                              use
=============  ==================================  ===============================
derive-1.1     release 1.1 sign-off exports        first budgets of this release
derive-12a     flow extraction of commit 1f84866   budgets of the release, a46b8e1
signoff-12b    release layout, 4364ac5             the proof of every class
=============  ==================================  ===============================

The budgets of derive-1.1 made ``rc_data`` (-22 ps) and ``lr_in``
(-27 ps) stricter than release 1.1's, and with the spares the slice's
``rc_data`` outputs then carried hold delay and kept only +10.4 ps of
setup in one build. The slice's setup repair now aims at 20 ps. The
layout that those budgets gave (commit 1f84866) was derived again
(derive-12a), and its figures are the release's budgets. On the layout
that they give, every class holds flat at SS and FF in both modes.

==================  ======  ======  =======  =======  =================
pin class           side    budget  SS       FF       margin
==================  ======  ======  =======  =======  =================
``bc_table``        input   +15     +61.2    +33.8    +18.8 (FF)
``bc_index``        input   +20     +51.6    +27.0    +7.0 (FF)
``bc_old``          input   +6      +57.8    +27.5    +21.5 (FF)
``bc_mask``         input   +21     +66.2    +30.2    +9.2 (FF)
``bc_valid``        input   +16     +52.1    +21.8    +5.8 (FF)
``core_rst_n``      input   +47     +113.4   +52.3    +5.3 (FF)
ring inputs         input   +13     +83.0    +36.4    +23.4 (FF)
``scan_in[4]``      input   +23     +100.9   +44.9    +21.9 (FF)
``lr_in``           input   -13     -11.1    -4.5     +1.9 (SS)
``scan_in[3:0]``    input   -1      +3.5     +6.3     +4.5 (SS)
``rc_data``         output  -25     +8.9     +17.8    +17.2 (FF)
``lr_out``          output  0       -25.5    +2.0     +8.0 (FF)
ring outputs        output  +7      -43.3    -16.7    +19.7 (FF)
``scan_out[3:0]``   output  -27     +25.3    +31.7    +5.3 (FF)
``scan_out[4]``     output  -9      -4.1     +6.0     +13.0 (FF)
==================  ======  ======  =======  =======  =================

Six classes keep less than the 10 ps margin on the release layout,
because the layout moved between the derivation and the release
(``lr_in`` by 9.5 ps at SS). Each still holds, and the check fails on any
that does not. A derivation on the release layout itself would move the
layout again, so the budgets stay those of derive-12a.

The hold cells of each level are listed by path class below (the flow's
hold-class reports, ``flow/slice/hold_cells.tcl`` and
``flow/top/hold_cells.tcl``, on the routed databases of releases 1.1 and
1.2).

=========================================  ===========  ===========
slice class                                release 1.1  release 1.2
=========================================  ===========  ===========
hold cells, port ``bc_table`` to P1        1,034        935
hold cells, port ``lr_in``                 126          166
hold cells, port ``bc_index`` to P1        55           14
hold cells, port ``bc_old`` to P1          14           63
hold cells, scan inputs                    149          89
hold cells, other                          54           2
hold cells in all                          1,432        1,269
port buffers resized into delay cells      144          1,315
delay cells (HB) in the netlist            1,575        2,583
BUF cells in the netlist                   1,773        591
=========================================  ===========  ===========

The inserted hold cells fell by 163, but repair now turns the broadcast
port buffers themselves into delay cells: the P1 registers of
``bc_table`` are clocked up to 17 ps after the reference register, and
with the 10 ps uncertainty and 10 ps hold time about 27 ps of delay is
still needed past a +15 ps budget. The slice's placed cells fell from
12,089 to 11,991 with 352 spares in them, so the hold and port logic
lost about 450 cells, and the cell area fell from 1,891.4 to
1,868.6 um2. The 540 cells a slice that the trial budgets-2 showed were
not reached.

=========================================  ===========  ===========
top class                                  release 1.1  release 1.2
=========================================  ===========  ===========
port ``iss_table`` to logic and registers  2,572        2,134
port ``iss_index`` to logic and registers  1,074        1,024
port ``iss_mask`` to registers             195          153
register to logic                          59           335
register to scan input                     32           96
slice ``rc_data`` to registers             19           3
other                                      40           41
in all                                     3,991        3,786
=========================================  ===========  ===========

2 Spare cells
=============

The spares are placed by ``flow/common/spares.tcl`` before global
placement (Kafue-PERM specification, section 14). The first builds showed
three faults, each found by a check.

- The spare register's clock pin is a CLOCK pin, which the tie-off
  skipped. The slice's sign-off failed structure (16 undriven clock
  pins) and constrained (16 registers clocked in no mode). With the clock
  tied low both pass, and so do equiv, rtl and crossings (run
  slice-spares).
- With two AND2 and two NAND2 a cluster, the top's ring node had only
  four AND functions within 8 um and the next four at 27 um. Every
  cluster now holds five AND2 and three NAND2 with four inverters.
- Flat timing counted the 156 tied spare registers as registers with no
  clock, and the leakage walk as registers clocked from outside the
  trees. Both now leave out instances named ``spare_*``.

An ``[[allow]]`` entry for the spares' constant outputs and unread inputs
was tried on the slice (run allow-test). The structure check reports no
such finding for a tied spare, and fails an entry that matches none::

    FAIL  structure    6 of 7 items passed, 20 s
            fail listed: 2 [[allow]] names that match no finding:
            constant_output spare_*, unread_input spare_*

So no entry is listed. The reach on the release layout is given in the
specification, section 14.3, and in ``make check-spare-reach``'s reports.

3 Top ECO stage
===============

The scan-order ECO stage (``flow/top/eco.tcl``) stopped on the first
spare layout: hold repair had put a buffer between the last top ring
flop and slice 0's ``scan_in[4]``, the case that the LVT trial of
release 1.1 had shown. The stage now follows buffers and delay cells
back to the register. Its slew repair had also strung four BUFx2 on the
routed ``iss_valid`` enable of group 0 on placement estimates, and the
top then missed setup by 78.3 ps at SS. It now repairs the chain's nets
alone, and the top closed at +103.1 ps before threshold recovery. The
metal-only ECO stage is recorded in the record "Metal-only ECO trial on the spare layout".

4 Leakage and threshold recovery
================================

``make leakage`` sums the Liberty's state-average leakage over each
level's sign-off netlist. Release 1.1's block leaked 1,643 uW at SS,
1.87% of its 87.722 mW workload power, above the 1% at which the release
recovers it. SLVT cells were 4.5% of its cells and 79% of its leakage,
and 2,553 SLVT broadcast buffers of the top alone leaked 640 uW. Release
1.0 leaked 1,314 uW, 1.44%. The sign-off's power report counts leakage
at TT with each state weighted as if the output were independent of the
inputs, which gave 0.109 mW for the block against 0.244 mW here.

The stage ``flow/top/threshold.tcl`` runs after the ECO on the routed
top. It moves every SLVT logic cell outside the clock trees to LVT, gives
the cells of any path left under 25 ps at SS back their class, then
moves the LVT cells to RVT in the same way. The classes share footprint
and pin shapes, which the stage checks before each swap, so no wire was
routed again. Fillers are left as they are. On the release layout the
stage reads as follows.

.. code-block:: text

   candidates (SLVT, no clock cell)       4729
   left in class SL                        104
   left in class L                         334
   left in class R                        4291
   nets routed again                         0
   worst setup slack                      71.9 ps -> 29.2 ps
   worst hold slack                       10.8 ps -> 10.8 ps

The block then leaks 643 uW at SS (0.77% of 83.898 mW) and 76 uW at TT.
The top's SLVT share fell from 22.1% to 1.4%, under the 10.8% of release
1.0. Its remaining SLVT cells are the clock trees, which keep the two
levels tracking, and 104 data cells on paths under 25 ps. The slice
(0.6% SLVT, its clock tree alone) was left as it is.

The recovery costs setup. The top signs off at +29.9 ps (release 1.1:
+95.5 ps), and flat timing at +16.6 ps at SS, on a functional-mode path
from ``table_b_p0[11]`` of group 6 through eight LVT repeaters to
``scan_out[25]``. That path was not traced further. Both keep the 15 ps
floor.

5 IR drop with the bump array shifted
=====================================

Run ir-hot-spots-4 is ``make ir-bump-shift`` on the top of the release
layout and the slice's drop of run slice-signoff-5, with the sign-off
configurations of commit a200222 (the same for the drop as the release
commit's). Each of the ten positions is a sign-off drop run of its own,
about 7.5 minutes each. Every position meets both limits, and the
nominal position repeats the top's sign-off exactly (83.90 mW, 0.706% on
VDD and 0.749% on VSS).

.. code-block:: text

   rail cells       position        summed     top   slice  limit
   VDD  every cell  x+0.25_y-0.25   1.581%  1.319%  0.262%   3.0%
   VDD  clock cells x+0.25_y-0.25   1.562%  1.319%  0.243%   2.0%
   VSS  every cell  x-0.25_y-0.25   1.479%  1.202%  0.277%   3.0%
   VSS  clock cells x-0.25_y-0.25   1.426%  1.202%  0.224%   2.0%
   BUMP SHIFT IR PASS

Release 1.1 gave 1.657% and 1.641% on VDD at the same position (run
ir-hot-spots-3). The block draws 3.8 mW less, and the worst drop fell
with it.

6 Before and after
==================

The table of release 1.1 beside release 1.2 is generated by ``make
release-table`` (the generated release table of release 1.2). Its main rows are below.

=========================================  ===============  ===============
figure                                     release 1.1      release 1.2
=========================================  ===============  ===============
placed cells, block                        118,401          118,070
spare cells and ties, slice / top          0 / 0            352 / 616
hold cells, slice / top / block            1,432 / 3,991    1,269 / 3,786
                                           / 15,447         / 13,938
cell area, block                           18,257.5 um2     18,070.1 um2
workload power, block                      87.722 mW        83.898 mW
leakage at SS, block                       1,643.2 uW       642.6 uW
leakage at TT, block                       244.4 uW         75.8 uW
SLVT share, top                            22.1%            1.4%
setup at SS, slice / top / flat            +54.9 / +95.5    +51.9 / +29.9
                                           / +95.8          / +16.6
hold at FF, slice / top / flat             +5.9 / +8.7      +7.2 / +7.2
                                           / +8.7           / +7.1
=========================================  ===============  ===============

7 Not done and weaknesses
=========================

- Six budget classes keep less than the 10 ps margin on the release
  layout (``lr_in`` +1.9 ps at SS, the smallest).
- Flat setup at SS is +16.6 ps, 1.6 ps over the floor, after threshold
  recovery, which kept 25 ps at the top alone. Why the flat session reads
  that port path 13 ps worse than the top's sign-off was not traced.
- The positive hold budgets removed 163 inserted hold cells a slice, not
  the 540 of the trial budgets-2; the slice's P1 registers are clocked up
  to 17 ps after the reference register, which the budget does not
  credit.
- The spare reach at the top is 30.7 um at most, against 13.6 um in the
  slice, because the spine is 500 um long and holds 24 clusters.
- The leakage figures are Liberty state averages, not a simulation of the
  workload's states.
- The threshold stage judges SS setup only. Hold only gains from it, and
  sign-off checks both.
- With the stand-alone hand-off SDC of SS, which cannot carry the clock
  reconvergence credit, ``scan_out[23]`` misses setup in ``func`` by
  12.0 ps (Kafue-PERM integration notes, section 4). The threshold stage
  kept 25 ps with the credit, and the credit at SS is up to 52.5 ps. A
  later release can keep the credit's worth more on port paths.
