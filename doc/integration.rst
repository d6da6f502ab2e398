=================================
Kafue-PERM integration notes
=================================

1 Design
========

Kafue-PERM is the byte permute unit of one core, a hard block in ASAP7 for
1.2 GHz at SS (0.63 V, 100 C). It takes one permute a cycle from the vector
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
made it (section 9). The figures are those of release 3.2, commit
ae9781a (run release-3.2), whose layouts are those of release 3.1 bit for
bit, and on which the flat timing check of both levels passes. Release
3.2 is the signed-off 1.2 GHz grade, with every goal met: its setup slack
at SS is +28.2 ps in the slice, +22.6 ps at the top and +22.7 ps flat,
against a goal of 15 ps, and its leakage at SS is 0.692% of the workload
power, against a goal of 0.9% (run release-3.2). Release 3.1, commit
051f4cf, was the grade before it. Its layouts are the same, but its
window power and drop were measured with random load-return data, which
changes about half the bits at each edge (section 7). Release 3.0 was the
grade before release 3.1, and release 2.0, at 1.0 GHz, has its notes in
its own commit.

2 Clocks
========

The chip provides two clocks, both entering on the west edge. In ``func``
they are asynchronous to each other, at any phase, with
``core_clk`` at 1.2 GHz (0.833 ns) and ``ring_clk`` at 100 MHz. In
``shift`` both must come from the one test clock at up to 100 MHz,
because chain 32 passes from ring-clock to core-clock registers through a
lockup latch (section 5).

The insertion below is the delay from the clock pin to the clock pin of
each register, timed flat on the routed netlists and parasitics of both
levels, midway between the early and late arrival, which is the delay
without the 5% derates. The top registers are the ones that the port
budgets count from, and the slice registers are those of all eight
slices. The spread is the largest minus the smallest arrival over every
register of the clock (``make handoff`` of run release-3.2).

==========  ======  ===================  =====================  ========
clock       corner  top registers (ps)   slice registers (ps)   spread
==========  ======  ===================  =====================  ========
core_clk    SS      362.8 (354.0-365.7)  364.6 (359.4-369.9)    15.8 ps
core_clk    TT      290.3 (283.1-292.8)  292.3 (287.7-296.8)    13.7 ps
core_clk    FF      252.0 (244.2-255.0)  254.0 (249.3-258.4)    14.2 ps
ring_clk    SS      228.9 (227.0-230.3)  233.5 (229.9-237.9)    10.9 ps
ring_clk    TT      183.6 (181.7-185.0)  184.4 (181.3-188.1)     6.8 ps
ring_clk    FF      160.4 (158.5-161.7)  158.4 (155.2-162.0)     6.8 ps
==========  ======  ===================  =====================  ========

Each cell gives the mean and, in parentheses, the smallest and largest
arrival. Both clock trees are built from SLVT cells, so the two levels
scale alike between the corners and track each other. The mean arrival of
the slices' registers lies within 2 ps of that of the top's on
``core_clk`` at SS, TT and FF (run release-3.2). The clock tracking
check, which times the sign-off's own exports, gives the slices' mean less
the top's as +0.3, +1.0 and +1.3 ps on ``core_clk`` and +4.4, +0.6 and
-2.0 ps on ``ring_clk`` at SS, TT and FF. Every gap is within the 10 ps
that the project's clock tracking check allows at each corner, the largest
being that of ``ring_clk`` at SS. For the chip's tree, each clock pin is a sink
with the top registers' mean insertion. The ports served by slice
registers (``lr_in``, ``lr_out`` and the first flop of every scan chain)
are timed with the slices' own arrival in the timing views.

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
hold ``ring_in_valid`` at 0 from the rise of ``ring_rst_n`` until the sixth
``ring_clk`` edge after it, so that every node counts its first frame from
byte 0.

At power-up both resets must be asserted, with ``ring_rst_n`` falling no
later than ``core_rst_n``, and each held for its minimum length. They may
be released in either order. Every permute accepted after the core release
then uses the reset settings in every slice (slice enabled, no clock-gate
override). ``res_data`` is unknown until the first result after power-up,
and ``ring_out_data`` is 0x00 whenever ``ring_out_valid`` is 0 (Kafue-PERM
interface, section 6.5).

