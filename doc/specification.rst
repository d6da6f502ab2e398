==============================
Kafue-PERM specification
==============================

1 Design
========

Kafue-PERM is the byte permute unit of one core of a 64-core server part.
It accepts one permute every cycle. A permute builds each of the 64
destination bytes from any of the 128 bytes of two 512-bit tables, chosen by
a 7-bit index, and merges it with the old destination value under a 64-bit
write mask. Indices may repeat, so every destination byte has its own select
tree. The unit also carries the 576-bit load-return bus through one register
stage, and it contains a register ring with slice enables, clock-gate
overrides and a 48-bit count of accepted permutes.

The block is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C). The top level ``kafue_perm`` holds eight identical hardened
partitions of ``perm_slice`` (instances ``g_slice[i].u_slice``) and the top's
own logic. There are no macros. The routed slice has 12,089 placed cells,
1,575 of them hold delay cells (run slice-signoff-4), and the routed top
21,689, 3,991 of them hold cells (run top-signoff-4). The block therefore
has 8 x 12,089 + 21,689 = 118,401 placed cells, against the planned
172,000.
The planned size of 20,000 cells a slice is corrected in section 4.

The ports, the register map, the ring protocol and the reset behaviour are
specified in the Kafue-PERM interface document. This document gives the
function, the structure and the physical plan, with the derivation of its
main sizes and margins.

2 Function
==========

T is the 128-byte table formed by ``iss_table_a`` (bytes 0 to 63) and
``iss_table_b`` (bytes 64 to 127). The result byte of destination lane d
(0 to 63) in slice i (i = d / 8) is given by the following table.

================  ===============  ==========================================
``iss_mask[d]``   slice i enabled  result byte d
================  ===============  ==========================================
1                 yes              T[``iss_index[8d+6:8d]``], bit 7 ignored
0                 yes              old destination byte d
any               no               old destination byte d
================  ===============  ==========================================

The old destination byte is ``iss_index`` byte d when ``iss_opcode`` = 0 and
``iss_table_a`` byte d when ``iss_opcode`` = 1, all eight bits. A disabled
slice returns the old destination in all its lanes, because the result is
written back without byte enables. Lane group i (lanes 8i to 8i+7) is
computed entirely in slice i.

Throughput is one permute a cycle, 64 result bytes a cycle (76.8 GB/s at 1.2 GHz). The
load-return bus passes through exactly one register stage and is not
affected by resets, slice enables or clock gates.

3 Pipeline
==========

The pipeline has five register stages from input pins to output pins. The
stages are listed below. R is the first select radix (section 4).

=====  =====  ===============================================  ====================================================================
stage  level  logic before the register                        registers (per slice, or whole top)
=====  =====  ===============================================  ====================================================================
P0     top    input pins                                       1,024 table, 512 index, 64 mask, 8 opcode, 1 valid and 8 copies
P1     slice  old-destination select, broadcast across spine   1,024 table, 56 index, 64 old, 8 mask, valid v1, enable en1
P2     slice  index decode to one-hot, first select (R to 1)   8192/R candidates, 8 log2(128/R) high index, 64 old, 8 mask, v2, en2
P3     slice  second select (128/R to 1), mask merge           64 result (``rc_data``)
P4     top    collection from the slice above                  512 result, ``res_valid``
=====  =====  ===============================================  ====================================================================

From release 3.0 the old destination is selected from the P0 table A and
index registers under the opcode's own P0 copy in each lane group, on the
way to the slice (section 19.3). Release 2.0 selected it ahead of 512 P0
old-destination registers, which the 0.833 ns cycle does not allow.

Operands sampled at core edge k give a result on the pins after edge k+4.
Counted as the testbench counts it, from the cycle in which the operands are
driven to the cycle in which the result is on the pins, the latency is 5
cycles against the limit of 7. The index decode and the first select are one
cycle by requirement.

Valid bits and carried enables are clocked every cycle. Only data registers
are clock-gated, with the enables listed below. The override ``ovr`` of a
slice is the OR of the synchronized global override and the synchronized
slice override, and ``ovr_top`` is the synchronized global override at the
top.

=============================  ==================================
registers                      clock-gate enable
=============================  ==================================
P0 data                        ``iss_valid | ovr_top``
P1 table and index             ``(bc_valid & en_sync) | ovr``
P1 old and mask                ``bc_valid | ovr``
P2 candidates and high index   ``(v1 & en1) | ovr``
P2 old and mask                ``v1 | ovr``
P3                             ``v2 | ovr``
P4                             ``valid_p3 | ovr_top``
=============================  ==================================

The slice enable is synchronized into ``en_sync`` and carried with the
permute as ``en1`` and ``en2``. The P2 clock gate uses ``en1`` and the merge
uses ``en2`` (result byte d = second select when ``en2 & mask2[d]``, else
old byte d), so every permute is computed with one enable value in each
slice even while the enable changes. The top has its own valid pipeline
(``valid_p0`` to ``valid_p4``, with ``valid_p4`` driving ``res_valid``), and
the slice has no result valid output. One copy of the P0 valid register is
placed under each slice, kept apart in synthesis, so that the enable of the
slice's P1 clock gate has a short path.

The P4 registers drive ``res_data`` and load only when ``valid_p3 | ovr_top``
is 1. While ``res_valid`` is 0 and the global override is clear,
``res_data`` therefore holds its last value. The one load without a result
follows a core reset: the top's valid pipeline clears at the third core edge
after the fall, and the P4 registers still take, at that edge, the result of
the permute presented at the second edge before the fall, which is dropped.
With the global override set, every data register from P0 to P4 loads at
every edge, so ``res_data`` after edge k+4 is the result of the operands on
the pins at edge k, presented or not. The slice overrides do not reach P4.
The Kafue-PERM interface, section 4, gives the rule at the ports.

4 Sizing parameter
==================

``SELECT1_RADIX`` (R) in the package ``kafue_perm_pkg`` is the radix of the
first select. It may be 8, 16 or 32, and it is set to 8. Throughput and
latency do not depend on it. Its effect on a slice is given below.

===  =============  ==============  =====================  =====================
R    first select   second select   P2 candidate bits      P2 high index bits
===  =============  ==============  =====================  =====================
8    8 to 1         16 to 1         1,024                  32
16   16 to 1        8 to 1          512                    24
32   32 to 1        4 to 1          256                    16
===  =============  ==============  =====================  =====================

R is the value that brings the placed cell count of a slice nearest the
planned 20,000, and if no R comes near, the planned size in this document is
corrected. Run slice-radix placed a slice at each R, with the results below.
Placed cells are counted in the detailed placement without taps, and they
include the port and scan-enable buffers. Timing is with ideal clocks at SS
with 5% derates and the setup uncertainty.

===  ==================  =========  ============  ==========  =========
R    synthesized cells   registers  placed cells  die edge    setup WNS
===  ==================  =========  ============  ==========  =========
8    7,722               2,447      10,579        56.16 um    +67.7 ps
16   7,395               1,927      9,278         52.38 um    +66.8 ps
32   6,561               1,663      8,448         49.68 um    +70.6 ps
===  ==================  =========  ============  ==========  =========

No R comes near 20,000. R = 8 is nearest and is committed, and the planned
size is corrected to about 10,600 placed cells a slice before the clock tree.
The routed slice has 12,089 placed cells, because the hold repair behind the
tree adds 1,575 delay cells (run slice-signoff-4). The planning estimate
counted about 18,000 logic cells of 0.08 um2 beside the flops. That was high,
because each crosspoint of the first select is one AND term of a wide
AND-OR cell, so the 8,192 crosspoints of a slice map to about 5,000 cells.
With the select logic this small, the P2 registers decide the effect of R.
R = 8 has 784 more registers than R = 32 and 25% more placed cells, where
the estimate expected less than a tenth. Nothing was padded or cut to reach a
size. The timing and global-route use of each R are kept in the record of
run slice-radix. The power was measured only at the committed R = 8, where
the routed slice draws 7.72 mW in the workload run, with its ring traffic
(run slice-signoff-4).

At R = 8 the P2 stage holds 8192/8 = 1,024 candidate bits, and the high
index is 4 bits a lane, 32 bits a slice.

5 Units
=======

Each unit is one module in one file. Clock gates, synchronizers and reset
synchronizers are instantiated through wrappers. The units are listed below.

=============================  ======  ==================================================================
unit                           level   contents
=============================  ======  ==================================================================
operand staging, broadcast     top     P0 registers of lane group i under slice i, broadcast drivers
result collection              top     P4 registers of lane group i under slice i, top valid pipeline
top ring node                  top     ring register, global override, ring side of the counter handshake
permute counter                top     48-bit counter, core side of the handshake
reset control                  top     reset synchronizers and distribution registers
slice (8 instances)            slice   P1, index decode, first and second select, merge, P3
load-return stage              slice   72 registers without reset or clock gate
slice ring node                slice   ring register, slice enable, slice override
=============================  ======  ==================================================================

6 Clocks and modes
==================

The block has two clocks, asynchronous to each other in the functional mode.
Their periods are given below.

============  ============  ===========  =================================
clock         func          shift        uncertainty (setup, hold)
============  ============  ===========  =================================
``core_clk``  0.833 ns      10 ns        30 ps, 10 ps
``ring_clk``  10 ns         10 ns        30 ps, 10 ps
============  ============  ===========  =================================

In ``func`` the ring clock has no fixed ratio or phase to the core clock.
Every count across the two clocks is made in edges of the receiving clock,
so it holds at any phase. The minimum reset lengths of section 7.3 count
ring cycles at 10 ns. A slower ring clock lengthens them in proportion, and
the testbench scales them by the ring period over 10 ns. Ten of the
testbench runs use a ring clock of 10 ns, with the core clock at
0.833 ns, from a fixed start phase. Two use 13.61 ns and 10.37 ns, with a
start phase drawn from the seed, so that the crossings land at many
phases of the other clock (section 16).

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are 1, and both clock inputs are driven at 100 MHz from the
test clock of the chip's IEEE 1149.1 port. Each mode has its own constraint
file. Setup and hold are closed in both modes at SS with 5% OCV, and hold
also at FF (0.77 V, 0 C). SLVT cells are at most 32% of the cells at each
level. The routed slice has 0.5% SLVT cells and the routed top 22.1% (runs
slice-signoff-4 and top-signoff-4, section 11).

7 Resets
========

7.1 Structure
-------------

Each clock domain has one asynchronous active-low reset, ``core_rst_n`` and
``ring_rst_n``. At the top each goes through a reset synchronizer (two flops
with asynchronous reset, asynchronous assertion, synchronous release, input
held inactive while ``test_mode`` = 1) and then through two plain flops
(``rst_q1``, ``rst_q2``). ``rst_q2`` is the synchronous reset of the top's
logic in that domain. One more plain flop (``rst_q3``) drives the slice's
reset port, so a slice leaves reset exactly one register after the top's P0
valid and the first permute after the release is performed whole.

The plain flops keep the asynchronous assertion of the synchronizer output
away from running logic. Without them, the ring node's request and state
flops and ``res_valid`` would sample an asynchronous edge as data. The cost
is a later ``res_valid`` edge, which is specified in the Kafue-PERM
interface, section 10.

The core reset is also brought to ``ring_clk`` as ``core_in_reset``, through
a reset synchronizer on ``ring_clk`` and two plain ring flops. The ring side
of the counter handshake uses it to withdraw a pending request.

Only control state is reset: valid bits, ring node registers, frame
trackers, the counter and the handshake state. Data registers, the carried
enables and all synchronizers are not reset. The reset values are slice
enable 1, slice override 0, global override 0 and counter 0.

7.2 Reset of one domain
-----------------------

A core reset alone drops every permute in flight, sets the counter to 0 and
clears the core side of the handshake. A counter request that the ring side
has not yet seen acknowledged is cancelled and never sent again. The ring
keeps running, and the slice enables and overrides keep their settings,
because their synchronizers are not reset.

The core snapshot of the counter is not reset and loads only while the core
domain is out of reset. A capture that the core acknowledged just before the
reset can still be completed by the ring side during the reset, and it then
returns the count from before the reset, not the cleared one.

A ring reset alone returns the ring nodes to their reset values, drops the
frames in the ring and withdraws a pending counter request. Permutes keep
running. A permute presented at the third core edge after the ring reset
reaches a slice, or later, uses enable 1 and override 0 there, which is well
within 8 core cycles (synchronizer and P1 capture).

7.3 Minimum lengths
-------------------

Each reset must be held low long enough for its synchronizers, its
distribution registers and three cycles of the slower clock of every
handshake that it clears, with both clocks running. The one handshake
between the domains is the counter handshake, whose slower clock is
``ring_clk`` (10 ns). A reset synchronizer asserts its output without a
clock, so it adds no cycle on assertion. The acknowledge synchronizer of
the handshake is not reset and must empty through its two stages. The
derivation is given below.

==============  ===============================================================  ================  ========
reset           stages in sequence                                               arithmetic        length
==============  ===============================================================  ================  ========
``core_rst_n``  two plain ring flops to ``core_in_reset``, then three ring       20 + 30 ns        50 ns
                cycles of handshake
``ring_rst_n``  ``rst_q1`` to ``rst_q3`` (the top node withdraws the request     30 + 20 + 30 ns   80 ns
                with the third), the acknowledge synchronizer emptying, then
                three ring cycles of handshake
==============  ===============================================================  ================  ========

For the core reset the other stages run at the same time and are shorter.
The core domain, slices included, is reset within four core cycles
(3.3 ns). The core lowers its acknowledge within three core cycles
(2.5 ns), and the acknowledge
synchronizer empties within the next two ring cycles, which overlap the two
plain flops of ``core_in_reset``. ``core_rst_n`` must therefore be low for
at least 50 ns.

