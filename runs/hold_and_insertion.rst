======================================================================
Hold cells and clock insertion of release 1.0
======================================================================

Release 1.0 holds 1,547 delay cells in every slice and 4,517 hold cells
in the top. The ports of both levels are held from 0 ps outside, against
the mean clock arrival at the level's own registers, and both clock trees
are several hundred picoseconds deep. This record measures where the hold
cells sit, why each class needs them, and where the clock insertion goes.
Nothing in the design was changed.

Two runs made every figure. Run ``hold-classes-1`` is ``make
slice-hold-classes top-hold-causes``, and run ``insertion-1`` is ``make
clock-insertion``. Both read the release 1.0 build (commit 51cb90f) and
the constraints of that commit: ``build/slice/final.odb`` (sha256
8a7c0cdacae0) and ``build/top/final.odb`` (1e3ee8842940) for the netlist
walks, and the sign-off folders' ``layout/final.v`` and
``parasitics/{SS,TT,FF}.spef`` of both levels for timing. Each level and
corner was timed in a session of its own at 4 threads. The three make
targets took about 5 s, 20 s and 50 s, and gave the same reports on
three repeats.

1 Method
========

A hold cell is counted as ``flow/top/hold_cells.tcl`` counts it: an
instance named ``hold*`` by hold repair or ``port_hold*`` by the top's
tree stage. ``flow/slice/hold_cells.tcl`` does the same for the slice,
follows each cell through buffers and delay cells to the start and the
ends of its path, and follows logic on to the registers and ports behind
it. A register is classed by its pipeline stage (``table_p1`` is P1).

The causes come from the timer. For every hold cell the worst hold path
through its output was timed at FF and at SS with the functional
constraints and ``scan_en`` free, as hold repair timed it. The slice was
timed alone under its own constraints. The top was timed flat with all
eight slices by their netlist and parasitics, with its port budgets
counted from the top register nearest the mean of the top's own
registers, as in the flat check. Each path is split into the terms below,
which add up to the hold need, the least data delay that meets hold.

=========================== ==================================================================
term                        meaning
=========================== ==================================================================
outside                     the constraints' ``-min`` input delay (0 ps on every port)
unshared insertion          late capture and early launch clock arrival behind the pin where
                            the two clock paths part
derate                      5/105 of the late unshared insertion plus 5/95 of the early one
shared, not credited        late less early arrival at the parting pin, less the CRPR credit
nominal skew                capture less launch unshared insertion, each without its derate
uncertainty                 10 ps
hold time                   the capturing flop's library hold time (at an output port, the
                            output delay)
own earliest                the path's early data delay less the cell delays of the hold
                            cells on it
=========================== ==================================================================

The own earliest delay is an estimate: the hold cells were not removed.
It was checked on the 998 top cells of the P3 to P4 paths by replacing
each with ``BUFx2_ASAP7_75t_SL`` in a scratch session at FF. The slack
then exceeded the estimate by 8.7 to 13.2 ps on paths with one cell and
10.5 to 22.3 ps on paths with two, which is the delay of the buffers
themselves.

2 Hold cells by class
=====================

The slice's 1,547 delay cells are 1,485 hold cells and 62 port buffers
(``input*`` and one ``output*``) that the repair after the tree resized
to ``HB1xp67`` or ``HB2xp67``. The hold cells are 1,077 ``HB4xp67``, 147
``HB3xp67``, 2 ``HB2xp67`` and 259 ``HB1xp67``. Their classes in run
hold-classes-1 are as follows.

=========================================== ======= ======== =====
class (start to end)                        hold    resized  all
                                            cells   buffers
=========================================== ======= ======== =====
``bc_table`` to P1                          1,026   31       1,057
``bc_index`` to P1                          56      7        63
``bc_old`` to P1                            64      5        69
``bc_mask`` to P1                           8                8
``bc_valid``, ``core_rst_n`` to P1, logic   2                2
``core_rst_n`` to P1 and P2                         1        1
``lr_in`` to the lr registers               72      14       86
``scan_in`` to scan inputs                  5       3        8
P2 to P2, shift                             136              136
P1 to P1, shift                             44               44
P2 to P1, shift                             22               22
lr to P2, shift                             15               15
P3 to P1, shift                             10               10
P1 to P2, shift                             7                7
lr to lr and P2 to lr, shift                7                7
synchronizer to P2, shift                   1                1
P1 to P2, via logic                         9                9
synchronizer to synchronizer, via logic     1                1
lr registers to ``lr_out``, via logic               1        1
all                                         1,485   62       1,547
=========================================== ======= ======== =====

