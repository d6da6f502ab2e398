======================================================================
Partition hold budgets and clock tracking
======================================================================

The slice is signed off on its own, and its SDCs count every port delay
from the mean clock arrival at the slice's own registers. Each ``-min``
line of the two slice SDCs is the hold budget of one pin class. Two
checks prove these budgets and the clock tracking between the levels
in the assembled block. Both were run on release 1.0 (commit 51cb90f),
with the netlists and parasitics that the sign-off runs of both levels
exported from the released layouts (top database MD5
5e31c7e05aac09b59bba22136d8e48db, slice
46bc6fa1c32d22ac0308087f0328bd15), and with the scripts of this record
in the working tree of commit 6d84147. Times are in ps.

1 Method
========

``make check-partition-budgets`` reuses the sessions of the flat timing
check: both routed netlists, the slice's parasitics under each copy, the
top's SDC and one corner a session. It times func and shift at SS and FF.
A budget line must have exactly the form below, with a number in ps and
literal ports, and any other ``-min`` line of a slice SDC fails the check.

::

    set_input_delay  {*}$core_arrival -min 12 [get_ports {bc_table*}]
    set_output_delay {*}$core_arrival -min -20 [get_ports {rc_data*}]

Every pin that a line matches is measured in each of the eight copies
against that copy's own mean clock arrival of the line's clock. The mean
is taken midway between the early and late arrival of the copy's
rising-edge registers, clock gates excepted, as the sign-off command's
arrival procedures measure it. The figures are defined as follows.

==========  ===================================================  ==========================
pin         figure                                               budget V holds where
==========  ===================================================  ==========================
input       earliest arrival from the line's clock, less mean    figure >= V
output      latest hold need carried back to the pin, less mean  V <= -figure
==========  ===================================================  ==========================

The hold need of an output is the timer's early required time at the
pin, the larger of rise and fall, which equals the early arrival less
the hold slack at the pin. Arrivals carry the derates of the flat
session (0.95 early), while the mean is midway, so every input figure
includes the early derate on the whole clock and data path. The slice's
own sign-off counts an input ``-min`` from the reference register's early
arrival and an output ``-min`` from its late arrival, so a budget that
holds here is met there with about half that register's early-to-late
spread to spare.

Every port of bc_table, bc_index, bc_old, bc_mask, bc_valid, rc_data,
lr_in, lr_out, scan_in and scan_out must be matched by exactly one line
in each mode. The check also fails on a line that matches no pin, on a
line whose direction does not match its pins, on a class with no timed
pin and on a session that stops. Pins without a timed arrival or hold
path are counted in the report.

``make partition-budgets-derive MARGIN=10`` times both modes at FF and
gives each class the budget that FF allows less the margin, rounded down
to whole ps. For an input that is the worst figure less the margin, and
for an output the negated worst figure less the margin.

``make check-clock-tracking`` runs the session of the hand-off's clock
figures at SS, TT and FF (func) on the same inputs. It fails where the
mean insertion of all the slices' registers and that of the top's own
registers differ by more than ``TRACKING_LIMIT`` (10 ps) for core_clk or
ring_clk, or where a corner cannot be timed.

2 Release 1.0 budgets
=====================

Run ``budgets-1.0`` is ``make check-partition-budgets`` with copies of the
slice SDCs whose budget lines are all in the form above at 0 ps, the
values of release 1.0. It failed, and the failures are true misses of the
layout. Run ``budgets-1.0-derive`` is ``make partition-budgets-derive
MARGIN=10`` on the same inputs. The table gives the worst figure of each
class and the derived budget. The func and shift sessions gave the same
figures for every class.

