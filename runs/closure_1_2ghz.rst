======================================================================
Timing closure of the 1.2 GHz grade
======================================================================

The runs below built both levels from the sources to GDS with
``core_clk`` at 0.833 ns and timed them on the flow's own extraction of
the routed layouts, one corner a session (``make routed-classes`` for the
classes, ``make port-credit`` for the credit). Setup is at SS and hold at
FF, with 5% derates and the uncertainty. Each round changed what the
worst classes of the round before pointed at.

1 Rounds
========

The worst setup slack of each level after each round is given below.

============  =======  ===================================================  ==========  ==========  ==========
run           commit   change                                               slice       top         top hold
============  =======  ===================================================  ==========  ==========  ==========
closure-0     570c44e  release 2.0's RTL and flow, slice budgets 650/633     -8.1 ps     -86.6 ps    not kept
closure-1     fec8408  old-destination select after P0, SLVT guard leaves,  +1.7 ps     -6.1 ps     +9.8 ps
                       local slice budgets of 550 ps
closure-2     f5849a7  port hold credit by class                            +1.7 ps     +11.6 ps    +9.4 ps
closure-3     6728958  faster twins on the top's slow paths                 +1.7 ps     +22.2 ps    +9.4 ps
============  =======  ===================================================  ==========  ==========  ==========

Closure-0 failed at 728 top endpoints (TNS -12,741.5 ps) and at 9 slice
endpoints. The classes of the top in closure-0 and closure-3 are given
below.

==========================================  ==========  ==========
class                                       closure-0   closure-3
==========================================  ==========  ==========
``iss_opcode`` to P0                        -68.1 ps    +45.9 ps
operand inputs to P0                        -61.3 ps    +122.7 ps
``iss_valid`` to the P0 clock gates         -86.6 ps    +39.7 ps
P0 to P1 broadcast, through the slice view  +26.3 ps    +25.1 ps
P3 through ``rc_data`` to P4                +521.6 ps   +558.3 ps
P4 to ``res_*``                             +3.1 ps     +22.2 ps
``lr_in`` to the slice pins                 -39.9 ps    +33.4 ps
slice ``lr_out`` to the ports               +27.0 ps    +71.0 ps
global override to the slice pins           +57.8 ps    +84.4 ps
==========================================  ==========  ==========

2 Old-destination select
========================

In closure-0 the worst opcode path ran from the pin through three
repeaters, an inverter, seven slew buffers and two guard leaves to an
AO21 at ``g_group[7].old_p0[23]`` (arrival 1,193.8 ps against 1,125.7 ps
required, -68.1 ps). The capture clock of lane group 7 came 50 ps before
the reference register's, and the fan-out into the 64 bits of the group
took about 120 ps of the path. Synthesis and repair had already used
SLVT for every cell of it. The operand inputs failed through the same
AO21, behind the HB4 and HB2 port hold cells that each ``iss_table_a`` and
``iss_index`` bit carried for the fork ahead of its two registers.

Commit 9085445 registers the opcode and index bit 7 in each lane group and
selects the old destination after P0 (Kafue-PERM specification, section
19.3). The opcode then drives eight registers, with +45.9 ps, and the
port hold cells go. The bench passed all 12 runs, and the sign-off's
mutants (50 of 50 caught, 96.7% and 100% by the design's own bench) and
coverage (100% of lines and branches) were run again on the changed RTL.

3 Issue valid and the P0 clock gates
====================================

In closure-0 the ``iss_valid`` path to the P0 gate of lane group 7 had an
RVT BUFx2 guard leaf of 37.3 ps, put in by the hold repair's split of the
valid tree, ahead of nine repeaters, and the gate's clock came 119 ps
before the reference. With SLVT guard leaves the path kept +44.4 ps in
closure-1 and +39.7 ps in closure-3, so no change of the gating was
needed.

4 Port hold credit
==================

In closure-1 ``lr_in`` failed at 88 endpoints by up to 6.1 ps, through
three HB1 hold cells of about 27 ps each at SS ahead of the strip buffer.
They were the flat 35 ps of port hold credit. The timer gives the input
classes no credit, since their reference clock path is not credited
(``make port-credit``, run credit-1 on the closure-1 layout).

==========  ==========  ==========  ====================
class       credit FF   credit SS   asked from closure-2
==========  ==========  ==========  ====================
``res``     22.6 ps     35.1 ps     23 ps
``lr_out``  16.8 ps     25.9 ps     17 ps
ring out    6.3 ps      9.9 ps      7 ps
scan out    22.6 ps     35.1 ps     23 ps
inputs      0           0           0
==========  ==========  ==========  ====================

The hold cells of the top by class are given below (``make
top-hold-classes``). Release 2.0's are those of run release-2.0.

=====================================  ===========  ==========
class                                  release 2.0  closure-2
=====================================  ===========  ==========
``iss_table`` to P0                    2,152        2,480
``iss_index`` to P0                    1,024        1,245
``iss_mask`` to P0                     153          168
``lr_in`` to the slice pins            576          125
registers to logic                     890          838
scan paths                             154          93
others                                 34           21
all                                    4,983        4,970
=====================================  ===========  ==========

Without the port hold cells the operand bits take the ordinary hold
repair's cells, about 2.4 a table bit, since their P0 registers are
clocked up to 40 ps after the early reference at FF. Their power and the
setup of the affected paths are given in the release record.

5 Faster twins on slow paths
============================

In closure-2 the worst top path ran from an RVT ``result_p4`` flop
(87.2 ps clock to output) through an HB2 hold cell (62.5 ps) and an RVT
BUFx2 to ``res_data[267]``, +11.6 ps. The threshold stage now gives every
cell of a path under 25 ps its next faster twin of the same pins, and
takes a swap back where hold at FF would drop under its 10 ps margin. Two
rounds moved 174 cells (142 RVT to LVT, 31 LVT to SLVT, one RVT to SLVT),
and the top's worst setup went to +22.2 ps with hold unchanged.

The same step was tried on the routed slice, where it moved 1,661 cells
to LVT and gained 1.0 ps: the slice's worst paths run through the delay
cells that its hold budgets need, and each swap of those broke hold. It
was not kept.

6 What is not closed
====================

The slice keeps +1.7 ps at SS on its ``bc_table`` and ``rc_data`` paths,
against the 15 ps goal. Its input paths carry an HB2 and an HB1 (89 ps at
SS) for about 10 ps of hold at FF, and its P1 table registers are clocked
28 ps before the reference at SS. Flat timing, the hand-off SDCs and the
slice budgets of the new layouts were not yet run in these rounds.
