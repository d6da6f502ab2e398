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

Run release-1.1
===============

Run ``release-1.1`` is ``make signoff`` in a fresh clone of the release
commit 7982127, with an empty build folder, followed by ``signoff run
--release`` of the slice and then of the top in the same clone, each with
its own output folder, and ``make handoff``. The make took 33 minutes and
ended in ``signoff: 10 passed, 0 failed``, the two release runs took 9
and 14 minutes, and the hand-off 3 minutes (runs/excerpts/release_1.1.txt).

=========================== =========================================================
step                        result
=========================== =========================================================
slice sign-off              SIGNOFF PASS, 28 checks passed
top sign-off                SIGNOFF PASS, 30 checks passed, record within 2%
layout timing               pass, both levels, every mode and corner
own checks                  scan shift, four-state reset, SLVT share and clock slew pass
flat timing                 pass: setup +95.8 ps at SS, hold +8.7 ps at FF, both modes
partition budgets           pass, every class at SS and FF, +2.9 ps at least (rc_data at FF)
clock tracking              pass: core_clk +6.2, +0.7 and -2.8 ps at SS, TT and FF
summed drop                 pass: VDD 1.202% at a cell and 1.186% at a clock cell, VSS 1.145% and 1.129%
slice views                 pass, within 2.0 ps of the slice's routed timing
``--release``, slice        SIGNOFF PASS, 28 checks passed
``--release``, top          SIGNOFF PASS, 30 checks passed
``make handoff``            34 files, the same as those of run handoff-3 but the commit line
=========================== =========================================================

Both layouts came out the same as in runs slice-signoff-4 and
top-signoff-4 (DEF MD5 42aa70ee7c99 for the slice and 2f28413963ee for
the top in both builds), and so did every figure of the release table
(the generated release table of release 1.1), so the sign-off repeats exactly from the
sources. The pending row ``hold_budgets`` is the project's own and no
check of the sign-off command judges it.

Run release-1.2
===============

Run ``release-1.2`` is ``make signoff`` in a fresh clone of the release
commit 3821528, with an empty build folder, followed by ``signoff run
--release`` of the slice and then of the top in the same clone, each with
its own output folder, and ``make handoff``. The make took 32 minutes and
ended in ``signoff: 11 passed, 0 failed``, the two release runs took 8
and 15 minutes, and the hand-off 3 minutes
(runs/excerpts/release_1.2.txt).

=========================== =========================================================
step                        result
=========================== =========================================================
slice sign-off              SIGNOFF PASS, 28 checks passed, record within 2%
top sign-off                SIGNOFF PASS, 30 checks passed, record within 2%
layout timing               pass, both levels, every mode and corner
own checks                  scan shift, four-state reset, SLVT share and clock slew pass
flat timing                 pass: setup +16.6 ps at SS, hold +7.1 ps at FF, both modes
partition budgets           pass, every class at SS and FF, +1.9 ps at least (lr_in at SS)
clock tracking              pass: core_clk +4.6, -0.4 and -3.9 ps at SS, TT and FF
summed drop                 pass: VDD 1.144% at a cell and 1.126% at a clock cell, VSS 1.111% and 1.058%
slice views                 pass, within 0.9 ps of the slice's routed timing
spare reach                 pass: slice 13.6 um, top 30.8 um, ring nodes 3.3 and 8.2 um
``--release``, slice        SIGNOFF PASS, 28 checks passed
``--release``, top          SIGNOFF PASS, 30 checks passed
``make handoff``            36 files, the spare lists of both levels among them
=========================== =========================================================

Both layouts came out the same as in runs slice-signoff-5 and
top-signoff-5 (DEF MD5 42f7e151d740 for the slice and 10937c7dcc49 for
the top in both builds), and so did every figure of the release table
(the generated release table of release 1.2). A first release run on commit 4364ac5, from
which the release commit differs only in two CI checks and the ECO
stage's GDS rule, gave the same layouts and the same make result (11
passed, 0 failed, 35 minutes) and was stopped during its top's
``--release`` run when the CI fault was found. Nothing is listed in
signoff/pending.