For the ring reset the stages are in sequence, because the core side is not
reset. The withdrawn request reaches the core after the third ring edge, the
core lowers its acknowledge within three core cycles, and the acknowledge
synchronizer then needs two ring cycles. ``ring_rst_n`` must therefore be
low for at least 80 ns.

8 Clock-domain crossings
========================

The crossings are listed below. Every crossing ends in a two-flop
synchronizer (``sync_2ff``) or in a register qualified by a synchronized
signal. The constraints bound every crossing path with a maximum delay
without clock latency and release it from hold, each with its reason.

=================  ========================  =====================================================================
from, to           signals                   scheme
=================  ========================  =====================================================================
ring to core       slice enable              ``sync_2ff`` in the slice, not reset, carried as ``en1``, ``en2``
ring to core       slice override            ``sync_2ff`` in the slice, not reset
ring to core       global override           ``sync_2ff`` at the top and in each slice, ORed after synchronization
ring to core       counter request           ``sync_2ff``, with operation and preset value held while it is 1
core to ring       counter acknowledge       ``sync_2ff``, with the snapshot held while it is 1
core reset, ring   ``core_in_reset``         reset synchronizer on ``ring_clk`` and two plain flops
=================  ========================  =====================================================================

9 Ports and budgets
===================

The ports are summarized below. The full tables, with widths, clocks and
lane-group bit ranges, are in the Kafue-PERM interface, sections 2 and 3.

======================================================  =====  =========================================
top ports                                               edge   budget (func)
======================================================  =====  =========================================
``iss_valid``, ``iss_opcode``                           south  input 400 ps, placed at the middle
``iss_table_a``, ``iss_table_b``, ``iss_index``,        south  input 400 ps, by lane group
``iss_mask``
``res_valid``, ``res_data``                             south  output 550 ps
``lr_out``                                              south  output 450 ps
``lr_in``                                               north  input 500 ps
``ring_in_*``, ``ring_out_*``                           west   4 ns each way, on ``ring_clk``
``core_clk``, ``ring_clk``, ``core_rst_n``,             west   clocks and asynchronous resets
``ring_rst_n``
``scan_en``, ``test_mode``                              west   40% of the period each way in ``shift``
``scan_in[31:0]``                                       north  333 ps in func, 40% of the period in ``shift``
``scan_out[31:0]``                                      south  333 ps in func, 40% of the period in ``shift``
``scan_in[32]``, ``scan_out[32]``                       west   4 ns and 333 ps in func, 40% in ``shift``
======================================================  =====  =========================================

In ``shift`` every port has 40% of the period each way. Every input is
driven by a BUFx4_ASAP7_75t_R and every output is loaded with 5 fF. Budgets
count from the mean clock arrival at the port registers.

A slice port budget is the part of the 833 ps cycle that the top leaves
to the slice. The split is given below. The top's part is the external
delay where the path leaves the block, plus the top's own cells and wires.
Release 2.0 and earlier, at 1.0 ns, used the split given beside it in
section 19.4.

==========================================  ===============================  ==========  ==========
slice ports                                 top part                         top         slice
==========================================  ===============================  ==========  ==========
``bc_table``                                P0 clock to output, up to        650 ps      183 ps
                                            about 500 um of broadcast trunk
``bc_index``, ``bc_old``, ``bc_mask``       P0 of the slice's own lane       550 ps      283 ps
                                            group, old-destination select
``rc_data``                                 wire to P4 below the slice       600 ps      233 ps
``bc_valid``                                P0 valid copy under the slice    250 ps      583 ps
``lr_in``                                   500 ps external, strip buffer    550 ps      283 ps
                                            and 4 um of wire (50 ps)
``lr_out``                                  450 ps external, 35 um of        550 ps      283 ps
                                            spine and port buffer
                                            (100 ps)
==========================================  ===============================  ==========  ==========

The ``lr_in`` and ``lr_out`` splits are derived as follows. The top's part
of ``lr_in`` is the 500 ps input delay plus 50 ps for one north-strip
buffer and about 4 um of wire to the slice pin, so the slice gets
833 - 550 = 283 ps. The top's part of ``lr_out`` is the 450 ps output
delay plus 100 ps for about 35 um of spine and the port buffer, so the slice
also gets 833 - 550 = 283 ps. The slice then has 566 ps for its one
register and the 56 um crossing from its north pins to its south pins. The
50 ps and 100 ps allowances are planning estimates, made for the planned
spine of 34 um, and the placed spine is 37.8 um (section 10.2). The whole
load-return path, timed with the slice's own view, has +266.7 ps at the
placed top (table below). Timed flat, it fails (table after it).

The placed top was timed against the slice timing views, with ideal clocks
at SS with 5% derates and the setup uncertainty. The slacks of the paths
that cross the boundary are given below (run top-place, at 1.0 ns with
the release 2.0 split).

==========================================  ==============================  ==========
paths                                       measure                         slack
==========================================  ==============================  ==========
P0 to the ``bc_table``, ``bc_index``,       arrival 593.5 ps of 750 ps      +126.5 ps
``bc_old`` and ``bc_mask`` pins
``bc_valid`` pin                            arrival 123.0 ps of 250 ps      +97.0 ps
P0 to P1                                    through the slice view          +316.0 ps
P3 to P4                                    from the slice view             +721.1 ps
``lr_in`` and ``lr_out`` ports              through the slice view          +205.7 ps
==========================================  ==============================  ==========

The flat timing check (``make check-flat-timing``) links the top's routed
netlist with every slice's routed netlist and reads the parasitics of both
levels. Its worst slacks across the boundary are given below, with
propagated clocks and 5% derates, on the sign-off exports of runs
slice-signoff-5 and top-signoff-5 (commit 4364ac5, at 1.0 ns). Section
19.8 gives the figures of the 1.2 GHz grade. Setup is at SS and
hold at FF, except where a corner is named.

==========================================  ==============  ========================
paths                                       setup           hold
==========================================  ==============  ========================
P0 to P1                                    +123.2 ps       +32.1 ps
``bc_valid`` to the P1 clock gates          +563.9 ps       +105.9 ps
P3 to P4                                    +692.0 ps       +21.1 ps
``lr_out``                                  +92.3 ps
``lr_in``                                                   +23.2 ps (+72.0 ps at SS)
==========================================  ==============  ========================

Release 1.1 had +260.9 ps of setup on P0 to P1. The broadcast buffers of
the spine were SLVT there, and the threshold recovery of release 1.2
moved them to RVT where the slack allowed (section 11.1).

The slice's minimum delays on its partition pins are hold budgets, one for
each pin class, counted like the maximum budgets from the mean clock
arrival at the slice's own registers. Each is derived from the routed top
timed flat with every slice copy. An input's figure is its earliest
arrival at the pin less the copy's mean arrival. An output's figure is the
latest hold need that the top's capturing registers carry back to the pin
less the mean, and the budget also credits the slice's own 10 ps hold
uncertainty, which its hold check adds once more. A budget is the lower of
the SS and FF figures less a margin of 20 ps, because ``lr_in`` arrives
earliest at SS, where the top port counts from its derated reference
register, and every class must keep 10 ps over its budget on the layout
that the budgets were applied to, so that a rebuild may move a figure by
up to 10 ps (section 18.2). The block's own ports keep their 0 ps minimum.
Each budget is written alike in the slice's SDC of both modes and in its
sign-off configuration, whose port entries carry the minimum of each
class (the locked limits of the slice set no port bound). ``make
partition-budgets-derive`` derives them on the routed layouts, ``make
partition-budgets-apply`` writes them into both SDCs and the
configuration, and ``make check-partition-budgets`` fails a class that
keeps less than 10 ps.

The budgets of release 1.2, timed on the first routed layouts of release
2.0 (commit a98af37, run budgets-r0), left ``core_rst_n`` 0.4 ps short of
its budget at FF and four other classes under 10 ps. Derived there (run
derive-r1), applied, and both levels rebuilt (commit 7a4ac49, run
budgets-r1), every class kept at least 15.6 ps, so one round was enough.
The figures, the budgets and the margins are given below in ps, func and
shift alike, the margin at the corner where it is smallest. The figures
are those of run derive-r1 and the margins those of run budgets-r1, both
timed on the flow's own extraction of the routed layouts. Release 1.2's
budget is given beside each.

================================  =======  =========  =========  ======  ===========  =============
pin class                         side     SS figure  FF figure  budget  release 1.2  margin
================================  =======  =========  =========  ======  ===========  =============
``bc_table``                      input    +63.9      +36.8      +16     +15          +19.1 (FF)
``bc_index``                      input    +61.5      +28.5      +8      +20          +17.1 (FF)
``bc_old``                        input    +63.5      +29.6      +9      +6           +17.9 (FF)
``bc_mask``                       input    +67.1      +31.5      +11     +21          +19.1 (FF)
``bc_valid``                      input    +73.5      +30.1      +10     +16          +22.3 (FF)
``core_rst_n``                    input    +88.1      +46.6      +26     +47          +31.4 (FF)
``lr_in``                         input    +43.8      +22.6      +2      -13          +21.3 (FF)
``rc_data``                       output   +17.0      +22.3      -33     -25          +23.4 (FF)
``lr_out``                        output   -17.6      +1.7       -12     0            +21.1 (FF)
``scan_in[3:0]``                  input    +44.2      +22.7      +2      -1           +29.0 (FF)
``scan_out[3:0]``                 output   +35.9      +33.8      -46     -27          +26.2 (SS)
ring inputs                       input    +76.0      +34.0      +13     +13          +24.0 (FF)
``scan_in[4]``                    input    +125.5     +59.9      +39     +23          +15.6 (FF)
ring outputs                      output   -31.5      -8.8       -2      +7           +19.9 (FF)
``scan_out[4]``                   output   +0.4       +8.0       -19     -9           +21.3 (FF)
================================  =======  =========  =========  ======  ===========  =============

In release 1.2 six classes kept less than 10 ps on the release layout,
``lr_in`` the least with 1.9 ps, and timed on that layout with the 10 ps
requirement the check fails on eight (``bc_mask`` at 9.2 ps and
``lr_out`` at 8.0 ps besides the six).

The top is timed against the slice's views. Each view is the model that
the timer writes, moved to the slice's own routed timing at every pin: the
written model left out 40 to 200 ps of the slice's clock tree, depending on
the pin class, and only the first cell's capacitance at each input. The
moved views give the slice's routed timing within 0.9 ps at the slew and
load that the routed top gives each pin (``make check-views``, run
signoff-12b). With the
written model, the load-return paths had failed flat by 62.4 ps (setup) and
43.6 ps (hold).

10 Floorplan
============

10.1 Slice
----------

The slices stand in one row, slice 0 at the west, above a spine along the
south edge. Each slice is square at 52% starting utilization. Its register
count follows from the pipeline of section 3 at R = 8, as listed below. The
total is the number of scan flops that run slice-radix put on the chains of
a slice.

========================================================  =========
slice registers at R = 8                                  count
========================================================  =========
P1 (1,024 + 56 + 64 + 8 + v1 + en1)                       1,154
P2 (1,024 + 32 + 64 + 8 + v2 + en2)                       1,130
P3                                                        64
load-return stage                                         72
ring node                                                 21
second stages of three synchronizers                      3
total on scan chains                                      2,444
========================================================  =========

The three first stages of the synchronizers stay plain flops, which makes
the 2,447 registers of synthesis.

The planning estimate derived the edge from a cell count, at R = 16 with 1,924 flops and
an estimated 20,000 cells. A scan flop (SDFHx1) is 1.35 um by 0.27 um,
0.3645 um2, and the other cells were taken at about 0.08 um2 on average
(NAND2xp5 is 0.058 um2 and AO22x1 0.131 um2). The estimate ran as follows.

* flops: 1,924 x 0.3645 um2 = 701 um2
* other cells: (20,000 - 1,924) x 0.08 um2 = 1,446 um2
* cell area: 2,147 um2, and at 52% a slice area of 2,147 / 0.52 = 4,129 um2
* edge: sqrt(4,129) = 64.3 um, taken as 238 rows of 0.27 um = 64.26 um

The floorplan script derives the edge in the same way from the synthesized
area and the growth of the scan flops. The derivation at R = 8 is given
below (run slice-radix).

=============================  ================================  ===========
quantity                       arithmetic                        value
=============================  ================================  ===========
synthesized cell area                                            1,399.6 um2
scan flop growth               2,444 flops                       178.2 um2
cell area                      1,399.6 + 178.2 um2               1,577.8 um2
core area at 52%               1,577.8 / 0.52                    3,034 um2
core edge                      sqrt(3,034), 204 rows of 0.27 um  55.08 um
die edge                       55.08 + 2 x 0.54 um margin        56.16 um
=============================  ================================  ===========

After placement the slice holds 10,579 cells in 1,788 um2, 59% of its
core. The placed slice has a setup slack of +67.7 ps and a hold slack of
+14.5 ps, with ideal clocks at SS with 5% derates and the uncertainty. Its
worst setup paths run from the P3 result registers to ``rc_data``. Routed,
the slice holds 12,191 cells in 1,932 um2, 64.3% of its core, with +18.3 ps
of setup slack at SS and +8.1 ps of hold slack at FF (run slice-signoff-2).

Inside a slice the logic is arranged by bit plane. Column k of eight holds
bit k of every table byte and every destination byte. The table bits of
plane k enter at the south edge under column k and run north on M3 and M5.
The one-hot selects of each destination byte run east-west on M4 and M6.
The load-return bits cross each slice from the north edge to the south edge
in their own M5 tracks.

Slice pins are on the south edge, except ``lr_in`` on the north edge and the
ring, which passes through the slice from west to east. The west edge holds
``ring_in_valid``, ``ring_in_data`` and ``scan_in[4]``, and the east edge the
matching outputs at the same heights. The south edge carries 1,303 pins
(1,024 table, 56 index, 64 old, 8 mask, 64 result, 72 load-return and 15
others). The planning estimate was about 1,330 pins at 44% of the tracks
that the straps leave on a 64 um edge. The density measured on the 56.16 um edge is
given below (run slice-radix).

