======================================================================
Hand-off views and stand-alone constraints
======================================================================

Run ``handoff-1`` is ``make handoff`` in a fresh clone of commit 92b988d
with the hand-off files of flow/handoff.mk and flow/top, and an empty build
folder. It built both levels from the RTL, the top's views, the
stand-alone SDCs and their checks, the integration figures and the
hand-off folder in 318 s, and stopped there because no drop maps existed
(below). The routed databases are the same bit for bit as those of the
project's own build, the top of run ``flat-a3`` (MD5
5e31c7e05aac09b59bba22136d8e48db) and the slice (MD5
46bc6fa1c32d22ac0308087f0328bd15). Given a folder of maps, the same make
finished in 33 s more, rerunning only its checks and the folder.

The clone's top settings ran the route stages at 4 threads instead of 6,
so that no session took more than 4. The databases did not change with it.

Stand-alone constraints
=======================

The project's SDCs source the sign-off command's arrival procedures and
count every port budget from the clock arrival at a reference register,
which an integrator's tool cannot repeat. ``flow/top/handoff_sdc.tcl`` now loads the routed top with
its slice views and parasitics at SS, reads the project's SDC, writes the
timer's own copy of it and measures the early and late arrival at each
reference register. ``flow/top/handoff.py`` then writes one plain SDC a
mode, with every port delay as a number from the clock edge at the clock
pin and a header that names the reference registers, their arrival and the
corner. ``make check-handoff-sdc`` reads each SDC afresh on the routed top
and compares every port's arrival (inputs) and required time (outputs),
rise and fall, early and late, with those of the project's SDC. The
comparison is made without clock reconvergence credit, which a plain
number cannot carry. OpenROAD's timer then reads each SDC on the routed
netlist, and neither session may warn while it reads. The reports of both
modes end as follows.

::

    port quantities compared    13422, equal within 0.06 ps (largest gap 0.044 ps)
    setup credit given up       65.7 ps at most (res_data[11])
    worst port setup, project   75.9 ps (lr_out[34])
    worst port setup, hand-off  56.9 ps (scan_out[27])
    hold credit given up        65.7 ps at most (res_data[11])
    worst port hold, project    9.6 ps (lr_in[350])
    worst port hold, hand-off   9.6 ps (lr_in[350])
    check-handoff-sdc: pass

The worst slacks of the two sessions are given below, at SS.

==================================  ===============  ===============
quantity                            project SDC      hand-off SDC
==================================  ===============  ===============
setup WNS, ``func``, no credit      +56.892 ps       +56.892 ps
hold WNS, ``func``, no credit       -28.934 ps       -28.934 ps
setup WNS, ``func``, with credit    +75.894 ps       +56.892 ps
hold WNS, ``func``, with credit     +9.639 ps        +9.639 ps
setup WNS, ``shift``, with credit   +144.382 ps      +144.382 ps
==================================  ===============  ===============

The hold slack without credit is negative in both sessions, because the
early and late derates then both count on the part of the tree that the
two ends of a path share. It only shows that the two sessions agree, and
the block is judged with the credit.

While this work went on, the ``func`` SDC's reset delays were moved from
the reference register to the clock edge. On the earlier layout the check
then failed on a hand-off SDC written from the earlier version, with a
setup WNS of +36.505 ps against +22.616 ps on the ``core_rst_n`` bound,
and passed once the SDC was written again.

Integration figures
===================

``make integration-figures`` times both levels flat at SS, TT and FF
(``flow/top/handoff_clocks.tcl``) and reads the chain, scan swap, abstract,
netlist and bump reports. Its first version added the top's arrival at each
slice pin to the slice's own arrival at its registers, which gave 564.4 ps
at SS for the slices' registers against 543.9 ps flat. The slice's own
constraints drive its clock pin through a BUFx4_ASAP7_75t_R, whose delay
was counted twice. The flat session now gives 516.8 ps for the top's
registers and 543.9 ps for the slices' at SS, and 349.5 ps and 339.8 ps at
FF, the figures of run ``flat-a3``. The figures also check that the scan
flops of the routed netlist, the chain report and the scan swap agree
(2,805 at the top and 19,552 in the slices).