===========================================  ======  ========  ===========  ===========  ===========
class                                        side    clock     worst at SS  worst at FF  budget (FF)
===========================================  ======  ========  ===========  ===========  ===========
``bc_table*``                                input   core_clk  +8.9         +26.5        16
``bc_index*``                                input   core_clk  +12.5        +30.1        20
``bc_old*``                                  input   core_clk  +9.6         +24.4        14
``bc_mask*``                                 input   core_clk  +20.8        +32.7        22
``bc_valid``                                 input   core_clk  +25.8        +29.2        19
``lr_in*``                                   input   core_clk  -41.0        -3.2         -14
``rc_data*``                                 output  core_clk  -45.8        +6.7         -17
``lr_out*``                                  output  core_clk  -22.5        +13.8        -24
``scan_in[0:3]``                             input   core_clk  -29.5        +2.2         -8
``scan_out[0:3]``                            output  core_clk  -32.1        +18.2        -29
``scan_in[4]``                               input   ring_clk  +84.8        +37.1        27
``scan_out[4]``                              output  ring_clk  -59.2        -18.2        8
``core_rst_n``                               input   core_clk  +63.4        +47.9        37
``ring_in_valid ring_in_data* ring_rst_n``   input   ring_clk  +59.8        +26.5        16
``ring_out_valid ring_out_data*``            output  ring_clk  -47.7        -15.0        5
===========================================  ======  ========  ===========  ===========  ===========

At 0 ps, ``lr_in`` missed at both corners, ``scan_in[0:3]`` at SS, and
``rc_data``, ``lr_out`` and ``scan_out[0:3]`` at FF. The report lines of
the worst misses were the following fault lines.

::

    func SS: lr_in* misses its budget of 0 ps by 41.0 ps at g_slice[1].u_slice/lr_in[26]
    func FF: rc_data* misses its budget of 0 ps by 6.7 ps at g_slice[4].u_slice/rc_data[39]
    func FF: scan_out[0:3] misses its budget of 0 ps by 18.2 ps at g_slice[0].u_slice/scan_out[3]

The ``lr_in`` data leaves the top's port budget, which counts from the
top's reference register, and passes only a port buffer before the slice
pin (at FF 348.9 ps against 352.1 ps for the mean of ``g_slice[0]``). The
``rc_data`` need at FF comes from the P4 register of group 4, clocked at
379.1 ps late against 344.7 ps for the mean of ``g_slice[4]``. In the
assembled block both pass hold only because the slice's own paths are
longer than its budget requires.

The input figures are lower at SS than at FF, because the slices'
registers are clocked after the top's at SS and before them at FF
(section 3) and the early derate counts on a longer tree. Run
``budgets-1.0-ff10`` checked the derived budgets of the table. It failed
at SS in both modes on six input classes, given below, and passed at FF.

================  ======  ===========  ===========
class             budget  worst at SS  margin
================  ======  ===========  ===========
``bc_table*``     16      +8.9         -7.1
``bc_index*``     20      +12.5        -7.5
``bc_old*``       14      +9.6         -4.4
``bc_mask*``      22      +20.8        -1.2
``lr_in*``        -14     -41.0        -27.0
``scan_in[0:3]``  -8      -29.5        -21.5
================  ======  ===========  ===========

Run ``budgets-1.0-both`` gave each class the lower of its SS and FF
allowance, rounded down, without margin, and passed. Its SDC copies are
the base of the bad-input cases (section 4).

3 Release 1.0 clock tracking
============================

Run ``tracking-1.0`` is ``make check-clock-tracking`` on the sign-off
exports, and ``tracking-1.0-build`` the same check on the routed netlists
and parasitics of the layout build, which the hand-off figures read. Both
failed, as release 1.0 does not track. The second gives the figures of
the hand-off exactly. The means and gaps are given below.

======  ========  ====================  ======  ======  =======
corner  clock     run                   top     slices  gap
======  ========  ====================  ======  ======  =======
SS      core_clk  tracking-1.0          524.5   548.6   +24.1
SS      core_clk  tracking-1.0-build    516.8   543.9   +27.1
SS      ring_clk  tracking-1.0          261.9   275.6   +13.6
SS      ring_clk  tracking-1.0-build    258.1   270.0   +11.9
TT      core_clk  tracking-1.0          416.6   419.1   +2.5
TT      core_clk  tracking-1.0-build    407.4   412.8   +5.4
TT      ring_clk  tracking-1.0          209.4   217.9   +8.6
TT      ring_clk  tracking-1.0-build    204.7   211.5   +6.8
FF      core_clk  tracking-1.0          359.2   346.8   -12.4
FF      core_clk  tracking-1.0-build    349.5   339.8   -9.7
FF      ring_clk  tracking-1.0          181.1   187.2   +6.1
FF      ring_clk  tracking-1.0-build    176.0   180.4   +4.4
======  ========  ====================  ======  ======  =======