Either reset may also be asserted alone at any time. A core reset drops the
permutes in flight and clears the counter while the ring and the settings
keep running. A ring reset restores the settings and withdraws a pending
counter request while permutes keep running. Neither reset affects the
load-return bus, and while ``test_mode`` = 1 neither has an effect. The
Kafue-PERM interface, section 10, gives the cycle counts.

The ``func`` constraints bound each reset from its pin to its synchronizer
at 416 ps, half a core cycle, counted from the clock edge at the clock
pin, and time no hold on it, so the chip's reset net needs no timing of
its own towards the block.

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
The SS file read at FF, for example, makes input hold optimistic and
output hold pessimistic by the gap between the ``-min`` delays of the SS
and FF files, 339.6 against 234.4 ps on the ``core_clk`` inputs and
-385.3 against -265.8 ps on the ``core_clk`` outputs (run release-3.2).
The header of each file names its corner with the voltage and
temperature, and its reference registers. The reference of each clock is
the top register whose arrival is nearest the mean of the top's own
registers at the file's corner, so it can change between corners. In
release 3.2 the three corners share one register for ``ring_clk``, while
that of ``core_clk`` at TT differs from the one at SS and FF. Their
arrival is given below (run release-3.2).

==========  ===================================================  ======  ========  ========
clock       reference register                                   corner  early     late
==========  ===================================================  ======  ========  ========
core_clk    ``u_operand_stage.g_group[5].valid_copy_p0``         SS      339.6 ps  385.3 ps
core_clk    ``u_operand_stage.g_group[6].valid_copy_p0``         TT      270.7 ps  306.9 ps
core_clk    ``u_operand_stage.g_group[5].valid_copy_p0``         FF      234.4 ps  265.8 ps
ring_clk    ``u_reset_control.core_seen_q1``                     SS      212.5 ps  244.0 ps
ring_clk    ``u_reset_control.core_seen_q1``                     TT      170.4 ps  195.6 ps
ring_clk    ``u_reset_control.core_seen_q1``                     FF      148.9 ps  170.8 ps
==========  ===================================================  ======  ========  ========

The delays of the ``func`` SDCs that follow are given below, as ``-max``
and ``-min`` in ps (run release-3.2). In ``shift`` every port has 4,000 ps
outside its reference register. The ``core_clk`` inputs, ``core_rst_n``
among them, then take 4,000 ps plus the late arrival as ``-max`` and the
early arrival as ``-min``, the ``core_clk`` outputs take 4,000 ps less the
early arrival and the late arrival negated, and the ``ring_clk`` ports,
``ring_rst_n`` among them, take the ring figures below.

==============================  ============  ==================  ==================  ==================
ports                           budget        SS                  TT                  FF
==============================  ============  ==================  ==================  ==================
``iss_*``                       input 400     785.3 / 339.6       706.9 / 270.7       665.8 / 234.4
``scan_in[31:0]``               input 333     718.3 / 339.6       639.9 / 270.7       598.8 / 234.4
``lr_in``                       input 500     885.3 / 339.6       806.9 / 270.7       765.8 / 234.4
``res_valid``, ``res_data``     output 550    210.4 / -385.3      279.3 / -306.9      315.6 / -265.8
``lr_out``                      output 450    110.4 / -385.3      179.3 / -306.9      215.6 / -265.8
``scan_out``                    output 333    -6.6 / -385.3       62.3 / -306.9       98.6 / -265.8
``ring_in_*``, ``scan_in[32]``  input 4000    4,244.0 / 212.5     4,195.6 / 170.4     4,170.8 / 148.9
``ring_out_*``                  output 4000   3,787.5 / -244.0    3,829.6 / -195.6    3,851.1 / -170.8
``core_rst_n``, ``ring_rst_n``  input 0       0 / 0               0 / 0               0 / 0
==============================  ============  ==================  ==================  ==================

Every input is driven by a BUFx4_ASAP7_75t_R and every output is loaded
with 5 fF, at every corner.

