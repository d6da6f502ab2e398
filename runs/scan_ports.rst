======================================================================
Scan ports at their chains
======================================================================

Run ``scan-ports-1`` builds the scan pin plan of release 2.0 (Kafue-PERM
specification, section 18.1) at both levels and measures it against the
layouts of release 1.3. Both levels were built from an empty build folder
at commit e61b349 with ``make top-final``, ``make top-routed-timing
slice-timing`` and ``make slice-gds top-gds``. The release 1.3 figures are
read from the layouts and reports of run release-1.3. Times are in ps and
distances in um, pin centre to pin centre.

1 Failing cases
===============

In release 1.3 every scan port stood on the west edge. The ports carry
data only in ``shift``, but both modes time them, and they set the
functional margin in three places.

============================================  ==========================================================
case                                          release 1.3
============================================  ==========================================================
worst path of the top, ``func`` at SS         ``scan_in[24]`` to slice 6 ``scan_in[0]``, +29.2 (+30.6
                                              after the ring ECO), six repeaters and the port buffer
worst flat path, ``func`` at SS               group 6 ``table_b_p0[11]`` to ``scan_out[25]``, +16.6
stand-alone hand-off SDC of SS, ``func``      ``scan_out[23]`` misses setup by 12.0
============================================  ==========================================================

The scan port report of section 4 counts 329 repeaters on the 66 port
paths of release 1.3, and a port up to 520.7 um from its chain end
(``scan_out[31]``).

2 Change
========

Inside the slice, ``scan_in[j]`` moves to the north edge over the middle of
column 2j, three M5 tracks or more from every ``lr_in`` pin. Core chain j
starts at the flop nearest that pin, runs down its band in a serpentine of
four-row strips and ends at the flop nearest ``scan_out[j]``, which stays
at the band's south-east corner. The ring-scan pair moves to the south end
of the west and east edges.

At the top, ``scan_in[k]`` (k < 32) stands on the north edge on the track
of its slice pin, with its port buffer in the north strip. ``scan_out[k]``
stands on the south edge under the middle of the strip of chain k.
``scan_in[32]`` takes the top row of the spine below slice 0's
``scan_in[4]``, and ``scan_out[32]`` stands on the west edge between
``core_rst_n`` and ``core_clk``. Each top segment starts at the flop
nearest its slice's ``scan_out[j]`` pin, runs down its strip and ends at
the flop nearest its port. Chain 32 is stitched in the RTL's order at
placement: slices 0 to 7, the top's 130 ring-clock flops, the lockup latch
beside the last of them, then the top core flops. The ECO stage only checks
that order and no longer moves the chain. Built at commit 691f0a8, its old
mend stopped with ``ODB-0370`` on a dont-touch repeater behind the latch.

3 Deviations from the plan
==========================

The west logic holds 102 core flops, while chain 32 needs 379 (stitch log
of this run). Each lane group holds about 321 top flops against the 285 or
289 of its four segments, where the plan counted about 290. Dealt out by x
as before, with chain 32 taking the 379 westmost, the segments of slice i
would start about 277 - 35i flops east of their band, three and a half
bands for slice 0 and half a band for slice 7, away from both their slice
pin and their port. Each strip therefore gives its surplus, the flops nearest
the middle of the spine, to chain 32 (277 in all). Chain 32 runs from the
latch east through them and back along the spine to the west logic. Both
crossings are flop-to-flop paths that only shift uses, and neither touches
a port.

The strips are the quarters by count of each lane group east of the west
logic, not the slice's bands. Band 0 of slice 0 lies over the west logic,
which holds no lane flop. With ``scan_out[0]`` under band 0, a trial
placement left it 11.2 um from its nearest flop. It now stands at x =
26.028 um.

The flops of the west logic lie about 10 um or more in from the west edge.
In a trial placement the core flop of chain 32 nearest ``scan_out[32]`` lay
12.1 um from it. The last flop of a chain that placement leaves
more than 5 um from its port (``scan_port_reach``) therefore moves up to
the port. In this run that was ``u_reset_control.core_rst_q1`` alone, from
about 15 um to 2.2 um.

In a trial placement ``scan_out[2]`` ended on a table register, and the
setup repair put a buffer between the register and the port buffer to
shield the trunk. No table register ends a segment now.

4 Scan ports
============

``make scan-port-report`` was run on the release 1.3 top (``build/top/final.def``
of run release-1.3, with its slice LEF) and on the routed top of this run.
The first fails with 124 faults and the second passes, 7.612 um at most
(``scan_in[32]``), with no repeater. Five ``scan_in`` paths carry one hold
cell each, and hold repair turned three port buffers into delay cells,
which count as the port's buffer. The report counts the port buffer on its
own, so ``scan_in[24]`` of release 1.3 shows six repeaters. The table was
written by ``make scan-port-table`` from the two reports.