=====  =====  =====  ======  =====
edge   layer  pins   tracks  use
=====  =====  =====  ======  =====
south  M3     850    1,560   54.5%
south  M5     453    1,170   38.7%
south  both   1,303  2,730   47.7%
north  M5     72     1,170   6.2%
=====  =====  =====  ======  =====

The pin script places the south pins by bit-plane column. Against the free
slots of each column (M3 tracks, and M5 tracks clear of the straps) the
columns use 48.8% to 59.8%, the two outer columns most. The first pass of
the trial global route in run slice-radix was short of tracks on 79 gcell
edges, and the later
passes left no overflow, so the pins stay on the south edge. The tightest
area of that route is at 110% of what detailed routing can fill, over 2.0%
of the slice. The detailed route of run slice-signoff-2 ended with no
router violation and no judged DRC marker, which confirms the edge.

10.2 Spine
----------

The height of the spine is set by the broadcast, not by its cells. Every
slice needs all 1,024 table bits, so every vertical cut through the spine
between two slices is crossed by 1,024 horizontal trunks and by the other
nets of the spine. The planning estimate was 150 other nets, 1,174 in all. The pin
boxes of the placed top give 1,095 to 1,156 nets a cut (run top-place). The
horizontal layers give the following tracks for each micrometre of spine
height, with five pairs of the top's M6 straps in the spine.

=====  ==================================================  ==================
layer  pitch                                               tracks per um
=====  ==================================================  ==================
M2     6 signal tracks in each 0.27 um row (0.045 um)      22.2
M4     0.048 um                                            20.8
M6     0.064 um, less five strap pairs                     14.1
total                                                      57.1
=====  ==================================================  ==================

At 65% use the measured 1,156 nets need 1,156 / (0.65 x 57.1) = 31.2 um,
and the estimated 1,174 need 31.6 um. The horizontal routing height is the
spine rows plus the 1.08 um halo under the slices. The spine was first set
at 126 rows (34.02 um). In run top-place, with every layer held to 65% of
its tracks, the global route overflowed by 19,887 tracks with 126 rows,
because the pin access at both edges of the spine and the register stubs
take horizontal tracks too. With 140 rows (37.8 um) the overflow fell to
2,540 tracks on 2,507 gcell edges at commit 71e70af, and no edge was short
of tracks at full capacity. The spine is
140 rows. The trunks use M4 and M6 first, since a long M2 trunk with RVT
repeaters misses the cycle at SS.

The spine holds the P0 and P4 registers of each lane group under its slice,
the broadcast repeaters, the counter and the top ring node near the west
edge. Each table trunk is a repeater chain that stays in one spine row, with
one repeater under each other slice, so the top has 7,168 broadcast
repeaters. It also has 1,228 port buffers, one for each port whose net
would otherwise reach a slice pin without a top cell. ``iss_valid`` and
``iss_opcode`` enter at the middle of the south edge, because both fan out
to every lane group and the opcode reaches all 512 old-destination bits in
the 600 ps left after its input delay. The opcode fan-out has +93.2 ps of
setup slack (run top-place).

10.3 Outline
------------

A strip of top rows along the north edge holds one buffer for each
``lr_in`` port, because a port that switches needs a buffer of the top's
own. Slices are stepped on a 1.728 um grid, a multiple of the site width
and of the M3, M5 and M7 pitches, so that every slice sees the same tracks.
The slice row stands on a multiple of the 0.048 um M4 pitch, because the
slice's side pins (the ring and ring-scan ports) lie on M4 tracks of the
slice's own grid. At the earlier 39.420 um the router found no access to
any of these 160 pins. The outline of the routed top (run top-signoff) is
composed as follows.

=====================================  ================================================  ===========
dimension                              arithmetic                                        value
=====================================  ================================================  ===========
slice outline                          55.08 um core + 2 x 0.54 um margin                56.160 um
slice pitch                            56.16 + 6.0 um, rounded up to 1.728 um            62.208 um
channel between slices                 62.208 - 56.160 um                                6.048 um
west and east edges                    0.54 um margin + 3.0 um, rounded up to 1.728 um   5.184 um
width                                  2 x 5.184 + 7 x 62.208 + 56.160 um                501.984 um
spine                                  140 rows                                          37.800 um
halo south of the slices               4 rows, less 0.012 um                             1.068 um
slice row                              0.54 + 37.800 + 1.068 um, 821 M4 pitches          39.408 um
slices                                 208 rows                                          56.160 um
north halo and strip                   0.552 um + 13 rows                                4.062 um
height                                 39.408 + 56.160 + 4.062 + 0.54 um margin          100.170 um
aspect ratio                           501.984 / 100.170                                 5.0 to 1
=====================================  ================================================  ===========

The planning estimate was 580.3 by 104.5 um. The outline is 5.0 to 1 rather than the
planned 5.6 to 1, because the slice is 56 um instead of the planned 64 um,
while the spine height does not depend on the slice. The channels between
slices are plain and inside the 10 um limit. The floorplan script derives
the outline from the slice abstract. Slices route on M1 to M6 and the top on
M1 to M7. M8 and M9 carry only power.

11 Clock tree
=============

``core_clk`` enters on the west edge and runs in a trunk along the spine to
a balanced tree whose leaves drive the top's registers and the eight slice
clock pins. The top tree drives each slice pin early by that slice's
internal insertion delay, as its timing views give it, so that the P0 to P1
and P3 to P4 paths see little skew. A slice has 2,426 ``core_clk`` flops
and the top about 2,680 (section 13). ``ring_clk`` has its own small tree
of about 300 sinks.

Both levels build their trees from SLVT buffers, and every clock cell,
clock gates included, is moved to its SLVT twin before the tree is built
and held in that class after repair. The trees then scale alike between
the corners, so one aim of the slice pins holds at SS and FF. The class
was chosen from the trial below, in which both levels were built with
each class from the flow of commit cd0038a and routed (run tree-class-1).
Insertions are the mean clock arrival at the registers, midway between
early and late. Clock power is that of the clock network at TT with the
same input activity for all three (0.1 toggles a cycle), for the top and
its eight slices.

=======================================  =======================  =======================  =======================
figure                                   SLVT                     LVT                      RVT
=======================================  =======================  =======================  =======================
slice insertion, SS / TT / FF            116.9 / 88.2 / 73.2      149.0 / 107.9 / 85.4     250.7 / 176.1 / 134.3
top register insertion, SS / TT / FF     388.0 / 305.0 / 261.7    401.3 / 304.8 / 250.7    614.6 / 442.2 / 343.5
gap between the levels, SS / FF          +7.5 / -1.6              +7.7 / +1.5              -27.8 / -14.6
clock network power, block               10.459 mW                10.202 mW                11.587 mW
clock cells, slice / top                 61 / 196                 64 / 219                 111 / 464
slice setup at SS                        +43.5 ps                 +23.4 ps                 +14.2 ps
top setup at SS, hold at FF              +113.6 / +9.3 ps         +76.0 / +7.9 ps          +24.7 / -3.2 ps
=======================================  =======================  =======================  =======================

SLVT gives the shortest insertion, and with it the least 5% derate on the
clock paths that a port path does not share, and the most setup slack at
both levels. LVT draws 2.5% less clock power, 0.26 mW of the block's
87.7 mW, but takes 32 ps more insertion in the slice and leaves the slice
20 ps less setup slack. RVT fails the tracking limit and hold at the top.
The SLVT clock cells are 0.6% of the slice's cells and 1.0% of the top's.
Release 1.1's tree stage left 22.1% of the top's cells in SLVT, almost all
data cells that placement repair had sized on ideal clocks. Release 1.2
moves them to slower classes on the routed top (section 11.1), and the
top's SLVT share is 1.4% (run top-signoff-5).

The routed trees measure as follows (runs slice-signoff-5 and
top-signoff-5). The latency is the sign-off's mean register arrival at SS.

=========================================  ==============  ==============
figure                                     slice           top
=========================================  ==============  ==============
``core_clk`` latency at SS                 127 ps          404 ps
skew at the registers                      9.6 ps          20.6 ps
largest register clock pin slew at TT      45.9 ps         31.8 ps
=========================================  ==============  ==============

The clock slew check (``make check-clock-slew``) reads every pin of both
trees at each corner and mode. The worst tree pin has 112.3 ps at SS and
the worst register clock pin 61.0 ps, against the Liberty limit of
320 ps (run release-1.2). The constraints set no limit on clock paths.

The slice pins hang on the tree builder's leaves with no tap of their own.
The top's aim then compares, for each slice, the pin arrival plus the
view's insertion with the mean arrival at the top registers under the
slice, at SS (late) and FF (early), on the wires that placement estimates.
Those estimates put the top's registers later against the slices than the
routed layout does, so each clock and corner carries the routed less the
estimated error of the layout of commit b22e9e8 (run tracking-2): 13.4 ps
at SS and -2.2 ps at FF on ``core_clk``, -1.1 ps and -4.0 ps on
``ring_clk``. A delay cell (BUFx2 SLVT) goes below a slice pin while the
mean of its corrected SS and FF errors is more than 5 ps early. One cell
moves a slice by about 27 ps at SS and 13 ps at FF. The routed top has
ten of them on ``core_clk`` and two on ``ring_clk``, and none in front of
the top's own register leaves.

Timed flat on the sign-off exports (``make check-clock-tracking``, run
signoff-12b), the slices' registers are clocked 4.6 ps after the top's at
SS, 0.4 ps before them at TT and 3.9 ps before them at FF, against the
limit of 10 ps (``ring_clk``: +2.4, +2.5 and +3.0 ps). Release 1.1 gave
+6.2, +0.7 and -2.8 ps (run tracking-4). In release 1.0, with an RVT
slice tree, the gaps were +24.1, +2.5 and -12.4 ps (run tracking-1.0).

11.1 Threshold classes of the data cells
----------------------------------------

Leakage is the Liberty's state average summed over each level's routed
netlist (``make leakage``). The block must leak at most 1% of its
workload power at SS, where leakage is highest. Release 1.1 leaked
1,643 uW at SS, 1.87% of 87.7 mW, because 4.5% of its cells were SLVT and
carried 79% of the leakage. Most were the top's broadcast buffers and the
data cells that its placement repair had sized on ideal clocks.

Release 1.2 therefore swaps classes on the routed top, after the ECO
stage (``flow/top/threshold.tcl``). Every SLVT cell outside the clock
trees goes to LVT, every path left under 25 ps at SS gives its cells back
their class, and the same is then done from LVT to RVT. The three classes
of a cell share footprint and pin shapes, which the stage checks, so no
cell moves and no wire is routed again. The clock trees stay SLVT, since
their class keeps the levels tracking. The slice's own SLVT cells are its
clock tree alone, so the slice is left as it is. The figures are given
below (``make leakage``, runs release-1.1 and signoff-12b).

=================================  ===============  ===============
figure                             release 1.1      release 1.2
=================================  ===============  ===============
block leakage at SS                1,643.2 uW       642.6 uW
share of workload power at SS      1.87%            0.77%
block leakage at TT                244.4 uW         75.8 uW
slice leakage at SS                47.5 uW          44.1 uW
top's own leakage at SS            1,263.3 uW       289.6 uW
top's SLVT share                   22.1%            1.4%
top's setup at SS                  +95.5 ps         +29.9 ps
flat setup at SS                   +95.8 ps         +16.6 ps
=================================  ===============  ===============

Of 4,729 SLVT data cells, 4,291 became RVT and 334 LVT, and 104 stayed
SLVT on paths under 25 ps. The sign-off's own power report counts leakage
at TT with each input state weighted alike, which gave the block
0.138 mW in release 1.1 against 0.244 mW as the state average.

12 Power grid and IR drop
=========================

Power comes from a bump array at 50 um pitch over the whole block, with VDD
and VSS in a checkerboard. On the 501.984 by 100.170 um outline the array
has 10 columns and 2 rows, 10 VDD and 10 VSS bumps (run top-place). Each
bump is modelled as feed points on the M9 straps under a 25 um pad. M9 and
M8 form a mesh, M7 straps tie the mesh to the M6 straps of each slice and of
the spine, and M5 and M6 straps feed the M1 and M2 rails.

The static drop limit is 3% of a rail at 1.25 times the power of the
power-virus run. Static drop is proportional to current, so the limit at
the run's own power is 3% / 1.25 = 2.4%. The drops of the two levels add,
and the limit is shared as follows. Millivolts are at 0.63 V.

=========================  ===================  ==============  ==============  ==================
cells                      limit at 1.25 x P    limit at P      top share       slice share
=========================  ===================  ==============  ==============  ==================
every cell                 3.0% (18.9 mV)       2.4% (15.1 mV)  1.2% (7.6 mV)   1.2% (7.6 mV)
clock buffers and gates    2.0% (12.6 mV)       1.6% (10.1 mV)  1.2% (7.6 mV)   0.4% (2.5 mV)
=========================  ===================  ==============  ==============  ==================

The clock-cell split follows from the general one. A clock cell of the top
sees only the top's drop, which is at most 1.2% everywhere. A clock cell in
a slice sees the top's drop at the slice's feed, up to 1.2%, plus the
slice's own drop at the cell, so the slice may spend only 1.6 - 1.2 = 0.4%
there. An earlier split of 1.5% and 0.9% would give 2.4% at a slice clock
cell in the hot spot, which is 3.0% at 1.25 times the power and above the
2% limit.

The summed IR-drop check (``make check-summed-ir``) adds the drops of both
levels at every cell and every clock cell and scales them to 1.25 times
the power. On the routed layouts of runs slice-signoff-5 and top-signoff-5
it gives the worst drops below (run signoff-12b). At the worst VDD cell the
sum is 0.883% from the top and 0.262% from the slice.