Each hand-off SDC was read afresh on the routed top at its own corner, and
every port's arrival and required time differs from that of the project's
own SDC at the same corner by 0.048 ps at most (run release-3.2). A
second timer reads each on the routed netlist without a warning (run
release-3.2).

Note that a plain number cannot carry the clock reconvergence credit that
a reference register earns where it shares the tree with a port's own
register. The hand-off SDCs are therefore more pessimistic on single port
paths than the project's, by up to the credit below, which shrinks with
the insertion. The table gives the credit given up for setup and for hold,
and the worst port slacks for setup and for hold with the project's SDC
and with the hand-off SDC of the same mode and corner, each with its port
(run release-3.2).

======  ======  ===============  ===============================  ===============================  ===========================  ===========================
mode    corner  credit given up  setup, project (ps)              setup, hand-off (ps)             hold, project (ps)           hold, hand-off (ps)
======  ======  ===============  ===============================  ===============================  ===========================  ===========================
func    SS      34.6 / 34.6 ps   +25.0 (``lr_in[544]``)           +25.0 (``lr_in[544]``)           +49.1 (``ring_in_data[7]``)  +49.1 (``ring_in_data[7]``)
func    TT      27.8 / 27.8 ps   +112.7 (``res_data[250]``)       +99.5 (``res_data[250]``)        +23.0 (``ring_in_data[7]``)  +23.1 (``ring_in_data[7]``)
func    FF      24.2 / 24.2 ps   +149.4 (``res_data[0]``)         +137.8 (``res_data[0]``)         +10.2 (``ring_in_data[7]``)  +10.2 (``ring_in_data[7]``)
shift   SS      34.6 / 34.6 ps   +5,083.5 (``ring_out_data[7]``)  +5,069.9 (``ring_out_data[7]``)  +49.1 (``ring_in_data[7]``)  +49.1 (``ring_in_data[7]``)
shift   TT      27.8 / 27.8 ps   +5,364.2 (``ring_out_data[7]``)  +5,353.5 (``ring_out_data[7]``)  +23.0 (``ring_in_data[7]``)  +23.1 (``ring_in_data[7]``)
shift   FF      24.2 / 24.2 ps   +5,516.9 (``ring_out_valid``)    +5,507.7 (``ring_out_valid``)    +10.2 (``ring_in_data[7]``)  +10.2 (``ring_in_data[7]``)
======  ======  ===============  ===============================  ===============================  ===========================  ===========================

Every port meets setup and hold with the hand-off file of each mode and
corner, read on the routed top alone, and ``make check-handoff-sdc`` fails
a port that does not. In release 1.3 the scan outputs, which stood on the
west edge up to 520 um from their last flops, missed setup in ``func``
with the hand-off file of SS, ``scan_out[23]`` by 12.0 ps. From release
2.0 the scan ports stand at their chain ends (section 5). So that short
port paths also hold with the hand-off files, the top's hold repair asks
each class of output paths in advance for the credit that the timer gives
it on the routed top at FF, over the project's SDC. The inputs are asked
for none, because the timer does not credit the clock path of their
reference register. Release 2.0 asked a flat 35 ps of every class but the
issue ports. The result paths are also asked for 48 ps of setup over the
project's SDC, so that they meet setup with the hand-off file of SS as
well. The credits that the layout asks are given below.

==============================  ========  ========
ports                           hold      setup
==============================  ========  ========
``res_valid``, ``res_data``     23 ps     48 ps
``lr_out``                      17 ps     0
``ring_out_*``                  9 ps      0
``scan_out``                    23 ps     0
every input                     0         0
==============================  ========  ========

The worst port paths of ``func`` are functional ones. At SS
``lr_in[544]`` into the load-return register of slice 7 is the worst for
setup with both the project's SDC and the hand-off file.
``ring_in_data[7]`` is the worst for hold at every corner, with either
file (run release-3.2).

