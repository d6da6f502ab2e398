======================================================================
Extraction correlation of release 3.0
======================================================================

Release 3.0 leaks 871.4 uW at SS, 0.979% of its workload power of
88.97 mW, and the goal of the next release is 0.9%. Two causes were open
(the record "Timing closure of the 1.2 GHz grade", section 12). The top's
threshold recovery kept 35 ps rather than 25 ps on the paths to the
slices' ``bc_table`` pins, because the flow's extraction had given the
spine broadcast less delay than sign-off's parasitics. The slice's
recovery took SLVT cells only, and left its LVT port buffers alone. This
record correlates the two extractions on the release layouts, gives the
top's flow sign-off's own extraction, and takes the slice's LVT port
buffers into its recovery. Setup is at SS and hold at FF, with 5% derates
and the uncertainty. Times are in ps.

1 Runs
======

The commits named below are those of the branch on which the runs were
made. Main holds them under other hashes, listed in the record "Runs",
and not the branch's d57fcdd, so main routes the top on six threads.

Every run below started from a copy of the release build (commit
61ce93a). The top's routing stages ran on four threads, against six in
the release, and run extraction-3.1-0 rebuilt the top from its tree on
the release's slice: its final DEF equals the release's (sha256
a16b7ccd5fe77ba0).

=================  =======  =======================================================
run                commit   change
=================  =======  =======================================================
extraction-3.1-0   d57fcdd  release 3.0, top rebuilt from its tree on four threads
extraction-3.1-1   1ed4d2f  top's recovery and routed timing on sign-off's extraction,
                            25 ps kept on every path
extraction-3.1-2   (tree)   slice's LVT port buffers in its recovery, all ports
extraction-3.1-3   f7f8132  as 3.1-2, with the ``lr_in`` port buffers kept
extraction-3.1-3t  (trial)  top's threshold stage alone, on the ECO layout of
                            3.1-1 and the slice of 3.1-3, in a folder of its own
=================  =======  =======================================================

