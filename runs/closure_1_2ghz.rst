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
clocked up to 40 ps after the early reference at FF.

The hold cells of the candidate's layout (run signoff-3.0-8, the layout
that run rc-3.0-1 rebuilt) are given below beside release 2.0's, with
their power at TT in the workload run (``make top-hold-power``).

===========================================  ==================  ==================
class                                        release 2.0         candidate 3ce8ea6
===========================================  ==================  ==================
``iss_table`` to P0                          2,152, 613.0 uW     2,696, 732.5 uW
``iss_index`` to P0                          1,024, 310.0 uW     1,303, 346.8 uW
``iss_mask`` and ``iss_opcode`` to P0        153, 9.0 uW         187, 21.8 uW
``lr_in`` to the slice pins                  576, 124.8 uW       17, 4.5 uW
registers to logic                           890, 145.0 uW       788, 113.6 uW
registers to scan inputs                     41, 4.7 uW          545, 76.8 uW
slice ``rc_data`` to P4                      1, 0.2 uW           143, 24.7 uW
paths to ``res_data`` and ``scan_out``       87, 15.4 uW         85, 23.0 uW
others                                       59, 0.4 uW          10, 0.0 uW
all                                          4,983, 1,222.4 uW   5,774, 1,343.8 uW
===========================================  ==================  ==================

The credit by class took 559 hold cells off ``lr_in``, whose path at the
top went from -6.1 ps (closure-1, flat credit) to +33.4 ps (closure-2),
and the result paths from -5.1 ps to +11.6 ps. The candidate has more
hold cells all the same. The operand bits need more at 0.833 ns, whose P0
clock tree is faster against its reference. The boundary hold aim of
section 8 pads the P4 registers' D pins (143 cells) and, since the aim
is a clock uncertainty on the P4 clock pins and repair leaves
``scan_en`` free, their scan inputs too (504 more cells, 72 uW). The hold
cells draw 1.344 mW, 1.5% of the block's workload power.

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

6 Slice port paths and delay cells
==================================

In closure-3 the slice kept +1.7 ps at SS on ``bc_table`` and ``rc_data``.
Its input and output paths ran through the kit's delay cells: on
``bc_table[29]`` an HB2 that had been the port buffer and an HB1 (89 ps at
SS) for about 10 ps of hold at FF, and on ``lr_in[200]`` an HB1 port
buffer that drove the wire to its register, 116 ps at a slew of 222 ps
(flat, run closure-3). Setup repair had also sized output buffers down to
HB1 for area. Three changes followed, each judged on a routed slice.

============================================  ==========  ==========
slice flow                                    setup SS    hold FF
============================================  ==========  ==========
port buffers held through hold repair         +10.2 ps    +9.0 ps
and delay cells barred outside hold repair    -0.0 ps     +7.0 ps
and hold repair keeping 15 ps of setup        -1.1 ps     -4.4 ps
============================================  ==========  ==========

The builds moved by up to 10 ps between changes this small, since each
placed the slice anew. The second was kept, as at the top, with the third
left out, since it left hold unrepaired. With faster twins on the routed
slice's paths under 25 ps (section 5, here as a stage of its own that
writes its swaps for the finish stage) and the spare grid of the
specification, section 19.7, the slice kept +7.6 ps in the flow and
+24.8 ps in its sign-off (runs closure-4 and signoff-3.0-1).

7 Hold budgets at 0.833 ns
==========================