=========================  ==================  ==============  ==============
cells                      limit at 1.25 x P   VDD             VSS
=========================  ==================  ==============  ==============
every cell                 3.0%                1.144%          1.111%
clock buffers and gates    2.0%                1.126%          1.058%
=========================  ==================  ==============  ==============

From release 2.0 the drop of both levels is also solved at once, the
slice copies' grids in the top's (section 18.4), which takes in the drop
along the slice's M6 pin straps between the top's vias that this sum
leaves out. Both checks run in ``make signoff``.

Each level also keeps its own share at the run's power. The top's drop is
0.71% on VDD and 0.75% on VSS against 1.2%. The slice's is 0.21% on VDD
and 0.22% on VSS against 1.2%, and 0.20% at its clock cells against 0.4%
(run signoff-12b). Release 1.1 summed to 1.202% and 1.145% (run
summed-ir-4). The maps of both rails are in doc/pictures
(``ir_summed_VDD.png`` and ``ir_summed_VSS.png``), and the hand-off
carries the drop of every cell.

The decode and first-select region was expected to draw the densest
current. Measured on the routed slice (run ir-hot-spots-2), it draws
1.86 mW per 1,000 um2, 0.72 times the slice average of 2.58 and 1.24 times
the spine's 1.49. The densest current is in the band along the slice's
south edge where the table bits enter: the P1 registers, their input and
hold buffers and about half of the clock tree draw 4.64 mW per 1,000 um2
there. The clock buffers cluster with those registers, and the slice's
worst clock cell drop is there (0.256% of its 0.4% share in run
ir-hot-spots-2, 0.214% in run summed-ir-4). The worst
summed drop is three quarters the top's, at the slice farthest from a
bump of its net (slice 0 on VDD, slice 7 on VSS), so its cause is the
distance from the nearest bump and not a strap gap.

The chip sets where the bump array lands on the block. With the array
shifted by a quarter and by half a pitch in x and in y, every position
meets both limits, the worst being 1.581% at a cell and 1.562% at a clock
buffer on VDD (run ir-hot-spots-4 on the layout of release 1.2; release
1.1 1.657% and 1.641% in run ir-hot-spots-3). The grid is therefore kept as it is,
with the extra M5 and M6 straps over the decode and first-select region,
and the P1 band gets none, since its clock cells use 0.214% of their 0.4%
share (run summed-ir-4). In the workload run a slice draws 7.41 mW with its
ring traffic and the block 83.9 mW, 59.3 mW of it in the slices (runs
slice-signoff-5 and top-signoff-5).

13 Scan
=======

Every flop is on a scan chain except the first stages of the synchronizers
and the flops of the reset synchronizers, which have an asynchronous reset
that no ASAP7 scan flop has. Each slice keeps 3 synchronizer first stages
off the chains, and the top keeps its 3 synchronizer first stages and 6
reset-synchronizer flops off them. The scan script lists these exceptions.
Scan flops are SDFH and SDFL cells. There are 33 chains of equal length
within one flop.

The chain length follows from the register counts of section 3 and the
control registers, as given below. Run top-place traced 2,444 scan flops in
each slice and 2,805 at the top, 130 of them on ``ring_clk``. The top's rows
are the planning counts, which add up to the traced total.

=====================================================================  =======  ========
registers on chains                                                    core     ring
=====================================================================  =======  ========
8 slices (section 10.1)                                                19,384   168
P0 (1,024 + 448 + 512 + 64 + 1 + 8)                                    2,057
P4 and top valid pipeline (512 + ``valid_p1`` to ``valid_p4``)         516
counter, core snapshot, acknowledge                                    97
second stages of the request and global override synchronizers         2
reset distribution (``rst_q1`` to ``rst_q3``, ``core_in_reset``)       3        5
top ring node, with the second stage of the acknowledge synchronizer            125
total                                                                  22,059   298
=====================================================================  =======  ========

The 22,357 flops make 33 chains of 22,357 / 33 = 677.5, so every chain holds
677 or 678 flops. The planning estimate of 18,197 flops gave 551 or 552. Each slice has
four chains on ``core_clk`` of 605, 606, 606 and 606 flops and one
ring-clock segment of 21. The chains are composed as listed below.

=========  =============================================================================  ==========
chains     contents, in shift order                                                       length
=========  =============================================================================  ==========
0 to 31    one slice chain (605 or 606), then 71 to 73 top ``core_clk`` flops             677 or 678
32         8 x 21 slice ring flops, 130 top ring flops, one lockup latch, 379 top          677
           ``core_clk`` flops
=========  =============================================================================  ==========

The lockup latch (DLLx1, clocked by ``ring_clk``) sits where chain 32
passes from the ring-clock registers to the core ones, which is safe
because both clocks come from the test clock in ``shift``. The chains are
stitched by placement after the first global placement, in the RTL's
order: every slice ``scan_in`` pin keeps the driver that the RTL gives it,
and the top's flops stand behind each slice chain. From release 2.0 the
scan ports stand at their chain ends (section 18.1), and chain 32 is
stitched in that order at placement, with the lockup latch beside the last
of the top's ring-clock registers. In release 1.3 and before, placement
hung those registers between ``scan_in[32]`` and slice 0, and the ECO stage
moved them behind slice 7 on the finished layout. The ECO stage now checks
the order only.

One shift load takes 678 cycles, 6.78 us at 100 MHz.

14 Spare cells
==============

From release 2.0 the mix and the places of the clusters are those of
section 18.3, and this section gives the plan of releases 1.2 and 1.3,
which it follows in its kinds, class, ties and names.

Both levels carry spare cells in their base layers, so that a logic fix
after the base layers are frozen can be made in metal alone. The spares
stand in clusters on an even grid over each level's rows. They are placed
before global placement on the free sites nearest each cluster centre and
fixed, so that placement and legalization work round them. Every input of
a cluster is held low by one of its two TIELOx1 cells, and every output is
left open. The spare register's clock pin is tied low like its other
inputs, so it draws no clock power and is on no scan chain. Every
instance is named ``spare_c<cluster>_<kind>_<index>`` and every tie cell
``spare_tie_c<cluster>_<index>``.

14.1 Mix
--------

The mix of one cluster is given below. It is chosen from the fixes that
this logic would need: inverting or buffering a signal, a gate on an
enable or a valid (AND, OR, NAND, NOR), an AND-OR or OR-AND term on a
select, an XOR for a parity or a compare, a 2:1 select (an AO22 with one
inverter), and a register of the kind that the design uses (SDFHx1, whose
scan pins are tied). The next release is planned as a metal-only change at
the ring node of both levels, where ``ring_out_data`` must be held at zero
while ``ring_out_valid`` is low, which takes eight two-input AND functions
at each node. Each cluster therefore holds five AND2 and three NAND2 with
inverters, eight AND functions, and one cluster alone can make that change.

=======  ==========  =====  ===========================================
kind     cell        count  use
=======  ==========  =====  ===========================================
inv      INVx2       4      inversion, NAND to AND, mux select, buffer
buf      BUFx2       1      buffer, delay on a hold path
nand2    NAND2x1     3      NAND, AND with an inverter
nor2     NOR2x1      1      NOR, OR with an inverter
and2     AND2x2      5      enable or valid gating
or2      OR2x2       1      OR term
ao21     AO21x1      1      AND-OR term
oa21     OA21x2      1      OR-AND term
xor2     XOR2x1      1      XOR, XNOR with an inverter
ao22     AO22x1      1      2:1 select with an inverter
sdfh     SDFHx1      1      register, D and scan inputs tied
tie      TIELOx1     2      holds every input of the cluster low
=======  ==========  =====  ===========================================

14.2 Threshold class
--------------------

A metal-only change cannot change a spare's class, so the class is chosen
now. The figures below are one cluster without its ties, from the kit's
Liberty, with the delay of one arc at 20 ps input slew and 2 fF load
(``make spare-classes``, the generated spare class table).

=====  ==================  ==================  ================
class  leakage at SS       leakage at TT       delay at SS
=====  ==================  ==================  ================
RVT    37.5 nW             2.7 nW              1.00
LVT    255.8 nW (6.8 x)    26.3 nW (9.7 x)     0.77
SLVT   1,628.5 nW (43 x)   266.4 nW (98 x)     0.62
=====  ==================  ==================  ================

RVT is chosen. A spare is wired in by a metal change, whose new wires
already cost more than the 5 to 20 ps a stage that LVT would save, and 44
RVT clusters leak 1.7 uW at SS where SLVT clusters would leak 72 uW.

14.3 Placement and reach
------------------------

The slice has 16 clusters on a 4 by 4 grid, about 13.5 um apart. The top
has 28: two rows of twelve along the spine and four in the north strip.
The channels between the slices have no rows, so they hold none. The
counts and the reach are given below (``make check-spare-reach``, run
signoff-12b, commit 4364ac5). The reach is the Manhattan distance from
the centre of each register to the centre of the nearest spare of each
kind, taken over all kinds. The ring-node figure is the distance from the centroid of
``u_ring_node.out_data`` and ``out_valid`` to the farthest of the eight
nearest AND functions (an AND2, or a NAND2 with an inverter).

==================================  ================  ================
figure                              slice             top
==================================  ================  ================
clusters                            16                28
spare cells, ties                   320, 32           560, 56
share of placed cells, ties in      2.94%             2.78%
registers                           2,447             2,815
reach, largest over the kinds       13.6 um (OR2)     30.8 um (SDFH)
reach, median                       6.8 um or less    15.9 um or less
ring node, eight AND functions      3.3 um            8.2 um
limits, reach and ring node         15 um, 10 um      32 um, 15 um
==================================  ================  ================

The check fails on a kind with no spare, a register out of reach, a share
outside 1% to 3%, a spare input that is not on a tie cell, or a spare
output that drives a net.

14.4 Sign-off
-------------

The sign-off's structure check recognizes a spare held by tie cells and
reports no constant output or unread input for it, and its equivalence,
crossing and constraint checks accept the spare registers with their
clock pins tied low (run slice-spares). An ``[[allow]]`` entry for the
spares' outputs or inputs therefore matches no finding, which the check
fails (run allow-test), and none is listed. The first build left the spare registers'
clock pins open, and the structure and constraint checks failed on them
as undriven and unclocked pins.

The metal-only ECO stage that wires spares in is described in the
Kafue-PERM integration notes, section 10.

15 Ring byte change of release 1.3
==================================

Release 1.3 holds the ring byte at 0 in every cycle in which its valid
bit is 0, at the top node and at the node of every slice (Kafue-PERM
interface, section 6.5). It is made in metal alone on the base layers of
release 1.2, with the spare cells of section 14. The RTL, the scripts and
the constraints of release 1.2 stay as they are, so that make rebuilds
its layouts bit for bit. The change is a script on those layouts, and its
RTL and bench changes are patches that make applies to a copy of the
sources. From release 2.0 the change is in the RTL and the bench, and the
base layers are built with it (section 18), so the rule of the interface
is the design's, and release 1.2's behaviour is history. The make
targets and files named in this section are those of commit 6946b72,
from which release 1.3 is rebuilt.

15.1 Gating signal
------------------

Each node registers its valid bit with a synchronous reset, so after ring
edge k

    out_valid = rst_n & in_valid

with both inputs as sampled at edge k, where ``rst_n`` is the node's ring
reset (the top's second or, in a slice, third reset register after the
ring reset synchronizer). The byte must be 0 after every edge after which
``out_valid`` is 0, so the byte register takes

    out_data = out_next & {8{rst_n & in_valid}}

which gates the byte with the valid register's own next state
(``out_valid_next`` in the RTL patch). The gate is 0 whenever the node is
in reset, whatever ``in_valid`` is, and 0 whenever no byte arrives, so the
rule holds in reset and out of it from the edge at which the node takes
the reset. It is also 0 in four-state simulation while ``rst_n`` is 0,
even while ``in_valid`` and ``out_next`` are still unknown. The other
candidates fail, as listed below.

================================  =================================================================
gate                              fault
================================  =================================================================
``in_valid``                      passes a byte while the node is in reset and the upstream node
                                  still forwards, with ``out_valid`` already 0
``out_valid`` (the register)      one cycle late: the byte after valid falls is the last one
                                  forwarded
reset of ``out_data`` alone       clears the byte in reset only, not between frames, and no scan
                                  flop of the kit has an asynchronous reset
================================  =================================================================

In the netlist the gate is the net on the D pin of the valid register
``u_ring_node.out_valid``, which exists in both levels, and the byte's
next state is the net on the D pin of each ``u_ring_node.out_data[i]``
register. Both are found from those registers' pins, never by the names
that synthesis gives nets, which change from build to build. The scan
inputs (SE, SI) of the registers are not touched, so the chains and shift
mode are unchanged, and the registers keep their polarity.

15.2 Edits
----------

Each level's edit list uses the cluster nearest its ring node: c00 in the
slice (3.3 um from the node) and c01 at the top (8.2 um), section 14.3.
Each cluster's five AND2 and three NAND2 with an inverter give the eight
AND functions, one in front of each byte register's D pin. For bit i:

* an AND2 (or a NAND2 followed by an INV) takes the net on
  ``out_data[i]``'s D pin and the net on ``out_valid``'s D pin;
* the register's D pin moves onto the function's output.

The spares' inputs leave their tie nets. Eleven spares a level are used
(five AND2, three NAND2, three INV), and the other nine of the cluster and
every other cluster stay as they are. The gate net gains eight loads
within a few micrometres. The ring clock has a 10 ns period and the
byte's paths start from ring registers or from the ring ports, whose
budgets leave at least 4 ns inside each level, so one AND stage and its
wire cost setup nothing that matters and only add to hold slack.