The exceptions of the ``func`` SDCs bound each crossing between the clocks
at one core cycle (833 ps) without clock latency, the resets at 416 ps
from their pins and the global override into each slice at 533 ps, and
release all three from hold. The slice's own constraints give the override
300 ps from its pin, so that its path takes one core cycle in all. In
``shift`` the crossings are timed for setup at the shift period and
released from hold, and the global override into each slice is bounded at
533 ps, as in ``func``. The top meets that bound at SS with +26.3 ps on the
path to slice 7, its worst setup path in ``shift`` (run release-3.2). The
crossings and their synchronizers are listed in the Kafue-PERM
specification, section 8.

5 Scan
======

The block has 33 scan chains on ``scan_in[32:0]`` and ``scan_out[32:0]``,
21,917 flops in all, 2,365 at the top and 19,552 in the slices. For shift
the chip drives ``scan_en`` = 1 and ``test_mode`` = 1 and clocks both
``core_clk`` and ``ring_clk`` from the test clock at up to 100 MHz. The
constraints hold both signals constant in each mode, so no path from them
is timed, and they must settle before the first clock edge of the mode.
One load takes 665 shift cycles, 6.65 us at 100 MHz. The chains are
composed as follows, in shift order (runs release-3.0 and release-3.2).

==============  =====================================================================  ==========
chains          contents                                                               length
==============  =====================================================================  ==========
4i+j, j = 0-3   chain j of slice i (605 or 606 flops), then 58 to 60 top ``core_clk``  664 or 665
                flops
32              8 x 21 slice ``ring_clk`` flops, 130 top ``ring_clk`` flops, the       664
                lockup latch, 366 top ``core_clk`` flops
==============  =====================================================================  ==========

From release 2.0 each scan port stands at its chain's end.
``scan_in[k]`` (k < 32) is on the north edge straight above the pin of
slice k / 4 that it drives, 4.582 um from it, and ``scan_out[k]`` on the
south edge under its chain's top segment, within 3.268 um of the last
flop. ``scan_in[32]`` and ``scan_out[32]`` stay on the west edge,
7.612 um and 3.787 um from their elements. No scan port has a repeater on
its path (the record "Scan ports at their chains", and run release-3.2).
In release 1.3 every scan port stood on the west edge, up to 520.7 um
from its chain end, and the chip's scan wiring must follow the new edges.

The lockup latch is ``scan_lockup_32``, a DLLx3_ASAP7_75t_R clocked by
``ring_clk`` beside the last ring-clock flop (run release-3.2). The first
stages of the synchronizers and the flops of the reset synchronizers are
kept off the chains, because they must not shift and no ASAP7 scan flop
has an asynchronous reset. These are 3 first stages in each slice and, at
the top, 3 first stages and the 6 flops of the core, ring and core-seen
reset synchronizers, 33 flops in all. Only ``func`` and ``shift`` are timed.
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
are listed below (runs release-3.0 and release-3.2).

==============================  ==================================================================
layer                           use in the abstract
==============================  ==================================================================
M1 to M7                        obstruction over the whole outline, block signals
M8, M9                          obstruction over the whole outline, block power grid
M9                              power pins ``VDD`` and ``VSS``, the M9 straps that the bumps land on
M4                              26 signal pins on the west edge (clocks, resets, ring,
                                ``scan_en``, ``test_mode``, ``scan_in[32]``, ``scan_out[32]``)
M5                              3,331 signal pins, the south edge, and ``lr_in`` and
                                ``scan_in[31:0]`` on the north edge
threshold-voltage implants      obstruction over the whole outline
==============================  ==================================================================

7 Power and bumps
=================

The block takes power only from the chip's bumps, through its M9 straps.
The drop figures assume a bump array at 50 um pitch centred on the
outline, with VDD and VSS alternating in a checkerboard and 25 um pads,
which gives the positions below in the block's own coordinates (runs
release-3.0 and release-3.2).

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
positions with the same nets. The drop figures are solved at 1.25 times
the power of the power-virus window, in which a permute issues every core
cycle with every lane unmasked and every bit of the load-return bus
``lr_in`` toggles at every core edge: 144.41 mW for the block at TT,
1.595 times the average of the testbench's whole workload run that the
sign-off reports as its power (Kafue-PERM specification, sections 20.1
and 21.1, run release-3.2). Release 3.2's grid, which is that of release
3.1, carries M8 straps of 2.0 um on a 6 um pitch and M9 straps of 3.0 um
on an 8 um pitch over the whole block.

