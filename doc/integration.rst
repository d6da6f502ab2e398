=================================
Kafue-PERM integration notes
=================================

1 Design
========

Kafue-PERM is the byte permute unit of one core, a hard block in ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). It takes one permute a cycle from the vector
scheduler, returns the result four ``core_clk`` edges later, carries the
576-bit load-return bus through one register stage, and is configured over
an 8-bit register ring on ``ring_clk``. The top level ``kafue_perm`` holds
eight hardened slices ``perm_slice`` in a row above a spine. The ports and
protocols are given in the Kafue-PERM interface and the structure in the
Kafue-PERM specification.

These notes give what the chip needs beyond the hand-off views: the clock
insertion, the reset and power-up rules, the meaning of the stand-alone
constraints, the scan chains, the layers that the block takes and the bump
alignment that its drop figures assume. Every figure names the run that
made it (section 9). The flat timing check of both levels passes on the
layout of these figures (run flat-a3).

2 Clocks
========

The chip provides two clocks, both entering on the west edge. In ``func``
they are asynchronous to each other, at any phase and ratio, with
``core_clk`` at 1.0 GHz and ``ring_clk`` at 100 MHz. In ``shift`` both must
come from the one test clock at up to 100 MHz, because chain 32 passes from
ring-clock to core-clock registers through a lockup latch (section 5).

The insertion below is the delay from the clock pin to the clock pin of
each register, timed flat on the routed netlists and parasitics of both
levels, midway between the early and late arrival, which is the delay
without the 5% derates. The top registers are the ones that the port
budgets count from, and the slice registers are those of all eight
slices. The spread is the largest minus the smallest arrival over every
register of the clock (run handoff-1).

==========  ======  ===================  =====================  ========
clock       corner  top registers (ps)   slice registers (ps)   spread
==========  ======  ===================  =====================  ========
core_clk    SS      516.8 (505.3-522.1)  543.9 (527.6-558.4)    53.2 ps
core_clk    TT      407.4 (399.0-412.5)  412.8 (400.9-425.1)    26.2 ps
core_clk    FF      349.5 (341.5-354.8)  339.8 (326.4-351.1)    28.4 ps
ring_clk    SS      258.1 (256.2-259.4)  270.0 (265.2-274.0)    17.8 ps
ring_clk    TT      204.7 (203.4-205.5)  211.5 (206.6-215.5)    12.1 ps
ring_clk    FF      176.0 (174.9-176.8)  180.4 (175.3-184.3)     9.4 ps
==========  ======  ===================  =====================  ========

Each cell gives the mean and, in parentheses, the smallest and largest
arrival. At SS the slices' registers are clocked 27 ps after the top's,
and at FF 10 ps before them, because the slices' RVT tree and the top's
SLVT tree scale apart between the corners. For the chip's tree, each clock
pin is a sink with the top registers' mean insertion. The ports served by
slice registers (``lr_in``, ``lr_out`` and the first flop of every scan
chain) are timed with the slices' own arrival in the timing views.

3 Resets and power-up
=====================

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each
goes through a reset synchronizer inside the block, so the chip needs no
synchronizer of its own. Both clocks must run while either reset is
asserted. The minimum lengths below are derived in the Kafue-PERM
specification, section 7.3, for a ring clock of 10 ns, and grow in
proportion with a slower ring clock.

==============  ===========  =============================================================
reset           minimum low  first transfer after the rise
==============  ===========  =============================================================
``core_rst_n``  50 ns        a permute presented at the sixth ``core_clk`` edge or later
``ring_rst_n``  80 ns        a frame starting at the sixth ``ring_clk`` edge or later
==============  ===========  =============================================================

A permute presented at the fifth ``core_clk`` edge after the rise may be
accepted or dropped, and earlier ones are dropped. The ring master must
hold ``ring_in_valid`` at 0 from the rise of ``ring_rst_n`` until its first
frame.

At power-up both resets must be asserted, with ``ring_rst_n`` falling no
later than ``core_rst_n``, and each held for its minimum length. They may
be released in either order. Every permute accepted after the core release
then uses the reset settings in every slice (slice enabled, no clock-gate
override). ``res_data`` is unknown until the first result after power-up,
and ``ring_out_data`` has no meaning while ``ring_out_valid`` is 0.

Either reset may also be asserted alone at any time. A core reset drops the
permutes in flight and clears the counter while the ring and the settings
keep running. A ring reset restores the settings and withdraws a pending
counter request while permutes keep running. Neither reset affects the
load-return bus, and while ``test_mode`` = 1 neither has an effect. The
Kafue-PERM interface, section 10, gives the cycle counts.