Run signoff-3.0-1 passed both levels' sign-off but for the record check,
flat timing (+25.5 ps setup, +9.1 ps hold) and the hand-off SDCs, and
failed the slice's hold budgets and its spare reach after the ring
change. Release 2.0's budgets no longer held: ``lr_in`` arrived 15.9 ps
before the copy's mean at SS, with no port credit on it, against a
budget of +2 ps, and ``scan_in``, ``core_rst_n`` and ``scan_in[4]``
missed by 7 to 15 ps. The budgets were derived again on that run by the
rule of section 9 of the specification, and the rounds that followed are
given below (SS setup, worst over the classes' margins).

================  =============================================  ==========  ==========  ==========  ==============
run               change                                         slice       top         flat        budget check
================  =============================================  ==========  ==========  ==========  ==============
signoff-3.0-1     release 2.0's budgets                          +24.8 ps    +29.7 ps    +25.5 ps    14 faults
signoff-3.0-2     budgets derived on signoff-3.0-1               -7.8 ps     not run     not run     not run
signoff-3.0-3     and no HB4 in hold repair                      +7.6 ps     +3.4 ps     +1.8 ps     8 faults
================  =============================================  ==========  ==========  ==========  ==============

In signoff-3.0-2 the slice's hold repair met the new ``lr_in`` budget of
-36 ps with an HB4 and a BUFx2, 177 ps at SS for about 40 ps at FF, and
the path missed by 7.8 ps. Without HB4 the same budgets cost the
slice's ``bc_table`` and ``lr_in`` paths and the whole load-return path
(flat +1.8 ps), and the slice's delay moved the top's repair, so that
``rc_data`` kept 7.1 ps, ``scan_out[0:3]`` missed by 2.8 ps and
``scan_in[4]`` kept 3.0 ps on the rebuilt layouts. The cause is that the
delay of each boundary's hold sat on the slice side, on every pin, the far
``bc_table`` pins too, while the top's local broadcast to the slice under
its lane group and its P3 to P4 paths have over 400 ps of setup to spare.
The top's repair therefore asks 15 ps more hold at the slice clock pins
and at the P4 registers (the specification, section 19.4), and the
budgets were derived again on signoff-3.0-3 with those classes 15 ps
higher.

8 Rounds with the boundary aim
==============================

The rounds after the boundary aim are given below. Setup is at SS and
hold at FF, in each level's sign-off and flat, and the budget check gives
the least margin over the 10 ps that each class must keep.

================  ==========================================  ============  ============  ============  ========================
run               change                                      slice         top           flat          budgets
================  ==========================================  ============  ============  ============  ========================
signoff-3.0-4     aim of 15 ps, budgets of section 7          +31.5 / +9.5  +18.2 / +7.6  +18.5 / +7.5  12 faults, lr_in 0.4 ps
signoff-3.0-6     budgets 14 ps under the figures of 3.0-4,   +15.7 / +6.8  +26.7 / +9.5  +28.9 / +9.1  bc_table 9.5 ps at FF
                  setup credit on the result ports
signoff-3.0-7     aim of 20 ps                                +15.7 / +6.8  +21.6 / +7.7  +21.7 / +8.0  bc_table 9.3 ps at FF
signoff-3.0-8     bc_table budget of 18 ps                    +9.7 / +3.8   +7.7 / +7.8   +9.2 / +7.9   pass, lr_in 11.1 ps
================  ==========================================  ============  ============  ============  ========================

The aim raised the local broadcast figures at FF by 4 to 6 ps only, since
the top's hold through the slice views was already above the aim on most
local paths, and on the layouts of signoff-3.0-4 seven classes kept 0.4 to
3.9 ps over their budgets. Derived again by the rule's 20 ps, ``lr_in``
would have gone to -31 ps and cost the load-return path about 40 ps at SS,
which it did not have. Those seven classes were therefore set 14 ps under
the figures of signoff-3.0-4, a margin that covers the 4 to 5 ps that a
rebuild had moved a figure. In signoff-3.0-4 the aim had also reached
every session that reads the top's settings, since its setting and the
SDC's variable shared a name, so the hand-off SDCs carried it and
``check-handoff-sdc`` failed at func SS. The same check showed that the
hand-off SDC of SS gives up 47.8 ps of credit at setup on ``res_data``,
which kept +18 ps with the project's SDC and missed by 29.2 ps with the
hand-off one. The layout stages now ask the result paths for 48 ps more
setup, and in signoff-3.0-6 the worst port with the hand-off SDCs kept
+25.5 ps of setup (``lr_in[294]``, SS) and +12.0 ps of hold
(``ring_in_data[2]``, FF). Run signoff-3.0-5 was stopped when the setup
credit was found, before its sign-off of the top.

The aim of 20 ps moved ``bc_table`` by 0.2 ps, since its earliest
arrival is the local path from a lane group's P0 register to the slice
above it, whose hold through the slice view already kept more than the
aim. The ``bc_table`` budget was therefore lowered to 18 ps. The slice
then padded its ``bc_table`` pins a few ps more, and the rebuild of both
levels moved the other paths too: the slice kept +9.7 ps on ``rc_data``,
the top +7.7 ps on ``lr_in`` through the slice view, and every class kept
at least 11.1 ps over its budget. Run signoff-3.0-8 is ``make signoff``
with ``--record``, 14 of 14 passed, and run rc-3.0-1 rebuilt its layouts
from a clean checkout (section 10).

9 What is not closed
====================

Every sign-off check and every one of the project's own checks passes,
and the hand-off SDCs hold every port at setup and hold. The 15 ps of
setup that release 3.0 asks of each level and of the flat timing at SS
is not met: the slice keeps +9.7 ps, the top +7.7 ps and the flat timing
+9.2 ps. Each attempt above that reached 15 ps did so with budgets that
kept less than the 10 ps that the hold budget check requires, and the
budgets that hold put about 10 ps more hold delay at FF on ``lr_in`` and
``rc_data`` in the slice, which the kit's delay cells pay about twice over
at SS. The routed layouts also moved by up to 10 ps between builds that
changed little, so a round that fixes one class can lose the margin of
another. Moving the boundary's whole hold delay to the top's side, where
the setup is, would need the top to pad its local broadcast and P3 to P4
paths to a figure of its own choosing rather than to the slice views'
need, which this release did not build.
The leakage goal is not met either: the block leaks 1,412.2 uW at SS,
1.566% of its 90.2 mW, against 1% (``make leakage``). Each slice holds 906
SLVT cells, 7.3% of its cells, chosen by synthesis for 0.833 ns and by the
slice's faster twins, and they carry 79.5% of the slice's leakage. The
slice has no threshold recovery like the top's, and none was tried on the
candidate.

10 Candidate from a clean checkout
==================================

Run rc-3.0-1 cloned commit 3ce8ea6 into an empty folder, with a copy of the
lock beside it, and ran ``make signoff``, ``signoff run --release`` on
each level with its own ``--out``, and ``make handoff``
(runs/excerpts/rc_3.0_1.txt). ``make signoff`` ended in ``signoff: 14
passed, 0 failed`` in 32 minutes, with SIGNOFF PASS at both levels and the
record check comparing with the figures of run signoff-3.0-8. The four
layouts equal those of signoff-3.0-8 by their sha256 sums (slice DEF
1e79a794702525d1, top DEF 38542a7685a27ec1, slice GDS 945a0399a0f2f6c5,
top GDS 32c27a2825e4dce4). ``signoff run --release`` gave SIGNOFF PASS
on the slice (28 checks) and on the top (30 checks), and ``make handoff``
collected the hand-off.

The candidate is not released, because the two goals above are open.
CI's steps on the same tree (``make ci`` in a clean clone with an empty
home folder) passed 8 of 8 in about seven minutes.