Taking every AND2 and NAND2 of the nearest cluster leaves the registers
round it without those two kinds within the reach of section 14.3. Two
other choices were judged on the release layouts (``make
ring-spare-trials``, the record "Ring byte ECO of release 1.3", section 5.1): AO21, OA21 and
AO22 in place of the NAND2 lose three kinds a cluster holds once, and
two functions from the second-nearest cluster keep every kind in reach
but break the rule above, so the lists keep the nearest cluster.

15.3 Order of the stages
------------------------

The slice's ECO runs first, on the slice's routed layout. Its abstract
LEF and its timing views at SS, TT and FF are then written again from the
changed slice, each corner in a session of its own, with the release's
rules. The pins are unchanged, so the LEF must equal the release's LEF;
the views change on the ring inputs, whose paths now also reach the byte
registers. The top's ECO runs next, on the top's routed layout, with the
changed slice's LEF, views and GDS in every step that reads the slice.
Each stage destroys and routes again only the wiring of the nets that it
touches, and fails if any cell, fill included, changes master, place or
orientation. The router can still move a few segments of an untouched net
beside them. The stage lists every such net, its paths are timed with the
rewired registers' paths at SS and FF, and sign-off times every path of
the changed level.

15.4 Sign-off
-------------

Each changed level has a sign-off configuration of its own with the
level's locked limits. The RTL, the bench and the reference netlist come
from the patched copy, and a ``[frozen]`` table keeps ports, pins, pin
order, outline, clock tree, placement and base layers against the release
1.2 layout that make rebuilds. Goals bound the cells added, removed,
resized and moved to zero. ``make signoff`` builds both release layouts
and checks their sums against release 1.2's, applies both ECOs, runs every
check of the sign-off command on each changed level, and runs the
project's own checks on the changed layouts. ``make handoff`` builds the
hand-off views from the changed levels, with the used spares marked in the
spare lists. ``make signoff-1.2`` and ``make handoff-1.2`` still sign off
and hand off release 1.2 from its own configurations.


16 Verification
===============

The levels are ``kafue_perm`` and ``perm_slice``. The slice is tested where
it stands, by the top-level testbench, and its power is that of slice 0 in
the power-virus run. The testbench has the twelve runs below, named by
their plusargs. All pass on the RTL. A run with ``+ring_ns`` clocks the
ring at that period, with a start phase drawn from the seed; the others
clock it at 10 ns.

=========================================  ==============================================================
run                                        content
=========================================  ==============================================================
``+test=workload``                         power virus: every lane unmasked, random indices and data
                                           every cycle, the load-return bus toggling every cycle,
                                           figures measured; under the full load a preset near the
                                           wrap, reads of every ``SLICE_CONTROL``, a capture about 900
                                           permutes later and reads of ``CONTROL``,
                                           ``COUNTER_STATUS`` and the snapshot
``+test=random +seed=1``                   random permutes, both opcodes, repeated indices, both
                                           tables, masked lanes, idle gaps
``+test=directed``                         directed cases with expected results from the reference
                                           model
``+test=ring``                             every register, counter read and preset, wrap from a
                                           preset, malformed, unaddressed and back-to-back frames
``+test=enables``                          slice enables and overrides changed while permutes are in
                                           flight, disabled slices with masked lanes, both opcodes,
                                           then each slice override alone and the global one with no
                                           permute in flight
``+test=core_reset``                       core reset alone in mid-traffic at minimum length
``+test=ring_reset``                       ring reset alone in mid-traffic at minimum length
``+test=both_resets``                      both resets together from a random start state
``+test=counter_reset``                    core reset in each cycle of a capture and of a preset
                                           handshake, counter access while the core is in reset
``+test=review``                           the cases of the second design review (S1 to S4)
``+test=random +seed=2 +ring_ns=13.61``    second random seed, ring clock at 13.61 ns
``+test=windows +seed=3 +ring_ns=10.37``   every either-outcome window of the interface met many
                                           times, ring clock at 10.37 ns
=========================================  ==============================================================

Every run checks each result against the reference function, ``res_data``
while ``res_valid`` is 0 by the rule of section 3 (held while the global
override is clear, the result of the pins four edges earlier while it is
set), ``lr_out`` in every cycle, and every ring byte against the register
and counter model. Every run also counts how each either-outcome window of
the interface ended, at each edge of the window, and prints the counts at
its end. A window with one outcome never seen, or one that ends one way
at each of its edges, is a listed miss, not a pass. In the RTL every window ends one way at each
edge, at every phase of the ring clock, because a zero-delay synchronizer
takes a change at the same edge whatever the phase. Copies of the RTL
with synchronizers that take each change one edge late, or one edge late
at random, pass every run and show the other outcome of the windows that
those synchronizers decide. The counts and the misses are recorded in
the record "Bench and mutants".

The clock gates are judged by a probe bound into every clock-gate cell
(``tb/clock_gate_probe.sv``). With no permute in the stages that a gate's
enable reads, a slice's five gates must run at every core edge while its
override or the global one is set and stop while both are clear, and the
top's P0 and P4 gates must follow the global override. The sign-off's
own bench may not bind into the design, so the probe enters the sign-off
as an extra bench with the run ``+test=enables +gate_probes=56``, which
its coverage and mutant checks count and a release does not.

The power-virus run prints the figures below, which are held by the
sign-off limits. The values are those measured on the RTL.

=================================  ===============================================  ==============  ========
line                               meaning                                          limit           measured
=================================  ===============================================  ==============  ========
``FIGURE result_bytes_per_cycle``  result bytes per core cycle, steady window       at least 64     64
``FIGURE latency_cycles``          operands on the pins to the result on the pins   at most 7       5
``FIGURE load_return_cycles``      ``lr_in`` to ``lr_out``                          exactly 1       1
=================================  ===============================================  ==============  ========

The ``+test=counter_reset`` run found that the core snapshot could take the
cleared count during a core reset. The fix is described in section 7.2.

The RTL is frozen at commit 4f96e6d. Coverage passes at both levels
against 90% of lines and of branches, and runs in CI.

The project's own checks cover what sign-off does not measure. Their
results are given below. The four-state reset simulation reads the RTL, and
the other checks read the routed layout.

===========================  ========================  ==============================================================
check                        target                    result, run
===========================  ========================  ==============================================================
scan shift simulation        ``check-scan-shift``      33 chains of 677 and 678 flops shift as stitched
four-state reset simulation  ``check-four-state``      no unknown control output or register after reset, P1 to
                                                       P3 clocks stop two cycles after the last permute
SLVT share                   ``check-slvt``            slice 0.6%, top 1.4% (limit 32%)
clock slew                   ``check-clock-slew``      112.3 ps at a tree pin, 61.0 ps at a register clock pin
                                                       (section 11)
summed IR drop               ``check-summed-ir``       VDD 1.144%, VSS 1.111% (section 12)
flat timing                  ``check-flat-timing``     passes, setup +16.6 ps, hold +7.1 ps (section 9)
partition hold budgets       ``check-partition-``      every class holds at SS and FF, +1.9 ps at least
                             ``budgets``               (section 9)
clock tracking               ``check-clock-tracking``  +4.6, -0.4 and -3.9 ps at SS, TT and FF (limit 10 ps)
                                                       (section 11)
slice views                  ``check-views``           within 0.9 ps of the slice's routed timing at every pin
                                                       of every copy (section 9)
spare reach                  ``check-spare-reach``     slice 13.6 um, top 30.8 um, ring nodes 3.3 and 8.2 um,
                                                       shares 2.94% and 2.78% (section 14)
===========================  ========================  ==============================================================

Every result is that of the checks of ``make signoff`` in run
release-1.2, whose layouts are bit for bit those of runs slice-signoff-5
and top-signoff-5 (commit 4364ac5), where run signoff-12b gave the same
results.

17 Status of the figures
========================

Both levels have been routed, and each level's whole sign-off run ends in
SIGNOFF PASS on the layout that the release commit 325fa64 of release 2.0
builds (run release-2.0). Flat timing across the levels and every other
check of section 16 pass on the same layout files. Releases 1.2 and 1.3
are described in the sections before section 18, and their figures in
the records of their runs. The figures of this document are listed below
with their basis.

=======================================  =======================  ===============================================
figure                                   value                    basis
=======================================  =======================  ===============================================
placed cells a slice                     10,709                   run release-2.0, R = 8, 309 spares and ties in
                                                                  (estimate 20,000)
placed cells at the top                  22,398                   run release-2.0, 553 spares and ties in
                                                                  (estimate 12,000)
placed cells in all                      108,070                  8 x 10,709 + 22,398 (estimate 172,000)
slice die edge                           56.16 um                 run slice-radix (estimate 64.26 um)
spine height                             37.8 um, 140 rows        run top-place (estimate 34.02 um)
outline                                  501.984 x 100.170 um     run release-2.0 (estimate 580.3 x 104.5 um)
``lr_in`` and ``lr_out`` top allowances  50 ps, 100 ps            planning estimate, section 9
flops on scan chains                     22,357                   scan shift simulation, run release-2.0
chain length                             677 or 678               scan shift simulation, run release-2.0
static drop of the whole block           VDD 0.949%, VSS 1.093%   run release-2.0, section 18.4
at 1.25 x P
block leakage at SS                      549.2 uW, 0.64%          run release-2.0, section 11.1
minimum reset lengths                    50 ns, 80 ns             derived, section 7.3
=======================================  =======================  ===============================================

The timing of each stage is given below, at SS with 5% derates and the
uncertainty. The placement rows use ideal clocks and give the hold slack at
SS. The routed rows use propagated clocks and extracted parasitics and give
the worst hold slack over SS and FF, which is at FF.

=====================  ==============  =========  =========  ==============
level                  stage           setup WNS  hold WNS   run
=====================  ==============  =========  =========  ==============
``perm_slice``         placement       +67.7 ps   +14.5 ps   slice-radix
``kafue_perm``         placement       +114.8 ps  -10.3 ps   top-place
``kafue_perm``         global route    +69.9 ps              top-place
``perm_slice``         sign-off        +51.9 ps   +7.2 ps    slice-signoff-5
``kafue_perm``         sign-off        +29.9 ps   +7.2 ps    top-signoff-5
both, flat             routed          +16.6 ps   +7.1 ps    signoff-12b
``perm_slice``         ECO, sign-off   +51.1 ps   +7.3 ps    release-1.3
``kafue_perm``         ECO, sign-off   +30.6 ps   +7.2 ps    release-1.3
both, flat             ECO, routed     +16.6 ps   +7.1 ps    release-1.3
``perm_slice``         2.0, sign-off   +29.3 ps   +9.1 ps    release-2.0
``kafue_perm``         2.0, sign-off   +40.7 ps   +8.9 ps    release-2.0
both, flat             2.0, routed     +40.6 ps   +9.0 ps    release-2.0
=====================  ==============  =========  =========  ==============

In ``shift`` the routed setup slack of release 2.0 is +205.3 ps at the
slice and +140.9 ps at the top, and in release 1.2 it was +176.4 ps and
+132.8 ps. Release 1.1 had +54.9 ps and +95.5 ps in ``func``
(runs slice-signoff-4 and top-signoff-4) before the threshold recovery of
section 11.1, and release 1.0 +18.3 ps and +84.7 ps (runs slice-signoff-3
and top-signoff-3).

18 Release 2.0
==============

Release 2.0 builds new base layers at both levels on the frozen outline.
The ring byte change of section 15 is in the RTL, and the changes below
fix at their cause what the frozen layers of release 1.3 could not. Every
target of the requirements stays as it is.

18.1 Scan pins and chains
-------------------------

The scan ports carry data only in ``shift``, but both modes time them. In
release 1.3 every scan port stood on the west edge, so ``scan_in[24]``
crossed six slices to reach slice 6 through seven repeaters (+30.6 ps at
SS, the top's worst path), and the last top flop of a chain reached its
``scan_out`` port along the spine (+16.6 ps flat at ``scan_out[25]``).

The equivalence checks compare a slice's input pins by their function with
``scan_en`` at 0, so each slice ``scan_in`` pin keeps the driver that the
RTL gives it, its top port (chains 0 to 31) or the ring-scan output of the
slice to its west (chain 32). Top flops can therefore stand only behind a
slice chain, between the slice's ``scan_out`` pin and the top's
``scan_out`` port, as in release 1.3. The pins are planned from that rule.

==========================  ==========================  =========================================
port                        edge                        first or last element, and its distance
==========================  ==========================  =========================================
``scan_in[k]``, k < 32      north, above the slice pin  slice ``k / 4`` pin ``scan_in[k % 4]``,
                                                        which moves to the slice's north edge;
                                                        4.602 um (north strip, halo and margin)
``scan_out[k]``, k < 32     south, under the chain's    last top flop of the segment under slice
                            own strip of the spine      ``k / 4``, taken nearest the port
``scan_in[32]``             west, in the spine's top    slice 0 pin ``scan_in[4]``, at the south
                            row                         end of the slice's west edge
``scan_out[32]``            west, between               last top flop of chain 32, taken nearest
                            ``core_rst_n`` and          the port
                            ``core_clk``
``scan_en``, ``test_mode``  west                        buffer trees, as before
==========================  ==========================  =========================================

The distance from a scan port to its first or last element must be at
most 10 um (Manhattan, pin centre to pin centre), with no repeater but the
port's own buffer and the hold cells that the flow adds. The bound follows
from the plan. A north port is 4.602 um from the slice's north edge, since
the strip, the halo and the die margin lie between them. A south port
meets the flops of the spine, where each slice has about 290 top flops in
its 62.2 by 37.8 um (one flop in about 8 um2), so a point on the south
edge has a flop within about 3 um. The bound of 10 um keeps a margin of
two over both. A net of 10 um on M4 or M5 has under 1 ps of wire delay
and, with one pin and the 5 fF port load, stays far inside the slew and
capacitance limits of a BUFx4 or an SDFHx1 output, which are the only
reasons for which the flow's repair adds a repeater. The bound therefore
also means that no port path needs a repeater of its own.

Inside a slice, core chain j keeps its band of columns 2j and 2j+1.
Its ``scan_in[j]`` pin moves to the north edge above column 2j, and the
chain runs down the band in a serpentine to ``scan_out[j]`` on the south
edge at the east end of the band, where the top's segment starts. The
ring-scan pins ``scan_in[4]`` and ``scan_out[4]`` stay at the same height
on the west and east edges, at the edges' south end.

At the top, each lane group has about 321 core flops (257 of P0 and 64
of P4), and chains 0 to 31 have room for 21,680 - 19,384 = 2,296 top
flops, 285 to 289 a lane group. Chain 32 needs 379 core flops, and the
west logic (counter, snapshot, acknowledge, valid pipeline, synchronizers
and reset distribution) holds 102. The core flops are therefore dealt out
by place as follows. The flops of each lane group east of the west logic
are cut into four strips, the quarters by count, and chain ``4i + j``
takes strip j of group i. Each strip gives its surplus over its chain's
share, the flops nearest the middle of the spine, to chain 32 (277 in
all). Each segment starts at the flop nearest the slice's ``scan_out[j]``
pin, runs down its strip, and ends at the flop nearest its ``scan_out``
port, which stands under the middle of its strip. Chain 32 keeps the RTL's
order: slice 0 to slice 7 through the ring-scan pins, the top's ring-clock
flops, the lockup latch beside the last of them, the surplus flops east
and back along the middle of the spine, and the west logic, ending at
``scan_out[32]`` on the west edge. Its long spans are flop-to-flop paths
that only shift uses, and none touches a port. Where placement leaves a
chain's last flop more than 5 um from its port, the stitch stage moves
that flop next to the port. The 33 chains stay equal within one flop.

With a port so close to its first or last flop, a port path has little
delay of its own. The stand-alone hand-off SDCs cannot carry the clock
reconvergence credit that the project's SDC gives a port path (about
35 ps at FF), so a short output path that holds with the project's SDC
can miss hold with the hand-off SDC of FF. The top's hold repair
therefore adds that credit to the hold need of every port path, so that
the paths hold with the hand-off SDCs as well.

