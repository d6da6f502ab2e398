======================================================================
Whole sign-off from a clean checkout
======================================================================

Run ``make-signoff`` is ``make signoff`` in a fresh clone of commit
cc6f06a, with an empty build folder. It built both levels from the RTL to
GDS, ran the sign-off command on the slice and then on the top, and ran
the project's own checks, in 24 minutes.

The table gives each step's result.

=========================== =========================================================
step                        result
=========================== =========================================================
slice sign-off              SIGNOFF PASS, the same layout and figures as slice-signoff-2
top sign-off                SIGNOFF PASS, 30 checks passed, record within 2%
scan shift simulation       pass, 33 chains of 677 and 678 flops
four-state reset            pass, no unknowns, gated clocks stop two cycles after the last permute
SLVT share                  pass, slice 0.8%, top 7.7%
clock slew                  failed: the step ran before the levels' own parasitics were extracted
flat timing                 failed: lr_out setup -62.4 ps at SS, lr_in hold -43.6 ps (SS) and -26.0 ps (FF)
summed drop                 pass, VDD 1.368% at a cell and 1.364% at a clock cell, VSS 1.314% and 1.299%
=========================== =========================================================

The clock slew step read ``build/slice/final_func_SS.spef``, which only
the routed-timing stages write, and ``make signoff`` did not run them.
The next commit adds a ``layout-timing`` step ahead of the checks; run
in the same clone, it wrote the parasitics of both levels, and the clock
slew check then passed at both levels (worst tree pin 100.8 ps at SS,
Liberty limit 320 ps).

The flat timing figures and the clock arrivals (top registers 430.1 ps
and slice registers 514.1 ps at SS) are the same as in run flat-timing,
so the miss repeats exactly from the sources. It is the open item of
signoff/pending.

Run release-1.0
===============

Run ``release-1.0`` is ``make signoff`` in a fresh clone of the release
commit 51cb90f, with an empty build folder, followed by ``signoff run
--release`` of the slice and then of the top in the same clone. The make
took 32 minutes and ended in ``signoff: 8 passed, 0 failed``
(runs/excerpts/release_1.0.txt).

=========================== =========================================================
step                        result
=========================== =========================================================
slice sign-off              SIGNOFF PASS, 28 checks passed, record within 2%
top sign-off                SIGNOFF PASS, 30 checks passed, record within 2%
layout timing               pass, both levels, every mode and corner
own checks                  scan shift, four-state reset, SLVT share and clock slew pass
flat timing                 pass: setup +81.4 ps at SS, hold +15.9 ps at SS and +7.3 ps at FF
summed drop                 pass: VDD 1.256% at a cell and 1.252% at a clock cell, VSS 1.208% and 1.192%
slice views                 pass, within 2.6 ps of the slice's routed timing
``--release``, slice        SIGNOFF PASS, 28 checks passed
``--release``, top          SIGNOFF PASS, 30 checks passed
=========================== =========================================================

Both layouts and every figure came out the same as in runs slice-signoff-3,
top-signoff-3 and flat-timing-2, so the sign-off repeats exactly from the
sources.
