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
passed the same check in the early runs of CI. The run is therefore
repeated on the committed SDC (run ``top-signoff-2``).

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