Run release-1.3
===============

Run ``release-1.3`` is ``make signoff`` in a fresh clone of the release
commit 6946b72, with an empty build folder, followed by ``signoff run
--release`` of the changed slice and then of the changed top in the same
clone, each with its own output folder, and ``make handoff``. The make
took 34 minutes and ended in ``signoff: 15 passed, 1 failed``, the failed
step being the spare reach, which is open in signoff/pending
The two release runs took 7 and 14 minutes and the hand-off 3 minutes
(runs/excerpts/release_1.3.txt).

=========================== =========================================================
step                        result
=========================== =========================================================
release layouts             equal to release 1.2's: four sha256 sums (slice and top
                            DEF and GDS) checked
ring-byte ECO               slice then top, 0 cells added, removed, resized or moved;
                            22 and 24 nets rerouted, 2 untouched nets rewired at the top
layout timing               pass, both changed levels, every mode and corner
slice sign-off              SIGNOFF PASS, 29 checks passed, record within 2%
top sign-off                SIGNOFF PASS, 31 checks passed, record within 2%
own checks                  scan shift, four-state reset, SLVT share and clock slew pass
flat timing                 pass: setup +16.6 ps at SS, hold +7.1 ps at FF, both modes
partition budgets           pass, every class at SS and FF in both modes
clock tracking              pass: core_clk +4.6, -0.4 and -3.9 ps at SS, TT and FF
summed drop                 pass: VDD 1.144% at a cell and 1.126% at a clock cell, VSS 1.111% and 1.058%
slice views                 pass, within 0.9 ps of the changed slice's routed timing
spare reach                 FAIL, by plan: AND2 and NAND2 reach 23.7 and 24.0 um in the slice,
                            43.3 and 43.0 um at the top, after the ECO (signoff/pending)
``--release``, slice        SIGNOFF PASS, 29 checks passed
``--release``, top          SIGNOFF PASS, 31 checks passed
``make handoff``            36 files from the changed levels, 11 spares a level marked ``ring_byte``;
                            every hand-off SDC checked at its corner
=========================== =========================================================

The rebuilt release layouts have the sha256 sums of eco/release_1.2.sha256,
which begin 7f09777110c50311 (slice DEF), a07064f4b93ef231 (slice GDS),
6cf4b2745504e409 (top DEF) and 2c236ed921ad5d36 (top GDS), the sums of
run release-1.2. The changed layouts (DEF sha256
f054c78e72184f3f for the slice and cc90425b589bbcfb for the top, GDS
b78f0401eca41191 and 85ebe2dcebc73437) and every figure of the release
table (the generated release table of release 1.3) are those of the working runs
ring-eco-2, slice-ring-signoff-1 and top-ring-signoff-1. The file
``build/signoff/release-layouts.log`` holds the check, whose four lines
are in the excerpt.

After the release run, ``make signoff-1.2`` ran in the same clone (run
release-1.2-at-1.3): the sign-off of release 1.2's own levels with
``signoff/perm_slice.toml`` and ``signoff/kafue_perm.toml`` and the
project's own checks on them, as in run release-1.2. It took 27 minutes
and ended in ``signoff: 11 passed, 0 failed``, with SIGNOFF PASS at both
levels (28 and 30 checks, record within 2%), so release 1.2 stays
buildable and signable from its own configurations at the release 1.3
commit.

Run release-2.0
===============

Run ``release-2.0`` is ``make signoff`` in a fresh clone of the release
commit 8baec35, with an empty build folder, followed by ``signoff run
--release`` of the slice and then of the top in the same clone, each with
its own output folder, and ``make handoff``. The make took 26 minutes and
ended in ``signoff: 14 passed, 0 failed``. The two release runs took 7
and 13 minutes and the hand-off 3 minutes (runs/excerpts/release_2.0.txt).