11 Bump positions
=================

Run bump-shift-3.0 is ``make ir-bump-shift`` on the candidate's routed
top (the layouts of run signoff-3.0-8, which run rc-3.0-1 rebuilt bit for
bit; its reports carry the label release-3.0 from the run name it was
given). It solves the summed drop of the top and its slices at 1.25 times
the power-virus power with the bump array at the nominal position and
shifted by a quarter and half a pitch in x, in y and in both. Every
position passed the summed drop check against 3% at a cell and 2% at a
clock cell. The worst summed drop of each position, the slice copy's
included:

================  ========  =========  ========  =========
position          VDD cell  VDD clock  VSS cell  VSS clock
================  ========  =========  ========  =========
nominal             1.257%     1.249%    1.206%     1.190%
x+0.25              1.291%     1.284%    1.132%     1.116%
x+0.50              1.141%     1.133%    1.129%     1.113%
x-0.25              1.154%     1.147%    1.274%     1.258%
y+0.25              1.114%     1.106%    1.232%     1.216%
y+0.50              1.126%     1.119%    1.166%     1.150%
y-0.25              1.609%     1.602%    1.455%     1.440%
x+0.50_y+0.50       1.113%     1.106%    1.057%     1.042%
x+0.25_y-0.25       1.719%     1.711%    1.278%     1.263%
x-0.25_y-0.25       1.371%     1.364%    1.597%     1.582%
================  ========  =========  ========  =========