At the nominal alignment the static drop of the whole block, solved at
once with the slice copies' grids in the top's, is 1.148% on VDD at a
clock buffer of the top and 1.017% on VSS at a broadcast buffer of the
top, with a clock buffer of the top beside it at the same drop, against
limits of 3% at every cell and 2% at the clock buffers and gates. The two
levels' drops summed at each cell give 1.297% and 1.191%, at slice clock
buffers, since the top's own solve draws each slice copy at one node. The
array was also shifted against the outline by every quarter of a pitch in
x and in y and by eighths around the worst quarter positions, 24
positions in all, each solved at the same power and summed over the two
levels. The worst was a shift of +12.5 um in x and -12.5 um in y, where
slice 0 is farthest from its nearest VDD bump, with 1.656% at a clock
buffer of slice 0 on VDD, and -12.5 um in both on VSS, with 1.621% at a
clock buffer of slice 7 (run release-3.2). The positions were sampled,
not swept finely. The package and bump drop are the chip's, and the
hand-off's IR maps give the whole block's drop at every cell at this
power, each map naming the power and the run.

Release 3.1, on the same layouts, was solved at its window's power of
140.43 mW, measured with random load-return data that changes about half
the bits of ``lr_in`` at each edge. It gave 1.141% and 0.999% for the
whole block, 1.266% and 1.166% summed, and 1.614% and 1.582% at the worst
positions (run release-3.1). Releases up to 3.0 were solved at 1.25
times the whole run's average power. Their figures stay as they were
measured: release 3.0 gave 1.027% and 0.982% for the whole block and
1.362% and 1.211% summed (run release-3.0). At its window's power,
145.71 mW, release 3.0 gives 1.635% and 1.610% for the whole block and
2.343% and 2.144% summed, at slice clock buffers, over the 2% limit (run
ir-window-3.0). Release 2.0, the
1.0 GHz grade, gives 1.818% summed at its window's power of 119.50 mW and
misses the 2% clock-cell limit at 9 of the 24 positions, by up to 0.358%
(run ir-window-2.0).

The operand and index ports (``iss_*``) are constrained with a minimum
input delay of 0 ps from the reference register's clock, which is the
delay that the block assumes of the core's launching registers and wires,
and the top's hold cells on those ports follow from it. A core that
delivers the operands later than that at every corner holds with margin.

8 Hand-off views
================

``make handoff`` builds the views below from the routed layouts of both
levels into ``build/handoff``. It ends with a README that lists each of
the 34 files with its size and MD5 sum, and the folder takes 453 MB (run
release-3.2). The platform gives one set of extraction rules, so the
corner differs in the Liberty and the SDC alone. The top's three SPEF
files are one extraction of its final layout, the sign-off's own, and are
the same file. The slice's three hold the same parasitics but for small
differences on two nets, which give them different MD5 sums (run
release-3.2).

===========================  ==================================================================
file                         content
===========================  ==================================================================
``kafue_perm.gds``           the top with the eight slices merged
``kafue_perm.lef``           abstract of the top (section 6)
``kafue_perm_SS.lib``,       timing models of the top at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
``_TT.lib``, ``_FF.lib``     and FF (0.77 V, 0 C), moved to the routed top's own pin timing
``kafue_perm.v``             routed netlist of the top, the slices as ``perm_slice`` instances
``kafue_perm_SS.spef``,      parasitics of the top at each corner
``_TT.spef``, ``_FF.spef``
``kafue_perm_func_SS.sdc``   stand-alone constraints of ``func``, valid at SS only (section 4)
``kafue_perm_func_TT.sdc``   stand-alone constraints of ``func``, valid at TT only
``kafue_perm_func_FF.sdc``   stand-alone constraints of ``func``, valid at FF only
``kafue_perm_shift_SS.sdc``  stand-alone constraints of ``shift``, valid at SS only
``kafue_perm_shift_TT.sdc``  stand-alone constraints of ``shift``, valid at TT only
``kafue_perm_shift_FF.sdc``  stand-alone constraints of ``shift``, valid at FF only
``integration_figures.txt``  clock insertion at each corner, scan chains, abstract pins and
                             layers, and the bump array (sections 2 and 5 to 7)