No delay cell sits on ``scan_en``, the ring inputs, ``rc_data``,
``scan_out`` or the ring outputs. The top's 4,517 are 4,494 delay cells
and 23 ``BUFx2_ASAP7_75t_R`` that hold repair inserted.
``flow/top/hold_cells.tcl`` classes them as below, with the names of
Flat timing closure, section 4.

=========================================== ========================================== =====
class                                       classes of ``hold_cells.tcl``              cells
=========================================== ========================================== =====
``iss_table`` ports to P0 registers         port iss_table to register (1,154), to     2,178
                                            logic and register (1,024)
``iss_index`` ports to P0 registers         port iss_index to logic and register       1,037
                                            (896), to logic (128), to register (13)
``iss_mask`` ports to P0 registers          port iss_mask to register                  159
slice ``rc_data`` to P4 registers           slice rc_data to register                  998
scan chain paths                            slice scan_out to scan input (56),         82
                                            register to scan input (25), port scan_in
                                            to slice scan_in (1)
``lr_in`` ports to slice ``lr_in``          port lr_in to slice lr_in                  6
slice ``lr_out`` to ``lr_out`` ports        slice lr_out to port lr_out                6
other                                       logic to logic (32), logic to register     51
                                            (9), port ring_in_data to logic (5),
                                            register to logic (4), port iss_valid to
                                            logic (1)
all                                                                                    4,517
=========================================== ========================================== =====

The top also holds 747 delay cells that are no hold cells: 413 port
buffers, 294 broadcast repeaters and 40 rebuffers. The block total
depends on which cells are counted, as the next table shows.

=============================================== ============ ========== ======
count                                           slice (x 8)  top        block
=============================================== ============ ========== ======
named hold cells at both levels                 1,485        4,517      16,397
slice delay cells, top named hold cells         1,547        4,517      16,893
delay cells at both levels                      1,547        5,241      17,617
=============================================== ============ ========== ======

The figure of 16,893 therefore counts the slice by its cells and the top
by its names.

3 Causes
========

FF binds every class at both levels. The least hold slack is +8.2 ps at
FF and +38.7 ps at SS in the slice, and +7.3 ps at FF and +15.9 ps at SS
flat. The table gives the median of each term at FF over the distinct
paths of each slice class with more than a handful of cells (run
hold-classes-1). The columns are the unshared insertion (capture /
launch), the derate on it, the shared clock path that is not credited,
the nominal skew, the uncertainty, the library hold time, the need, the
path's own earliest delay, the delay that its hold cells add, and the
slack, all in ps.

======================== ===== ============= ======= ======== ====== ==== ==== ===== ===== ====== =====
class                    cells unshared      derate  shared   skew   unc. hold need  own   added  slack
======================== ===== ============= ======= ======== ====== ==== ==== ===== ===== ====== =====
``bc_table`` to P1       1,057 76.1 / 62.1   6.9     8.8      7.1    10   5.6  38.5  13.5  42.3   17.7
``bc_index`` to P1       63    76.2 / 62.1   6.9     8.8      7.2    10   5.3  38.2  13.6  42.4   17.8
``bc_old`` to P1         69    21.4 / 18.4   2.0     15.7     1.0    10   1.9  30.9  16.2  31.9   17.4
``bc_mask`` to P1        8     21.4 / 18.4   2.0     15.7     1.1    10   1.9  30.8  16.3  32.0   17.0
``lr_in`` to lr          86    91.3 / 86.2   8.9     4.8      -3.7   10   3.5  23.6  12.9  30.3   19.6
P2 to P2, shift          136   98.4 / 83.7   9.1     0.0      5.9    10   9.7  34.7  37.8  17.6   26.9
P1 to P1, shift          44    75.9 / 62.0   6.9     0.0      7.2    10   9.8  33.6  36.5  15.7   18.4
P2 to P1, shift          22    104.3 / 83.6  9.4     0.0      11.2   10   9.9  40.3  38.0  27.3   22.8
lr to P2, shift          15    98.5 / 79.9   8.9     0.0      9.8    10   9.9  38.5  39.8  22.5   25.1
P3 to P1, shift          10    76.7 / 61.2   6.9     0.0      8.5    10   8.7  34.4  36.2  17.0   20.1
P1 to P2, via logic      9     97.4 / 86.0   9.2     0.0      2.3    10   2.9  24.5  42.1  12.9   30.9
======================== ===== ============= ======= ======== ====== ==== ==== ===== ===== ====== =====