Each new layout of runs 3.1-1 and 3.1-3 was timed by ``signoff run ...
--only slack,power,placement`` in a folder of its own (run 3.1-1 kept the
release's slice and its sign-off), and the flat timing by ``make
check-flat-timing`` on those folders. Runs 3.1-2 and 3.1-3t were
timed by the flow alone.

2 Correlation
=============

``make extraction-correlation`` extracts each level's final layout with
the flow's extractor and compares every net with sign-off's parasitics of
the same layout (``parasitics/SS.spef``, which equals its TT and FF
files). A net's layer is the one that carries most of its routed length
in the DEF. The top's nets fall into these classes, in this order: clock
nets, the spine broadcast (every net from a slice's ``bc_table``,
``bc_index`` or ``bc_valid`` pin back through repeaters to the first
logic cell), the load-return bus (the same from the ``lr_in`` and
``lr_out`` ports and pins), other port nets, and the rest by length. The
Elmore delay is taken from each net's driver to its slowest load, with
coupling counted as grounded. The release's top by layer is given below,
with the sums of each group, sign-off over flow.

========  ======  ========  ==========  =========  =========  ==============
layer     nets    wire um   flow fF/um  C so/flow  R so/flow  Elmore so/flow
========  ======  ========  ==========  =========  =========  ==============
M2        5,315   115,418   0.177       0.896      1.010      0.944
M3        7,705   43,980    0.152       0.908      1.011      1.056
M4        4,158   252,812   0.199       0.943      1.010      1.067
M5        4,039   85,680    0.178       0.935      1.006      1.175
M6        3,057   261,296   0.220       0.962      1.010      1.154
M7        294     13,534    0.182       0.979      1.009      1.097
========  ======  ========  ==========  =========  =========  ==============

The same nets by class are given below.

=================  ======  ========  =========  =========  ==============  ==================
class              nets    wire um   C so/flow  R so/flow  Elmore so/flow  Elmore gap per net
=================  ======  ========  =========  =========  ==============  ==================
clock              223     9,556     0.917      1.020      1.038           +0.07
spine broadcast    10,556  647,150   0.945      1.009      1.079           +0.46
load-return bus    2,357   25,880    0.931      1.007      1.080           +0.06
port nets          2,203   36,677    0.935      1.005      1.186           +0.14
other, 0-10 um     7,865   11,714    0.848      1.021      1.004           +0.00
other, 10-50 um    1,240   34,533    0.928      1.010      1.166           +0.32
other, 50-200 um   124     7,210     0.958      1.007      1.273           +1.87
=================  ======  ========  =========  =========  ==============  ==================

Sign-off's parasitics carry 2 to 10% less capacitance than the flow's on
each layer (15% on nets under 10 um) and about 1% more resistance, and yet
up to 27% more wire delay.
On the spine, nets of 50 to 100 um (5,158 of them) have 10% more Elmore
delay in sign-off's file, and those of 10 to 50 um 12%. The slice shows
the same pattern with smaller gaps: 4 to 17% less capacitance, 1 to 2%
more resistance, and Elmore gaps of at most 0.22 ps a net (M5, 1,975
nets, ratio 1.138).

The cause is where the two extractors place the coupling of a long
straight wire. The flow's extractor cuts a wire into pieces of about
50 ohm and spreads its capacitance along them. Sign-off's extractor keeps
a straight piece whole and puts the piece's coupling on its far node.
On ``broadcast_583_4_out`` (90 um, mostly M4, from slice 4 on to the next
repeater) the files give 18.1 and 17.9 fF and 1,260 ohm to the repeater,
but sign-off's file holds a 1,064 ohm piece with 11.1 fF at its far end, and the Elmore delay to the
repeater is 13.2 ps against 7.8 ps. No scale of a layer's resistance or
capacitance can reproduce this, because the error grows with the length
of each straight piece and not with the layer.

3 Paths to the broadcast pins
=============================

The worst path to each broadcast pin of release 3.0 was timed at SS on
each file, one corner in the session (``checks/extraction_paths.tcl``).
With sign-off's file the timer gives sign-off's own figures within
0.2 ps (``bc_table[583]`` of slice 7, +36.1 against +36.0). The worst
paths by sign-off's parasitics are given below.

================================  =======  =======  ==========  ==========
endpoint                          flow     so       cell so-fl  wire so-fl
================================  =======  =======  ==========  ==========
slice 7 ``bc_table[583]``         +38.7    +36.1    -9.8        +14.7
slice 7 ``bc_table[113]``         +37.3    +38.8    -10.0       +11.1
slice 7 ``bc_table[523]``         +37.7    +40.9    -8.9        +8.0
slice 7 ``bc_table[612]``         +42.1    +41.0    -6.8        +10.1
slice 7 ``bc_table[579]``         +35.2    +41.0    -10.4       +7.0
slice 7 ``bc_table[14]``          +35.1    +44.6    -13.0       +5.7
================================  =======  =======  ==========  ==========

Over 2,972 endpoints the flow gave 8.2 ps less slack than sign-off on
average (from 28.3 ps less to 16.1 ps more). Sign-off's lower capacitance
takes 8.9 ps of cell delay off a path on average, its far-end coupling
adds 2.5 ps of wire delay, and its launch clock arrives 3.3 ps later, so
the gap of each path depends on how much of its wire lies in long
straight pieces. On the four middle stages of ``bc_table[583]`` the
spine's wire delays were 8.4 to 9.4 ps a stage in the flow and 11.0 to
13.7 ps in sign-off's file. The 15.5 ps of run signoff-3.0-9, on a layout
whose chain was RVT, lies within this spread, and a fixed extra margin on
one pin class cannot follow it.

4 Correction
============

The top's flow now extracts its routed layouts as sign-off does. A stage
of OpenROAD (``flow/top/extract.tcl``) reads the DEF, sets the platform's
via resistances on the cut layers and extracts with the platform's rules
and one process corner. On the release's final DEF its file equals
sign-off's ``parasitics/SS.spef`` line for line after the header. The
threshold stage reads this extraction of the ECO's layout, and the routed
timing that of the final layout. The recovery keeps 25 ps on every path,
and its separate 35 ps on the ``bc_table`` paths is gone.

In run extraction-3.1-1 the threshold stage took 4,585 candidates to RVT
and 3,088 to LVT before, and 5,383 and 2,308 now, and the spine's LVT
repeaters fell from 1,725 to 1,108. The top's worst broadcast path is
+25.9 ps, the flow's routed setup +25.9 ps against sign-off's +25.6 ps,
and the top leaks 233.9 uW at SS against 260.5 uW.

5 Port buffers of the slice
===========================

The slice's recovery now also takes the LVT buffers on its ports to RVT,
with the twin of the same pins, and gives them back their class on any
path under 25 ps, as for its SLVT cells. In release 3.0 the slice held
681 such buffers, 586 on ``bc_table``, 60 on ``lr_in`` and 35 on
``rc_data``. The slice ran again from its speed-up stage on.

In run extraction-3.1-2 every port took part. The slice kept +28.6 ps in
its own timing, but the top, rebuilt on the new view, kept only +10.3 ps
on ``lr_in[237]`` into slice 3. The ``lr_in`` paths were already the
top's worst in the release (+25.9 ps at sign-off, ``lr_in[431]`` into
slice 5). The slice's budget for ``lr_in`` leaves more than the top
delivers, so the recovery judged those buffers on slack that the
assembled block does not have. Run extraction-3.1-3 keeps the ``lr_in``
buffers in their class. It took 419 buffers on ``bc_table`` and 8 on
``rc_data`` to RVT, and the slice's leakage at SS fell from 76.36 to
71.47 uW, 39.2 uW over the eight copies. The slice's sign-off gave +28.7
and +4.8 ps, as in the release.

