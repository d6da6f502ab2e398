======================================================================
Bench and mutants
======================================================================

Run ``bench`` is the CI step ``ci-function`` (lock, design, bench and
mutants of the sign-off command) and ``ci-bench-simulator`` (the same
runs in the four-state simulator), at commit 315f5dc.

All eleven runs pass on the RTL in both simulators. The sign-off bench
check took 19 s for all runs, the four-state simulator about 11 s. The
workload run measured the figures below.

============================== ======== ==========================
figure                         measured limit
============================== ======== ==========================
``result_bytes_per_cycle``     64       at least 64
``latency_cycles``             5        at most 7
``load_return_cycles``         1        exactly 1
============================== ======== ==========================

The first passing attempt failed one run. In ``+test=counter_reset``, a
capture that the core had already acknowledged was read back as 0 when
``core_rst_n`` fell in the two ring cycles before the ring saw the
acknowledge. The snapshot register of the counter took no reset and its
enable was formed from the request and acknowledge terms, so it captured
the cleared count while the core domain was in reset. Commit 4f96e6d
loads the snapshot only out of reset, and the run passed.

The mutant draw gave the result below.

========= ====== ======== ======== ====================
draw      drawn  caught   survived bar
========= ====== ======== ======== ====================
all       30     29       1        26 of 30
control   20     20       0        14 of 20
========= ====== ======== ======== ====================

Survivor 11 holds the first stage of slice 0's own override synchronizer
(``g_slice[0].u_slice.u_override_sync.meta_q``) at 0, so the slice
override bit of slice 0 never opens that slice's clock gates. No port can
show that: the gates open for every valid permute anyway, a disabled
slice still merges the old destination, and the top's P4 registers load
between permutes only under the global override, which opens the slice's
gates by its own synchronizer. No better test exists at the ports, and the
mutant analysis did not decide its proof in its time, so the survivor is
listed here as a known weakness of the bench and is not answered.

Known weaknesses of the bench: the ring clock period is exactly ten core
periods, so each synchronizer sees one phase and only one side of every
"either outcome" window is exercised; ``res_data`` while ``res_valid`` is
0, ``ring_out_data`` while not valid and ``scan_out`` are not checked; and
the workload run carries no ring traffic.

Run bench-2
===========

Run ``bench-2`` is the bench of the working tree at commit 92b988d with the
bench changes below, before they were committed. The commits after
e1ae078, made while the runs went on, touch neither the RTL nor the bench.
Its out folders are under ``build/bench-work``.

The bench has twelve runs. ``+test=random +seed=2`` now clocks the ring at
13.61 ns, and the new ``+test=windows +seed=3 +ring_ns=10.37`` at 10.37 ns,
each with a start phase drawn from the seed. Every run also checks
``res_data`` while ``res_valid`` is 0 (held while the global override is
clear, the result of the pins four edges earlier while it is set), and
counts the either-outcome windows of the interface. The power-virus run
carries ring traffic under the full load: a preset near the wrap, reads of
every ``SLICE_CONTROL``, a capture about 900 permutes later, past the wrap,
and reads of ``CONTROL``, ``COUNTER_STATUS`` and the snapshot, each checked
by the ring and counter model. Its three figures are unchanged in form and
value. ``tb/clock_gate_probe.sv`` binds a pulse counter into every
clock-gate cell, and the bench then judges every gate at every core edge
with no permute in the gate's stages.

The runs and their results are below. Each sign-off run is ``signoff run
signoff/CONFIG --only GROUPS --out build/bench-work/FOLDER``, and the
four-state run is ``make ci-bench-simulator`` with the hook's out folder
set to a folder of the bench work.

===========  ===============  ==================  ==========================================
folder       configuration    groups              result
===========  ===============  ==================  ==========================================
bench-top    kafue_perm.toml  design, bench       design 14 of 14, bench 16 of 16, 43 s
bench-slice  perm_slice.toml  design, bench       design 14 of 14, bench 16 of 16, 33 s
cov-top      kafue_perm.toml  bench, coverage     lines 252 of 252, branches 110 of 110, 42 s
cov-slice    perm_slice.toml  bench, coverage     lines 85 of 85, branches 33 of 33, 32 s
mut-top      kafue_perm.toml  mutants             all 29 of 30, control 20 of 20, 92 s
mut-slice    perm_slice.toml  mutants             all 30 of 30, control 18 of 20, 56 s
gs-slice     perm_slice.toml  gatesim             24 of 24, 156 s
gs-top       kafue_perm.toml  gatesim             24 of 24, 58 s
four-state   (make target)    every bench run     12 passed, 0 failed, 15 s
===========  ===============  ==================  ==========================================

The twelve runs take 4.2 s of simulation in Verilator together (0.9 s for
the longest, ``+test=windows``, against the 10 s that each run may take),
and the sign-off's bench check 41 s with the build. The four-state
simulator runs them in 15 to 25 s.

Mutants
-------

The draws are those of the earlier runs, and the surviving mutants are
given below with the reason that no run catches them.

