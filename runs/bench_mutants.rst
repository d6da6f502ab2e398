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
