======================================================================
Slice sign-off
======================================================================

Run ``slice-signoff`` is the whole sign-off of ``perm_slice`` on the
routed slice, with ``signoff run signoff/perm_slice.toml -j 8 --record``
at commit c07fd1b. The slice was built by ``make slice-gds
slice-abstract`` through the clock tree, repair, global and detailed
route, fill and the GDS merge.

Every check passed. The only failing item was the pending row
``perm_slice:record``, under which nothing failed once the run wrote
runs/signoff.csv, so the row was removed at commit 60f9d48 and the run
repeated there (run ``slice-signoff-2``, out folder
``build/signoff/perm_slice-committed``). That run ended in SIGNOFF PASS
with 27 checks passed and 7 not applicable (frozen, macros, antenna,
rebuilt, levels, goals, faults). Its verdict lines are in
runs/excerpts/slice_signoff_2.txt.

The main figures of the run are below.

============================== =========================================
figure                         result
============================== =========================================
placed cells                   12,191 (1,547 of them hold delay cells), 614 taps
utilization                    64.3%
setup slack, worst corner      +18.3 ps (func, SS); shift +197.5 ps
hold slack, worst corner       +8.1 ps (func and shift, FF)
clock latency, skew, slew      231 ps at SS, 14.6 ps, 40.7 ps at TT (limit 60)
port skew                      9.9 ps
router violations              0
DRC markers                    0 judged, 19,980 in rules that stock blocks break
power, workload                8.52 mW
static drop                    0.28% (1.99 mV) against the slice's 1.2%
============================== =========================================

The first tree stopped at its buffer cap with -37.1 ps of hold at SS,
because every input port is held from 0 ps outside and about 1,300 input
to P1 paths needed 30 to 50 ps at FF. The kit's delay cells were then
allowed for hold repair alone, which took 1,338 of them and left +35.5 ps
at SS and +9.9 ps at FF after the tree.

An earlier whole run failed coverage (78% of lines) and mutants (63% of
the draw), because the slice's design description gave its
tested-in-place bench the workload run alone, which carries no ring
traffic. Commit c07fd1b gives it all eleven runs. The slice draw then left
three survivors, each of which changes only when data registers are
clocked between permutes and none of which a port can show: the inverted
override term of the P2 select gate, ``bc_valid`` stuck at 1 in the P1
merge gate, and the ring reset of the frame tracker's position, which the
idle cycles that the top's node sends during a ring reset clear anyway.

Not judged by this run: the slice's drop summed with the top's, flat
timing across the levels, the scan shift simulation and the four-state
reset simulation, which are the project's own scripts.

Run slice-signoff-3
===================

Run ``slice-signoff-3`` repeats the whole sign-off of the same routed slice
at commit 67d8d4b, with ``--record``, after the testbench gained the
clock-gate probe, the odd ring clock ratios, the ``res_data`` check and
the ring traffic of the workload run. The layout is the one of
slice-signoff-2; only the views, the bench and the configuration's extra
bench changed. It ended in SIGNOFF PASS with 27 checks passed and 7 not
applicable (runs/excerpts/slice_signoff_3.txt).

============================== =========================================
figure                         result
============================== =========================================
setup slack, worst corner      +18.3 ps (func, SS); shift +197.5 ps
hold slack, worst corner       +8.1 ps (func and shift, FF)
coverage                       100% of lines and branches
mutants                        30 of 30 (all), 19 of 20 (control), 18 of
                               20 by the design's own bench
power, workload                7.83 mW (8.52 mW before the workload run
                               carried ring traffic)
static drop                    0.26% (1.83 mV) against the slice's 1.2%
die area                       3,153.9 um2 against the goal of 3,170 um2
============================== =========================================

The workload run now spends part of its length on ring frames under full
load, so its average slice power fell by 8%. The power-virus activity of
the permute path is unchanged.