The worst on VDD is at +12.5 um in x and -12.5 um in y (1.719% at a cell, 1.711% at a clock
cell), where release 1.2 gave 1.581% and 1.562%, and the worst on VSS at
-12.5 um in both (1.597% and 1.582%). At every sampled alignment the
candidate keeps at least 0.29% of the clock-cell limit to spare.

12 Leakage, the result split and the local broadcast budgets
============================================================

The rounds after the candidate are given below, each a whole ``make
signoff`` on the working tree (setup at SS and hold at FF in each level's
sign-off and flat; the budget column gives the least margin over the
10 ps that each class must keep, or the classes under it).

==============  ===========================================  ============  ============  ============  ============================
run             change                                       slice         top           flat          budgets
==============  ===========================================  ============  ============  ============  ============================
signoff-3.0-9   slice threshold recovery; result split       +28.3 / +3.8  +14.3 / +9.7  +14.1 / +9.5  bc_table 8.8, bc_index 8.7,
                600 and 233 ps; ``rc_data`` budget -25                                                 bc_valid 8.0 ps at FF
signoff-3.0-10  top's kept slack 35 ps; aim of 25 ps at the  +28.3 / +3.8  +22.7 / +9.7  +22.9 / +9.5  as signoff-3.0-9
                slice pins in the routed ECO
signoff-3.0-11  aim of 20 ps again; ``bc_table`` 12,         +19.3 / +3.5  +23.9 / +7.6  +22.3 / +7.8  pass, ``bc_old`` 13.6 ps
                ``bc_index`` 11, ``bc_valid`` 8 ps
signoff-3.0-12  grid rows in the middle of each quarter      +28.7 / +4.8  +25.9 / +9.7  +26.4 / +8.6  ``bc_valid`` 9.6 ps at FF
signoff-3.0-13  ``bc_valid`` 3 ps, same layouts              +28.7 / +4.8  +25.9 / +9.7  +26.4 / +8.6  pass, ``lr_in`` 12.1 ps (SS)
signoff-3.0-14  top: LVT cells in the recovery, 35 ps kept   +28.7 / +4.8  +25.9 / +7.8  +26.4 / +7.8  pass, ``bc_valid`` 14.6 ps
                on the ``bc_table`` paths alone
==============  ===========================================  ============  ============  ============  ============================

Slice threshold recovery. The routed slice's SLVT data cells go to LVT
and then to RVT, with twins of the same pins only, and every path under
25 ps at SS in the flow's timing takes its cells back one class, as at the
top; the swaps join the speed-up's list, which the finish stage applies to
the routed database (``make`` stage 10 of the slice, report
``9_threshold.txt``). In signoff-3.0-9 the block leaked 777.1 uW at SS,
0.873% of its workload power of 89.0 mW, against 1,412.2 uW and 1.566%
for the candidate (``make leakage``). The routed slice of signoff-3.0-9
held 74 SLVT data cells before the recovery, against about 850 besides
the clock tree in the candidate's slice; which of the round's changes took
the others away was not traced.

Result split. The candidate's slice kept +9.7 ps on ``rc_data``, the
output of a P3 register through two hold cells, while the flat timing gave
the whole path to P4 +527.7 ps. The top now takes 600 ps of the cycle and
the slice 233 ps (the Kafue-PERM specification, section 19.4), and the
``rc_data`` hold budget went from -33 to -25 ps, the rule's 20 ps under
the candidate's figure, so that the slice puts about 8 ps less hold delay
on its outputs at FF and the P4 registers' aim pads the top's short path
instead. The slice's worst setup path moved to its P1 table registers.

Kept slack at the top. In signoff-3.0-9 the top kept +14.3 ps on the far
table broadcast from lane group 0 to slice 7 (``bc_table[19]``), whose
spine repeaters the threshold stage had moved to RVT. The flow's own
extraction gave the path +30.0 ps and sign-off's parasitics of the same
layout +14.5 ps, about 3.5 ps more delay at each of its eight stages. The
top's threshold stage now keeps 35 ps rather than 25, and in
signoff-3.0-10 the chain stayed LVT and the top's worst path went back to
the load-return inputs, +22.7 ps.

