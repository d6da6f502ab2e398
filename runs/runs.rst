======================================================================
Runs
======================================================================

Each row is one run that decided something. WNS, TNS and hold are at SS
with 5% derates and the uncertainty, with ideal clocks before the clock
tree; hold is the worst hold slack. Overflow is the global router's final
count, and DRC the router's markers after detailed routing. Area is the
placed cell area with its utilization (for the top, slices included).

================ ======= ========== ============ ======== ======== ========= ======== === ============
run              commit  level      stage        WNS (ps) TNS (ps) hold (ps) overflow DRC area (um2)
================ ======= ========== ============ ======== ======== ========= ======== === ============
slice-radix R=8  b22a4dd perm_slice placement    +67.7    0        +14.5     0        n/a 1,788 (59%)
slice-radix R=16 b22a4dd perm_slice placement    +66.8    0        +14.6     0        n/a 1,541 (59%)
slice-radix R=32 b22a4dd perm_slice placement    +70.6    0        +14.4     0        n/a 1,394 (59%)
top-place        315f5dc kafue_perm placement    +89.7    0        -13.0     n/a      n/a not read
top-place        71e70af kafue_perm placement    +114.8   0        -10.3     n/a      n/a 28,027 (56%)
top-place groute 71e70af kafue_perm global route +69.9    0        n/a       2,540    n/a 28,027 (56%)
slice-signoff    c07fd1b perm_slice sign-off     +18.3    0        +8.1      0        0   1,932 (64%)
slice-signoff-2  60f9d48 perm_slice sign-off     +18.3    0        +8.1      0        0   1,932 (64%)
top-signoff      027b340 kafue_perm sign-off     +19.8    0        +8.1      0        0   3,781 (58.6%)
top-signoff-2    1abad24 kafue_perm sign-off     +19.8    0        +8.1      0        0   3,781 (58.6%)
flat-timing      1abad24 both       flat, routed -62.4    -252.3   -43.6     n/a      n/a n/a
make-signoff     cc6f06a both       sign-off     +19.8    0        +8.1      0        0   n/a
flat-a1          86225d7 both       flat, routed +19.2    0        -5.2      n/a      n/a not read
flat-a2          ad65b63 both       flat, routed +35.6    0        +10.7     n/a      n/a 3,908 (58.7%)
flat-a3          7b3f6ef both       flat, routed +79.0    0        +7.8      n/a      n/a 3,716 (58.3%)
slice-signoff-3  67d8d4b perm_slice sign-off     +18.3    0        +8.1      0        0   1,932 (64%)
top-signoff-3    1f643f0 kafue_perm sign-off     +84.7    0        +7.3      0        0   3,716 (58.4%)
flat-timing-2    1f643f0 both       flat, routed +81.4    0        +7.3      n/a      n/a n/a
release-1.0      51cb90f both       sign-off     +84.7    0        +7.3      0        0   3,716 (58.4%)
tracking-1.0     51cb90f both       flat, routed n/a      n/a      n/a       n/a      n/a n/a
tracking-2       b22e9e8 both       flat, routed n/a      n/a      n/a       n/a      n/a n/a
slice-signoff-4  38b00b7 perm_slice sign-off     +54.9    0        +5.9      0        0   1,891 (62.9%)
tracking-3       cd0038a both       flat, routed n/a      n/a      n/a       n/a      n/a n/a
top-signoff-4    cd0038a kafue_perm sign-off     +95.5    0        +8.7      0        0   3,126 (57.2%)
flat-timing-3    cd0038a both       flat, routed +95.8    0        +8.7      n/a      n/a n/a
tree-class SLVT  cd0038a kafue_perm routed       +113.6   0        +9.3      n/a      n/a not read
tree-class LVT   cd0038a kafue_perm routed       +76.0    0        +7.9      n/a      n/a not read
tree-class RVT   cd0038a kafue_perm routed       +24.7    0        -3.2      n/a      n/a not read
slvt-1           cd0038a kafue_perm routed       +103.0   0        +9.8      n/a      n/a 3,477
slvt-2           cd0038a kafue_perm routed       +66.1    0        +9.8      n/a      n/a 3,225
release-1.1      7982127 both       sign-off     +95.5    0        +8.7      0        0   3,126 (57.2%)
slice-sdc-12     d83bae9 perm_slice sign-off     n/a      n/a      n/a       n/a      n/a n/a
slice-spares-1   067454f perm_slice sign-off     +32.3    0        +9.2      0        0   1,887 (62.2%)
top-eco-fault    067454f kafue_perm routed       -78.3    -78.3    +8.6      n/a      0   not read
slice-spares     919d6f8 perm_slice sign-off     n/a      n/a      n/a       n/a      n/a n/a
allow-test       919d6f8 perm_slice sign-off     n/a      n/a      n/a       n/a      n/a n/a
slice-spares-2   1f84866 perm_slice sign-off     +18.6    0        +9.2      0        0   1,889 (62.2%)
derive-1.1       d83bae9 both       flat, routed n/a      n/a      n/a       n/a      n/a n/a
derive-12a       1f84866 both       flat, routed n/a      n/a      n/a       n/a      n/a n/a
slice-signoff-5  4364ac5 perm_slice sign-off     +51.9    0        +7.2      0        0   1,869 (62.2%)
top-signoff-5    4364ac5 kafue_perm sign-off     +29.9    0        +7.2      0        0   3,121 (57.2%)
signoff-12b      4364ac5 both       flat, routed +16.6    0        +7.1      n/a      n/a n/a
eco-trial-1      4364ac5 kafue_perm metal ECO    +30.7    0        +7.2      n/a      0   3,121 (57.2%)
flat-trace-1     205f4fc both       flat, routed +16.6    0        +7.1      n/a      n/a n/a
ring-eco-2       cb16765 both       metal ECO    n/a      n/a      n/a       n/a      0   n/a
bench-ring-1     5f198ba both       bench        n/a      n/a      n/a       n/a      n/a n/a
slice-ring-so-1  5f198ba perm_slice sign-off     +51.1    0        +7.3      0        0   1,869 (62.2%)
top-ring-so-1    5f198ba kafue_perm sign-off     +30.6    0        +7.2      0        0   3,121 (57.2%)
ring-checks-1    273c083 both       flat, routed +16.6    0        +7.1      n/a      n/a n/a
release-1.3      6946b72 both       sign-off     +30.6    0        +7.2      0        0   3,121 (57.2%)
rel-1.2-at-1.3   6946b72 both       sign-off     +29.9    0        +7.2      0        0   3,121 (57.2%)
spare-trials-1   cce5cfb both       metal ECO    n/a      n/a      n/a       n/a      0   n/a
window-trial-1   cfcbcb6 both       bench        n/a      n/a      n/a       n/a      n/a n/a
bench-ring-bad-1 bc3c365 both       bench        n/a      n/a      n/a       n/a      n/a n/a
top-base-1       87482b7 kafue_perm routed       +11.2    0        +9.2      0        n/a not read
top-base-2       7367c3c kafue_perm routed       -31.5    -549.0   +8.9      0        n/a not read
top-base-3       15242d1 kafue_perm routed       +26.4    0        +7.0      0        n/a not read
scan-ports-1     e61b349 both       routed       +30.3    0        +10.2     0        n/a not read
spare-plan-4     de27380 both       slack only   +24.9    0        +7.7      0        n/a not read
merge-1          34858ac kafue_perm routed       -37.7    -863.0   not read  0        n/a not read
merge-2          a98af37 both       flat, routed +22.5    0        +9.7      0        n/a not read
budgets-r1       7a4ac49 both       flat, routed +31.4    0        +9.8      0        n/a not read
slice-signoff-6  cb230ed perm_slice sign-off     +29.3    0        +9.1      0        0   1,828 (60.2%)
top-signoff-6    cb230ed kafue_perm sign-off     +40.7    0        +8.9      0        0   3,627 (58.1%)
block-ir-1       649da77 both       IR, routed   n/a      n/a      n/a       n/a      n/a n/a
slice-signoff-7  36e703a perm_slice sign-off     +29.3    0        +9.1      0        0   1,828 (60.2%)
top-signoff-7    36e703a kafue_perm sign-off     +40.7    0        +8.9      0        0   3,627 (58.1%)
release-2.0a     a49e07a both       sign-off     +40.7    0        +8.9      0        0   3,627 (58.1%)
release-2.0b     325fa64 both       sign-off     +74.0    0        +11.3     0        0   3,659
release-2.0      8baec35 both       sign-off     +40.7    0        +8.9      0        0   3,627 (58.1%)
trial-3.0 slice  d62a4c5 perm_slice placement    -39.0    n/a      n/a       n/a      n/a not read
trial-3.0 top    d62a4c5 kafue_perm placement    -35.6    n/a      n/a       n/a      n/a not read
closure-0        570c44e both       routed       -86.6    -12741.5 +4.1      0        n/a not read
closure-1        fec8408 both       routed       -6.1     n/a      +9.2      0        n/a not read
closure-2        f5849a7 kafue_perm routed       +11.6    0        +9.4      0        n/a not read
closure-3        6728958 kafue_perm routed       +22.2    0        +9.4      0        n/a not read
closure-4        67ab0ff both       routed       +7.6     0        +0.2      0        n/a not read
signoff-3.0-1    67ab0ff perm_slice sign-off     +24.8    0        +6.4      0        0   1,928
signoff-3.0-1    67ab0ff kafue_perm sign-off     +29.7    0        +9.6      0        0   3,162
flat-3.0-1       67ab0ff both       flat, routed +25.5    0        +9.1      n/a      n/a n/a
signoff-3.0-2    22b10ea perm_slice sign-off     -7.8     -22.1    not read  0        n/a 1,956
signoff-3.0-3    40dc149 perm_slice sign-off     +7.6     0        +8.3      0        0   1,965
signoff-3.0-3    40dc149 kafue_perm sign-off     +3.4     0        +7.3      0        0   3,205
flat-3.0-3       40dc149 both       flat, routed +1.8     0        +7.4      n/a      n/a n/a
signoff-3.0-4    74138bc perm_slice sign-off     +31.5    0        +9.5      0        0   1,911
signoff-3.0-4    74138bc kafue_perm sign-off     +18.2    0        +7.6      0        0   3,163
flat-3.0-4       74138bc both       flat, routed +18.5    0        +7.5      n/a      n/a n/a
signoff-3.0-6    c6d4adc perm_slice sign-off     +15.7    0        +6.8      0        0   1,900
signoff-3.0-6    c6d4adc kafue_perm sign-off     +26.7    0        +9.5      0        0   3,348
flat-3.0-6       c6d4adc both       flat, routed +28.9    0        +9.1      n/a      n/a n/a
signoff-3.0-7    9978524 kafue_perm sign-off     +21.6    0        +7.7      0        0   3,388
flat-3.0-7       9978524 both       flat, routed +21.7    0        +8.0      n/a      n/a n/a
signoff-3.0-8    b38514a perm_slice sign-off     +9.7     0        +3.8      0        0   1,926
signoff-3.0-8    b38514a kafue_perm sign-off     +7.7     0        +7.8      0        0   3,225
flat-3.0-8       b38514a both       flat, routed +9.2     0        +7.9      n/a      n/a n/a
rc-3.0-1         3ce8ea6 both       sign-off     +7.7     0        +7.8      0        0   3,225
signoff-3.0-9    work    perm_slice sign-off     +28.3    0        +3.8      0        0   1,921
signoff-3.0-9    work    kafue_perm sign-off     +14.3    0        +9.7      0        0   3,113
flat-3.0-9       work    both       flat, routed +14.1    0        +9.5      n/a      n/a n/a
signoff-3.0-10   work    kafue_perm sign-off     +22.7    0        +9.7      0        0   n/a
flat-3.0-10      work    both       flat, routed +22.9    0        +9.5      n/a      n/a n/a
signoff-3.0-11   work    perm_slice sign-off     +19.3    0        +3.5      0        0   1,922
signoff-3.0-11   work    kafue_perm sign-off     +23.9    0        +7.6      0        0   3,082
flat-3.0-11      work    both       flat, routed +22.3    0        +7.8      n/a      n/a n/a
signoff-3.0-12   work    perm_slice sign-off     +28.7    0        +4.8      0        0   1,925
signoff-3.0-12   work    kafue_perm sign-off     +25.9    0        +9.7      0        0   3,104
flat-3.0-12      work    both       flat, routed +26.4    0        +8.6      n/a      n/a n/a
signoff-3.0-14   work    perm_slice sign-off     +28.7    0        +4.8      0        0   1,925
signoff-3.0-14   work    kafue_perm sign-off     +25.9    0        +7.8      0        0   3,104
flat-3.0-14      work    both       flat, routed +26.4    0        +7.8      n/a      n/a n/a
release-3.0      61ce93a both       sign-off     +25.9    0        +7.8      0        0   3,104
hold-3.1-1       4ef87be perm_slice slack        +29.8    0        +0.5      n/a      n/a n/a
hold-3.1-2       f3920c8 perm_slice slack        +28.7    0        +3.5      n/a      n/a n/a
hold-3.1-2       f3920c8 kafue_perm slack        +30.2    0        +6.8      n/a      n/a n/a
hold-3.1-3       84c5bbf perm_slice slack        +29.0    0        +5.1      n/a      n/a n/a
hold-3.1-3       84c5bbf kafue_perm slack        +23.6    0        +10.0     n/a      n/a n/a
hold-3.1-4       9f4ddf7 kafue_perm slack        +23.6    0        +8.4      n/a      n/a n/a
flat-3.1-4       9f4ddf7 both       flat, routed +22.1    0        +8.4      n/a      n/a n/a
hold-3.1-5       e8d00b6 kafue_perm slack        +23.6    0        +8.6      n/a      n/a n/a
flat-3.1-5       e8d00b6 both       flat, routed +24.4    0        +8.6      n/a      n/a n/a
virus-3.0        61ce93a both       power window n/a      n/a      n/a       n/a      n/a n/a
virus-2.0        8baec35 both       power window n/a      n/a      n/a       n/a      n/a n/a
ir-window-3.0    61ce93a both       drop         n/a      n/a      n/a       n/a      n/a n/a
ir-window-2.0    8baec35 both       drop         n/a      n/a      n/a       n/a      n/a n/a
grid-trial-3.1   61ce93a both       drop trial   n/a      n/a      n/a       n/a      n/a n/a
grid-1           f66ff3b perm_slice routed       +25.0    0        +7.9      1        0   n/a
grid-1           f66ff3b kafue_perm routed       +1.0     0        +8.8      1        0   n/a
extraction-3.1-1 4e71f07 kafue_perm slack        +25.6    0        +7.8      n/a      n/a n/a
extraction-3.1-3 c5d095e perm_slice slack        +28.7    0        +4.8      n/a      n/a n/a
extraction-3.1-3 c5d095e kafue_perm slack        +24.9    0        +8.0      n/a      n/a n/a
signoff-3.1-1    ad68d10 perm_slice sign-off     +28.2    0        +7.3      0        0   1,866
signoff-3.1-1    ad68d10 kafue_perm sign-off     +20.8    0        +11.3     0        0   3,125
flat-3.1-1       ad68d10 both       flat, routed +20.5    0        +9.8      n/a      n/a n/a
aim-3.1-1        ad68d10 kafue_perm routed       n/a      n/a      n/a       n/a      n/a n/a
aim-3.1-2        ad68d10 kafue_perm routed       +6.6     0        +9.3      n/a      n/a n/a
aim-3.1-3        ad68d10 kafue_perm routed       +9.7     0        +9.4      n/a      n/a n/a
aim-3.1-4        ad68d10 kafue_perm routed       +25.0    0        +10.2     n/a      n/a n/a
signoff-3.1-2    8541e2d perm_slice sign-off     +28.2    0        +7.3      0        0   1,866
signoff-3.1-2    8541e2d kafue_perm sign-off     +22.6    0        +10.2     0        0   3,173
flat-3.1-2       8541e2d both       flat, routed +22.7    0        +9.8      n/a      n/a n/a
ring-eco-3.1     8541e2d both       metal ECO    n/a      n/a      n/a       n/a      0   n/a
release-3.1a     8541e2d both       sign-off     n/a      n/a      n/a       n/a      n/a n/a
release-3.1      051f4cf both       sign-off     +22.6    0        +10.2     0        0   3,173
signoff-3.2-1    ae189ae both       sign-off     +22.6    0        +10.2     0        0   3,173
virus-old-3.2    ae189ae both       power window n/a      n/a      n/a       n/a      n/a n/a
virus-3.2        ae189ae both       power window n/a      n/a      n/a       n/a      n/a n/a
signoff-3.2-2    ae189ae perm_slice sign-off     +28.2    0        +7.3      0        0   1,866
signoff-3.2-2    ae189ae kafue_perm sign-off     +22.6    0        +10.2     0        0   3,173
release-3.2      ae9781a both       sign-off     +22.6    0        +10.2     0        0   3,173
================ ======= ========== ============ ======== ======== ========= ======== === ============

