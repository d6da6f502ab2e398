======================================================================
Load-return bus of the power virus
======================================================================

1 Cause
=======

The requirements name the power virus as every lane unmasked, random
indices and data every cycle, and the load-return bus toggling every
cycle. Up to release 3.1 the bench's workload run drove ``lr_in`` from the
same process as every other run, with 576 new random bits at each falling
edge of ``core_clk``, so each bit changed at about half the edges. The
window check of ``make virus-power`` asked only that the bus take a new
value at every edge, which random data does. The window's power, every
drop figure solved at 1.25 times it and the hand-off IR maps of release
3.1 therefore rest on the bus at half the required rate.

2 Fix
=====

The bench's workload run now drives the inverse of the bus's last value at
every edge, and the other runs keep random load-return data. The window
check (``checks/virus_window.py``) counts the ``lr_in`` bits that change
at each edge of the window and fails where any of the 576 keeps its value,
giving the number of such edges with the least and mean count. The RTL,
the layouts and the grid are those of release 3.1.

3 The old workload fails
========================

Run virus-old-3.2 simulated the workload run of release 3.1's bench on
the release layouts' netlists (the same dump as ``make virus-power``
makes) and gave the dump to the new check and to release 3.1's. The new
check fails at every edge of the window, and release 3.1's passes the same
dump.

.. code-block:: text

   new check
   virus window: window_core_edges 1020
   virus window: window_lr_in_least_changed 249
   virus window: window_lr_in_toggle_rate 0.4999438316993464
   virus window: window_lr_in_short_edges 1020
   virus window: FAIL: at 1020 of 1020 edges in the window not every one of the 576 lr_in bits changed (least 249, mean 288.0 bits an edge); the power virus toggles every bit at every edge

   release 3.1's check, same dump
   virus window: window_core_edges 1020
   virus window: window_issue_cycles 1020
   virus window: PASS

On the new bench the window is the same 1,020 cycles, from 175.557 ns to
1,026.237 ns, and every bit changes at every edge (least 576, rate 1.0).

4 Power and drop
================

The layouts are those of release 3.1 bit for bit (slice DEF sha256
9eb4ec41c1625418, top 57c2e965caabe0db), so the table sets the two loads
side by side: run release-3.1 with random load-return data and run
signoff-3.2-1 with the bus toggling at every edge. Power is at TT, the
drop at 1.25 times the window's power, at the worst clock cell.

=================================  ==================  ==================
figure                             release 3.1         toggling bus
=================================  ==================  ==================
``lr_in`` bits changed an edge     288.0               576
top's own cells, window / run      39.743 / 24.865     40.995 / 25.995
one slice, window / run            12.586 / 7.767      12.926 / 8.071
block, window / run                140.430 / 86.998    144.406 / 90.565
energy of one permute, window      116.98 pJ           120.29 pJ
sign-off ``power_mw``, slice       7.626               7.934
sign-off ``power_mw``, block       85.89               89.518
whole-block drop, VDD / VSS        1.141% / 0.999%     1.148% / 1.017%
summed drop, VDD / VSS             1.266% / 1.166%     1.297% / 1.191%
worst array position, VDD / VSS    1.614% / 1.582%     1.656% / 1.621%
=================================  ==================  ==================

The window's power rises 2.8% (3.98 mW), 1.25 mW of it in the top's own
cells, where the north strip and the port buffers drive the bus, and
0.34 mW in each slice, whose load-return registers and M5 tracks carry it
across. The worst array position moves from 1.614% to 1.656% on VDD, at
+12.5, -12.5 um as before, and every drop keeps at least 0.34 points to
the 2% clock-cell limit. No limit is missed, so the grid and the layout
stay as they are.

5 Bad inputs
============

``make virus-bad-inputs`` on the kept dump of run virus-3.2 (the same
layouts and bench) adds two faults of the bus to the nine before: bit 0
kept at one edge in the middle of the window, and random data at every
edge of the window, as release 3.1's bench drove it.

.. code-block:: text

   failed as expected   one idle cycle in the window         virus window: FAIL: the window holds 510 issue cycles, fewer than 1000
   failed as expected   load-return bus held for a cycle     virus window: FAIL: the window holds 511 issue cycles, fewer than 1000
   failed as expected   one lr_in bit kept at one edge       virus window: FAIL: at 2 of 1020 edges in the window not every one of the 576 lr_in bits c
   failed as expected   random lr_in data in the window      virus window: FAIL: at 1019 of 1020 edges in the window not every one of the 576 lr_in bit
   failed as expected   dump ends inside the window          virus window: FAIL: the dump ends at 1026236 before the window's end at 1026237
   failed as expected   SDC period of another grade          virus window: FAIL: core_clk runs at 834.0 ps in the window, and the SDC gives 1000.0 ps (
   failed as expected   unreadable line in the dump          virus window: FAIL: line '?? not a value change' cannot be read
   failed as expected   unreadable power of one instance     virus power: FAIL: build/checks/virus-kept-bad/unreadable_power_of_one_instance/slice_3/wi
   failed as expected   activity for too few pins            virus power: FAIL: g_slice[3].u_slice: the dump gives 56651 of 96651 pins in the window, f
   failed as expected   unreadable pin counts                virus power: FAIL: build/checks/virus-kept-bad/unreadable_pin_counts/slice_3/window.annota
   failed as expected   no Total line                        virus power: FAIL: build/checks/virus-kept-bad/no_Total_line/slice_3/run.power.txt has no
   virus bad inputs: 11 of 11 bad inputs failed their check
   VIRUS BAD INPUTS PASS

6 Not checked
=============

The glitch power between clock edges is in neither the window's nor the
sign-off's figure, as before. The other runs of the bench keep random
load-return data, so the sign-off's activity of the workload run is the
only one with the toggling bus.
