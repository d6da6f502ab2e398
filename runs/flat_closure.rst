======================================================================
Flat timing closure
======================================================================

1 Starting point
================

Run ``flat-timing`` (commit 1abad24) failed the flat check on the
load-return paths, with every other path across the slice boundary
passing. The worst paths were the ones below.

============ ======= ===================================================== ==========
mode         corner  path                                                  slack (ps)
============ ======= ===================================================== ==========
func         SS      ``g_slice[*]`` lr flop to ``lr_out[16]``, setup       -62.4
func         SS      ``lr_in`` to a slice lr flop, hold                    -43.6
func         FF      ``lr_in`` to a slice lr flop, hold                    -26.0
============ ======= ===================================================== ==========

The slices' registers were clocked 84 ps after the top's at SS and 33 ps
after them at FF. The slice's timing view was the cause, and the top's
tree and hold repair, both built on that view, carried its error.

2 Slice timing views
====================

The timing model that the router's timer writes references each arc to
the clock pin but leaves out part of the slice's own clock tree, by an
amount that differs by pin class. Its clock-tree paths (169 to 226 ps at
SS) ended short of the registers too, and it gave each input only its
first cell's pin capacitance (2.2 fF on ``core_clk``, against 9.98 fF on
the layout with the wire to the first tree buffer).

``flow/slice/abstract.tcl`` now writes the model, times every port from
the clock pin on the routed slice in a session of its own (extracted
parasitics, the constraints' 5% OCV, no uncertainty), and probes the
model in a wrapper under the same constraints. ``flow/common/view_timing.py``
then moves each arc by the difference, the clock-tree paths to the
earliest and latest register arrival of each edge, and each input's
capacitance to its whole net. The moved view is probed again and must
give the layout's figures within 0.5 ps at the probe point (clock slew
30 ps, input slew 20 ps, load 5 fF), or the make rule fails. No row of
signoff/pending was needed: the views carry the right figures.

The table compares each pin class at the slew and load that the routed
top gives the pins of ``g_slice[0]`` (``make check-views``). Setup and
hold are the times at the pin, delays are from the clock pin. The model
column is the error of the written model before the move, at the probe
point. The last column is the worst error over all eight slice copies.