=========================== =========================================================
step                        result
=========================== =========================================================
slice sign-off              SIGNOFF PASS, 28 checks passed, record 18 of 18
top sign-off                SIGNOFF PASS, 30 checks passed, record 18 of 18
layout timing               pass, both levels, every mode and corner
own checks                  scan shift, four-state reset, SLVT share and clock slew pass
flat timing                 pass: setup +40.6 ps at SS, hold +9.0 ps at FF, both modes
partition budgets           pass, every class 10 ps over its budget, +15.2 ps at least
clock tracking              pass: core_clk -1.4, -3.9 and -5.8 ps at SS, TT and FF
whole-block drop            pass: VDD 0.949% at a cell and 0.944% at a clock cell,
                            VSS 1.093% at both
summed drop                 pass: VDD 1.229%, VSS 1.167% at a cell
slice views                 pass
spare reach                 pass at both levels, after the ring change and the worst
                            port byte change as well
scan port report            pass: 66 ports, 7.612 um at most, no repeater
hand-off SDCs               pass: every port meets setup and hold in both modes at SS,
                            TT and FF on the routed top alone
``--release``, slice        SIGNOFF PASS, 28 checks passed
``--release``, top          SIGNOFF PASS, 30 checks passed
``make handoff``            34 files, the whole block's IR maps among them
=========================== =========================================================

The layouts are those of the working runs of commit 7a4ac49 and of the
first release run, bit for bit (DEF sha256 5a77daece0b30c0b for the slice
and f58b4a1e986edde2 for the top, GDS 7f4e5454668e4669 and
f98069b911012535). Two release runs came before this one. Run
release-2.0a, on a49e07a, passed ``make signoff`` with 14 steps and was
stopped in its ``--release`` runs when its hand-off SDCs were found to
carry the top's port hold credit. Run release-2.0b, on 325fa64, where the
credit reached the repair sessions alone, placed the top differently, and
its top sign-off failed the record check (setup +74.0 ps against
+40.7 ps recorded) and the budget check failed ``core_rst_n`` at 6.8 ps.
The record "New base layers of release 2.0", section 5, gives the cause.

Run rc-3.0-1
============

Run ``rc-3.0-1`` is the same sequence on the candidate of the 1.2 GHz
grade, commit 3ce8ea6, in a fresh clone with an empty build folder. The
candidate is not a release: the leakage goal and the 15 ps setup margin
of the grade are open (the record "Timing closure of the 1.2 GHz grade",
section 9). The make took 32 minutes and ended in ``signoff: 14 passed,
0 failed``. The two release runs took 7 and 13 minutes and the hand-off
3 minutes (runs/excerpts/rc_3.0_1.txt).

=========================== =========================================================
step                        result
=========================== =========================================================
slice sign-off              SIGNOFF PASS, 28 checks passed, record 18 of 18
top sign-off                SIGNOFF PASS, 30 checks passed, record 18 of 18
flat timing                 pass: setup +9.2 ps at SS, hold +7.9 ps at FF, func mode;
                            shift +370.8 ps at SS
partition budgets           pass, every class 10 ps over its budget
clock tracking              pass: core_clk +6.0, +2.7 and +0.6 ps at SS, TT and FF;
                            ring_clk -10.0, -4.5 and -1.4 ps
summed drop                 pass: VDD 1.257%, VSS 1.206% at a cell
slice views                 pass
spare reach                 pass at both levels (13.6 um and 30.05 um at most)
scan port report            pass
hand-off SDCs               pass: every port meets setup and hold in both modes at SS,
                            TT and FF on the routed top alone (port hold 9.3 ps at
                            least, at FF)
``--release``, slice        SIGNOFF PASS, 28 checks passed
``--release``, top          SIGNOFF PASS, 30 checks passed
``make handoff``            34 files, the whole block's IR maps among them
=========================== =========================================================