``ir_maps/``                 drop maps of the whole block and of its worst slice copy on each
                             rail, the drop of every cell from one solve of both levels, and
                             its report and summary (section 7)
``kafue_perm_spares.tsv``    spare cells of the top: instance, cell, lower-left corner in um
                             and orientation (section 10)
``slice/``                   GDS, abstract, timing models, routed netlist, parasitics and spare
                             cells (``perm_slice_spares.tsv``) of ``perm_slice`` at each corner
===========================  ==================================================================

``make handoff`` first draws the drop maps into the folder that
``IR_MAPS_DIR`` names (``build/ir-work/maps`` by default) from one solve
of the whole block on the sign-off layouts of both levels at 1.25 times
the power of the power-virus window, and runs the sign-off of a level, or
``make virus-power``, whose run is missing.
``make handoff-folder`` alone takes the maps as they are, and stops with
a message where that folder is missing or empty.

9 Figures and runs
==================

The figures of these notes come from the ``make signoff`` and ``make
handoff`` of run release-3.2, with the leakage share of section 1,
which ``make leakage`` computes from the same run's sign-off results, but
for the spare clusters of section 10, which are those of run release-3.0
and unchanged, the figures of earlier releases that section 7 names,
and the trial of section 10, which was made on release 2.0 and again on
the layouts of release 3.1 (run ring-eco-3.1). The targets
below bring them to a later layout. The times of the first two are those
of run handoff-3 on release 1.1's layout, on 4 threads. ``make
check-handoff-bad-inputs`` is not part of ``make handoff``, and its time
is that of run handoff-sdc-corners on release 1.0's layout. The time of
``make handoff`` is that of run release-3.2.

==================================  ===============================================================  ==========
target                              what it runs                                                     time
==================================  ===============================================================  ==========
``make integration-figures``        flat clock arrival at SS, TT and FF, and the chain, swap,        18 s
                                    abstract, netlist and bump reports
``make check-handoff-sdc``          writes the six stand-alone SDCs and reads each afresh on the     98 s
                                    routed top at its corner against the project's own, and in a
                                    second timer
``make check-handoff-bad-inputs``   both checks above and the file list on twelve faulty inputs,     105 s
                                    each of which must fail
``make handoff``                    both levels where out of date, the drop maps, the views, both    3 min
                                    checks, the spare lists and the folder with its README
==================================  ===============================================================  ==========

Run release-3.2 ran ``make signoff`` in a clean checkout of release 3.2,
commit ae9781a, which took 59 min on the machine of the run and passed
all 18 of its steps with SIGNOFF PASS at both levels, then
``signoff run --release`` on both levels, each of which ended with
SIGNOFF PASS, and then ``make handoff``, so ``make handoff`` rebuilt
neither level and ran neither sign-off again. It drew the drop maps
from one solve of the whole block on the layouts of the sign-off runs of
``make signoff``, at 1.25 times the power of the window that ``make
signoff`` had measured, wrote the top's views, checked again the six
SDCs that ``make signoff`` had written, and wrote the integration
figures, the spare lists and the folder of section 8.

10 Spare cells and metal-only changes
=====================================

Both levels hold spare cells in their base layers, so that a logic fix
can be made in metal alone once the base layers are frozen. From release
2.0 each level has one byte cluster on its ring node and grid clusters of
RVT cells, 16 in each slice and 28 at the top, along the spine and in the
north strip. In release 3.0 the slice's grid clusters stand in four rows
spaced like its four columns, each row in the middle of its quarter of
the core's height, and each slice grid cluster holds three NAND2
(Kafue-PERM specification, sections 18.3 and 19.7). The hand-off lists
every spare with its cell and place (``kafue_perm_spares.tsv`` and
``slice/perm_slice_spares.tsv``). The clusters hold the cells below (run
release-3.0).

