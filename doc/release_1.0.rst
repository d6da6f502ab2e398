=================================
Kafue-PERM release 1.0
=================================

1 Release
=========

Release 1.0 of Kafue-PERM is commit 51cb90f. It holds the RTL frozen at
commit 4f96e6d, the testbench, the constraints of both modes, the flow of
both levels from synthesis to GDS, the sign-off configurations and the
project's own checks. ``make signoff`` in a clean checkout of that commit
built both levels from the sources and ran the sign-off command on the
slice and then on the top, and the project's own checks after them (run
release-1.0). ``make handoff`` collects the hand-off views described in
the Kafue-PERM integration notes.

2 What was signed off
=====================

Each level's sign-off run in the release run ended in SIGNOFF PASS, and
``signoff run --release`` on the same checkout ended in SIGNOFF PASS at
both levels too. Every one of the project's own checks passed. The
verdicts are given below (runs/excerpts/release_1.0.txt).

==============================================  ==========================================
run                                             verdict
==============================================  ==========================================
sign-off of ``perm_slice``                      SIGNOFF PASS, 28 checks passed
sign-off of ``kafue_perm``                      SIGNOFF PASS, 30 checks passed
``signoff run --release``, ``perm_slice``       SIGNOFF PASS, 28 checks passed
``signoff run --release``, ``kafue_perm``       SIGNOFF PASS, 30 checks passed
scan shift through all 33 chains                pass
four-state reset simulation                     pass
SLVT share                                      pass, slice 0.8%, top 10.8%
clock slew                                      pass
flat timing across the levels                   pass, both modes, SS and FF
summed IR drop at 1.25 x power-virus power      pass
slice views against the slice's routed timing   pass, within 2.6 ps at every pin
==============================================  ==========================================

No item is open, and signoff/pending has no row. The summed drop was also
solved with the bump array shifted by a quarter and by half a pitch in x
and in y, where every position met both limits (the record "IR hot spots and bump array positions").

3 Figures of the release run
============================

The release run rebuilt both layouts bit for bit as in runs
slice-signoff-3 and top-signoff-3, and its figures are those below.

==============================================  ==================  ==================
figure                                          ``perm_slice``      ``kafue_perm``
==============================================  ==================  ==================
placed cells                                    12,191              21,564
setup slack, func at SS                         +18.3 ps            +84.7 ps
setup slack, shift at SS                        +197.5 ps           +155.7 ps
hold slack, worst corner (FF)                   +8.1 ps             +7.3 ps
flat setup at SS, both levels                   +81.4 ps            +81.4 ps
flat hold at FF, both levels                    +7.3 ps             +7.3 ps
throughput, latency, load return                n/a                 64 bytes, 5, 1
``core_clk`` latency at SS                      231 ps              524 ps
power, workload run                             7.83 mW             91.0 mW
static drop at the run's power                  0.26%               0.76%
summed drop at 1.25 x power, VDD, cell, clock   1.256%, 1.252%      1.256%, 1.252%
summed drop at 1.25 x power, VSS, cell, clock   1.208%, 1.192%      1.208%, 1.192%
SLVT share                                      0.8%                10.8%
die area                                        3,153.9 um2         50,283.7 um2
DRC markers judged                              0                   0
==============================================  ==================  ==================

4 Known weaknesses of the testbench
===================================

The testbench has these known weaknesses. Each is recorded with its runs
in the record of the bench and mutant runs.

* The clock-gate probe binds only into the ICGx1 cells that the RTL
  names, so it checks the clock gates on the RTL and on the mutant
  netlists, not on the routed netlists, where the layout sized most gates
  up. It runs as an extra bench of the sign-off, which a release run does
  not count.
* In the RTL every either-outcome window of the Kafue-PERM interface ends
  one way at each of its edges, at every ring clock phase, because a
  zero-delay synchronizer takes a change at the same edge whatever the
  phase. Only copies of the RTL with late synchronizers showed the other
  outcomes, and eight windows stayed one-sided even there.
* ``ring_out_data`` while ``ring_out_valid`` is 0 and ``scan_out`` in the
  functional mode are not checked.
* Three mutants survive the design's own bench: top 11 and slice 103,
  which the clock-gate probe catches, and slice 107, the ring reset of a
  slice's frame position, which no test at the ports can show.