Hand-off rule
=============

Three faults of the hand-off make rule were found and fixed. The table
gives the hand-off before and after.

=============================  =====================================================  =====================================================
item                           before                                                 after
=============================  =====================================================  =====================================================
constraints                    the SDCs of the project, which source its procedures   one plain SDC a mode, checked against the project's
top timing models              one session, which the views script of commit 3ef3279  model, layout timing, probe, move, probe, compare,
                               no longer runs without a step                          as for the slice, 0 arcs over 0.5 ps at each corner
build from a clean checkout    one make, which reads the slice's view before it       the slice in a make of its own, then the rest
                               exists and synthesizes the top without it
drop maps                      none                                                   the folder of ``IR_MAPS_DIR``, or a stop with a message
figures and file list          none                                                   ``integration_figures.txt`` and a README with sizes
                                                                                      and MD5 sums
=============================  =====================================================  =====================================================

Without maps, ``make handoff`` stops before it empties the old folder,
with the line below.

::

    handoff: FAIL: no IR maps in build/ir-work/maps. Build the drop maps first, or name their folder with IR_MAPS_DIR=...

Bad inputs
==========

``make check-handoff-bad-inputs`` runs the checks on faulty copies of their
inputs and with inputs missing. In run ``handoff-1`` all nine failed in the
check, with the lines below.

======================================  ==========================================================================
bad input                               failing line
======================================  ==========================================================================
one ``iss_*`` delay 5 ps larger         ``iss_index[0] arrival_max_rise: 949.360 ps in the project session,
                                        954.400 ps in the hand-off one``
a ``source`` line added                 ``line 24: source is not a constraint``
port ``iss_opcode`` renamed             ``unmatched name: [WARNING STA-0366] port 'iss_opcodes' not found.``
SDC missing                             ``SDC build/handoff-work/bad-inputs/missing_func.sdc is missing``
project port table cut in one line      ``project ports ..., line 6712 is not parsed: 'lr_in[167]'``
TT clock table cut in half              ``clock table .../flat_TT.tsv is cut short: its row count does not match``
FF clock table missing                  ``clock table .../flat_FF.tsv is missing``
chain report line with an extra word    ``chain report ..., line 6 is not parsed``
hand-off folder with most files gone    ``readme: FAIL: kafue_perm.gds is missing; ...``
======================================  ==========================================================================

Top timing views
================

The top's Liberty is moved to the top's own routed timing by the method of
the slice views (the record "Flat timing closure"): the model that the timer writes
is probed in a wrapper, every port is timed from the clock pin on the
routed top with the slices by their moved views, and each arc is moved by
the difference. The table gives each port class at the probe point (clock
slew 30 ps, input slew 20 ps, load 5 fF) on the release layout. Setup and
hold are the times at the pin, delays are from the clock pin. The model
column is the error of the written model, which left out the top's own
clock tree; the view column is the moved view's figure, which the make
rule requires within 0.5 ps of the layout's. The resets (``core_rst_n``
and ``ring_rst_n``) are bounded by a ``set_max_delay`` from the pin and
keep their arcs as written.