=======  ==========  ==================  ================  ================
kind     cell        byte cluster        grid, slice       grid, top
=======  ==========  ==================  ================  ================
inv      INVx2       4                   3                 4
buf      BUFx2       1                   1                 1
nand2    NAND2x1     2                   3                 2
nor2     NOR2x1      1                   1                 1
and2     AND2x2      8                   3                 3
or2      OR2x2       1                   1                 1
ao21     AO21x1                          1                 1
oa21     OA21x2                          1                 1
xor2     XOR2x1                          1                 1
ao22     AO22x1      1                   1                 1
sdfh     SDFHx1      1                   1                 1
=======  ==========  ==================  ================  ================

An AO22 is a 2:1 select with one inverter, and a spare register has its
scan pins and clock tied low. A spare is named
``spare_c<cluster>_<kind>_<index>``. Every input of a cluster is held low
by its tie cells ``spare_tie_c<cluster>_<index>`` (TIELOx1) on the nets
``spare_low_c<cluster>_<index>``, and every output is open. A change that
uses a spare register must join its clock pin to a leaf of the clock tree
near it. The byte cluster's eight AND2 can gate the eight
``ring_out_data`` bits of its ring node, and lie within 0.55 um of the
node at both levels (run release-3.0). A change elsewhere should leave at
least one spare of every kind in every cluster, so that every kind keeps
its reach.

A change is an edit list in ``eco/`` (the format is in the document
"Edit lists of metal-only ECOs", beside the lists): new nets, spare pins joined to nets, and loads moved
from one net to another. ``make eco ECO=NAME`` checks the list against the
routed DEF of its level and refuses any edit that would add, move, resize
or remove a cell or wire in a cell that is not a spare. It then applies
the edits on the routed database, routes only the touched nets again,
fills, and checks that every cell, fill included, has its master, place
and orientation of the start. The result goes to ``build/eco/NAME``, never
over the release layout. ``make eco-gds``, ``eco-timing`` and
``eco-signoff`` stream it, time the moved loads at SS and FF, and sign it
off with ``signoff/kafue_perm_eco.toml``, whose ``[frozen]`` table keeps
the base layers of the release's routed top. A change of function also
needs its RTL patch and the resynthesized netlist as the equivalence
reference, which the trial below did not need.

The trial was made on release 2.0. It is the ring byte change of release
1.3 made again with the byte clusters (``make trial-ring-eco``, lists
``eco/trial_ring_slice.edits`` and ``eco/trial_ring_top.edits``). It gates
each byte bit a second time by the same valid and leaves the function as
it is. On release 2.0 it added, removed, resized and moved no cell and
rerouted 20 nets in the slice and 19 at the top, and it is not released.


11 Ring byte
============

From release 1.3, at every ring node, the top's and each slice's, the
byte is held at 0x00 in every cycle in which its valid bit is 0
(Kafue-PERM interface, section 6.5). Release 1.3 made the change in metal
alone on release 1.2's base layers, with spare cells. From release 2.0 the
change is in the RTL and in the base layers, and no spare is used.

The chip's ring controller sees the following at ``ring_out``, counted in
``ring_clk`` edges in functional operation.

==============================================  ==========================================================
case                                            ``ring_out_data``
==============================================  ==========================================================
``ring_out_valid`` = 1                          the frame's byte, as in release 1.2
``ring_out_valid`` = 0, after any edge           0x00
after power-up, before the first ring reset     unknown while ``ring_out_valid`` is unknown
ring reset                                      0x00, with ``ring_out_valid`` = 0, from the fifth edge after
                                                the fall at the latest to the sixth edge after the rise
==============================================  ==========================================================

A controller can therefore check ``ring_out_data`` against 0x00 whenever
``ring_out_valid`` is 0 from the fifth edge after the first ring reset's
fall, and the ring's wires carry no toggles while no frame is on them.
After a scan shift the rule holds again from the first functional edge.

Each node's byte register takes its next byte gated by the next state
of the node's valid register. In release 1.3 the gate was one spare AND
function (an AND2, or a NAND2 and an inverter) from the cluster nearest
each ring node, and the spares were marked ``ring_byte`` in the hand-off's
spare lists. The ring ports keep their 4 ns budgets each way, and the
gate adds one stage to paths that have more than 3.6 ns of setup slack at
SS.