The sign-off adds no exception on a scan port. The goals are that every
port meets setup and hold with each stand-alone hand-off SDC (both modes,
SS, TT and FF) on the routed top alone, and that the top's worst path and
the flat worst path are functional paths. A report gives, for every scan
port, its distance and repeater count in release 1.3 and in release 2.0.

18.2 Slice hold budgets
-----------------------

The budgets of section 9 are derived again on the routed layouts of
release 2.0, applied, and the levels rebuilt. The derivation takes the
lower of the SS and FF figures of each class in both modes, less a margin
of 20 ps, and rounds down to a whole ps. Every class must keep a margin of
10 ps at SS and FF in both modes on the layout that the budgets were
applied to, so a rebuild may move a figure by up to 10 ps. In release 1.2
one rebuild moved the ``lr_in`` figure by 8.1 ps and three others by 3 to
5 ps. A round is a derivation and a rebuild of both levels. Where a class
keeps less than 10 ps after a round, the next round derives from the new
layout, and at most two rounds are run.

A round moves the figures through the layout. An input figure is the
earliest arrival at the slice pin, set by the top's cells and wires up to
the pin and by the copy's clock arrival. An output figure is the top's
hold need carried back to the pin, set by the top's capturing registers.
A lower budget adds hold cells behind the pin inside the slice. That
changes the slice's views, and with them the hold need that the top's
repair sees at the pin and the insertion from which the top aims each
slice's clock pin. A rebuilt top can therefore take fewer hold cells in
front of a pin, or move a slice by one aim delay cell (about 13 ps at FF),
and either lowers that pin's input figure. The derivation converges when
a rebuild moves no figure by more than the 10 ps that the margin leaves
over the accepted one. The record gives the figures, the aim cells and
the hold cells of every round.

18.3 Spare cells
----------------

The change of release 1.3 needed eight AND functions at one register
group and took every AND2 and NAND2 of the grid cluster nearest it, so the
reach of those kinds failed after the change (23.7 um against 15 um in
the slice, 43.3 um against 32 um at the top). Release 2.0 plans the
spares from that change and from the registers that a metal change is
most likely to touch: the ring nodes, the control registers and the port
registers.

Each level gets a byte cluster on its ring node. It holds eight AND2,
two NAND2, four INVx2, one BUFx2, one NOR2, one OR2, one AO22 and one
SDFHx1, 19 cells with two ties, so that a byte-wide change at the ring
node takes the byte cluster alone and leaves every grid cluster whole.
The grid clusters keep one of every kind of section 14.1 with three AND2,
two NAND2 and four INVx2 (three in the slice), on grids whose rows lie on
the port registers. In the slice the lowest row of the 4 by 4 grid lies
at the median height of the P1 registers along the south edge and the
highest at that of the load-return registers at the north edge. At the
top the two rows of twelve stay in the spine and the four clusters of the
north strip stay.

The clusters are placed after global placement and fixed before detailed
placement, so that the byte cluster stands at the centroid of the ring
node's ``out_data`` and ``out_valid`` registers and the slice's rows at
the measured heights of their registers. Placed before global placement,
at the place that a placement without spares gave the ring node, the
node's registers landed 2 um and 8 um away in two builds, and the eighth
AND2 lay 9.1 um from the node against the 10 um limit. The slice's grid
clusters hold three inverters rather than four, because the slice's cell
count moves between builds with its hold cells (10,701 to 11,344 in
three builds), and with four the share reached 3.03%.

=========================  ================================  ================================
figure                     slice                             top
=========================  ================================  ================================
grid clusters              16 of 16 cells and 2 ties         28 of 17 cells and 2 ties
byte cluster               1 of 19 cells and 2 ties          1 of 19 cells and 2 ties
spare cells with ties      309                               553
reach limit, ring limit    15 um, 10 um                      32 um, 15 um
=========================  ================================  ================================

A metal-only change takes the spares nearest the registers that it
changes. A byte-wide change at the ring node takes the byte cluster's
eight AND2. Away from the byte cluster, a change leaves at least one
spare of every kind in every cluster, so that every kind keeps the reach
that the base gives it, and a byte-wide change then takes three AND
functions from each of the nearest grid clusters, since each holds five
and keeps one AND2 and one NAND2. The spare reach check computes both on
the base. At each level's ring node it takes the eight AND functions
nearest the node, as release 1.3's change did, and at the port registers
(the slice's P1 registers and the top's P4 registers) it takes, for the
eight registers nearest each port register, eight AND functions by the
rule that keeps every kind, and makes the group whose eighth function
lies farthest. It measures the reach of every kind again without the
functions taken and gives the farthest function from the registers.
Every kind must stay within its limit after each change, and the eight
functions for the ring node within the ring limit. A trial edit list for
the ring change is also applied by ``make eco`` to the release 2.0
layouts and not released (``make trial-ring-eco``), and the metal-only
stage keeps its bad-input test on the new base.

18.4 IR drop across the levels
------------------------------

The summed check of section 12 adds the top's drop at each slice copy's
feed to the slice's own drop. The top's solver draws each copy at one node
at its centre, so the drop along the slice's M6 pin straps between the
top's vias is in neither level's result. Release 2.0 solves the whole
block at once. Each slice copy's cells, with the power that the slice's
power-virus run gives each of them, and the slice's own grid from M1 to
M6 stand at the copy's place in the top's grid, and one solve from the
bump feed points gives the drop at every cell and clock cell of both
levels, the straps and their vias included. The limits stay at 3% a rail
at every cell and 2% at clock buffers and gates, at 1.25 times the
power-virus power. Each level's sign-off still judges its own share of
1.2%. The hand-off's IR maps come from the whole-block solve.