A ``bc_table`` bit needs 24.8 ps more than its own delay at the median
bit (10.3 to 29.3 ps over the 1,024 bits). Hold repair, aiming at 10 ps
of slack, answered that with one ``HB4xp67`` (42.3 ps at FF) where an
``HB3xp67`` (31.5 ps) falls just short of the margin, so the median bit
ends with 17.7 ps of slack. The worst slice
path, ``bc_table[22]``, has +8.2 ps at FF behind two ``HB1xp67`` hold
cells and a resized port buffer. The shift paths are different: their
own earliest delay covers the need on most paths (own less need is +3.0
ps at the median P2 to P2 path and +2.6 ps at P1 to P1), and 24 of the
92 P2 to P2 paths and none of the 44 P1 to P1 paths would miss hold
without their cells. The cells there buy the repair's 10 ps margin. The
nine P1 to P2 paths through logic hold by 16.8 ps or more without theirs
in the routed slice.

The next table gives the same for the top's classes, timed flat (run
hold-classes-1).

============================ ===== ============== ======= ======== ====== ==== ==== ===== ===== ====== =====
class                        cells unshared       derate  shared   skew   unc. hold need  own   added  slack
============================ ===== ============== ======= ======== ====== ==== ==== ===== ===== ====== =====
``iss_table_a`` to P0        1,037 174.2 / 154.1  16.4    23.4     3.7    10   2.2  55.9  5.8   77.4   27.1
``iss_table_b`` to P0        1,141 174.1 / 154.1  16.4    23.4     3.6    10   6.1  59.4  3.6   74.4   18.2
``iss_index`` to P0          1,040 174.6 / 154.1  16.4    23.4     4.2    10   2.2  56.7  8.3   72.5   26.0
``iss_mask`` to P0           159   174.3 / 154.1  16.4    23.4     4.0    10   6.1  60.6  6.7   76.0   18.0
``iss_opcode`` to P0         32    173.5 / 154.1  16.4    23.4     3.0    10   7.9  60.7  70.1  14.8   24.8
slice P3 to P4               998   245.8 / 201.0  22.3    0.0      21.2   10   0.9  54.1  65.8  48.5   60.7
slice P3 to P0, shift        49    245.0 / 201.1  22.3    0.0      21.4   10   8.5  60.4  56.1  64.5   59.3
``ring_in_data`` to ring     10    69.4 / 62.8    6.6     14.2     0.0    10   7.3  38.0  35.4  21.4   17.7
P4 to P0, shift              10    96.6 / 87.7    9.2     0.0      0.0    10   8.8  27.9  36.6  16.4   24.8
============================ ===== ============== ======= ======== ====== ==== ==== ===== ===== ====== =====

The operand ports need about 56 ps at FF and bring 3.6 to 8.3 ps of
their own at the median bit. The largest term is the shared clock path
that the timer does not credit. A port's launch is the early arrival of the reference register,
and the timer gives no reconvergence credit between that register's clock
path and the capturing register's, although both run down the same trunk
for about 200 ps. That costs 23.4 ps at FF and 41.3 ps at SS on every
operand bit, and 8.8 to 15.7 ps at FF on the slice's inputs, where the
same holds. The derate on the unshared 154 to 174 ps adds 16.4 ps.

The P3 to P4 paths are another case. Flat, their own earliest delay
exceeds the need by 11.5 ps at the median path at FF (-1.5 to +32.1 ps
over the 512 paths), so 6 paths would miss hold without their cells and
149 would fall under the 10 ps margin. The 998 cells add 48.5 ps at the
median and leave 60.7 ps of slack. With ``BUFx2_ASAP7_75t_SL`` in place
of every one of them the least slack was still +20.0 ps at FF. Their
need comes from the P4 registers clocking 21.2 ps after the slices' P3
registers over the unshared branches (nominal skew) and from 22.3 ps of
derate on those long branches. At SS these paths hold by 83.7 ps or more
without their cells.

4 Clock insertion
=================

The figures of this section are from run insertion-1 and are the timer's
late arrivals without the 5% derates. Early and late still differ by the
kit's pin capacitance ranges (``BUFx12f_ASAP7_75t_R`` input 1.60 to 2.18
fF). Sign-off's latency, the mean of early and late, is 231.1 ps at SS
in the slice (run release-1.0) and 230.7 ps here, while the late arrival
alone is 238.3 ps.

