======================================================================
Top placement
======================================================================

Run ``top-place`` placed the top on the placed slice's abstract (R = 8,
56.16 um square) at commit 71e70af, with ``make top-place top-timing
top-groute`` from a clean checkout. Timing is at SS with 5% derates, the
uncertainty and ideal clocks, against the slice's SS view.

The outline is 501.984 by 100.170 um (5.0 to 1), with a spine of 140
rows (37.8 um), 6.048 um channels and a north strip of 13 rows. It is
5.0 rather than about 6 to 1 because the slice came out at 56 um instead
of the planned 64, and the spine height does not depend on the slice.

The table below gives the main figures of the run.

============================== ============================================
figure                         result
============================== ============================================
standard cells, no taps        16,881 (7,168 broadcast repeaters, 1,228 port buffers, 2,805 scan flops)
taps                           1,876
SLVT share                     16.1%
setup WNS, placed              +114.8 ps, TNS 0
hold WNS, ideal clocks         -10.3 ps
P0 to P1, top share            593.5 ps of 750 ps (+126.5 ps)
P0 to P1 against slice view    +316.0 ps
``bc_valid``, top share        123.0 ps of 250 ps (+97.0 ps)
P3 to P4                       +721.1 ps
``iss_opcode`` fan-out (R15)   +114.8 ps
setup WNS at global route      +69.9 ps
global-route overflow          2,540 tracks on 2,507 gcell edges at 65% of each layer, none at full capacity
shift mode setup WNS           +166.9 ps
chains                         33 of 677 to 678 flops, one lockup latch
============================== ============================================

The way there took five trial runs of scripts that were changed before
they were committed, the first four on an abstract of the earlier 52.4 um
slice. They are listed because they decided the spine and the broadcast.

===== =============================================== ========== =========== ========== ==============
trial change                                          placed WNS P0 to P1     route WNS  overflow
===== =============================================== ========== =========== ========== ==============
A     126 rows, placer's repeaters, group fences      +55 ps     -115 ps     -504 ps    194,947
B     each trunk in a spine row of its own            +77 ps     n/a         -49 ps     20,722
C     own repeater chain per trunk                    +78 ps     +25 ps      +1 ps      26,722
D     140 rows, M4/M5 wire estimate, trunks held      +92 ps     +144 ps     +30 ps     4,973
E     west region for ring node, counter and resets   +68 ps     +135 ps     +29 ps     1,292
===== =============================================== ========== =========== ========== ==============

Left alone, the placer lined all 1,024 trunks up along the slice pins at
the top of the spine, and global route overflowed by 194,947 tracks. The
spine was first derived at 126 rows from 1,174 nets a cut at 65% of the
M2, M4 and M6 tracks, but at 126 rows the router still overflowed by
19,887 tracks, so the spine grew to 140 rows, the least that routed in
the trials.

A first clean build at commit 315f5dc gave a P0 to P1 top share of
785.8 ps against 750 ps. The repeaters' output nets had been renamed so
that no cell and net share a name, and the list of trunk nets held from
repair still had the old names, so repair rebuffered the trunks.
Commit 71e70af holds them by their new names.

Not run yet: the clock tree, detailed routing, hold repair and the drop
analysis of the top's grid.