Local broadcast budgets. The slice's slower cells ask less hold at its
``bc_*`` pins, so the top's hold repair, which works through the slice
views, put less delay on the local broadcast and ``bc_table``,
``bc_index`` and ``bc_valid`` kept 8.0 to 8.8 ps over their budgets at
FF. An aim of 25 ps asked in every repair from the tree on (a trial in
its own folder, not signed off) moved the issue valid's tree and took the
flow's figure of its path to the lane-group clock gates from +24.1 to
+7.9 ps. Asked in the routed ECO alone (signoff-3.0-10), it added 79
hold cells but none on the pins that bound: through the views those pins
kept 39.8 to 53.6 ps of hold at FF, far above the aim, since the slice's
own paths from them held 7.9 ps (``bc_table``), 11.2 ps (``bc_index``)
and 79.4 ps (``bc_valid``) over the budgets at FF. The three budgets
were therefore set 14 ps under the figures of signoff-3.0-10, as for the
seven classes of section 8 (``bc_table`` 18 to 12, ``bc_index`` 17 to 11,
``bc_valid`` 14 to 8), and the aim went back to 20 ps everywhere. In
signoff-3.0-11 every class kept at least 13.6 ps.

Run signoff-3.0-11 failed two more checks. The slice's sign-off failed its
``sdc`` check alone, since an edit of the configuration had also given
the shift entry of ``core_rst_n`` the new ``bc_valid`` minimum, and the
top's ``levels`` check with it. The spare reach check failed on the
slice's spare flop, 15.17 um from a P2 register between four grid
clusters, against 15 um: the grid's rows stood 15.6 um apart, from the P1
registers to as far inside the north edge, and its columns 14 um. The
rows now stand in the middle of each quarter of the core, as the columns
do (the specification, section 19.7), which left every kind within
13.4 um on the layout that followed.

In signoff-3.0-12 every check passed but the hold budgets, where
``bc_valid``, one pin a slice, kept 9.6 ps over its budget of 8 ps at FF:
its figure had moved from 22.0 to 17.6 ps with the rebuild. The slice's
own path from that pin to its clock-gate enables keeps about 79 ps of
hold at FF, so its budget went to 3 ps, 14 ps under the lower figure.
The slice built from the new constraints gave the same DEF bit for bit
(sha256 5117ebec26760ea5) and the top was not built again (b264719fdebac564),
so run signoff-3.0-13 is the budget check and the slice's sign-off on the
layouts of signoff-3.0-12: the check passed with every class at least
12.1 ps over its budget (``lr_in``, SS; ``bc_valid`` 14.6 ps at FF).

Run signoff-3.0-13 left the leakage goal open again: the block leaked
916.5 uW at SS, 1.029% of its 89.07 mW (``make leakage``), 139 uW more than
in signoff-3.0-9. The top's own leakage had gone from 246 to 306 uW with
the kept slack of 35 ps on every path, its LVT cells alone carrying
137.9 uW, and the slice's from 66 to 76 uW with the rebuild. The top's
threshold stage now also takes the LVT cells that routing left, to RVT,
and never leaves a cell faster than its routed class, and it keeps 35 ps
only on the paths to the slices' ``bc_table`` pins, where the extraction
gap was measured, and 25 ps elsewhere. Only that stage ran again: the
slice and the top up to its ECO stage were those of signoff-3.0-12. Of
3,771 SLVT and 4,140 LVT candidates, 238 stayed SLVT, 3,088 LVT and 4,585
went to RVT, and 251 cells on slow paths took a faster twin. Run
signoff-3.0-14 is ``make signoff`` with ``--record``: 14 passed and 0
failed, SIGNOFF PASS at both levels, and the block leaked 0.979% of its
workload power at SS (``make leakage``). The layouts' sums are slice DEF
5117ebec26760ea5, top DEF a16b7ccd5fe77ba0, slice GDS fe87a9d62b336512
and top GDS 604f945b3881e80e.