The constraints bound each reset from its pin to its synchronizer at
500 ps, counted from the clock edge at the clock pin, and time no hold on
it, so the chip's reset net needs no timing of its own towards the block.

4 Constraints and ports
=======================

The hand-off holds one SDC for each mode and corner. Each is valid only at
the corner in its name, and the chip must time every corner with the file
of that corner, as listed below.

======  =============  ==========================  ===========================
corner  conditions     ``func``                    ``shift``
======  =============  ==========================  ===========================
SS      0.63 V, 100 C  ``kafue_perm_func_SS.sdc``  ``kafue_perm_shift_SS.sdc``
TT      0.70 V, 25 C   ``kafue_perm_func_TT.sdc``  ``kafue_perm_shift_TT.sdc``
FF      0.77 V, 0 C    ``kafue_perm_func_FF.sdc``  ``kafue_perm_shift_FF.sdc``
======  =============  ==========================  ===========================

The files source no file and call no procedure, so they read in any SDC
timer. Every port delay in them is a number in ps from the clock edge at
the clock pin. It is the budget of the Kafue-PERM specification, section
9, which counts from the clock at a reference register of the top, plus
the insertion from the clock pin to that register at the file's corner.
The late insertion is added to input ``-max`` and subtracted from output
``-min``, and the early one is added to input ``-min`` and subtracted from
output ``-max``. Because the insertion differs between the corners
(section 2), a file read at another corner is wrong by that difference.
The SS file read at FF, for example, makes input hold 155.8 ps optimistic
and output hold 177.9 ps pessimistic. The header of each file names its
corner with the voltage and temperature, and its reference registers. The
same two registers are the references at every corner, with the arrival
below (run handoff-sdc-corners).

==========  ===================================================  ======  ========  ========
clock       reference register                                   corner  early     late
==========  ===================================================  ======  ========  ========
core_clk    ``u_result_stage.g_group[0].result_p4[11]``          SS      483.7 ps  549.4 ps
core_clk                                                         TT      381.8 ps  433.0 ps
core_clk                                                         FF      327.9 ps  371.5 ps
ring_clk    ``u_reset_control.ring_rst_q3``                      SS      240.9 ps  275.5 ps
ring_clk                                                         TT      191.0 ps  218.1 ps
ring_clk                                                         FF      164.3 ps  187.1 ps
==========  ===================================================  ======  ========  ========

The delays of the ``func`` SDCs that follow are given below, as ``-max``
and ``-min`` in ps. In ``shift`` every port has 4,000 ps outside its
reference register. The ``core_clk`` inputs then take 4,000 ps plus the
late arrival as ``-max`` and the early arrival as ``-min``, the
``core_clk`` outputs take 4,000 ps less the early arrival and the late
arrival negated, and the ``ring_clk`` ports take the figures below.

==============================  ============  ==================  ==================  ==================
ports                           budget        SS                  TT                  FF
==============================  ============  ==================  ==================  ==================
``iss_*``, ``scan_in[31:0]``    input 400     949.4 / 483.7       833.0 / 381.8       771.5 / 327.9
``lr_in``                       input 500     1,049.4 / 483.7     933.0 / 381.8       871.5 / 327.9
``res_valid``, ``res_data``     output 550    66.3 / -549.4       168.2 / -433.0      222.1 / -371.5
``lr_out``                      output 450    -33.7 / -549.4      68.2 / -433.0       122.1 / -371.5
``scan_out``                    output 400    -83.7 / -549.4      18.2 / -433.0       72.1 / -371.5
``ring_in_*``, ``scan_in[32]``  input 4000    4,275.5 / 240.9     4,218.1 / 191.0     4,187.1 / 164.3
``ring_out_*``                  output 4000   3,759.1 / -275.5    3,809.0 / -218.1    3,835.7 / -187.1
``core_rst_n``, ``ring_rst_n``  input 0       0 / 0               0 / 0               0 / 0
==============================  ============  ==================  ==================  ==================

Every input is driven by a BUFx4_ASAP7_75t_R and every output is loaded
with 5 fF, at every corner.

Each hand-off SDC was read afresh on the routed top at its own corner, and
every port's arrival and required time equals that of the project's own
SDC at the same corner within 0.05 ps. A second timer reads each on the
routed netlist without a warning (run handoff-sdc-corners).