The slice tree alone has 22 ``BUFx12f``, 69 ``BUFx8`` and 14 ``BUFx4``,
all RVT, and five clock gates (``ICGx3`` LVT, ``ICGx4`` SLVT, two
``ICGx5`` LVT and one ``ICGx5`` SLVT). 1,209 of its 2,426 registers sit 5
cells from the clock pin, and 1,217 sit 6.

The breakdown below follows the slice register nearest the mean arrival
and the latest one, flat at SS, from the ``core_clk`` port through the
top's tree into the slice. Delays are cell and wire, in ps.

============================== ========================== ==========================
stage                          typical (``g_slice[4]``)   worst (``g_slice[1]``)
                               cells, cell / wire         cells, cell / wire
============================== ========================== ==========================
port and its driver            14.7                       14.7
trunk buffers, SLVT            5, 157.8 / 81.9            5, 157.6 / 89.4
aim cells, ``BUFx2`` RVT       2, 49.9 / 2.9              2, 49.5 / 2.4
tap, ``BUFx4`` SLVT            1, 29.0 / 0.0              1, 28.7 / 0.0
at the slice pin               336.3                      342.4
wire from tap to slice root    11.2                       11.5
slice root, ``BUFx12f`` RVT    1, 39.3                    1, 39.4
buffers ahead of the gate      2, 75.8 / 5.6              1, 41.0 / 4.8
clock gate                     ``ICGx5`` LVT, 24.0 / 0.5  ``ICGx5`` SLVT, 29.0 / 1.8
buffers behind the gate        2, 62.4 / 2.6              2, 93.6 / 5.5
wire to the register pin       1.0                        3.3
at the register                558.8                      572.4
============================== ========================== ==========================

The same stage tables at TT and FF, and those of the slice alone, are in
the run's report (``clock/report.txt``). The top's own registers take
the same trunk further. The next table follows the typical and the
latest top register at SS.

============================== ========================== ==========================
stage                          typical (P0 register)      worst (P4 register)
                               cells, cell / wire         cells, cell / wire
============================== ========================== ==========================
port and its driver            14.7                       14.7
trunk buffers, SLVT            11, 319.5 / 118.1          12, 337.6 / 118.5
clock gate, ``ICGx3`` SLVT     1, 18.8 / 0.5              1, 17.8 / 1.9
buffers behind the gate        2, 52.2 / 5.1              2, 39.4 / 3.2
wire to the register pin       2.3                        1.2
at the register                531.2                      534.3
============================== ========================== ==========================

The totals of each segment at the three corners are given below, for the
same choice of registers at each corner.

=================================== ============== ============== ==============
segment, typical / worst            SS (ps)        TT (ps)        FF (ps)
=================================== ============== ============== ==============
port to slice pin                   336.3 / 342.4  259.1 / 269.0  221.3 / 229.0
slice pin to slice register         222.5 / 230.0  167.0 / 168.5  130.8 / 133.5
port to slice register              558.8 / 572.4  426.1 / 437.5  352.1 / 362.5
port to top register                531.2 / 534.3  421.6 / 426.8  363.3 / 370.1
slice alone, pin to register        238.3 / 244.3  169.3 / 174.5  130.7 / 135.9
=================================== ============== ============== ==============

The slice alone includes 14.6 ps at SS for the driving cell that its
constraints put on the clock port. Its insertion comes from depth and
threshold voltage, not distance. Every register waits for five or six
cells, and an RVT buffer of this tree takes 46.1 ps at SS on average. The
tree builder was held to 60 ps of slew at SS, and the register pins reach
59.4 ps. The tree stage's log gives 80 leaf buffers, about 30 flops
each. Wire is 21.5 ps of a register's path (9% at SS). The clock gate
adds a level, and the free branches are balanced against it: the
``enable_p1`` branch runs through three ``BUFx4`` instead.

Each tree scales by its threshold voltage. Means over every register and
over every distinct tree cell are given below.

=========================================== ======= ======= ======= =======
mean                                        SS ps   TT ps   FF ps   SS / FF
=========================================== ======= ======= ======= =======
slice alone, clock pin to register          238.3   169.3   130.7   1.82
slice flat, slice pin to register           223.9   163.2   128.2   1.75
top, port to slice pin                      334.9   262.9   223.9   1.50
top, port to top register                   531.2   421.6   363.3   1.46
slice RVT buffer                            46.1    31.5    23.2    1.98
slice clock gate                            26.5    18.8    14.5    1.83
top SLVT buffer                             25.5    18.8    15.1    1.69
top RVT aim cell                            25.1    17.4    12.9    1.94
top clock gate                              20.2    15.0    12.2    1.66
slice tree wire, one register path          21.5    21.4    21.9    0.98
top tree wire, port to top register         141.7   139.0   138.3   1.02
=========================================== ======= ======= ======= =======