Records:

* ``slice-radix``: Slice radix trial.
* ``top-place``: Top placement.
* ``bench`` and ``mutants``: Bench and mutants.
* ``slice-signoff``: Slice sign-off.
* ``top-signoff`` and ``flat-timing``: Top routing and sign-off.
* ``make-signoff``, ``release-1.0`` and ``release-1.1``: Whole sign-off
  from a clean checkout.
* ``flat-a1`` to ``flat-a3``: Flat timing closure (attempts on the top,
  each routed and timed flat with the slices).
* ``slice-signoff-3``, ``top-signoff-3`` and ``flat-timing-2``: Slice
  sign-off, and Top routing and sign-off.
* ``bench-2``: Bench and mutants.
* ``handoff-1``: Hand-off views and constraints.
* ``ir-hot-spots`` and ``ir-hot-spots-2``: IR hot spots and bump array
  positions.
* ``hold-classes-1`` and ``insertion-1``: Hold cells and clock insertion
  of release 1.0.
* ``tracking-1.0``, ``budgets-2`` and ``budgets-3``: Partition hold
  budgets and clock tracking.
* ``handoff-sdc-corners``: Hand-off views and stand-alone constraints.
* ``tracking-2`` to ``tracking-4``, ``slice-signoff-4``,
  ``top-signoff-4``, ``flat-timing-3``, ``tree-class-1`` (the three
  tree-class rows), ``slvt-1``, ``slvt-2``, ``checks-4``, ``budgets-4``,
  ``summed-ir-4``, ``ir-hot-spots-3`` and ``ir-maps-1.1``: Tracking clock
  trees and the layouts of release 1.1.