The four layouts equal those of run signoff-3.0-8 bit for bit (DEF sha256
1e79a794702525d1 for the slice and 38542a7685a27ec1 for the top, GDS
945a0399a0f2f6c5 and 32c27a2825e4dce4).

Run release-3.0
===============

Run ``release-3.0`` is the same sequence on release 3.0, commit 61ce93a,
in a fresh clone with an empty build folder and a copy of the lock beside
it. The make took 27 minutes and ended in ``signoff: 14 passed, 0
failed``. The two release runs took 6 and 11 minutes and the hand-off
2 minutes (runs/excerpts/release_3.0.txt).

=========================== =========================================================
step                        result
=========================== =========================================================
slice sign-off              SIGNOFF PASS, 28 checks passed, record 18 of 18
top sign-off                SIGNOFF PASS, 30 checks passed, record 18 of 18
flat timing                 pass: setup +26.4 ps at SS, hold +7.8 ps at FF, func mode;
                            shift +354.1 ps at SS
partition budgets           pass, every class at least 14.6 ps over its budget
clock tracking              pass: core_clk -3.8, -4.7 and -5.4 ps at SS, TT and FF;
                            ring_clk -7.0, -4.0 and -2.7 ps
whole-block drop            pass: VDD 1.027%, VSS 0.982% at a cell and at a clock cell
summed drop                 pass: VDD 1.362%, VSS 1.211% at a cell
slice views                 pass
spare reach                 pass at both levels (13.6 um and 30.3 um at most)
scan port report            pass
hand-off SDCs               pass: every port meets setup and hold in both modes at SS,
                            TT and FF on the routed top alone (port hold 10.3 ps at
                            least, at FF; port setup 15.7 ps at least, at SS)
``--release``, slice        SIGNOFF PASS, 28 checks passed
``--release``, top          SIGNOFF PASS, 30 checks passed
``make handoff``            34 files, the whole block's IR maps among them
=========================== =========================================================

The four layouts equal those of run signoff-3.0-14 bit for bit (DEF sha256
5117ebec26760ea5 for the slice and a16b7ccd5fe77ba0 for the top, GDS
fe87a9d62b336512 and 604f945b3881e80e). ``make leakage`` on the same build
gave 0.979% of the workload power at SS.

Run release-3.1
===============

Run ``release-3.1`` is the same sequence on release 3.1, commit 051f4cf,
in a fresh clone with an empty build folder and a copy of the lock beside
it, with ``IR_RUN`` and ``VIRUS_RUN`` set to the run's name for the
labels of the drop reports and maps. A first clone of commit 8541e2d
(run release-3.1a) stopped its make at the clock slew check, which read
per-corner parasitics of the top that the routed timing no longer writes
once the top takes the sign-off's extraction; the working build had read
stale files of an earlier layout there. Commit 051f4cf points the check
at the top's one extraction, and the release run was made again from it.
The make took 50 minutes and ended in ``signoff: 18 passed, 0 failed``.
The two release runs and the hand-off times are in the excerpt
(runs/excerpts/release_3.1.txt).

=========================== =========================================================
step                        result
=========================== =========================================================
slice sign-off              SIGNOFF PASS, 28 checks passed, record 18 of 18
top sign-off                SIGNOFF PASS, 30 checks passed, record 18 of 18
clock slew                  pass at both levels, every mode and corner
flat timing                 pass: setup +22.7 ps at SS, hold +9.8 ps at FF, func mode
partition budgets           pass, every class at least 10.2 ps over its budget
                            (``core_rst_n``, FF)
clock tracking              pass: core_clk +0.3, +1.0 and +1.3 ps at SS, TT and FF;
                            ring_clk +4.4, +0.6 and -2.0 ps
power of the window         pass: block 140.430 mW in the window, 86.998 mW over the
                            run, 1.29% over the sign-off's 85.89 mW
whole-block drop            pass: VDD 1.141%, VSS 0.999% at a clock cell, at 1.25 times
                            the window's power