============ ====== ====== ========= ========== ==========
class        side   corner model     view       layout
============ ====== ====== ========= ========== ==========
iss_table_a  setup  SS     +254.9    -202.5     -202.5
iss_table_a  hold   SS     -286.6    314.5      314.5
iss_table_b  setup  SS     +266.7    -254.6     -254.6
iss_table_b  hold   SS     -297.5    373.1      373.1
iss_index    setup  SS     +258.3    -222.3     -222.3
iss_index    hold   SS     -290.4    371.7      371.7
iss_mask     setup  SS     +258.2    -247.8     -247.8
iss_mask     hold   SS     -289.7    339.2      339.2
iss_opcode   setup  SS     +135.6    -68.1      -68.1
iss_opcode   hold   SS     -199.0    404.8      404.8
iss_valid    setup  SS     +109.2    -84.0      -84.0
iss_valid    hold   SS     -210.9    344.3      344.3
lr_in        setup  SS     +152.9    -309.7     -309.7
lr_in        hold   SS     -171.4    433.6      433.6
lr_out       late   SS     -220.4    868.1      868.1
lr_out       early  SS     -198.8    742.8      742.8
res_data     late   SS     -307.4    655.0      655.0
res_data     early  SS     -275.3    583.7      583.7
res_valid    late   SS     -333.7    702.6      702.6
res_valid    early  SS     -298.7    612.9      612.9
ring         late   SS     -551.6    1150.9     1150.9
ring         early  SS     -497.2    1059.4     1059.4
scan         late   SS     -507.4    17.0       16.9
scan         early  SS     -456.3    293.1      293.1
iss_table_a  setup  FF     +182.4    -187.8     -187.8
iss_table_a  hold   FF     -209.3    270.3      270.3
iss_table_b  setup  FF     +191.6    -224.0     -224.0
iss_table_b  hold   FF     -216.0    294.3      294.3
iss_index    setup  FF     +184.4    -190.0     -190.1
iss_index    hold   FF     -210.7    281.4      281.4
iss_mask     setup  FF     +184.9    -228.6     -228.6
iss_mask     hold   FF     -210.6    295.9      295.9
iss_opcode   setup  FF     +108.8    -97.1      -97.1
iss_opcode   hold   FF     -162.0    295.4      295.4
iss_valid    setup  FF     +96.1     -106.6     -106.6
iss_valid    hold   FF     -158.4    272.0      272.0
lr_in        setup  FF     +117.0    -221.5     -221.6
lr_in        hold   FF     -131.7    288.3      288.3
lr_out       late   FF     -152.3    496.1      496.1
lr_out       early  FF     -136.4    427.4      427.4
res_data     late   FF     -217.1    428.9      428.9
res_data     early  FF     -193.2    377.3      377.3
res_valid    late   FF     -235.4    449.4      449.4
res_valid    early  FF     -209.6    397.3      397.3
ring         late   FF     -316.8    638.3      638.3
ring         early  FF     -283.3    572.7      572.7
scan         late   FF     -334.7    -117.2     -117.2
scan         early  FF     -298.9    192.7      192.7
============ ====== ====== ========= ========== ==========

The load-return arcs now carry the clock tree of both levels: ``lr_out``
leaves 868.1 ps after the clock edge at the top's ``core_clk`` pin at SS
(the slice pin at 360 ps, the slice's tree to its lr flops 225 ps and the
flop and wires after it), where the written model gave 647.7 ps. The
table was checked at the probe point only. An integrator who drives the
ports harder or loads them more moves the arcs along the tables that the
model gave, whose slopes were not checked against the layout.

Not checked
===========

Run handoff-1 had no drop maps, since the target that writes them was not
yet in the flow, and used a folder with the two summed drop pictures of
the project's documents, the maps of the earlier layout. ``make handoff``
now writes the maps of the release layout from the sign-off runs of both
levels (run release-1.0). The worst drop over shifted bump positions is
recorded with the hot-spot run, not here. Run handoff-1 wrote the port
delays at SS only, which run handoff-sdc-corners below extends to every
corner. The SDCs were read by the project's timer and OpenROAD's, by no
other tool. No whole sign-off was run on this layout as part of this run.

Release hand-off
================

In the clone of run release-1.0, after ``make signoff`` and the two
``--release`` runs, ``make handoff`` wrote the hand-off of the release
layout in 1 minute 51 seconds: 30 files, each listed with its size and
MD5 sum in the folder's README, the top's three moved timing views, both
stand-alone SDCs (checked again against the project SDC), the integration
figures and the IR maps of both rails with the summed drop of every cell.
It read the sign-off runs of the clone and did not run them again. In a
fresh clone of commit f26f6dc with an empty build folder, ``make handoff``
built both levels, ran the sign-off of the slice and of the top (SIGNOFF
PASS at both), drew the IR maps and wrote the same 30 files, in 29
minutes (run handoff-2). The maps' titles name the run
``ir-hot-spots``, the default of their target, although the release
hand-off drew them from the release run's own drop.