* ``handoff-3``: the Kafue-PERM integration notes, section 9.
* ``slice-sdc-12``, ``slice-spares-1``, ``top-eco-fault``, ``slice-spares``, ``allow-test``,
  ``slice-spares-2``, ``derive-1.1``, ``derive-12a``, ``slice-signoff-5``,
  ``top-signoff-5``, ``signoff-12b``, ``ir-hot-spots-4`` and
  ``release-1.2``: Hold budgets, spare cells and leakage of release 1.2.
* ``eco-trial-1``: Metal-only ECO trial on the spare layout.
* ``flat-trace-1``, ``ring-eco-1``, ``ring-eco-2``, ``bench-ring-1``,
  ``slice-ring-so-1`` (slice-ring-signoff-1), ``top-ring-so-1``
  (top-ring-signoff-1), ``ring-checks-1``, ``handoff-ring-1`` and
  ``release-1.3``: Ring byte ECO of release 1.3. ``rel-1.2-at-1.3``
  (release-1.2-at-1.3) is ``make signoff-1.2`` at the release 1.3 commit. ``spare-trials-1``
  (ring-spare-trials-1) is ``make ring-spare-trials``: three spare choices
  of the ring ECO, judged by the spare reach check (the record "Ring byte ECO of release 1.3",
  section 5.1). ``window-trial-1`` is ``make eco-bench-window-trial`` with
  ECO_WINDOW_EDGES of 4, 3, 2 and 1 (the record "Ring byte ECO of release
  1.3", section 7).
* ``review-2.0``, ``bench-ring-bad-1``, ``ci-function-2.0``,
  ``slice-function-2.0``, ``top-base-1`` to ``top-base-3``, ``merge-1``,
  ``merge-2``, ``budgets-r0``, ``derive-r1``, ``budgets-r1``,
  ``handoff-sdc-r1``, ``slice-signoff-6``, ``top-signoff-6``,
  ``slice-signoff-7``, ``top-signoff-7`` and ``release-2.0``: New base
  layers of release 2.0. ``scan-ports-1``: Scan ports at their chains.
  ``spare-plan-1`` to ``spare-plan-4``: Spare plan of release 2.0.
  ``block-ir-1``: IR drop of the whole block.
* ``trial-3.0``: Trial of the 1.2 GHz grade. ``closure-0`` to
  ``closure-4``, ``signoff-3.0-1`` to ``signoff-3.0-8`` and the flat rows
  beside them: Timing closure of the 1.2 GHz grade.
* ``rc-3.0-1``: a fresh clone of the 1.2 GHz candidate, make signoff,
  ``signoff run --release`` on both levels and make handoff (the record
  "Timing closure of the 1.2 GHz grade", section 10; excerpt
  rc_3.0_1.txt in the excerpts folder).
* ``bump-shift-3.0``: ``make ir-bump-shift`` on the candidate's layouts
  (the record "Timing closure of the 1.2 GHz grade", section 11).
* ``signoff-3.0-9`` to ``signoff-3.0-14`` and the flat rows beside them:
  Timing closure of the 1.2 GHz grade, section 12. They ran on the
  working tree before the commit that holds their changes (``work``), each
  a whole ``make signoff`` but signoff-3.0-13, which ran the slice's
  sign-off and the budget check on the layouts of signoff-3.0-12 and has
  no row of its own. Run signoff-3.0-9 failed the record check, run
  without ``--record``, and the hold budgets; signoff-3.0-10 and
  signoff-3.0-12 the hold budgets; signoff-3.0-11 the slice's ``sdc``
  check, the top's ``levels`` check with it, and the spare reach.
* ``release-3.0``: a fresh clone of release 3.0, make signoff, ``signoff
  run --release`` on both levels and make handoff (Kafue-PERM release 3.0,
  the record "Timing closure of the 1.2 GHz grade", section 13; excerpt
  release_3.0.txt in the excerpts folder). ``bump-shift-3.0b``: ``make
  ir-bump-shift`` on the layouts of signoff-3.0-14, which the release run
  rebuilt bit for bit (the same record, section 13). ``ring-eco-3.0b``:
  ``make trial-ring-eco`` and ``make eco-bad-input`` on the same layouts
  (the same record, section 13).
* ``hold-3.1-0`` to ``hold-3.1-5``, ``flat-3.1-4`` and ``flat-3.1-5``:
  Hold cells of the 1.2 GHz grade. Run hold-3.1-0 measured the release layouts and has no
  row. The others ran ``signoff run --only slack,electrical`` and
  ``--only power`` on layouts built in one clone, so their hold is at FF
  and the stage column names the checks. Run hold-3.1-3 failed the hold
  budgets on ``rc_data``, and runs hold-3.1-4 and hold-3.1-5 are its
  slice with the top built again.

* ``virus-3.0``, ``virus-2.0``: Power of the power-virus window. Each is
  ``make virus-power`` on a release's clean build.
* ``ir-window-3.0``, ``ir-window-2.0``, ``grid-trial-3.1`` and ``grid-1``:
  Power grid of release 3.1. The first two solve a release's layouts at
  1.25 times its window's power, the trials widen straps in a routed
  layout, and ``grid-1`` rebuilt release 3.0's settings with the new grid
  alone; its rows are the flow's routed reports.
* ``extraction-3.1-0`` to ``extraction-3.1-3t``: Extraction correlation
  of release 3.0. They ran in a clone on a branch, and their commits were
  applied to main as 254e9c0 (77221f2 there), 4e71f07 (1ed4d2f), dea87a7
  (b48f35e), c5d095e (f7f8132), abbd62a (6b2751d), 68427da (95115af) and
  83bec50 (eb44e8d); the branch's d57fcdd, four threads for the top's
  routing stages, was not applied, so main routes the top on six. The
  ``hold-3.1`` runs ran the same way, and their commits are in main as
  5b65919 (40b90a4), d50719a (4ef87be), f54b858 (f3920c8), db562e1
  (84c5bbf), c844c1f (9f4ddf7) and 7395714 (e8d00b6); their 8339e99,
  a thread setting of the top's route stages, was not applied.
* ``signoff-3.1-1``, ``aim-3.1-1`` to ``aim-3.1-4`` and ``signoff-3.1-2``:
  Power grid of release 3.1, section 5. Run signoff-3.1-1 is a whole
  ``make signoff`` that failed the clock tracking check and, run without
  ``--record``, the record check and the top's levels check with it. The
  aim runs built the top from its tree in a clone, and their rows are the
  flow's routed reports. Run signoff-3.1-2 is a whole ``make signoff`` with
  ``--record``, 18 steps passed.

* ``ring-eco-3.1``: ``make trial-ring-eco`` and ``make eco-bad-input`` on
  the layouts of signoff-3.1-2: no cell added or moved, 19 and 21 nets
  routed again, spare reach held at both levels, every bad edit refused.
* ``release-3.1a`` and ``release-3.1``: a fresh clone of the release
  commit, make signoff, ``signoff run --release`` on both levels and make
  handoff (Kafue-PERM release 3.1, the record "Whole sign-off from a
  clean checkout", excerpt
  release_3.1.txt in the excerpts folder). Run release-3.1a, of commit
  8541e2d, stopped its make at the clock slew check and ran no further.
  The layouts of release-3.1 equal those of signoff-3.1-2 bit for bit.
* ``signoff-3.2-1``, ``virus-old-3.2``, ``virus-3.2`` and
  ``signoff-3.2-2``: Load-return bus of the power virus. Run signoff-3.2-1
  is a whole ``make signoff`` on a new machine with an empty build, which
  rebuilt the layouts of release 3.1 bit for bit; it passed 16 steps and
  failed the record check of both levels (the workload power with the
  toggling bus, and the top's sum of path bounds with the shift override
  at 533 ps), and the top's levels check with it. Run virus-old-3.2 gave
  release 3.1's workload dump to the new window check, which failed, and
  to release 3.1's, which passed. Run virus-3.2 is ``make virus-power``
  with the dump kept and ``make virus-bad-inputs``, 11 of 11. Run
  signoff-3.2-2 signed both levels off with ``--record``.
* ``release-3.2``: a fresh clone of the release commit, make signoff,
  ``signoff run --release`` on both levels, make handoff and make leakage
  (Kafue-PERM release 3.2, the record "Whole sign-off from a clean
  checkout", and the release's excerpt in the excerpts folder).

The tracking rows give no slack: their figures are the gaps between the
levels' clock insertions, in their records. The tree-class and slvt rows
are the flow's routed reports of trials, not sign-off runs, and their
hold is at FF. The LVT tree-class row is the layout before the ECO stage,
which stopped on that trial. Run slice-spares-1 failed the structure and
constrained checks on the spares' open clock pins, and slice-spares-2,
slice-signoff-5 and top-signoff-5 failed only the record check, which
compares with runs/signoff.csv before it was brought to them. Runs
slice-sdc-12, slice-spares and allow-test ran single checks with
``--only``, and
top-eco-fault is the flow's routed report of the top whose ECO stage
strung repeaters on the ``iss_valid`` enable. The eco-trial-1 row gives
the design's worst slacks after the metal-only change, from its sign-off.
Run flat-trace-1 timed the release 1.2 inputs again in several sessions
to trace one path, and its row gives the flat check's figures. Run
ring-eco-2 is both levels' ECO stage, whose figures are cells and nets
(the record "Ring byte ECO of release 1.3", section 3), and ring-eco-1, its first run, timed
the top's port paths without the clock trees. Run bench-ring-1 is the
bench, coverage and mutant checks of both ring configurations on the
patched copy. The sign-off rows of release 1.3 are the changed levels,
and ring-checks-1 gives the flat check on them. The top-base and merge rows of release 2.0
are the flow's routed reports of the top (hold at FF), and the flat rows
give the flat check on the flow's own extraction. Run scan-ports-1 gives
the top's routed report, and spare-plan-4 the top's sign-off slack and
electrical checks alone (``--only``). Runs slice-signoff-6 and
top-signoff-6 failed only the record check, and the top's levels check
with it, before runs/signoff.csv was brought to the new layouts by
slice-signoff-7 and top-signoff-7 (``--record``), which passed. Run
release-2.0a was stopped in its ``--release`` runs and release-2.0b in
its own checks, each after ``make signoff`` (the record "New base layers
of release 2.0", section 5). The release-2.0b row gives its top's
sign-off setup, which failed the record check.

The trial rows give the worst slack behind a trial clock tree on the
placed levels, with no hold or TNS read. The closure rows are the flow's
routed reports (setup at SS, hold at FF): closure-0 gives the top's setup
and the slice's hold, closure-1 the top's setup and the slice's hold,
closure-2 and closure-3 the top alone, whose slice was that of closure-1,
and closure-4 the slice's setup and hold. Run signoff-3.0-1 failed only the
record check, whose figures are release 2.0's, and the top's levels check
with it, and its make signoff failed the hold budgets and the slice's
spare reach after the ring change (the record "Timing closure of the 1.2
GHz grade", section 7). Runs signoff-3.0-2 to signoff-3.0-6 failed the
record check alone at each level, with the top's levels check; their
make signoff failed the hold budgets in each, the slice's spare reach in
signoff-3.0-4 and the hand-off SDCs in signoff-3.0-4. Run signoff-3.0-2,
on commit 22b10ea with the budgets that commit 40dc149 then took in,
stopped after the slice, which also failed DRC and LVS on a GDS that
make had not streamed again, and its TNS is the slice's over 8
endpoints. Run signoff-3.0-7 signed off the top alone with ``--record``
on the slice of signoff-3.0-6, and failed the hold budgets only. Run
signoff-3.0-8 is ``make signoff`` with ``--record``, 14 passed and 0
failed, on the layouts that the release run rebuilt.