Note that a plain number cannot carry the clock reconvergence credit that
a reference register earns where it shares the tree with a port's own
register. The hand-off SDCs are therefore more pessimistic on single port
paths than the project's, by up to the credit below, which shrinks with
the insertion. The table gives the worst port slacks of ``func`` with the
project's SDC and with the hand-off SDC of the same corner. ``shift``
gives up the same credit.

======  ===============  ===================  ==================
corner  credit given up  worst port setup     worst port hold
======  ===============  ===================  ==================
SS      65.7 ps          +75.9 / +56.9 ps     +9.6 / +9.6 ps
TT      51.2 ps          +201.5 / +193.1 ps   +12.7 / -0.7 ps
FF      43.6 ps          +254.9 / +254.9 ps   +10.5 / -8.8 ps
======  ===============  ===================  ==================

At SS every port keeps positive hold with either SDC. With the TT and FF
files the ``res_data`` outputs show hold violations that the project's SDC
does not, one port at -0.7 ps at TT and 316 ports down to -8.8 ps at FF
(``res_data[356]``, +18.7 ps with the project's SDC). The credit comes
from the block's own clock tree, which no register of the chip shares, so
the plain figures are the ones that apply to the chip. Timed with them,
the chip's path from ``res_data`` to its capturing register needs at least
8.8 ps of delay at FF, where the budget allows 0.

The exceptions of every SDC bound each crossing between the clocks at one
core cycle without clock latency, the resets at 500 ps from their pins and
the global override into each slice at 700 ps, and release all three from
hold. The crossings and their synchronizers are listed in the Kafue-PERM
specification, section 8.

5 Scan
======

The block has 33 scan chains on ``scan_in[32:0]`` and ``scan_out[32:0]``,
22,357 flops in all, 2,805 at the top and 19,552 in the slices. For shift
the chip drives ``scan_en`` = 1 and ``test_mode`` = 1 and clocks both
``core_clk`` and ``ring_clk`` from the test clock at up to 100 MHz. The
constraints hold both signals constant in each mode, so no path from them
is timed, and they must settle before the first clock edge of the mode.
One load takes 678 shift cycles, 6.78 us at 100 MHz. The chains are
composed as follows, in shift order (run handoff-1).

==============  =====================================================================  ==========
chains          contents                                                               length
==============  =====================================================================  ==========
4i+j, j = 0-3   chain j of slice i (605 or 606 flops), then 71 to 73 top ``core_clk``  677 or 678
                flops
32              8 x 21 slice ``ring_clk`` flops, 130 top ``ring_clk`` flops, the       677
                lockup latch, 379 top ``core_clk`` flops
==============  =====================================================================  ==========

The lockup latch is ``scan_lockup_32``, a DLLx3_ASAP7_75t_R clocked by
``ring_clk`` beside the last ring-clock flop. The first stages of the
synchronizers and the flops of the reset synchronizers are kept off the
chains, because they must not shift and no ASAP7 scan flop has an
asynchronous reset. These are 3 first stages in each slice and, at the top,
3 first stages and the 6 flops of the core, ring and core-seen reset
synchronizers, 33 flops in all. Only ``func`` and ``shift`` are timed.
Capture with ``test_mode`` = 1 and ``scan_en`` = 0 is not a timed mode of
this block.

6 Outline and layers
====================

The block measures 501.984 by 100.170 um, 5.0 to 1. The width is eight
slices of 56.160 um at a pitch of 62.208 um, so the channels are 6.048 um
against the specification's limit of 10 um, with 5.184 um at each end. The
height is the slice plus the spine, which holds 140 rows (37.8 um) because
every cut between two slices is crossed by the 1,024 broadcast trunks and
the other spine nets, so the spine is set by its wires and not by its
cells. The slice came out at 56 um instead of the planned 64 um, and with
the channels held to 10 um the width shrank with it while the spine did
not, which makes the outline 5.0 to 1 instead of the planned 5.6 to 1.
The Kafue-PERM specification, sections 10.2 and 10.3, derives both sizes.

The abstract obstructs every routing layer over the whole outline, so the
chip must route nothing over the block below the bump level. Its layers
are listed below (run handoff-1).

==============================  ==================================================================
layer                           use in the abstract
==============================  ==================================================================
M1 to M7                        obstruction over the whole outline, block signals
M8, M9                          obstruction over the whole outline, block power grid
M9                              power pins ``VDD`` and ``VSS``, the M9 straps that the bumps land on
M4                              90 signal pins on the west edge (clocks, resets, ring, scan)
M5                              3,267 signal pins, the south edge and ``lr_in`` on the north edge
threshold-voltage implants      obstruction over the whole outline
==============================  ==================================================================

7 Power and bumps
=================

The block takes power only from the chip's bumps, through its M9 straps.
The drop figures assume a bump array at 50 um pitch centred on the
outline, with VDD and VSS alternating in a checkerboard and 25 um pads,
which gives the positions below in the block's own coordinates (run
handoff-1).