Stand-alone constraints at every corner
=======================================

The stand-alone SDCs of run handoff-1 were measured at SS, and every port
delay in them holds the clock insertion to the reference register at SS
(549.4 ps late and 483.7 ps early on ``core_clk``). At FF that register is
clocked at 371.5 and 327.9 ps, so an integrator who read the SS file at FF
had input hold 155.8 ps optimistic and output hold 177.9 ps pessimistic,
and setup the other way round. ``make check-handoff-sdc`` compared the
files at SS only and could not see this.

The hand-off now holds one SDC for each mode and corner,
``kafue_perm_func_SS.sdc`` to ``kafue_perm_shift_FF.sdc``. Each is
measured in a session that loads the cell libraries, slice view and
parasitics of its corner alone, and its header names the corner with its
voltage and temperature and says that the file is valid there only.
``make check-handoff-sdc`` reads each file on the routed top at its own
corner against the project's SDC at that corner, with the equality rules
of run handoff-1. It also requires the corner in the header to be the
session's, and every session (project, hand-off and second timer) to
finish at that mode and corner. A last step requires a passing result for
all six pairs, so a missing file, a stopped session, an unparsed table or
a shortened list of modes or corners fails the check. A single SDC for
all corners was not pursued, because a port delay in SDC is one number and
the insertion that it holds moves by up to 178 ps between SS and FF.

Run ``handoff-sdc-corners`` is ``make check-handoff-sdc``,
``make check-handoff-bad-inputs`` and ``make handoff-folder`` with the
scripts of commit 6d84147 and the changes of this section, on the routed
top of release 1.0 (clone of commit 51cb90f, ``final.odb`` MD5
5e31c7e05aac09b59bba22136d8e48db) with that clone's slice views at SS,
TT and FF and its parasitics. The make variables named the clone's files,
and no layout rule ran. Its check ended as follows.

::

    mode   corner    ports  compared  largest gap  setup wns  hold wns  port hold  verdict
    func   SS         3355     13422        0.044     56.892   -28.934        9.6  pass
    func   TT         3355     13422        0.045    193.086   -29.749       -0.7  pass
    func   FF         3355     13422        0.028    254.914   -32.594       -8.8  pass
    shift  SS         3355     13422        0.044    144.382   -28.934        9.6  pass
    shift  TT         3355     13422        0.045    295.335   -29.749       -0.7  pass
    shift  FF         3355     13422        0.028    379.051   -32.594       -8.8  pass
    check-handoff-sdc: pass (6 mode and corner pairs)

Every port's arrival or required time (3,355 ports, 13,422 quantities
with the two clock ports) equals that of the project's SDC within
0.045 ps at every corner, and the worst setup and hold slacks without
credit agree within the tolerance of 0.06 ps. The SS files are those of
run handoff-1 line for line below their headers. The same two registers
are the references at every corner. Their arrival is given below.

==========  ===================================================  ======  =================  =================
clock       reference register                                   corner  early              late
==========  ===================================================  ======  =================  =================
core_clk    ``u_result_stage.g_group[0].result_p4[11]``          SS      483.7 ps           549.4 ps
core_clk                                                         TT      381.8 ps           433.0 ps
core_clk                                                         FF      327.9 ps           371.5 ps
ring_clk    ``u_reset_control.ring_rst_q3``                      SS      240.9 ps           275.5 ps
ring_clk                                                         TT      191.0 ps           218.1 ps
ring_clk                                                         FF      164.3 ps           187.1 ps
==========  ===================================================  ======  =================  =================

The table compares the hand-off before and after this change.

==========================  ==============================================  ==============================================
item                        before                                          after
==========================  ==============================================  ==============================================
SDC files                   one a mode, measured at SS                      one a mode and corner, each measured at its
                                                                            own corner
header                      the corner, and that the delays move at         the corner, and that the file is valid there
                            another corner                                  only
check                       both modes at SS                                both modes at SS, TT and FF, against the
                                                                            project's SDC at the same corner