=====  =======  =====  ======  ========  ====  ===============================================
level  draw     drawn  caught  survived  bar   survivors, others
=====  =======  =====  ======  ========  ====  ===============================================
top    all      30     29      1         85%   11
top    control  20     20      0         70%
slice  all      30     30      0         85%   1 more proved equivalent, 1 set aside by rule
slice  control  20     18      2         70%   103, 107
=====  =======  =====  ======  ========  ====  ===============================================

Mutant 0 of the slice (the override term of the P2 candidate gate
inverted) is now caught by the ``res_data`` check under the global
override. While that override is set, every data register loads at every
edge and ``res_data`` is the result of the pins four edges earlier. The
mutant stops the P2 candidates while no permute is in flight, so
``res_data`` shows stale candidates.

The three that survive change nothing at the ports:

* Top 11, the first stage of slice 0's own override synchronizer stuck at 0.
  Slice 0's override then never opens its gates. A gate that stays shut
  while no permute is in flight changes no result, and ``res_data`` follows
  the global override alone.
* Slice 103, ``bc_valid`` stuck at 1 in the P1 old and mask gate. Those
  registers then load at every edge, but every permute loads them again at
  its own P1 edge, and P2 takes them only with a permute or an override.
* Slice 107, the ring reset of the frame tracker's position held off. A
  slice in reset always sees ``ring_in_valid`` = 0, since the node before it
  is reset one edge earlier (the top node) or at the same edge (a slice),
  and a byte without valid clears the position anyway. The mutant changes
  the position for one edge in the reset and nothing that any register
  takes from it. No test can show it, and no name of the flattened mutant
  netlist, which keeps only the clock-gate cells, reaches the position.

Mutants 11 and 103 are caught by the clock-gate probe. The sign-off's
design check refuses a bind in the design's own bench, as a place where
the bench reaches inside the design (``bench/inside``), so the probe runs
as an ``[[extra_bench]]`` of both sign-off configurations, with the run
``+test=enables +gate_probes=56``. The sign-off's coverage and mutant
checks count that run, and CI runs it with them. With it, the top's draw
catches 30 of 30 and the slice's control draw 19 of 20, the one survivor
being 107 (runs ``extra-mut`` and ``slice-extra`` below). At a release
only the design's own bench counts, where the draws are 29 of 30 at the
top and 18 of 20 for the slice's control logic, both above their bars.

============  ===================================================  =========  ========
run           command                                              draw       caught
============  ===================================================  =========  ========
extra-mut     ``signoff run`` of the top with the extra bench,     all        30 of 30
              ``--only mutants``                                   control    20 of 20
slice-extra   ``signoff run`` of the slice with the extra bench,   all        30 of 30
              ``--only design,bench,mutants``                      control    19 of 20
============  ===================================================  =========  ========

Probe runs
----------

The probe runs are the twelve runs with ``tb/clock_gate_probe.sv`` added
and ``+gate_probes=56``, which fails a run that places fewer probes. In
Verilator (with ``+verilator+rand+reset+1``) and
in the four-state simulator (as ``tools/bench.sh`` with the one
file more), all twelve pass, with 56 of 56 gates probed. Mutant 11 of the
top's flattened netlist (``+signoff_mutant=11``, the sign-off's
``mutated.v`` of the run above) fails six of them, first in
``+test=random +seed=1``: "P1 table gate of slice 0 stopped at core edge
1381 with its override set and no permute in flight". Mutants 0 and 103
of the slice's netlist fail all twelve with the probe, at the first
judged edge, because one gate of slice 0 runs while its others stop.
Mutant 107 passes all twelve.

Bad-input checks
----------------

Each new check was run once against a copy of the design with a fault, in
``build/bench-work/faults``, or against a mutant netlist. The results are
below.

====================================================  ============================================  =======================================
design                                                runs that fail (of 12)                        first message
====================================================  ============================================  =======================================
P4 loads at every edge (``data_enable = 1``)          5: random seed 1, ring, enables, both         res_data changed after core edge 1069
                                                      resets, windows                               with res_valid 0, no permute in P3 and
                                                                                                    the global override clear
P4 ignores the global override                        9 (all but workload, ring reset, review)      res_data slice 0 after core edge 3065
                                                                                                    under the global override