=========== ====== ======== ========== ========== ========== ========== ==========
class       side   corner   model      view       layout     error      worst of 8
=========== ====== ======== ========== ========== ========== ========== ==========
bc_table    setup  SS       +57.3      -40.3      -39.4      -0.9       -1.0
bc_table    hold   SS       -65.0      120.8      119.9      +0.9       +1.0
bc_index    setup  SS       +58.0      -38.2      -37.4      -0.8       -0.8
bc_index    hold   SS       -65.4      118.7      117.8      +0.9       +0.9
bc_old      setup  SS       +41.3      -39.5      -38.7      -0.8       -0.8
bc_old      hold   SS       -48.2      116.8      116.0      +0.9       +0.9
bc_mask     setup  SS       +33.5      -40.7      -40.0      -0.7       -0.7
bc_mask     hold   SS       -41.0      117.5      116.8      +0.8       +0.8
bc_valid    setup  SS       -15.2      60.2       60.7       -0.5       -0.6
bc_valid    hold   SS       -46.6      110.3      109.7      +0.6       +0.7
rc_data     late   SS       -81.0      379.9      379.0      +0.9       +0.9
rc_data     early  SS       -72.4      325.8      325.0      +0.8       +0.8
lr_in       setup  SS       +51.6      -63.8      -63.2      -0.6       -0.7
lr_in       hold   SS       -56.9      139.4      138.7      +0.7       +0.8
lr_out      late   SS       -198.0     455.9      454.1      +1.8       +2.0
lr_out      early  SS       -179.5     398.7      397.1      +1.6       +1.8
ring        late   SS       -165.6     747.4      749.5      -2.2       -2.6
ring        early  SS       -139.0     273.8      273.2      +0.5       +0.7
scan        late   SS       -134.7     425.0      423.7      +1.3       +1.4
scan        early  SS       -122.2     364.8      363.7      +1.2       +1.2
core_rst_n  setup  SS       +7.8       20.4       21.0       -0.6       -0.7
core_rst_n  hold   SS       -20.7      117.8      117.1      +0.7       +0.8
bc_table    setup  FF       +35.8      -42.2      -42.7      +0.5       +0.6
bc_table    hold   FF       -40.8      74.2       74.8       -0.6       -0.6
bc_index    setup  FF       +36.1      -35.6      -36.0      +0.5       +0.5
bc_index    hold   FF       -40.9      81.1       81.7       -0.5       -0.6
bc_old      setup  FF       +28.8      -40.7      -41.1      +0.5       +0.5
bc_old      hold   FF       -33.0      75.7       76.2       -0.5       -0.5
bc_mask     setup  FF       +22.9      -43.5      -43.9      +0.5       +0.5
bc_mask     hold   FF       -29.3      78.5       79.0       -0.5       -0.5
bc_valid    setup  FF       +1.6       24.4       23.9       +0.5       +0.5
bc_valid    hold   FF       -32.1      71.5       72.0       -0.5       -0.5
rc_data     late   FF       -45.9      209.4      210.2      -0.8       -0.8
rc_data     early  FF       -40.3      181.2      182.0      -0.7       -0.7
lr_in       setup  FF       +27.7      -45.8      -46.3      +0.5       +0.5
lr_in       hold   FF       -34.7      79.1       79.7       -0.5       -0.6
lr_out      late   FF       -92.8      251.9      252.6      -0.7       -0.7
lr_out      early  FF       -83.3      222.1      222.7      -0.6       -0.6
ring        late   FF       -89.4      733.8      732.3      +1.5       +1.5
ring        early  FF       -61.9      -10.5      -10.3      -0.3       -0.3
scan        late   FF       -66.8      202.8      203.5      -0.7       -0.7
scan        early  FF       -59.5      175.9      176.5      -0.6       -0.6
core_rst_n  setup  FF       +8.8       -6.2       -6.8       +0.5       +0.6
core_rst_n  hold   FF       -20.5      76.5       77.0       -0.5       -0.6
=========== ====== ======== ========== ========== ========== ========== ==========

The check was seen to fail on bad inputs: with the written models in
place of the moved views it failed with 5,558 arcs over 5 ps in every
slice copy at SS, and with the top's database missing it stopped on the
missing input. The make rule of each view failed the same way while the
move was being written, when a parser error gave bit 0 of every bus the
direction of the next bus.

The ring class is worst because ``ring_in_override`` is bounded by a
``set_max_delay`` from the pin, which the model can only approximate. The
clock arrival at the slice's registers is 192.0 to 239.5 ps at SS and
106.1 to 138.5 ps at FF, with the lr flops at 225.4 ps at SS; the views'
clock-tree paths now give exactly these figures.

3 Attempts at the top
=====================

Each attempt was judged at the tree and at global route before it was
routed. Every run took under four minutes from synthesis to the routed
database on six threads, so each was carried to the flat check.

============ ============================================================= ============= ============= ============= ======
attempt      change                                                        setup SS      hold SS       hold FF       hold
                                                                           flat (ps)     flat (ps)     flat (ps)     cells
============ ============================================================= ============= ============= ============= ======
before       views as written (flat-timing, 1abad24)                       -62.4         -43.6         -26.0         7,020
1            views moved; reset bound from the pin                         +19.2         -5.2          +1.9          7,581
1a           slice clock pins off the tree, hung on it by own taps         not routed    not routed    not routed    n/a
2            views also carry each input's wire capacitance                +35.6         +15.1         +10.7         7,581
3            hold repair after global route on the tree stage's estimate   +79.0         +14.9         +7.8          4,517
============ ============================================================= ============= ============= ============= ======