The top, rebuilt on the new view from its placement, leaked 313.9 uW,
80 uW more than in run 3.1-1. The top's netlist from synthesis is the
same, but its timing-driven placement reads the view, and the layout
moved. Between its tree and its ECO, repair took 199 of the 512 P4
result registers to SDFHx4 in SLVT (none in the release), and 435
inverters that drive ``res_data`` are SLVT. The top's registers alone
leak 108.3 uW at SS, against 26.7 uW in run 3.1-1. These paths are timed in the layout stages with the 48 ps setup
credit of the result ports. In run 3.1-3 the worst of them keeps +60.5 ps
in the routed timing and so +12.5 ps in the threshold stage, under the
kept slack, and the recovery leaves its cells as the repairs made them. Run
extraction-3.1-3t ran the top's threshold stage alone on the ECO layout
of run 3.1-1 with the slice of run 3.1-3: the top then leaks 237.9 uW,
4 uW more than with the release's slice, and keeps +25.0 and +7.8 ps in
the flow's timing.

6 Results
=========

The figures of each run are given below. Slack is sign-off's unless it is
marked as the flow's, which is now timed on sign-off's extraction.
Leakage is the state average of the Liberty files at SS, and its share is
of the release's workload power of 88.97 mW.

=================  ============  ===============  ===========  =======  =======  ========  ======
run                slice         top              flat         slice    top      block     share
                   setup/hold    setup/hold       setup/hold   uW       uW       uW
=================  ============  ===============  ===========  =======  =======  ========  ======
release 3.0        +28.7/+4.8    +25.9/+7.8       +26.4/+7.8   76.36    260.52   871.41    0.979%
extraction-3.1-1   +28.7/+4.8    +25.6/+7.8       +25.9/+7.8   76.36    233.85   844.75    0.949%
extraction-3.1-2   flow +28.6    flow +10.3       not run      n/a      n/a      n/a       n/a
extraction-3.1-3   +28.7/+4.8    +24.9/+8.0       +24.8/+8.0   71.47    313.94   885.66    0.995%
extraction-3.1-3t  as 3.1-3      flow +25.0/+7.8  not run      71.47    237.94   809.66    0.910%
=================  ============  ===============  ===========  =======  =======  ========  ======

For run 3.1-1, ``make leakage`` gave 844.749 uW and 0.950% of that run's
own workload power of 88.911 mW. For runs 3.1-3 and 3.1-3t it could not
run, because the top's power run counts the slices' power only from a
whole sign-off run of the slice, and only ``--only`` runs were made; the
figures are the sums of ``checks/leakage.py``'s own functions over the
routed netlists, which give the release's 871.414 uW on its netlists.
Hold stays closed at every level, the slice's +4.8 ps at FF being the
release's figure.

The extraction's correction takes 26.7 uW off the block, and the slice's
port buffers 39.2 uW more at the slice, of which 35.1 uW stays in run
3.1-3t, with the top's layout held. No build reaches 0.9%. Run 3.1-3,
which the flow builds from the committed tree, ends at 0.995%, because
the rebuilt top's result registers and outputs took 80 uW more.

7 Not measured
==============

Sign-off ran only slack, power and placement at each level. The other
checks (routing, DRC, LVS, hold budgets, clocks, electrical) did not run
on these layouts. Runs 3.1-2 and 3.1-3t were not signed off, and their
flat timing was not run. The slice's own flow still times on its own
extraction, whose gaps were measured at up to 0.22 ps a net, and was not
changed. The result paths' 48 ps credit and the rebuilt top's
sensitivity to the slice view were read, not changed. The flow's
extraction was not compared at TT or FF, where sign-off uses the same
file.