a corner or mode missing    not seen                                        fails
hand-off folder             30 files                                        34 files, the six SDCs among them
==========================  ==============================================  ==============================================

The reconvergence credit that a plain number gives up scales with the
insertion. The table gives it for ``func``, and ``shift`` gives up the
same amounts.

======  ===============  ============================  ============================
corner  credit given up  worst port setup,             worst port hold,
                         project / hand-off            project / hand-off
======  ===============  ============================  ============================
SS      65.7 ps          +75.9 / +56.9 ps              +9.6 / +9.6 ps
TT      51.2 ps          +201.5 / +193.1 ps            +12.7 / -0.7 ps
FF      43.6 ps          +254.9 / +254.9 ps            +10.5 / -8.8 ps
======  ===============  ============================  ============================

At SS the credit leaves every port's hold positive, as in run handoff-1.
At TT and FF it does not. With the TT file ``res_data[356]`` has -0.7 ps
of hold, and with the FF file 316 of the ``res_data`` ports are negative,
the worst -8.8 ps at ``res_data[356]``, where the project's SDC gives
+18.7 ps with the credit. The credit comes from the clock tree that the
reference register shares with the result registers inside the block,
which a register of the chip does not share, so the plain figure is the
closer one for the chip. This is left open here.

``make check-handoff-bad-inputs`` now gives each case the text that its
failure must print, because a case that checks one pair also fails in the
last step for the pairs that it leaves out. All twelve cases failed in
their check in run handoff-sdc-corners, with the lines below.

======================================  ==========================================================================
bad input                               failing line
======================================  ==========================================================================
one ``iss_*`` delay 5 ps larger         ``iss_index[0] arrival_max_rise: 949.360 ps in the project session,
                                        954.400 ps in the hand-off one``
a ``source`` line added                 ``line 27: source is not a constraint``
port ``iss_opcode`` renamed             ``unmatched name: [WARNING STA-0366] port 'iss_opcodes' not found.``
SDC missing                             ``SDC .../missing_func_SS.sdc is missing``
project port table cut in one line      ``project ports ..., line 6712 is not parsed: 'lr_in[167]'``
the SS file checked at FF               ``the SDC is written for SS (0.63 V, 100 C) and checked at FF (0.77 V,
                                        0 C)`` and ``iss_index[0] arrival_max_rise: 771.475 ps in the project
                                        session, 949.400 ps in the hand-off one``, 13,407 faults
parasitics missing, session stops       ``session .../func_SS/handoff.log did not finish func at SS``
only ``func`` at SS checked             ``shift at FF has no result, so it was not checked or its check stopped``
TT clock table cut in half              ``clock table .../flat_TT.tsv is cut short: its row count does not match``
FF clock table missing                  ``clock table .../flat_FF.tsv is missing``
chain report line with an extra word    ``chain report ..., line 6 is not parsed``
hand-off folder with most files gone    ``readme: FAIL: kafue_perm.gds is missing; ...``
======================================  ==========================================================================

The SS file read at FF gave a worst setup slack of +77.0 ps where the FF
file gives +254.9 ps, and a hold WNS of -186.7 ps with the credit where the
FF file gives -8.8 ps.

The targets took the times below on 4 threads.

=================================  ==================================================  =======
target                             what ran                                            time
=================================  ==================================================  =======
``make check-handoff-sdc``         the six SDCs written and checked, from an empty     107 s
                                   folder
``make check-handoff-sdc``         the six checks, with the SDCs in place              87 s
``make check-handoff-bad-inputs``  the three flat clock tables and the twelve cases    129 s
``make check-handoff-bad-inputs``  the twelve cases, with the clock tables in place    105 s
``make handoff-folder``            the SDC check and the figures again, the 34 files   95 s
=================================  ==================================================  =======

Only the release 1.0 layout was read, and the sign-off command was not
run. The TNS without credit is not judged, and differs by up to 7.9 ps at
FF between the two sessions, which is consistent with the 0.1 ps rounding
of the written delays summed over many endpoints.