================  =======  ============  ==========  =======  =======  ============  ==========  =======
port                       release 1.3                                 release 2.0
                  edge     distance um   repeaters   holds    edge     distance um   repeaters   holds
================  =======  ============  ==========  =======  =======  ============  ==========  =======
``scan_in[0]``    west     34.837        0           0        north    4.582         0           0
``scan_out[0]``   west     76.349        0           0        south    1.430         0           0
``scan_in[1]``    west     46.945        0           0        north    4.582         0           0
``scan_out[1]``   west     86.087        1           0        south    1.540         0           0
``scan_in[2]``    west     60.169        0           0        north    4.582         0           0
``scan_out[2]``   west     104.411       2           0        south    2.254         0           0
``scan_in[3]``    west     73.393        0           0        north    4.582         0           0
``scan_out[3]``   west     109.649       3           0        south    1.226         0           0
``scan_in[4]``    west     93.781        0           0        north    4.582         0           0
``scan_out[4]``   west     143.171       3           0        south    1.043         0           0
``scan_in[5]``    west     105.889       1           0        north    4.582         0           0
``scan_out[5]``   west     144.245       4           0        south    1.820         0           0
``scan_in[6]``    west     119.161       2           0        north    4.582         0           0
``scan_out[6]``   west     143.483       4           0        south    2.324         0           0
``scan_in[7]``    west     132.385       1           0        north    4.582         0           0
``scan_out[7]``   west     157.085       4           0        south    1.886         0           0
``scan_in[8]``    west     152.773       2           0        north    4.582         0           0
``scan_out[8]``   west     184.253       3           0        south    1.415         0           0
``scan_in[9]``    west     164.881       3           0        north    4.582         0           0
``scan_out[9]``   west     216.683       4           0        south    2.000         0           0
``scan_in[10]``   west     178.105       3           0        north    4.582         0           0
``scan_out[10]``  west     208.901       4           0        south    1.370         0           0
``scan_in[11]``   west     191.329       2           0        north    4.582         0           0
``scan_out[11]``  west     228.913       4           0        south    1.559         0           0
``scan_in[12]``   west     211.717       3           0        north    4.582         0           0
``scan_out[12]``  west     243.665       5           0        south    2.189         0           0
``scan_in[13]``   west     223.825       4           0        north    4.582         0           0
``scan_out[13]``  west     260.618       7           0        south    1.982         0           0
``scan_in[14]``   west     237.097       3           0        north    4.582         0           0
``scan_out[14]``  west     273.515       5           0        south    2.180         0           0
``scan_in[15]``   west     250.321       4           0        north    4.582         0           0
``scan_out[15]``  west     290.087       6           1        south    1.430         0           0
``scan_in[16]``   west     270.709       4           0        north    4.582         0           1
``scan_out[16]``  west     302.231       6           0        south    1.937         0           0
``scan_in[17]``   west     282.817       4           0        north    4.582         0           0
``scan_out[17]``  west     308.186       7           0        south    1.460         0           0
``scan_in[18]``   west     296.041       4           0        north    4.582         0           1
``scan_out[18]``  west     322.895       7           0        south    2.234         0           0
``scan_in[19]``   west     309.265       5           0        north    4.582         0           1
``scan_out[19]``  west     327.749       7           0        south    1.442         0           0
``scan_in[20]``   west     329.653       5           0        north    4.582         0           0
``scan_out[20]``  west     349.559       6           0        south    1.793         0           0
``scan_in[21]``   west     341.809       6           0        north    4.582         0           0
``scan_out[21]``  west     384.823       7           0        south    1.496         0           0
``scan_in[22]``   west     355.033       6           0        north    4.582         0           1
``scan_out[22]``  west     388.643       7           0        south    0.890         0           0
``scan_in[23]``   west     368.257       6           0        north    4.582         0           1
``scan_out[23]``  west     387.854       8           0        south    1.108         0           0
``scan_in[24]``   west     388.645       6           0        north    4.582         0           0
``scan_out[24]``  west     400.943       7           0        south    1.487         0           0
``scan_in[25]``   west     400.753       6           0        north    4.582         0           0
``scan_out[25]``  west     430.613       9           0        south    1.790         0           0
``scan_in[26]``   west     413.977       10          0        north    4.582         0           0
``scan_out[26]``  west     421.391       8           0        south    1.394         0           0
``scan_in[27]``   west     427.201       6           0        north    4.582         0           0
``scan_out[27]``  west     451.463       9           0        south    2.270         0           0
``scan_in[28]``   west     447.589       8           0        north    4.582         0           0
``scan_out[28]``  west     481.607       10          0        south    1.943         0           0
``scan_in[29]``   west     459.745       7           0        north    4.582         0           0
``scan_out[29]``  west     476.777       9           0        south    2.018         0           0
``scan_in[30]``   west     472.969       9           0        north    4.582         0           0
``scan_out[30]``  west     512.858       10          0        south    2.126         0           0
``scan_in[31]``   west     486.193       8           0        north    4.582         0           0
``scan_out[31]``  west     520.694       11          0        south    1.712         0           0
``scan_in[32]``   west     10.636        0           1        west     7.612         0           0
``scan_out[32]``  west     7.871         14          0        west     2.183         0           0
================  =======  ============  ==========  =======  =======  ============  ==========  =======