The means count 2,679 top and 19,408 slice registers on core_clk, and
135 and 168 on ring_clk. The sign-off extraction puts the top's tree
about 8 ps later than the layout build's at SS. On the build's
parasitics the FF gap of -9.7 ps is inside the limit, and on the sign-off
exports it is not. With ``TRACKING_LIMIT=30`` the check passed on the
sign-off exports.

4 Bad inputs
============

``make check-bad-inputs`` now also runs the two checks on the faulty
inputs below, written by ``checks/bad_inputs.py`` from the slice SDCs of
``BAD_BUDGET_SDC_DIR``. Run with the SDC copies of ``budgets-1.0-both``,
all 14 cases failed in their check, the six new ones with the lines
below.

====================================  ===================================================================
bad input                             failing line
====================================  ===================================================================
``bc_table`` budget 500 ps            ``func SS: bc_table* misses its budget of 500 ps by 491.1 ps at
                                      g_slice[0].u_slice/bc_table[574]``
``bc_index`` ports from a variable    ``.../budget_garbled/perm_slice_func.sdc line 130 is not a budget
                                      line of the expected form``
``bc_mask`` line removed              ``func SS: 8 bc_mask ports have no budget line``
slice parasitics missing              ``func SS: .../copies.tsv is missing, so its session did not finish
                                      (budgets.log: input .../missing_SS.spef is missing)``
tracking limit 1 ps                   ``SS core_clk: the slices' registers are clocked 24.1 ps after the
                                      top's, over the limit of 1 ps``
top parasitics missing, limit 100 ps  ``SS: clock table .../flat_SS.tsv is missing (flat_SS.log: ...
                                      handoff_clocks: missing .../missing_SS.spef)``
====================================  ===================================================================

A budget line on a port name that the slice does not have (``bc_olds*``)
failed as a line that matches no pin and as 64 ``bc_old`` ports without a
budget.

5 Run times
===========

Each session took 6 to 8 s in the layout tool at 3 threads. The targets
took the times below.

==============================  =================================  ==========
target                          sessions                           time
==============================  =================================  ==========
``check-partition-budgets``     4, each a reference and a timing   50 to 62 s
``partition-budgets-derive``    2                                  33 s
``check-clock-tracking``        3                                  22 s
``check-bad-inputs``            all 14 cases                       243 s
==============================  =================================  ==========

6 Not checked
=============

Only the rising edge of a line's clock is read, so data launched on a
falling edge would go unchecked. In shift, ``scan_en`` is held constant
and its 8 pins have no timed arrival. They are counted in the report
and the line passes on ``core_rst_n``. A delay without ``-min`` or
``-max``, which also sets a minimum (``ring_in_override``), is not read as
a budget. The hold need is the timer's required time without path-based
analysis, and includes the clock reconvergence credit of its worst path.
The tracking check reads the func mode only.

7 Output rule and the budgets of the new layout
===============================================

The release 1.0 figures above judge an output against its need with no
credit for the slice's own hold uncertainty. In the slice's own timing an
output's hold check adds that 10 ps on top of the budget, while the flat
need already holds the top's 10 ps, so the first rebuild asked ``rc_data``
for 10 ps more than the top needs, and hold cells on ``rc_data`` cost the
slice 29 ps of setup (-4.3 ps at SS). The check now credits the
uncertainty once: an output budget V holds where the need less the mean is
at most U - V, U being the slice's hold uncertainty, which the check reads
from the slice SDC and fails without.

On the layout of the SLVT trees (run budgets-3, commit 7f705ee with the
budgets of the following commit), every class holds its budget at SS and
FF with at least 10.1 ps (``lr_in`` at SS). The budgets come from the lower
of the SS and FF figures less 10 ps, because ``lr_in`` arrives earliest at
SS. The slice's port limits allow no minimum above 0 ps, so the positive
budgets that the assembled block gives (``bc_table`` 22.1 ps at FF less
10 ps, ``bc_index`` 17.0, ``bc_old`` 19.7, ``bc_valid`` 24.3,
``core_rst_n`` 18.5) are written as 0. In a trial with those budgets
applied (run budgets-2) the slice's hold repair inserted 891 cells
against 1,432 with them at 0; that trial failed the slice's sign-off on
its port limits and is not kept.