==========================  =================================================
quantity                    value
==========================  =================================================
array                       10 columns by 2 rows, 10 VDD and 10 VSS bumps
pitch                       50.0 um in both directions
south-west bump             VDD at x = 25.992 um, y = 25.085 um
other bumps                 x = 25.992 + 50 m um, y = 25.085 + 50 n um, VDD
                            where m + n is even and VSS where it is odd
==========================  =================================================

The chip must place the block so that its bump grid lands on these
positions with the same nets. At that alignment the static drop of both
levels summed at 1.25 times the power-virus power is 1.256% on VDD and
1.208% on VSS at the worst cell, and 1.252% and 1.192% at the clock
buffers and gates, against limits of 3% and 2% (run release-1.0). The
package and bump drop are the chip's.

The array was also shifted against the outline by a quarter and by half
a pitch in x and in y, and by half and a quarter of a pitch in both, and
each position was solved by the sign-off's own drop analysis (run
ir-hot-spots-2). Every position meets both limits. The worst is a shift of
+12.5 um in x and -12.5 um in y, where slice 0 is 55 um from its nearest
VDD bump, with 1.716% at a cell and 1.712% at a clock buffer on VDD. The
worst on VSS is 1.599% and 1.583% at a shift of -12.5 um in both. At
every sampled alignment of the chip's 50 um array the block keeps at
least 0.29% of the clock-cell limit to spare, but the figures above
hold only at the nominal alignment. The positions were sampled at quarter
pitches, not swept finely.

8 Hand-off views
================

``make handoff`` builds the views below from the routed layouts of both
levels into ``build/handoff``, building the layouts first where they are
missing or out of date. It ends with a README that lists every file with
its size and MD5 sum.

===========================  ==================================================================
file                         content
===========================  ==================================================================
``kafue_perm.gds``           the top with the eight slices merged
``kafue_perm.lef``           abstract of the top (section 6)
``kafue_perm_SS.lib``,       timing models of the top at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
``_TT.lib``, ``_FF.lib``     and FF (0.77 V, 0 C), moved to the routed top's own pin timing
``kafue_perm.v``             routed netlist of the top, the slices as ``perm_slice`` instances
``kafue_perm_SS.spef`` etc.  parasitics of the top at each corner
``kafue_perm_func.sdc``,     stand-alone constraints of each mode (section 4)
``kafue_perm_shift.sdc``
``integration_figures.txt``  the figures of sections 2 and 4 to 7, from the routed layout
``ir_maps/``                 drop maps of the IR analysis
``slice/``                   GDS, abstract, timing models, routed netlist and parasitics of
                             ``perm_slice`` at each corner
===========================  ==================================================================

The drop maps are taken from the folder that ``IR_MAPS_DIR`` names
(``build/ir-work/maps`` by default), which the IR analysis writes, and
``make handoff`` stops with a message where that folder is missing or
empty.

9 Figures and runs
==================

The figures of these notes come from one run, and the targets below bring
them to a later layout. The times are those of run handoff-1.

==================================  ===============================================================  ==========
target                              what it runs                                                     time
==================================  ===============================================================  ==========
``make integration-figures``        flat clock arrival at SS, TT and FF, and the chain, swap,        20 s
                                    abstract, netlist and bump reports
``make check-handoff-sdc``          writes the stand-alone SDCs and reads each afresh on the routed  28 s
                                    top against the project's own, and in a second timer
``make check-handoff-bad-inputs``   both checks above and the file list on faulty inputs, each of    69 s
                                    which must fail
``make handoff``                    both levels where out of date, the views, both checks and the    5.3 min
                                    folder with its README
==================================  ===============================================================  ==========

Run handoff-1 is ``make handoff`` in a fresh clone of commit 92b988d with
the hand-off scripts of these notes and an empty build folder. It built
both levels from the RTL to routed databases that are the same bit for bit
as those of the project's own build, the top of run flat-a3 (MD5
5e31c7e05aac09b59bba22136d8e48db) and its slice, and then the views of
section 8. Its record is kept with the project's runs under the title
Hand-off views and stand-alone constraints.