5 Timing
========

The figures of release 1.3 come from run release-1.3: the routed timing
of its rebuilt base layout, and the flat and hand-off checks of the layout
after the ring ECO. Those of release 2.0 come from this run. The
flat check of this run read the routed netlists with the flow's own
extraction (``FLAT_TOP_SPEF=build/top/final_MODE_CORNER.spef`` and the
slice's), since no sign-off run was made. The hand-off check is ``make
check-handoff-sdc`` on the routed top alone.

=======================================  ======================================  ===============================================
figure                                   release 1.3                             release 2.0
=======================================  ======================================  ===============================================
top setup, ``func`` SS                   +29.2, ``scan_in[24]``                  +30.3, ``iss_opcode`` to group 0 ``old_p0[0]``
top hold, ``func`` FF                    +10.8                                   +10.2, ``scan_in[20]`` to slice 5
top setup, ``shift`` SS                  +120.0                                  +128.5 (override to slice 7, max delay)
slice setup and hold, ``func``           +41.8 (SS), +5.2 (FF)                   +37.1 (SS, ``rc_data[45]``), +8.0 (FF)
flat setup, ``func`` SS                  +16.6, ``scan_out[25]``                 +24.8, ``iss_opcode`` to group 0 ``old_p0[0]``
flat hold, FF                            +7.1, ``iss_table_b[343]``              +8.0, slice 7 ``lr_out[71]`` to an SI pin
worst port setup, hand-off SDC, SS       -12.0, ``scan_out[23]``                 +30.4, ``iss_opcode``
worst port hold, hand-off SDC, FF        +0.1, ``res_data[234]``                 +5.2, ``res_data[43]``
worst scan port setup, hand-off SDC      -12.0 (``func`` SS)                     +312.1 (``func`` SS, ``scan_in[22]``)
worst scan port hold, hand-off SDC       +11.2 (FF, ``scan_out[0]``)             +7.7 (FF, ``scan_out[10]``)
=======================================  ======================================  ===============================================

Every port meets setup and hold with each stand-alone hand-off SDC, both
modes at SS, TT and FF, and the check passed all six pairs. The worst
setup paths of the top and of the flat check are functional. The worst
hold paths are not: the top's is the ``scan_in[20]`` port path at the
hold repair's 10 ps margin, and the flat one a shift path inside slice 7.
The short scan paths leave less hold margin than before, so the worst
scan port hold with the hand-off SDC of FF fell from +11.2 to +7.7.

6 Other checks
==============

The checks below were run on the same layouts.

==================================================  ======================================================
check                                               result
==================================================  ======================================================
``make ci-slice-floorplan``, ``ci-top-floorplan``   pass; chains of 677 and 678 flops, in the plan's order
``make check-scan-shift``                           33 chains of 677 to 678 flops flushed, SCAN PASS
``signoff run`` ``--only equiv``, both levels       PASS (``build/so-equiv-slice``, ``build/so-equiv``)
``make scan-bad-inputs``                            7 of 7 faulty layouts failed their check
``make ci``                                         8 passed, 1 failed (``ci-ring-function``, see below)
==================================================  ======================================================

``ci-ring-function`` fails because the ring byte patch of release 1.3 no
longer applies to the RTL, which holds that change since commit e946cd5.
It fails the same way at commit 691f0a8, before this change.

7 Not run
=========

No whole sign-off was run at either level, so DRC, LVS, IR drop, the
electrical checks and the spare reach of the new layouts are unchecked.
The flat check did not read sign-off's parasitics. The slice hold budgets
were not derived again (Kafue-PERM specification, section 18.2), and the
hand-off views were not written.

7 Release 2.0 layouts
=====================

After this run the top's hold repair was given the hand-off SDC's
reconvergence credit on every port path but the issue ports (Kafue-PERM
specification, section 18.1), and the spares and the budgets of release
2.0 came in. On the layouts of commit 7a4ac49, which the release run
builds again, ``make scan-port-report`` passes with the same distances,
7.612 um at most (``scan_in[32]``) and 2.402 um at most for a
``scan_out``, and no repeater. The port paths now carry 113 hold cells,
34 on the ``scan_in`` paths and 79 on the ``scan_out`` paths, one to four
a port, which the credit asks for. The table of every port, before and
after, is the generated scan port table of release 2.0.
