=================================
Kafue-PERM release 3.0
=================================

1 Release
=========

Release 3.0 of Kafue-PERM is commit 61ce93a, the 1.2 GHz speed grade:
``core_clk`` has a period of 0.833 ns at both levels, with the same
function and the same cycles at every port as release 2.0, on the outline
frozen at the RTL freeze. Release 2.0 stays the 1.0 GHz grade. ``make
signoff`` in a clean checkout of the release commit, with a copy of the
lock beside it, rebuilt both levels from the sources, signed off the slice
and then the top, and ran every one of the project's own checks (run
release-3.0). ``signoff run --release`` was run on both levels in the same
checkout, and ``make handoff`` collected the hand-off there.

2 What changed
==============

The changes from release 2.0 are listed below. The plan of each is in the
Kafue-PERM specification, section 19, its review in the Kafue-PERM design
review, section 6, and the rounds that decided them in the record "Timing
closure of the 1.2 GHz grade".

* The locked limits give ``core_clk`` 0.833 ns at both levels, and both
  levels' constraints follow (crossing bounds, reset bound, scan ports at
  40% of the period).
* RTL: each lane group registers its own copy of the opcode and of bit 7
  of each index byte at P0, and the old destination is selected after P0
  on the way to the slice's ``bc_old`` pins (specification, section
  19.3). The slice's RTL is unchanged.
* The slice's port budgets are split again for the shorter cycle
  (specification, section 19.4): the top takes 650 ps of the table
  broadcast, 550 ps of the index, old destination and mask and 600 ps of
  the result, and the hold budgets were derived again on the routed
  layouts of this grade.
* The top's hold repair asks each port class for the reconvergence credit
  that the timer gives it, and the result ports for 48 ps of setup credit,
  in place of release 2.0's flat 35 ps of hold (section 19.6).
* Both levels recover leakage by threshold swaps on the routed database:
  the slice's SLVT data cells and the top's SLVT and LVT data cells go to
  slower classes wherever 25 ps stay at SS, and 35 ps on the top's paths
  to the slices' ``bc_table`` pins (section 19.5). Paths that stay under
  25 ps take the next faster twin of their cells.
* The top's repair asks 20 ps more hold at the slice clock pins and at
  the P4 registers, so that the boundary's hold delay goes on the top's
  short local paths.
* The slice's spare grid stands in the middle of each sixteenth of its
  core (section 19.7).
* ``make release-table`` gives the period, the energy of one permute,
  the hold cells' power and the threshold shares beside each other, and
  ``make top-hold-power`` and ``make port-credit`` give the top's hold
  cells by class and each port class's credit.

3 What was signed off
=====================

The verdicts of the release run are given below
(runs/excerpts/release_3.0.txt).

==============================================  ==========================================
run                                             verdict
==============================================  ==========================================
sign-off of ``perm_slice``                      SIGNOFF PASS, 28 checks passed
sign-off of ``kafue_perm``                      SIGNOFF PASS, 30 checks passed
``signoff run --release``, ``perm_slice``       SIGNOFF PASS, 28 checks passed
``signoff run --release``, ``kafue_perm``       SIGNOFF PASS, 30 checks passed
``make signoff``                                14 passed, 0 failed, in 27 minutes
``make handoff``                                34 files, every hand-off SDC checked
==============================================  ==========================================

4 Figures
=========

The main figures of release 3.0 are given below beside those of release
2.0 (runs release-2.0 and release-3.0). The whole table is the generated
release table of release 3.0 (runs/release_3_0_table.rst).

==============================================  ========================  ==========================
figure                                          release 2.0, 1.0 ns       release 3.0, 0.833 ns
==============================================  ========================  ==========================
setup at SS, slice / top / flat                 +29.3 / +40.7 / +40.6     +28.7 / +25.9 / +26.4
hold at FF, slice / top / flat                  +9.1 / +8.9 / +9.0        +4.8 / +7.8 / +7.8
least port setup, stand-alone SDCs              +37.6 (``iss_opcode``)    +15.7 (``lr_out[64]``, SS)
least port hold, stand-alone SDCs               +12.1 (``iss_table_b``)   +10.3 (``ring_in_data[1]``, FF)
least slice hold budget margin                  +15.2 (``scan_in[4]``)    +14.6 (``bc_valid``, FF)
clock tracking, ``core_clk`` SS / TT / FF       -1.4 / -3.9 / -5.8        -3.8 / -4.7 / -5.4
SLVT share, slice / top                         0.8% / 1.0%               1.1% / 2.3%
workload power at TT, block                     86.13 mW                  88.97 mW
energy of one permute                           86.13 pJ                  74.11 pJ
leakage at SS, share of workload power          0.64%                     0.979%
whole-block drop, VDD / VSS                     0.949% / 1.093%           1.027% / 0.982%
summed drop, VDD / VSS                          1.229% / 1.167%           1.362% / 1.211%
hold cells at the top and their power           4,983, 1.222 mW           4,999, 1.075 mW
==============================================  ========================  ==========================

Slack figures are in ps. The slice's worst setup path runs from
``bc_table[905]`` to its P1 register, the top's and the flat worst from
the load-return input ``lr_in[431]`` through slice 5's hold delay to its
load-return register, and the worst hold path at FF is the scan path from
``u_result_stage.g_group[2].result_p4[42]`` to
``u_operand_stage.g_group[2].table_b_p0[50]`` at the top (+7.8 ps, flat
alike).

5 Open items
============

signoff/pending is empty, and every target of the requirements and every
goal of the release is met. The known weaknesses are listed in the
README: the design's bench sees the ring byte at ``ring_out`` only, the
slice's mutant 107 survives every test and the top's mutant 11 (slice 0's
override synchronizer held at 0) survives the design's own bench and is
caught by the extra benches only, the whole-block drop rests on the layout
tool's coarser grid solver, the routed timing moves by up to 10 ps between
builds that change little, and the leakage keeps 0.021 points of the 1%
goal.

6 Note of release 3.1
=====================

The drop figures above were solved at 1.25 times the average power of the
testbench's whole workload run, and the energy of one permute is that
average over the frequency. Release 3.1 measures the power of the
power-virus window itself (Kafue-PERM specification, section 20.1). On
this release's layouts the window draws 145.71 mW at TT, 121.4 pJ a
permute (run virus-3.0), and at 1.25 times that power the whole block
gives 1.635% and 1.610% and the summed check 2.343% and 2.144% at slice
clock buffers, over the 2% clock-cell limit, with 15 of 24 array
positions over it (run ir-window-3.0). The figures above stay as they
were measured. Release 3.1 is the 1.2 GHz grade that meets the limits at
the window's power.