Attempt 1 moved the views. The tree builder balances a block pin by the
latest clock-tree path of its view, so it hung the slice pins earlier,
and the top's registers came out 110 ps later (latency up to 556 ps at
SS). The reset inputs' 500 ps bound had counted from the port budgets'
reference pin, and so also from the tree's latency to it, and failed
recovery by 131.6 ps at the tree stage. The reset input delays now start
at the clock edge, as the exception's comment states. Flat setup then
passed, but ``lr_in`` hold read -5.2 ps flat against +7.9 ps in the top's
own timing: flat, the tap buffer drives 11 fF into the slice clock pin,
5.6 ps slower and with three times the slew that the view's 2.2 fF gave.

Attempt 1a took the slice core clock pins off the tree while it was
built, to hang each on the latest tree net near it that still reached
the pin early enough. Built for the top's registers alone, the tree had
a latency of only 337 to 354 ps, and no tree net within 60 um of slices
3 to 7 reached them early enough for their 218 ps of insertion. The
stage stopped, and the attempt was dropped.

Attempt 2 gave each view input its whole net capacitance. The top then
drove the slice clock pins as the flat design does, and flat timing
passed in both modes at both corners.

Attempt 3 answered the hold cells. Global route priced the long clock
nets of the top's deep branches late (the P4 registers 89 ps late at FF
against the routed tree), so every P3 to P4 path showed a false hold
miss there and took 2,000 hold cells that the routed top then carried
80 ps too many. Hold after global route is now repaired on the
placement estimate of the tree stage, whose clock arrivals match the
routed tree. The routed top's own timing gives setup +75.9 ps at SS and
hold +9.6 ps at SS and +7.8 ps at FF, against +19.8 ps and +8.1 ps
before.

4 Hold cells by path class
==========================

``flow/top/hold_cells.tcl`` follows each hold cell to the start and the
ends of its path. The table gives the classes with more than a handful
of cells, before (top-signoff-2, 1abad24) and after attempt 3.

======================================== ====== ======
class                                    before after
======================================== ====== ======
``iss_table`` ports to P0 registers      2,676  2,178
``iss_index`` ports to P0 registers      1,262  1,037
``iss_mask`` ports to P0 registers       193    159
slice ``rc_data`` to P4 registers        1,099  998
slice ``lr_out`` to ``lr_out`` ports     1,038  6
``lr_in`` ports to slice ``lr_in``       16     6
P0 registers to logic                    497    4
scan chain paths                         179    82
other                                    60     47
all                                      7,020  4,517
======================================== ====== ======

The operand ports are held from 0 ps outside, while the P0 registers
behind them are clocked up to 10 ps after the port budgets' reference
and need 15 to 30 ps of hold time with the uncertainty, so every operand
bit needs a delay of its own. 2,048 of those cells are placed on purpose
by the tree stage, two on each ``iss_table_a`` and ``iss_index`` bit that
also feeds the old-destination select. The P3 to P4 paths keep about two
cells a bit because at FF the slices' registers are clocked 10 ps before
the top's and the P4 registers 17 ps after the top's mean, so the
``rc_data`` paths, 172 ps long from the slice pin, miss hold by a few
picoseconds without them. The ``lr_out`` cells, which answered the old
view's error, are gone. The counts are of the cells that the repair and
the tree stage name as hold cells, as the cell summary counts them.

5 Result
========

Run ``flat-a3`` is ``make check-flat-timing`` on the routed top of
attempt 3 with the routed slice's netlist and parasitics in every copy.
It passed. The whole sign-off that follows repeats it on the sign-off
run's own layout files (the record "Top routing and sign-off").

============ ======= ===================== =====================
mode         corner  setup WNS (ps)        hold WNS (ps)
============ ======= ===================== =====================
func         SS      +79.0                 +14.9
func         FF      +254.2                +7.8
shift        SS      +442.5                +14.9
shift        FF      +680.4                +7.8
============ ======= ===================== =====================

The slices' registers are now clocked 27 ps after the top's at SS and
10 ps before them at FF (mean 543.9 against 516.8 ps, and 339.8 against
349.5 ps), because the slice's RVT tree and the top's SLVT tree scale
apart between the corners and the aim straddles them. The worst paths
across the boundary are ``lr_out`` setup (+79.0 ps at SS), ``lr_in`` hold
(+14.9 ps at SS, +16.0 ps at FF) and P3 to P4 hold (+34.0 ps at FF).