``make check-block-ir`` writes the top's layout with each of the eight
copies replaced by the slice's components and its special nets from M1 to
M6, placed as the copy and named under its path, so that the top's vias
from M7 onto the slice's M6 straps land on the slice's own straps. Every
cell takes the power of its level's sign-off list, and each rail is solved
once by the layout tool's grid solver from the feed points of its bumps.
OpenROAD's solver, run on the same flattened layout, gave drops of 75% to
81%, which no grid of this kind has, and was not used (the record "IR
drop of the whole block"). The summed check of section 12 stays beside the
new one as a second bound, since the top's one node a copy overstates the
feed at the slice's worst cells.

On the release 1.3 layouts (run block-ir-1) the whole block gives 0.871%
on VDD and 0.850% on VSS at the worst slice cell, against 1.144% and
1.111% summed, and the straps between the top's vias add 0.12% to 0.14%
at the worst cells. On the release 2.0 layouts the figures are those of
the table below (run release-2.0), at 1.25 times the power-virus power.

=========================  ==================  ==============  ==============
cells                      limit               VDD             VSS
=========================  ==================  ==============  ==============
every cell, whole block    3.0%                0.949% (slice)  1.093% (top)
clock cells, whole block   2.0%                0.944% (slice)  1.093% (top)
every cell, summed         3.0%                1.229% (slice)  1.167% (slice)
=========================  ==================  ==============  ==============

The solve still leaves the following out. It is static. It takes every
copy at the power that the slice's own run gives slice 0 in the
power-virus run. It holds the bumps as ideal sources on their feed
points. The layout tool's network holds about a third of the resistors of
the sign-off's, and on the top alone it puts single cells 0.17% below to
0.22% above the sign-off's drop, a spread that the 2% and 3% limits hold
with a margin of more than 0.9%.

19 Release 3.0, the 1.2 GHz grade
=================================

Release 3.0 builds both levels again with ``core_clk`` at 0.833 ns, on
the outline frozen at the RTL freeze, with the same function and the same
cycles at every port. The latency stays 5 cycles and the load-return bus
one cycle. The port delays of the requirements stay in ns, because they
are the wires and logic of the neighbouring blocks, so the shorter cycle
comes out of the block's own part of each port path. The cycle leaves
403 ps after the operands' 400 ps input delay and the 30 ps uncertainty,
253 ps before the result's 550 ps output delay, and 303 ps and 353 ps on
the load-return bus. The uncertainty, the derates, the corners,
``ring_clk``, the shift clock, the drop limits, the layers and the cell
ceilings are those of release 2.0. Release 2.0 stays the 1.0 GHz grade.

19.1 Trial
----------

Release 2.0's RTL and flow were built at 0.833 ns through placement at
both levels and timed at SS behind a trial clock tree (the record "Trial
of the 1.2 GHz grade"). Synthesized for the new cycle, the slice's own
logic meets it with more than 120 ps to spare, so the decode and the
first select stay in one cycle at the radix of 8, and no other radix was
tried. Every failing slice endpoint was a port path against release
2.0's budgets, which leave the slice 83 ps of the broadcast and result
paths. At the top only the issue valid's path to the P0 clock gates
failed on the placed wires. The first routed build (run closure-0)
confirmed the old-destination select as the worst class.

19.2 Plan by path class
-----------------------

Each class of path, its worst slack in the trial or the first routed run,
the fix at its cause and the routed result are given below. The closure
runs are recorded in "Timing closure of the 1.2 GHz grade", whose run
closure-3 gives the results.

==========================================  =================  ==================================================  ==========
class                                       first figure       fix                                                 closure-3
==========================================  =================  ==================================================  ==========
``iss_opcode`` to the old destination       -68.1 ps routed    RTL retiming within the cycles (section 19.3)       +45.9 ps
operand inputs to P0                        -61.3 ps routed    follows from 19.3: no operand bit forks ahead of    +122.7 ps
                                                               its register, so the ports' own hold cells go
``iss_valid`` to the P0 clock gates         -86.6 ps routed    buffering: SLVT guard leaves on the valid tree,     +39.7 ps
                                                               whose RVT leaf took 37 ps
P0 to P1 broadcast                          +137.5 ps          slice budgets (section 19.4)                        +25.1 ps
P1 to P2, decode and first select           +129.4 ps          none, one cycle by requirement, radix 8 kept        +74.0 ps
P2 to P3, second select and merge           +123.9 ps          none                                                +91.9 ps
P3 through ``rc_data`` to P4                -39.0 ps (slice)   slice budgets (section 19.4)                        +558.3 ps
P4 to ``res_*``                             +3.1 ps routed     port hold credit by class (section 19.6), faster    +22.2 ps
                                                               twins on slow paths (section 19.5)
``lr_in`` at the top                        -39.9 ps routed    port hold credit by class (section 19.6)            +33.4 ps
``lr_out`` at the top                       +27.0 ps routed    none at the top; judged flat, section 19.4          +71.0 ps
clock-gate enables in the slice             +328.1 ps          none                                                +288.0 ps
ring crossings                              +86.1 ps           bounds of one core cycle, 833 ps, shared as 533 ps  +84.4 ps
                                                               at the top and 300 ps in the slice
``shift``                                   +207.9 ps          none                                                +251.4 ps
==========================================  =================  ==================================================  ==========

The slice figures of the table are those of the slice alone (P1 to P2,
P2 to P3, clock gates), and the others are the top's, through the slice
views.

19.3 Old-destination select after P0
------------------------------------

In release 2.0 the opcode selected the old destination ahead of the P0
registers, so ``iss_opcode`` fanned out from the middle of the south edge
to 512 multiplexers across the spine within the 403 ps that its input
delay leaves. On the first routed build at 0.833 ns that path missed by
68.1 ps at SS, at 243 endpoints, through 15 SLVT repeaters over about
220 um to lane group 7 (run closure-0). The wire alone takes most of the
cycle, so no layout of the same logic can close it.

Each lane group therefore registers its own copy of the opcode
(``opcode_p0``) and bit 7 of each index byte (``index_top_p0``) with its
other P0 data, and the old destination is selected from the P0 table A
and index registers in the broadcast cycle, on the way to the slice's
``bc_old`` pins below the lane group. The P0 stage holds 1,024 table,
512 index, 64 mask and 8 opcode registers, 440 fewer than release 2.0.
The value on ``bc_old`` in every cycle is the one that release 2.0's
``old_p0`` registers held, so the slice, the cycles and the function at
the ports are unchanged. The bench passes every run, and mutants and
coverage were run again on the changed RTL.

19.4 Slice budgets at 0.833 ns
------------------------------

The slice's share of each port path is set again for the new cycle. The
table below gives the split, with the top's part counted outside the
slice. The index, old destination and mask of a slice come from the P0
registers of its own lane group below it, so they do not cross the spine
and the top keeps less of them than of the table broadcast.

==========================================  ==========  ==========  =============================
slice ports                                 top         slice       release 2.0 (top, slice)
==========================================  ==========  ==========  =============================
``bc_table``                                650 ps      183 ps      750 ps, 250 ps
``bc_index``, ``bc_old``, ``bc_mask``       550 ps      283 ps      750 ps, 250 ps
``rc_data``                                 600 ps      233 ps      750 ps, 250 ps
``bc_valid``                                250 ps      583 ps      250 ps, 750 ps
``lr_in``, ``lr_out``                       550 ps      283 ps      550 ps, 450 ps
``core_rst_n``                              600 ps      233 ps      600 ps, 400 ps
scan ports in ``func``                      40%         60%         40%, 60%
==========================================  ==========  ==========  =============================

The load-return and reset shares of the top are external delays and
fixed allowances in ns, so the slice gives up the whole 167 ps there.

The result's split was 633 ps for the top and 200 ps for the slice up to
the candidate of run rc-3.0-1, whose slice kept +9.7 ps at SS on the path
from a P3 register through two hold cells to ``rc_data``, while the flat
timing gave the same path through the top to P4 +527.7 ps: the top's own
part, from the slice pin along its lane group to P4, took about 115 ps of
its 633. The top now takes 600 ps, so that the slice has 233 ps from its
P3 registers and the top still keeps most of the cycle to spare.

The hold budgets of the slice pins are derived again on the routed
layouts of this grade by the rule of section 9. Release 2.0's budgets did
not hold on them: with no port credit on ``lr_in`` (section 19.6) it
reached the slice 15.9 ps before the copy's mean at SS, against a budget
of +2 ps. Derived by the rule, the budgets put the delay of each
boundary's hold on the slice side, on every pin of the class. On the
``bc_table`` pins that delay also sat on the paths from the far lane
groups, and on ``rc_data`` ahead of the output, while the top's local
broadcast to the slice under its lane group and its P3 to P4 paths have
over 400 ps of setup to spare. The slice then kept +7.6 ps, the top
+3.4 ps and the flat timing +1.8 ps at SS (the record "Timing closure of
the 1.2 GHz grade", section 7).

The top's repair therefore asks 20 ps more hold than the uncertainty at
the slice clock pins and at the P4 registers, in the layout stages only
(``::boundary_hold_aim``, beside the port credit), so that the delay goes
on the top's local paths where they need it, which the far pins do not
share. The aim moved the local figures by 4 to 6 ps only, since the top's
hold through the slice views was already above it on most local paths.
The budgets of the release are therefore those of the rule with its 20 ps
margin, except seven classes that are 14 ps under the figures of the
layout before (``bc_table`` 18 ps, ``bc_index`` 17, ``bc_old`` 23,
``bc_mask`` 13, ``lr_in`` -25, ``rc_data`` -33 and ``scan_in[0:3]``
-25), because the rule's margin would have asked the load-return path for
about 40 ps at SS that it does not have. On the candidate's layout
every class kept at least 11.1 ps over its budget (``lr_in``, SS), and the
budget check holds every class to 10 ps as before. The rounds are in the
record "Timing closure of the 1.2 GHz grade", sections 7 and 8.

On that layout ``rc_data`` kept 28.5 ps over its budget at FF, so its
budget is set again by the rule's 20 ps margin on the candidate's figure
(+14.5 ps at FF), to -25 ps: the slice then puts about 8 ps less hold
delay at FF on its outputs, and the P4 registers' aim of 20 ps pads the
top's short path from the pin to P4 instead (the record "Timing closure
of the 1.2 GHz grade", section 12).

Once the slice's threshold recovery (section 19.5) had slowed its cells,
its views asked less hold at the ``bc_*`` pins, the top's repair put less
delay on the local broadcast, and ``bc_table``, ``bc_index`` and
``bc_valid`` kept 8.0 to 8.8 ps over their budgets at FF. Through the
views those pins kept 39.8 to 53.6 ps of hold, so a larger aim at the top
would not have padded them. The three budgets are therefore 14 ps under
the figures of that layout, like the seven classes above: ``bc_table``
12 ps and ``bc_index`` 11. ``bc_valid``, one pin a slice, moved 4.4 ps
on the next rebuild and is 14 ps under its lower figure, 3 ps. The
slice's own paths from those pins held 7.9, 11.2 and 79.4 ps over the
former budgets at FF, so the lower ones cost few hold cells.

The budgets that stood under the rule on the release 3.0 layouts were
then raised to it, each the figure less 20 ps: ``bc_table`` 17 ps,
``bc_index`` 12, the ring inputs 23, ``scan_out[0:3]`` -48,
``scan_in[4]`` -12 and ``scan_out[4]`` 16 ps. The classes above the rule
keep the budgets given above. The slice's hold repair may size the
``bc_table`` port buffers into delay cells, since each drives at most
16 um to its P1 register, and every other port buffer is held through
hold repair (the record "Hold cells of the 1.2 GHz grade").

19.5 Thresholds, clock trees and power
--------------------------------------

Synthesis maps both levels at 0.833 ns from the three threshold classes,
and the threshold recovery of section 11.1 moves the data cells of each
level to slower classes wherever 25 ps stay at SS. In the slice the
recovery takes the SLVT data cells, with twins of the same pins only, so
that the routed wires stay, and its swaps join the speed-up's list below.
At the top it takes the LVT data cells to RVT as well, and a cell never
ends faster than the class it was routed in. In release 3.0 paths to the
slices' ``bc_table`` pins kept 35 ps at the top, because the layout tool's
extraction gave the spine broadcast from lane group 0 to slice 7 15.5 ps
less delay than sign-off's parasitics of the same layout (run
signoff-3.0-9), and that path, moved to RVT, kept +14.3 ps in sign-off.
From release 3.1 the top's flow reads the sign-off's extraction and keeps
25 ps on every path (section 20.4).
Kept on every path, the 35 ps left the block at 1.029% of its workload
power (run signoff-3.0-12). The candidate of run rc-3.0-1 had no recovery
in the slice, whose SLVT cells then carried 79.5% of its leakage, and the
block leaked 1.566% of its workload power (the record "Timing closure of
the 1.2 GHz grade", section 12). The clock trees stay SLVT at both
levels. The SLVT share must stay at most 32% of the cells at each
level and the block's leakage at SS at most 1% of its workload power at
1.2 GHz. Dynamic power grows with the clock, about 1.2 times release
2.0's 86.1 mW, and the leakage bar grows with it.

The clock trees carry about 380 ps of insertion at the top at SS. Where a
path's launch and capture clocks part near the root, the late derate on
the launch clock and the early derate on the capture clock together cost
up to about 38 ps, 5% of each. The splits of section 19.4 add up to the
cycle, so a boundary path on which both levels use their whole share is
judged by the flat timing check, which times both clocks as built. The
energy of one permute is the workload power over the frequency.

Paths that stay under 25 ps at SS on a routed level take the next faster
twin of each of their cells, with the same pins so that no wire moves,
unless hold at FF would drop under its margin. At the top the step follows
the threshold recovery of section 11.1 in the same stage. In the slice a
session on the routed database chooses the swaps and the finish stage
applies them, because extraction drops the router's patches from a
database that it then saves.

Repair gives no register a faster twin at either level, and hold repair
adds RVT cells only. The top's P4 registers take their RVT twin at the
scan swap, and every register of the top is RVT from placement on. The
faster registers' short paths to the next flop's scan input took hold
cells, 539 on the top's P4 chains, while the result ports kept +90.4 ps
of setup at SS (the record "Hold cells of the 1.2 GHz grade").

In the slice, repair had sized port buffers into the kit's delay cells
(HB1 and HB2), for hold and for area, and such a cell then drove the wire
between the pin and its register: 116 ps at a slew of 222 ps on an
``lr_in`` path at SS. The delay cells are therefore free in the slice's
hold repair alone, as at the top, and the port buffers are held through
it, so that hold delay goes on cells of its own behind them.

The static drop grows with the power. Release 2.0's whole-block drop of
0.949% and 1.093% at 1.25 times the power-virus power, scaled by 1.2,
gives about 1.14% and 1.31%, inside the 3% limit and the 2% limit at clock
cells, and each level's share of 1.2% is judged by its own sign-off. The
grid is kept as it is and solved again at the new power.

19.6 Port hold credit by class
------------------------------

The stand-alone hand-off SDCs give each port delay as a plain number, so
they lose the clock reconvergence credit that the project's SDC earns
from its reference register. Release 2.0 asked every port path but the
issue ports for a flat 35 ps more hold. Release 3.0 asks each class for
the credit that the timer gives it on the routed top at FF (``make
port-credit``), and nothing of the input classes, whose reference clock
path the timer does not credit. A hold cell on a port path at 0.833 ns
costs setup on that path, and the flat 35 ps put 81 ps of hold cells at
SS on every ``lr_in`` path (-39.9 ps, run closure-0).

The hand-off SDCs lose the credit at setup too. On the layouts of run
signoff-3.0-4 the result ports gave up up to 47.8 ps at SS, and
``res_data`` kept +18 ps with the project's SDC and missed by 29.2 ps
with the hand-off one, while every other class kept more than 15 ps. The
layout stages therefore also ask the result paths for 48 ps more setup
(``::port_setup_credit``), and the hand-off SDC check judges every port
at setup and hold in both modes and at every corner.

19.7 Spare cells
----------------

At 0.833 ns global placement puts the slice's load-return registers in
the south rows of the slice, by its ``lr_out`` pins, and no longer along
the north edge, where release 2.0 anchored the highest row of the spare
grid (section 18.3). A grid drawn on them stood in the south rows only,
and the farthest register was 52 um from a spare of each kind. The lowest
row was therefore put on the P1 registers and the highest as far inside
the north edge, so that the four rows covered the slice's height. Those
rows stood 15.6 um apart against 14 um for the columns, and on a later
layout a P2 register between four clusters was 15.17 um from the nearest
spare flop, over the limit of 15 um (run signoff-3.0-11). The rows now
stand in the middle of each quarter of the core's height, as the columns
do in its width, so that no register is more than half a pitch from a
cluster in each direction. The top's spare plan is unchanged.

19.8 Release
------------

Release 3.0, commit 61ce93a, signs off at both levels at 0.833 ns, and
every one of the project's own checks passes in a clean checkout (run
release-3.0). Its figures are given below beside release 2.0's at 1.0 ns
and those of the candidate of commit 3ce8ea6 (run rc-3.0-1). Slack is at
SS for setup and at FF for hold, in ps.

============================================  ========================  ========================  ========================
figure                                        release 2.0               candidate 3ce8ea6         release 3.0
============================================  ========================  ========================  ========================
setup, slice / top / flat                     +29.3 / +40.7 / +40.6     +9.7 / +7.7 / +9.2        +28.7 / +25.9 / +26.4
hold, slice / top / flat                      +9.1 / +8.9 / +9.0        +3.8 / +7.8 / +7.9        +4.8 / +7.8 / +7.8
least port setup with the hand-off SDCs       +37.6                     +9.3                      +15.7 (``lr_out[64]``)
least port hold with the hand-off SDCs        +12.1                     +9.3                      +10.3 (``ring_in_data[1]``)
least hold budget margin                      +15.2                     +11.1                     +14.6 (``bc_valid``)
SLVT share, slice / top                       0.8% / 1.0%               7.3% / 3.8%               1.1% / 2.3%
workload power at TT, block                   86.13 mW                  90.20 mW                  88.97 mW
energy of one permute                         86.13 pJ                  75.14 pJ                  74.11 pJ
leakage at SS, share of workload power        0.64%                     1.566%                    0.979%
whole-block drop, VDD / VSS                   0.949% / 1.093%           1.122% / 1.128%           1.027% / 0.982%
hold cells at the top                         4,983                     5,774                     4,999
============================================  ========================  ========================  ========================

The candidate was not released: it kept under 15 ps of setup at SS, since
its limiting paths carried the slice's hold delay on ``lr_in`` and
``rc_data``, and it
leaked 1.566% of its workload power, since the slice had no threshold
recovery. The changes that closed both goals are the result split and
budgets of section 19.4, the threshold recovery of section 19.5 and the
spare rows of section 19.7 (the record "Timing closure of the 1.2 GHz
grade", section 12).

20 Release 3.1, the heaviest load and the grid
==============================================

Release 3.1 keeps the function, the RTL, every cycle at the ports, the
outline and the 0.833 ns clock of release 3.0. It measures the power of
the power-virus load over its permutes, solves the drop again at that
power, changes the power grid of both levels to meet the drop limits there,
and takes out hold cells and leakage that settings of release 3.0 added.

20.1 Power of the power-virus window
------------------------------------

The requirements name the power-virus run as the heaviest load: every lane
unmasked, random indices and data every cycle, and the load-return bus
toggling every cycle. The testbench's workload run holds that load for
1,020 core cycles (up to release 3.1 with random load-return data, which
changes about half the bits a cycle, section 21.1), between a reset whose length is counted in ring cycles
and a closing ring settle at the 10 ns ring clock. Over the whole run of
1,461.6 ns permutes issue in 1,025 of 1,753 core cycles (58.5%), so the
run's average power, which the sign-off reports as ``power_mw``, lies well
under the power of the permutes. Releases up to 3.0 took 1.25 times that
average as the power of the drop limits.

``make virus-power`` measures the load itself. The workload run is
simulated on both levels' final netlists and dumped, and the window is
found in the dump at the block's ports: the longest run of ``core_clk``
rising edges at which ``iss_valid`` is 1 with ``iss_mask`` all ones and
``res_valid`` is 1, so that every pipeline stage holds a permute. Each
level's power is then computed at TT with the sign-off parasitics and the
SDC's loads, from the dump's activity over the window and over the whole
run. Each slice copy takes its own activity in the slice's layout, and the
top's own cells theirs. The target fails when the dump does not cover the
window, when the window holds fewer than 1,000 issue cycles, when its
clock is not the SDC's period within the dump's rounding, or when any
figure cannot be read, and each of these faults is seen to fail
(``make virus-bad-inputs``). The energy of one permute is the window's
power over the frequency.

The table gives the figures of the release 3.0 layouts (run virus-3.0) and
of the release 2.0 layouts rebuilt from their own commit (run virus-2.0),
in mW at TT.

============================  ===============  ===============
figure                        release 2.0      release 3.0
============================  ===============  ===============
window                        1,020 cycles     1,020 cycles
issue cycles, whole run       70.1%            58.5%
top cells, window / run       36.04 / 26.59    40.34 / 25.19
one slice, window / run       10.43 / 7.57     13.17 / 8.09
block, window / run           119.50 / 87.15   145.71 / 89.94
energy of one permute         119.5 pJ         121.4 pJ
============================  ===============  ===============

The whole-run figures come within 1.1% (block) and 1.5% (slice) of the
sign-off's ``power_mw``. The dump is four-state and its cells' models give
each flop a clock-to-output of 20 ps, so a gate whose inputs come from
registers and from the ports can switch twice in a cycle where the
sign-off's delay-free run sees one change. Unknown values in reset make
0.25% of the changes in a slice. The sign-off's figures stand as the
command gives them. The project's own drop checks take 1.25 times the
window's power from release 3.1 on.

20.2 Power grid at the power of the window
------------------------------------------

At 1.25 times the window's power the release 3.0 layouts meet the limits
as a whole block (1.635% on VDD at a slice clock buffer), but the summed
check of section 12 gives 2.343% on VDD and 2.144% on VSS at slice clock
buffers, and the worst of the ten array positions 3.007% (run
ir-window-3.0). At the worst cell, slice 0's clock buffer
``clkbuf_leaf_2__02451_`` with the array shifted by a quarter pitch in x
and -0.25 in y, 2.286% is the top's drop at the slice's feed and 0.721%
the slice's own. The top's part is set by distance from the nearest bump
of the net, across the M8 and M9 mesh. The slice's part is at the clock
buffers of the P1 band along its south edge, where the registers are
densest and the buffers stand beside their nearest strap pair: their own
current drops through the M1 and M2 rails and the via stack to M5.

The grid therefore changes at both levels. M8 and M9 carry no signal, so
their widening costs no routing.

=========  ========  ====================  ====================
level      layer     release 3.0           release 3.1
=========  ========  ====================  ====================
top        M8        1.6 um, 8 um pitch    2.0 um, 6 um pitch
top        M9        1.6 um, 8 um pitch    3.0 um, 8 um pitch
slice      M5        second pair over the  second pair in every
                     middle 40% of width   column (2.7 um)
=========  ========  ====================  ====================

M8 runs along the block, so it carries the current from a bump to the far
slices, and it stands at its 2.0 um maximum width. The pitch of 6 um keeps
the 1.0 um spacing of wide metal between the nets, as does M9 at 3.0 um on
8 um. The technology file gives M9 no maximum width. The bump feed points
on the M9 straps stay where they were. In the slice each pair is two
0.120 um straps 0.072 um apart, as before, and the second pair of a column
stands 2.7 um, half the 5.4 um strap pitch, from the first, so that it
halves the distance along the rails from any cell to a pair. The clock
buffers and gates still move beside the nearest pair after the tree is
built. The second pairs take 5.6% of the M5 routing resources, which the
table bits load to about 48% at global route, and the table pins on M5
stay off the strap tracks. A second M6 pair over the south band was tried
and changed nothing (run grid-trial-3.1), since the drop there is in the
rails and vias below M5, not in the M5 straps between the M6 pairs.

On the first layouts built with this grid (run grid-1, before any other
change of release 3.1) the summed drop is 1.328% on VDD and 1.209% on VSS
at the worst clock cells, the whole block 1.119% and 1.186%, and the worst
of the ten array positions 1.694% on VDD and 1.645% on VSS, all at 1.25
times the window's power. The summed check judges each level's share of
section 12 at the window's power and fails where one is over it. Each
level's sign-off judges its share at the whole run's power, about 0.62 of
the window's, so it is the weaker bound.

The layout tool's solver put single cells of the top 0.17% below to 0.22%
above the sign-off's drop at the run's power (section 18.4). At the
window's power that spread scales to about -0.28% to +0.36%, which the
margins to the limits on the release layouts hold (section 20.5).

The slice's pins for the table bits on M5 stay off the strap tracks, as
before. The M7 wires of the top now pass under more M8 metal, and the
routed timing of both levels is judged after the change.

20.3 Hold cells
---------------

Each slice of release 3.0 named 1,513 hold cells against 298 in release
2.0, though hold does not depend on the period. Most of the growth was a
setting of the flow: the slice's port buffers were held through hold
repair, so each table bit took a hold cell beside a fast port buffer where
release 2.0 had sized the buffer itself into a delay cell. Faster register
twins from setup repair added hold cells on scan inputs at both levels,
and some budgets stood under their rule. Release 3.1 raises those budgets
to the rule (section 19.4), lets the slice's hold repair size the
``bc_table`` port buffers into delay cells, keeps every register's class
through repair at both levels and gives the top's P4 registers their RVT
twin at the scan swap (section 19.5). The classes, their causes and each
change's effect are in the record "Hold cells of the 1.2 GHz grade".

On the release layouts (run release-3.1) a slice names 495 hold cells
beside 959 port buffers sized into delay cells, and the top 4,383 hold
cells, which draw 0.951 mW at TT against 1.075 mW in release 3.0. The
operand and index ports' hold cells at the top follow from their 0 ps
minimum input delay, which stays.

20.4 Extraction and leakage
---------------------------

The top's threshold recovery of release 3.0 kept 35 ps on the paths to the
slices' ``bc_table`` pins, because the layout tool's extraction gave the
spine broadcast less delay than the sign-off's parasitics. Correlated net
by net on the release 3.0 layouts, the two extractions differ by a few
percent in capacitance and resistance, but the layout tool cuts long
straight wires into short pieces and spreads their coupling, so that its
Elmore delay on the spine's long nets is 10% to 12% lower, and the gap
grows with a piece's length rather than with its layer (the record
"Extraction correlation of release 3.0"). From release 3.1 the top's
threshold stage and routed timing read an extraction of the routed layout
by OpenROAD with the platform's rules, which equals the sign-off's
parasitics of the same layout, and 25 ps stay on every path. The slice's
recovery also takes its LVT port buffers to RVT where the slack allows,
except those on ``lr_in``, whose paths bind the top.

The release goal on leakage is at most 0.9% of the sign-off's workload
power at SS, the same denominator as the 1% goal. On the release layouts
the block leaks 619.0 uW at SS, 0.721% of 85.89 mW, and 0.441% of the
window's 140.43 mW (run release-3.1).

20.5 Clock tracking
-------------------

With the hold cells and the register classes of sections 20.3 and 20.4 the
top's registers were clocked 13.6 ps after the slices' at SS and 10.1 ps
at TT (run signoff-3.1-1), over the 10 ps of the tracking check. The
top's clock aim had put no delay in front of the slice clock pins, since
its estimate on placed wires gave the slices -5.4 ps at SS. The aim's
offset between estimated and routed arrival was taken again from that
layout. The aim's step is a BUFx12f, about 13 ps at SS, since the BUFx2
step of release 3.0 added 26 ps and overshot to +13.2 ps in a trial. The
later slice clock then asked 20 ps more hold of the ``lr_in`` paths under
the boundary aim of the top's repair, which put delay cells on 427
``lr_in`` bits and left the top +6.6 ps of setup at SS in the flow. The
load-return inputs have no setup to spare, so their minimum delay in the
layout stages takes the boundary aim back. On the release layouts the
slices' registers are +0.3, +1.0 and +1.3 ps from the top's on
``core_clk`` at SS, TT and FF, and the top keeps +22.6 ps of setup at SS.

20.6 Release
------------

Release 3.1, commit 051f4cf, signs off at both levels at 0.833 ns, and
every one of the project's own checks passes in a clean checkout (run
release-3.1). Its figures are given below beside release 3.0's. Slack is
at SS for setup and at FF for hold, in ps, and the drop is at 1.25 times
the power of the power-virus window, at the worst clock cell.

============================================  ============================  ==========================
figure                                        release 3.0                   release 3.1
============================================  ============================  ==========================
setup, slice / top / flat                     +28.7 / +25.9 / +26.4         +28.2 / +22.6 / +22.7
hold, slice / top / flat                      +4.8 / +7.8 / +7.8            +7.3 / +10.2 / +9.8
least port setup with the hand-off SDCs       +15.7 (``lr_out[64]``)        +25.0 (``lr_in[544]``)
least port hold with the hand-off SDCs        +10.3 (``ring_in_data[1]``)   +10.2 (``ring_in_data[7]``)
least hold budget margin                      +14.6 (``bc_valid``)          +10.2 (``core_rst_n``)
clock tracking at SS, ``core_clk``            -3.8                          +0.3
SLVT share, slice / top                       1.1% / 2.3%                   1.4% / 2.1%
power of the window at TT, block              145.71 mW                     140.43 mW
energy of one permute, window                 121.4 pJ                      117.0 pJ
leakage at SS, share of workload power        0.979%                        0.721%
summed drop, VDD / VSS                        2.343% / 2.144%               1.266% / 1.166%
whole-block drop, VDD / VSS                   1.635% / 1.610%               1.141% / 0.999%
worst of the array positions, VDD / VSS       3.007% / 2.872% (24)          1.614% / 1.582% (24)
hold cells at the top                         4,999                         4,383
============================================  ============================  ==========================

21 Release 3.2, the full load-return toggle
===========================================

Release 3.2 keeps the layouts of release 3.1 bit for bit and changes the
load that the drop limits are judged at and one bound of the shift
constraints. The RTL, the grid and every other constraint are those of
release 3.1.

21.1 Load-return bus in the power virus
---------------------------------------

The requirements name a load-return bus that toggles every cycle as part
of the power virus. Up to release 3.1 the workload run drove ``lr_in``
like every other run, with 576 new random bits at each falling edge of
``core_clk``, so a bit changed at about half the edges. On the release
layouts the dump of that run changes 288.0 of the 576 bits an edge on
average in the window, and 249 at the fewest. The load-return registers,
the bus's M5 tracks across each slice, the north-strip buffers and the
port buffers switched at half the required rate.

The testbench's workload run now drives the inverse of the bus's last
value at every edge, and the other runs keep random load-return data,
which checks the one-cycle delay exactly. The window of ``make
virus-power`` must in addition change every ``lr_in`` bit at every one of
its edges, and the target fails where any bit keeps its value from one
edge to the next. On the workload dump of release 3.1's testbench the
check fails at all 1,020 edges of the window, while release 3.1's own
window check passes the same dump (run virus-old-3.2). A bit kept at one
edge and random data in the window are among the bad inputs of ``make
virus-bad-inputs``.

The table gives the power at TT on the same layouts, in mW, with the bus
at half rate (run release-3.1) and toggling at every edge (run
release-3.2).

============================  ==================  ==================
figure                        release 3.1         release 3.2
============================  ==================  ==================
``lr_in`` bits changed        288.0 an edge       576 an edge
top cells, window / run       39.74 / 24.87       41.00 / 26.00
one slice, window / run       12.59 / 7.77        12.93 / 8.07
block, window / run           140.43 / 87.00      144.41 / 90.57
energy of one permute         116.98 pJ           120.29 pJ
sign-off ``power_mw``, block  85.89               89.52
============================  ==================  ==================

The window's power rises 2.8%. At 1.25 times it the summed drop is 1.297%
on VDD and 1.191% on VSS and the whole block 1.148% and 1.017%, all at
clock buffers, and the worst of the 24 array positions 1.656% on VDD and
1.621% on VSS (section 21.3). Every limit is met on the same grid, so
neither the grid nor the layout changes.

21.2 Shift bound of the global override
---------------------------------------

The functional constraints bound the global override from the top's
register to each slice's ``ring_in_override`` pin at 533 ps, the top's
share of one 833 ps core cycle beside the slice's 300 ps. The top's shift
constraints kept the 700 ps of the 1.0 ns grade, although their comment
bound the path as in the functional mode, and the integration notes and
the shift hand-off SDCs passed the 700 ps on. The shift bound is now 533
ps, so that the top's two files, the flat shift check and the hand-off
agree. The path is the same in both modes and met 533 ps in the
functional timing, so the layout does not change. It is now the top's
worst setup path in shift at SS, +26.3 ps from
``u_ring_node.global_override_q`` to slice 7's pin, where the shift
figure was +193.3 ps.

The other figures derived from the core cycle were read again. The
constraints and checks carried no other 1.0 ns share. The specification's
clock table, frequency, bandwidth, reset times, scan port budgets and
slice split (sections 1, 2, 6, 7.3 and 9) and the interface's clock row
and reset times still gave 1.0 ns values and now give those of the 1.2 GHz
grade. The locked four-state reset bench still clocks the core at 1.0 ns,
ten core periods to a ring period, which its zero-delay RTL run does not
depend on.