The top's path is 27% wire, which does not scale, and its buffers are
SLVT, so it shrinks by 1.46 from SS to FF while the slice's RVT tree
shrinks by 1.75. Flat, the slices' registers are therefore 27.6 ps after
the top's at SS (558.8 against 531.2 ps) and 11.2 ps before them at FF
(352.1 against 363.3 ps). The RVT aim cells in front of each tap scale
with the slice, but are only 50 ps of the slice's path at SS.

5 Operand port hold pairs
=========================

The top's tree stage puts an ``HB4xp67_ASAP7_75t_R`` and an
``HB2xp67_ASAP7_75t_R`` on the net of each of the 512 ``iss_table_a``
and 512 ``iss_index`` ports, at the middle of its loads, 2,048 cells in
all. Each port is judged below on the worst flat hold path through its
pair (run hold-classes-1), as minimum / median / maximum over the ports.

============ ====== ==================== ==================== ====================== ====================
ports        corner need                 own earliest         pair                   slack, pair alone
============ ====== ==================== ==================== ====================== ====================
iss_table_a  FF     42.2 / 55.8 / 66.9   3.7 / 5.8 / 25.6     59.7 / 77.2 / 95.9     9.0 / 26.9 / 47.7
iss_index    FF     43.9 / 56.6 / 66.9   4.9 / 8.3 / 31.8     54.4 / 72.2 / 88.6     11.0 / 25.6 / 44.9
iss_table_a  SS     38.7 / 58.1 / 90.5   6.2 / 10.9 / 21.8    119.9 / 142.3 / 211.5  64.4 / 99.4 / 151.8
iss_index    SS     51.0 / 59.6 / 90.6   9.8 / 16.2 / 63.1    109.9 / 137.2 / 192.9  71.3 / 98.2 / 137.5
============ ====== ==================== ==================== ====================== ====================

At FF the median ``iss_table_a`` bit needs 55.9 ps: 0 ps outside, 23.4
ps of shared trunk that is not credited, 16.4 ps of derate on 174.2 ps
late and 154.1 ps early unshared insertion, 3.7 ps of nominal skew, 10
ps of uncertainty and 2.2 ps of hold time, all counted from the early
arrival of the reference register (336.9 ps, against a mean of early and
late of 359.2 ps over the top's registers). The bit brings 5.8 ps of its
own. No port misses hold with the pair alone. The pair gives the worst
bit just what it needs with the 10 ps repair margin (+9.0 ps), and the
median bit 27 ps more than it needs. At SS it is about 100 ps more than
needed, because the delay cells slow by 1.8 times. The ``iss_table_b``
bits, which get no pair, were given two hold cells a bit by hold repair,
74.4 ps at the median with 18.2 ps of slack at FF. Hold cells from the
repair sit beside the pair on a few ports (up to 21.2 ps at FF).

The timer's lines for the worst ``iss_table_a`` bit at FF read as
follows (``hold_FF.txt`` of the run, output pins and the checks only).

::

   336.885 ^ u_operand_stage.g_group[6].old_p0[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   336.885 v input external delay
   341.385 v iss_table_a[63] (in)
   366.437 v port_hold95388/Y (HB2xp67_ASAP7_75t_R)
   411.971 v port_hold95386/Y (HB4xp67_ASAP7_75t_R)
   412.059 v u_operand_stage.g_group[0].table_a_p0[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
   385.866 ^ u_operand_stage.g_group[0].table_a_p0[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   395.866   clock uncertainty
   395.866   clock reconvergence pessimism
   403.097   library hold time
     8.961   slack (MET)

6 Not measured
==============

The own earliest delays are estimates, checked only on the P3 to P4
class. The hold cells' classes come from the worst path through each
cell at the corner given, and a cell on a fork can hold other paths too. The
classes of the netlist walk and of the timer agree in their counts (the
1,057 ``bc_table`` cells, for example), but were not matched cell by
cell. Shift mode was not timed here. The shift paths were timed in the
functional mode with ``scan_en`` free, as the repair timed them. The
slack that the surplus delay costs on setup at SS was not measured, and
nothing was rebuilt to show how many cells a change would save. The
check that the measurement stops on bad input (``make
measure-bad-input``) failed as intended on a session without its
parasitics, on a clock table cut short and on a hold path without its
hold time.