summed drop                 pass: VDD 1.266%, VSS 1.166%, every level within its share
bump positions              pass: 24 positions, worst 1.614% on VDD and 1.582% on VSS
slice views                 pass
spare reach                 pass at both levels (13.6 um and 30.05 um at most)
scan port report            pass
hand-off SDCs               pass: every port meets setup and hold in both modes at SS,
                            TT and FF on the routed top alone (port hold 10.2 ps at
                            least, at FF; port setup 25.0 ps at least, at SS)
``--release``, slice        SIGNOFF PASS, 28 checks passed, in 6 minutes
``--release``, top          SIGNOFF PASS, 30 checks passed, in 12 minutes
``make handoff``            34 files, 453 MB, the whole block's IR maps at 1.25 times
                            the window's power among them, in 2 minutes
=========================== =========================================================

The four layouts equal those of run signoff-3.1-2 bit for bit (DEF sha256
9eb4ec41c1625418 for the slice and 57c2e965caabe0db for the top, GDS
be5cf4728ac43f3a and c50bae1e83c9d609). ``make leakage`` on the same build
gave 0.721% of the workload power at SS and 0.441% of the window's power.

Run release-3.2
===============

Run ``release-3.2`` is the same sequence on release 3.2, commit ae9781a,
in a fresh clone with an empty build folder and a copy of the lock beside
it, on a machine that had not built the design before, with ``IR_RUN`` and
``VIRUS_RUN`` set to the run's name. The make took 59 minutes and ended in
``signoff: 18 passed, 0 failed``. The run's script called ``make
leakage`` without the label that the target asks for, so that step failed
at once with its message, and it was run again by hand in the same clone
with ``LEAKAGE_LABEL`` set. The times are in the release's excerpt
(runs/excerpts/release_3.2.txt).

=========================== =========================================================
step                        result
=========================== =========================================================
slice sign-off              SIGNOFF PASS, 28 checks passed, record 18 of 18
top sign-off                SIGNOFF PASS, 30 checks passed, record 18 of 18
flat timing                 pass: setup +22.7 ps at SS, hold +9.8 ps at FF, func mode
partition budgets           pass, every class at least 10.2 ps over its budget
                            (``core_rst_n``, FF)
clock tracking              pass: core_clk +0.3, +1.0 and +1.3 ps at SS, TT and FF;
                            ring_clk +4.4, +0.6 and -2.0 ps
power of the window         pass: every ``lr_in`` bit changes at every edge of the
                            window; block 144.406 mW in the window, 90.565 mW over
                            the run, 1.17% over the sign-off's 89.518 mW
whole-block drop            pass: VDD 1.148%, VSS 1.017% at a top clock cell, at 1.25
                            times the window's power
summed drop                 pass: VDD 1.297%, VSS 1.191%, every level within its share
bump positions              pass: 24 positions, worst 1.656% on VDD and 1.621% on VSS
slice views                 pass
spare reach                 pass at both levels (13.6 um and 30.05 um at most)
scan port report            pass
hand-off SDCs               pass: every port meets setup and hold in both modes at SS,
                            TT and FF on the routed top alone (port hold 10.2 ps at
                            least, at FF; port setup 25.0 ps at least, at SS)
``--release``, slice        SIGNOFF PASS, 28 checks passed, in 8 minutes
``--release``, top          SIGNOFF PASS, 30 checks passed, in 16 minutes
``make handoff``            34 files, 453 MB, the whole block's IR maps at 1.25 times
                            the window's power among them, in 3 minutes
=========================== =========================================================

The four layouts equal those of release 3.1 bit for bit (DEF sha256
9eb4ec41c1625418 for the slice and 57c2e965caabe0db for the top, GDS
be5cf4728ac43f3a and c50bae1e83c9d609). ``make leakage`` on the same build
gave 0.692% of the workload power at SS and 0.429% of the window's power.