The slice's own flow reports time its port paths against a reference
register that its two loaded corners choose, and they differ from its
sign-off: on the candidate's slice the flow's routed report gave
``rc_data[19]`` -10.1 ps at SS and the sign-off +9.7 ps, with the
reference register's clock 22.5 ps earlier in the flow (``table_p1[118]``
at 935.9 ps against ``candidate_p2[221]`` at 958.4 ps). The slice's kept
slack of 25 ps for its threshold recovery and speed-up is judged on the
flow's figures, so on its output paths it keeps more than it needs. This
was read, not changed.

13 Release 3.0
==============

Run release-3.0 cloned commit 61ce93a into an empty folder, with a copy of
the lock beside it, and ran ``make signoff``, ``signoff run --release`` on
each level with its own ``--out``, and ``make handoff``
(runs/excerpts/release_3.0.txt). ``make signoff`` ended in ``signoff: 14
passed, 0 failed`` in 27 minutes, with SIGNOFF PASS at both levels and the
record check comparing with the figures of run signoff-3.0-14, and the
four layouts equal those of that run by their sha256 sums.
``signoff run --release`` gave SIGNOFF PASS on the slice (28 checks) and
on the top (30 checks), and ``make handoff`` collected 34 files. ``make
leakage`` on the release build gave 871.4 uW at SS, 0.979% of the
workload power of 88.97 mW. The top's release run notes mutant 11 (slice
0's override synchronizer held at 0) as the survivor of the design's own
bench, as in run rc-3.0-1. CI's steps in a clean clone of commit 61ce93a
with an empty home folder (``.ci/run``) passed 8 of 8 in 3.6 minutes.

The top's hold cells by class (``make top-hold-power`` on the layouts of
signoff-3.0-14): 4,999 cells drawing 1.075 mW, of which 2,369 on
``iss_table`` (572.3 uW), 1,178 on ``iss_index`` (299.1 uW), 684 between
registers and logic (104.1 uW), 511 on scan inputs (70.1 uW), 157 on
``iss_mask`` (15.2 uW), 52 on ``scan_out`` (7.5 uW), 33 from the slices'
``rc_data`` to P4 (4.3 uW) and 2 on ``lr_in``. The candidate had 5,774
cells and 1.344 mW, release 2.0 4,983 cells and 1.222 mW.

Run bump-shift-3.0b is ``make ir-bump-shift`` on the same layouts with the
release commit's tree. Every position passed the summed drop check
(BUMP SHIFT IR PASS), and the nominal position repeats the top's sign-off
drop (0.756% and 0.716%). The worst summed drop of each position, the
slice copy's included:

================  ========  =========  ========  =========
position          VDD cell  VDD clock  VSS cell  VSS clock
================  ========  =========  ========  =========
nominal             1.362%     1.362%    1.211%     1.211%
x+0.25              1.396%     1.396%    1.138%     1.138%
x+0.50              1.248%     1.248%    1.134%     1.134%
x-0.25              1.260%     1.260%    1.279%     1.279%
y+0.25              1.220%     1.220%    1.232%     1.232%
y+0.50              1.234%     1.234%    1.168%     1.168%
y-0.25              1.710%     1.710%    1.459%     1.459%
x+0.50_y+0.50       1.218%     1.218%    1.065%     1.065%
x+0.25_y-0.25       1.818%     1.818%    1.282%     1.282%
x-0.25_y-0.25       1.474%     1.474%    1.600%     1.600%
================  ========  =========  ========  =========

The worst is on VDD at +12.5 um in x and -12.5 um in y, 1.818% at a clock
cell of slice 0 (limit 2%), where the candidate gave 1.711%; on VSS it is
1.600% at -12.5 um in both. At every sampled alignment release 3.0 keeps
at least 0.18% of the clock-cell limit to spare.

On the same layouts (run ring-eco-3.0b), ``make trial-ring-eco`` made the
ring byte change of release 1.3 again on the byte clusters of both levels
as a trial: 0 cells added, removed, resized or moved, 19 nets touched at
each level, 19 nets routed again in the slice and 21 at the top (two
untouched nets among them), and the spare reach check passed on both
edited levels. ``make eco-bad-input`` refused every bad edit, failed the
shifted filler and passed the good result.