counter loses an increment after an increment when    11, the power-virus run among them            COUNTER_VALUE snapshot ... outside
its low four bits are ones                                                                          base ... + [808, 810]
``SLICE_CONTROL`` read gives the enable inverted      12, the power-virus run among them            ring_out_data after ring edge 38: seen
while the override is clear                                                                         00, expected 01/ff
top mutant 11, no probe                               0                                             (the sign-off's view)
top mutant 11, with the probe                         6                                             as above
slice mutant 0, no probe                              9                                             res_data under the global override
slice mutant 103, with the probe                      12                                            P1 old gate of slice 0 disagrees
====================================================  ============================================  =======================================

Before this run the power-virus run carried no ring traffic, so the
counter fault above passed it. The fault that holds P4 always open passes
the power-virus run, which has no idle cycle.

Either-outcome windows
----------------------

Every run prints, at its end, the outcomes seen in each window of the
interface in which either of two outcomes is allowed, also split by the
edge of the window at which they were seen. The table gives the windows
of ``+test=windows +seed=3 +ring_ns=10.37``. The RTL column is the run of
bench-top (Verilator, phase 7.463 ns), with the override windows from the
probe run. The four-state simulator (phase 5.353 ns) gave the same
verdicts. A listed miss is a window with one outcome never seen, or one
that ended one way at each of its edges.

==================================  ==========================  =====================================  ==================  ==================
window (interface section)          outcomes                    RTL                                    late copy           random-late copy
==================================  ==========================  =====================================  ==================  ==================
enable at c2 (9)                    old, new                    0, 54: miss                            54, 0: miss         20, 34
enable from the ring reset (10.3)   old, new                    0, 246: miss                           22, 224: miss       9, 246
slice override at the gates (spec   old, new                    0, 62: miss                            not probed          29, 31
3), c3 or c4
global override at P4 (4), c3 or    old, new                    0, 157: miss                           not probed          81, 77
c4
overrides from the ring reset       old, reset                  0, 471: miss                           not probed          12, 458
(10.3)
capture and the permute at c2       not counted, counted        10, 0: miss                            0, 10: miss         6, 4
(8.4)
preset and the permute at c3 (8.4)  not added, added            0, 12: miss                            12, 0: miss         4, 8
permute at the second edge before   dropped, completed          28, 0: miss                            28, 0: miss         28, 0: miss
the core fall (10.2)
permute at the fifth edge after     dropped, accepted           0, 28: miss                            28, 0: miss         17, 11
the core rise (10.2)
core in reset, first two ring       0, 1                        6, 6, one way at each edge: miss       same: miss          same: miss
edges after the fall (10.2)
core in reset, ring edges 1 to 4    0, 1                        8, 4, one way at each edge: miss       0, 12: miss         6, 6
after the rise (10.2)
cancelled after a withdrawal        0, 1                        0, 3: miss                             0, 3: miss          0, 3: miss
(10.2)
request met by a core reset (10.2)  withdrawn, completed        4, 6, one way at each edge: miss       9, 1: miss          3, 7: miss
snapshot valid after W+3 (8.4)      0, 1                        0, 4: miss                             4, 0: miss          2, 2
pending after W+6 and W+7 (8.4)     0, 1                        8, 0: miss                             0, 8: miss          4, 4, one way at
                                                                                                                           each edge: miss
byte in the ring at the ring fall   lost, forwarded             30, 44, one way at each edge: miss     same: miss          same: miss
(10.3)
preset withdrawn by a ring reset    not performed, performed    0, 4: miss                             0, 4: miss          0, 4: miss
(10.3)
read bytes before a cut (6.2)       sent, read data             0, 42: miss                            0, 42: miss         0, 42: miss
==================================  ==========================  =====================================  ==================  ==================

All eighteen windows are listed misses on the RTL. The odd ratio moves the
phase at which each change meets the other clock, but in a zero-delay
simulation a two-flop synchronizer takes a change at the same edge at every
phase, and a reset synchronizer asserts at once, so each window ends one
way at each edge. ``+test=random +seed=2 +ring_ns=13.61`` met three windows
(enable at c2, preset at c3, snapshot valid), each one way. A byte taken
at ``ring_in`` in the first three ring edges after a ring fall (10.3) never
leaves the ring, so its window cannot be seen at the ports.

The late copy takes every synchronized change one edge later (a third flop
in ``sync_2ff`` and in the release of ``reset_sync``). The random-late copy
keeps a changed input at its old value for one edge at random, never twice.
Both pass all twelve runs, so the bench accepts the late outcome of every
window that those synchronizers decide, and the random-late copy shows
both outcomes of ten windows. Eight stay one way in it. Four are decided
by the asserting edge of a reset (the permute before the core fall, core
in reset after the fall, cancelled, and the byte in the ring at the ring
fall), whose first flop after the asynchronous assertion is not modelled
late. The request met by a core reset and pending after W+6 ended one way
at each edge in few samples (ten and eight). The core's answer, within
three core cycles, always outruns the withdrawal of a preset, and the RTL
substitutes each read byte as it passes, so a cut read never leaves the
bytes that were sent.

Known weaknesses
----------------

* The clock-gate checks run only in the probe runs, outside CI, and the
  sign-off's draws count mutants 11 and 103 as survivors.
* The either-outcome windows are listed misses on the RTL. The other
  outcomes are shown only on the modified copies above, which are not part
  of the project.
* The probe binds only ``ICGx1_ASAP7_75t_R``, the cell of the RTL's
  wrapper, since the four-state simulator warns of a bind to a cell that a run lacks. On the
  final netlists, where the layout sized most gates to other cells, it
  would find few of them; the sign-off's gate-level runs do not compile it
  at all.
* ``ring_out_data`` while not valid and ``scan_out`` are still not checked.
