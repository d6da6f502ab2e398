======================================================================
Top routing and sign-off
======================================================================

Run ``top-signoff`` is the whole sign-off of ``kafue_perm`` on the
routed top, with ``signoff run signoff/kafue_perm.toml -j 8 --record`` at
commit 027b340, on the layout that ``make top-gds`` builds from a clean
checkout (commit 4971527 holds its scripts; the layout is the same bit
for bit from synthesis). The slice enters by its routed views and its
GDS, and its own whole run (``slice-signoff-2``) passed on the same GDS
and RTL, which the levels check confirmed.

Every check but one passed. The exceptions check failed on five
exceptions without a reason, at line numbers that belong to a copy of
the top's SDC that was being edited while the run read it (a hook for
the flat timing check, see Flat timing below). The committed SDC had
passed the same check in the early runs of CI. The run was therefore
repeated on the committed SDC at commit 1abad24 (run ``top-signoff-2``,
``signoff run signoff/kafue_perm.toml -j 8``), on the same layout, whose
DEF and GDS the flow rebuilt bit for bit after the SDC change. It ended
in SIGNOFF PASS with 30 checks passed, the record check among them, and 4
not applicable (frozen, antenna, rebuilt, faults). Its verdict lines are
in runs/excerpts/top_signoff_2.txt.

The main figures of the run are below.

============================== =========================================
figure                         result
============================== =========================================
outline                        501.984 x 100.170 um, 58.6% used with the slices
placed cells                   24,176 at the top (7,020 hold cells), 12,191 a slice
setup slack, worst corner      +19.8 ps (func, SS); shift +251.2 ps
hold slack, worst corner       +8.1 ps (func and shift, FF)
clock latency, skew, slew      430 ps at SS, 20.2 ps, 37.8 ps at TT (limit 60)
port skew                      6.4 ps
router violations              0
DRC markers                    0 judged, 158,042 in rules that stock blocks break
power, workload                99.1 mW (68.1 mW of it in the slices)
static drop                    0.85% (5.97 mV) against the top's 1.2%
============================== =========================================

The first whole run, before the ECO stage existed, failed rtl and equiv
on one slice input: the stitching had hung ``g_slice[0].u_slice``'s
ring-scan input on the last top ring-clock flop, where the RTL connects
``scan_in[32]``. The ECO stage (``flow/top/eco.tcl``) moves the top's
ring-clock segment behind slice 7, with the lockup latch beside its last
flop on the same ``ring_clk`` leaf, and reroutes the 24 nets it touches.
Its first version left the latch clock on the old leaf, which the
electrical check caught at 1.1 ns of slew.

The project's own checks on the same layout gave the results below.

=========================== ================================================
check                       result
=========================== ================================================
scan shift simulation       33 chains of 677 and 678 flops, as stitched
four-state reset            no unknown control output or register, P1 to P3 clocks stop two cycles after the last permute
SLVT share                  slice 0.8%, top 7.7% (limit 32%)
clock slew                  worst tree pin 100.8 ps at SS, worst register clock pin 53.7 ps (Liberty limit 320 ps)
summed drop, 1.25 x power   VDD 1.368% at a cell (limit 3%), 1.364% at a clock cell (limit 2%); VSS 1.314% and 1.299%
flat timing                 see Flat timing below
=========================== ================================================

The summed drop splits as 1.015% from the top and 0.352% from the slice
at the worst VDD cell. At the run's own power the top's share is 0.81%
(VDD) and 0.85% (VSS) against 1.2%, and the slice's 0.28% against 1.2%,
or 0.28% at its clock cells against 0.4%. The maps of both rails are in
doc/pictures.

Flat timing
===========

Run ``flat-timing`` is the project's flat check (``make
check-flat-timing``) at commit 1abad24, on the top's routed netlist with
every slice's routed netlist and parasitics in place, both modes, at SS
and FF. Its first version timed the top's ports from the mean clock
arrival over the registers of both levels, about 90 ps later than the
top's own port registers, so that ``core_rst_n`` recovery read -61.5 ps
and ``res_data`` hold -25.8 ps. The top's SDCs now take a reference pin
from the session where one is named, and the flat check names the top
register nearest the top's own mean (430.1 ps at SS, 293.2 ps at FF, the
same as the top's sign-off reference).

============ ======= ============================ ============================
mode         corner  setup WNS / TNS (ps)         hold WNS / TNS (ps)
============ ======= ============================ ============================
func         SS      -62.4 / -252.3               -43.6 / -17,102.0
func         FF      +171.7 / 0                   -26.0 / -11,027.4
shift        SS      +385.4 / 0                   -43.6 / -17,102.0
shift        FF      +661.4 / 0                   -26.0 / -11,027.4
============ ======= ============================ ============================

Every path across the boundary passes but the load-return bus: P0 to P1
has +186.7 ps of setup at SS and +15.5 ps of hold at FF, ``bc_valid`` to
the P1 clock gates +618.4 ps and +80.2 ps, P3 to P4 +508.0 ps and
+75.9 ps. The load-return paths fail: ``lr_out[16]`` setup by -62.4 ps at
SS, and ``lr_in`` hold by -43.6 ps at SS and -26.0 ps at FF.

The cause is the clock aim of the slices. Flat, the slices' registers
are clocked at a mean of 514.1 ps at SS and 326.6 ps at FF, 84 ps and
33 ps after the top's own registers. The top's tree aims each slice clock
pin early by the clock-tree path that the slice's SS view gives (169 to
226 ps over the clock slew), but in the slice's own routed timing the
clock reaches the ``lr_out`` flops 229 ps after the slice pin, and the
view's ``lr_out[16]`` arc (269 ps at the smallest slew and load) is the
flop's clock-to-output and output path alone, 269.1 ps in the slice's
own timing, whose whole path from the clock source is 514.9 ps. The
top's hold repair, timed on the views, therefore put about 185 ps of hold
cells on ``lr_out``, and its ``lr_in`` hold cells fall short. The
hierarchical runs of both levels cannot see this; the flat check is the
one that does.

The next attempt is to write the slice's views with a clock-tree path
that matches the slice's measured register arrival, or to aim the slice
pins by that arrival, and then to balance the P0 to P1 hold at FF
(+15.5 ps flat), which an earlier aim costs. It is listed in
signoff/pending as ``flat_timing``. Until then the top's timing views in
the hand-off carry the same error on the load-return ports.

Run top-signoff-3
=================

Run ``top-signoff-3`` is the whole sign-off of the top rebuilt from
synthesis on the moved slice views, with the reset bounds from the pin
and the hold repair after global route on the tree stage's estimate
(the record "Flat timing closure"), at commit 1f643f0 with ``--record``. The slice
entered by its moved views, and its own run slice-signoff-3 passed on the
same GDS and RTL. It ended in SIGNOFF PASS with 29 checks passed and 5
not applicable (runs/excerpts/top_signoff_3.txt).

============================== ==================== ====================
figure                         top-signoff-2        top-signoff-3
============================== ==================== ====================
placed cells                   24,176 (7,020 hold)  21,564 (4,517 hold)
setup slack, worst corner      +19.8 ps             +84.7 ps (func, SS)
hold slack, worst corner       +8.1 ps              +7.3 ps (func, FF)
clock latency at SS            430 ps               524 ps
clock skew, slew at TT         20.2 ps, 37.8 ps     18.6 ps, 42.4 ps
port skew                      6.4 ps               13.6 ps
SLVT share                     7.7%                 10.8%
DRC markers, judged            0                    0
power, workload                99.1 mW              91.0 mW (62.6 mW in
                                                    the slices)
static drop                    0.85%                0.76% (5.35 mV)
die area                       50,284 um2           50,284 um2, goal
                                                    50,500 um2
============================== ==================== ====================

The tree is 94 ps deeper at SS because the builder now hangs each slice
clock pin early by the slice's true insertion, 218 ps at the pin's slew,
and the farthest slices set how early that can be.

Flat timing, run flat-timing-2
==============================

Run ``flat-timing-2`` is ``make check-flat-timing`` on the layout files
of runs top-signoff-3 and slice-signoff-3, with every slice's routed
netlist and parasitics in place. It passed in both modes at both corners
(runs/excerpts/flat_timing_2.txt), and the ``flat_timing`` row was
removed from signoff/pending.

============ ======= ============================ ============================
mode         corner  setup WNS / TNS (ps)         hold WNS / TNS (ps)
============ ======= ============================ ============================
func         SS      +81.4 / 0                    +15.9 / 0
func         FF      +245.7 / 0                   +7.3 / 0
shift        SS      +455.2 / 0                   +15.9 / 0
shift        FF      +685.1 / 0                   +7.3 / 0
============ ======= ============================ ============================

The worst paths across the boundary are ``lr_out`` setup (+89.0 ps at
SS), ``lr_in`` hold (+15.9 ps at SS and +17.0 ps at FF), P3 to P4 hold
(+29.6 ps at FF) and P0 to P1 hold (+50.4 ps at FF). The slices'
registers are clocked 24 ps after the top's at SS and 12 ps before them
at FF. The project's other checks on the same layout passed: scan shift
through all 33 chains, the four-state reset run, the SLVT share (slice
0.8%, top 10.8%), the clock slew (worst tree pin 119.9 ps at SS, worst
register clock pin 62.2 ps, Liberty limit 320 ps), the summed drop
(the record "IR hot spots and bump array positions") and the slice views at the routed top's pins
(``make check-views``, worst gap 2.6 ps against 5 ps).
