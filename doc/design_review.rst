=============================
Kafue-PERM design review
=============================

1 Result
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, budgets across the
boundary and the corners, the clock and power plans, and the design's own
hazards. Findings R1 to R15 come from the first review of the plan and S1
to S4 from a second one. Every fix is carried in the Kafue-PERM
specification and the Kafue-PERM interface.

The findings are listed below. Testbench runs are named by their plusargs
and layout runs by their run names: slice-radix for the slice placement at
each radix, top-place for the top placement and global route,
slice-signoff-2 and top-signoff for the whole sign-off runs of the routed
slice and the routed top, and flat-timing for the flat timing check. The
project's own checks (the scan shift simulation, the four-state reset
simulation and the summed IR-drop check) ran at the commit of run
top-signoff, on its layout where they read one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - The slice north edge is the block's north edge, so each ``lr_in``
       port drives a slice pin with no top cell between. All 576 ports fail
       the electrical check and the top cannot repair them.
     - A strip of 13 top rows (3.51 um) along the north edge holds one
       buffer for each ``lr_in`` port. The outline grows by the strip and
       its halo. The routed top passes the electrical check on every
       ``lr_in`` port.
     - runs top-place and top-signoff
   * - R2
     - high
     - Valid bits were gated by the previous valid. After one permute and an
       idle cycle P1 valid stays 1, and in reset P1 gets no edge, so its
       valid is unknown.
     - Valid bits are clocked every cycle and take the reset. Only data
       registers are gated.
     - ``+test=random +seed=1``, ``+test=both_resets``, four-state reset
       simulation with run top-signoff
   * - R3
     - medium
     - Slice 2 disabled, opcode 1, ``iss_mask[23:16]`` = 0. The result must
       keep table A bytes 16 to 23, but the plan returned 0.
     - A disabled slice returns the old destination in all its lanes. Its
       old and mask registers stay clocked.
     - ``+test=enables``
   * - R4
     - high
     - With a two-phase handshake a core reset between the request and the
       core's action made the ring report a preset done that never
       happened. A counter access during a core reset waited without bound.
     - Four-phase handshake, request and acknowledge reset to 0. Core in
       reset is brought to ``ring_clk`` and makes counter frames answer not
       ready.
     - ``+test=counter_reset``
   * - R5
     - high
     - With 1.5% at the top and 0.9% in a slice, a slice clock cell in the
       hot spot sees 2.4%, which is 3.0% at 1.25 times the power against
       the 2% clock-cell limit.
     - General limit shared 1.2% and 1.2%. Clock cells get 1.2% at the top
       and 0.4% in the slice. The summed drop passes with this split. At
       1.25 times the power the worst VDD cell sees 1.368% and the worst
       clock cell 1.364%, and the slice's clock cells spend 0.28% of their
       0.4%.
     - summed IR-drop check with run top-signoff
   * - R6
     - high
     - ``bc_valid`` crossed the spine to every slice's P1 clock-gate enable.
       At 750/250 ps the early gate clock left about -15 to -40 ps at SS.
     - One P0 valid copy under each slice. ``bc_valid`` gets 250 ps at the
       top and 750 ps in the slice, and ``iss_valid`` sits mid-edge. The
       placed top has +97.0 ps on ``bc_valid`` against its 250 ps. Timed
       flat on the routed layout, ``bc_valid`` to the P1 clock gates has
       +618.4 ps of setup at SS and +80.2 ps of hold at FF.
     - runs slice-radix, top-place and flat-timing
   * - R7
     - medium
     - The ring-clock chain held 190 to 330 flops against about 560 in
       each core chain, so the chains were not balanced.
     - 33 chains of equal length within one flop, with a lockup latch
       wherever a chain changes clock. The placed top has 33 chains of 677
       and 678 flops with one lockup latch. The scan shift simulation of
       the routed netlists sees 33 chains of 677 and 678 flops.
     - run top-place, scan shift simulation with run top-signoff
   * - R8
     - medium
     - From a random start, ``res_valid`` stayed 1 for a cycle after the
       reset fell. A slice reset released two registers after P0 dropped
       the first permute that the top reported.
     - ``res_valid`` has a specified edge after the fall. The slice reset
       releases exactly one register after the P0 valid.
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=both_resets``
   * - R9
     - medium
     - Reset enable and override synchronizers gave the first permute after
       a core reset the reset values. Combining the overrides before one
       synchronizer put logic ahead of its first stage.
     - Those synchronizers are not reset. Each override is synchronized on
       its own and ORed after.
     - ``+test=core_reset``, ``+test=enables``
   * - R10
     - medium
     - A 60 um slice at 52% holds 1,872 um2, leaving 0.065 um2 for each
       non-flop cell against a usual 0.08 um2. A long M2 trunk with RVT
       repeaters missed the cycle.
     - The slice edge is derived from the synthesized area, and the
       outline from the slice, with margins and halos. Trunks use M4 and M6
       first. The placed slice is 56.16 um at R = 8, and the outline is
       501.984 by 100.170 um with a spine of 140 rows. Both levels route
       with no router violation.
     - runs slice-radix, top-place, slice-signoff-2 and top-signoff
   * - R11
     - medium
     - The slice south edge carries about 1,330 pins on 64 um, 45% of the
       M3 and M5 tracks before straps.
     - Pins placed by column with a density report. If the edge does not
       route, ``rc_data`` and ``lr_out`` move to the side edges. At R = 8
       the edge carries 1,303 pins at 47.7% of its M3 and M5 tracks, and
       the placed global route ended without overflow. The detailed route
       ended with no violation and no judged DRC marker, so the pins stay
       on the south edge.
     - runs slice-radix and slice-signoff-2
   * - R12
     - low
     - R moves a slice by less than a tenth, since every R keeps 8,192
       first-select crosspoints.
     - R is chosen nearest 20,000 placed cells, and the planned size is
       corrected if none comes near. None came near. R = 8, at 10,579
       placed cells, is committed and the size is corrected to about
       10,600 cells a slice. Routed, with 1,547 hold delay cells, the slice
       has 12,191 cells and the block 121,704.
     - runs slice-radix and slice-signoff-2
   * - R13
     - low
     - The slice's result valid output had no load. The stated reason for
       hardening was wrong, since flat timing of 172,000 cells fits.
     - The output is removed. Slices are hardened because a whole sign-off
       run of the flat design does not fit the memory.
     - run slice-radix
   * - R14
     - none
     - The sign-off help was read as turning only one named line into a
       figure.
     - No change. Every ``FIGURE NAME value`` line of the workload run
       becomes a figure ``bench_NAME``.
     - ``+test=workload``
   * - R15
     - medium
     - ``iss_opcode`` selects the old destination of all 512 P0 bits in the
       600 ps after its input delay. From a pin at one end of the south
       edge the fan-out takes about 495 of about 510 ps.
     - ``iss_valid`` and ``iss_opcode`` sit at the middle of the south edge
       and fan out from there. The placed opcode fan-out has +114.8 ps.
     - run top-place
   * - S1
     - high
     - A slice enable changed while permutes were in flight. P1 used the
       new enable and the merge the old one, so a result was built from
       stale table data.
     - The enable is carried from P1 beside the valid bit. The P2 clock
       gate and the merge use the carried copy.
     - ``+test=review``, ``+test=enables``
   * - S2
     - high
     - The asynchronous assertion of a reset synchronizer's output was
       sampled as data by running logic (ring node request and state
       flops, ``res_valid``).
     - Two plain flops follow each reset synchronizer. The later
       ``res_valid`` edge is specified and the flops are counted in the
       minimum reset lengths.
     - ``+test=review``, ``+test=core_reset``, ``+test=ring_reset``,
       four-state reset simulation with run top-signoff
   * - S3
     - medium
     - The effect of a ring reset alone on running permutes was not
       defined.
     - A ring reset sets enable 1 and overrides 0, and running permutes use
       them within a stated number of core cycles.
     - ``+test=review``, ``+test=ring_reset``
   * - S4
     - high
     - A counter request caught by a core reset was refused and then
       carried out after the release.
     - The ring side cancels the pending request on seeing the core reset,
       marks it cancelled and never sends it again. A counter frame that
       arrives while another request is pending answers not ready.
     - ``+test=review``, ``+test=counter_reset``
   * - B1
     - medium
     - Mutant 11 holds the first stage of slice 0's override synchronizer
       at 0, so slice 0's override never opens its clock gates. Every
       bench run passed, because no port shows a gate that stays shut
       while no permute is in flight.
     - A probe bound into every clock-gate cell (``tb/clock_gate_probe.sv``)
       counts the gated clock's pulses, and the bench requires, at every
       core edge with no permute in a gate's stages, that a slice's five
       gates run while its override or the global one is set and stop while
       both are clear, and that the top's P0 and P4 gates follow the global
       override. The sign-off's own bench may not bind into the design, so
       the probe runs as an extra bench of the sign-off configurations,
       whose mutant check then catches mutant 11.
     - ``+test=enables`` and five more runs with the probe, the probe
       runs of run bench-2 (the record "Bench and mutants")
   * - B2
     - medium
     - The ring clock was exactly ten core periods at one phase, so every
       crossing met the other clock at one phase, and no run showed that
       the bench accepts the other outcome of an either-outcome window.
     - Two runs clock the ring at 13.61 ns and 10.37 ns with a start phase
       from the seed, and every run counts each window's outcomes at each
       of its edges and lists a window with one outcome unseen as a miss.
       In the RTL every window still ends one way at each edge. Copies with
       synchronizers that take a change one edge late, always or at random,
       pass every run, and the random one shows both outcomes of ten of the
       eighteen windows.
     - ``+test=windows +seed=3 +ring_ns=10.37``,
       ``+test=random +seed=2 +ring_ns=13.61``, run bench-2
   * - F1
     - high
     - The slice's timing views, as the timer writes them, leave out part
       of the slice's clock tree (167 ps on ``lr_out`` at SS, 40 to 200 ps
       by pin class), end their clock-tree paths short of the registers,
       and give each input only its first cell's capacitance. The top's
       tree aimed the slices by those paths and its hold repair sized the
       load-return cells by those arcs, so flat the slices were clocked
       84 ps late at SS, ``lr_out`` missed setup by 62.4 ps and ``lr_in``
       hold by 43.6 ps, while both levels passed alone.
     - Each view is moved to the slice's own routed pin timing, arc by arc,
       with the clock-tree paths set to the earliest and latest register
       arrival and each input's capacitance to its whole net; the moved
       view must reproduce the layout within 0.5 ps. The top's tree is
       aimed by the moved paths, and its hold after global route is
       repaired on the tree stage's estimate. The top's own views are moved
       the same way.
     - ``make check-views`` (2.6 ps worst at the top's pins), flat-timing-2,
       the record "Flat timing closure"
   * - F2
     - medium
     - The slice's clock tree was RVT and the top's SLVT, so the two
       scaled apart between the corners. Timed flat on release 1.0, the
       slices' registers were clocked 24.1 ps after the top's at SS and
       12.4 ps before them at FF (run tracking-1.0). No single aim of the
       slice clock pins held at both corners, so the top straddled them
       with delay cells, and the hold repair of both levels paid for the
       swing (998 top hold cells on the ``rc_data`` to P4 paths alone).
     - Both trees are built from SLVT cells, clock gates included, and
       held in that class after repair. The slice clock pins hang on the
       builder's leaves without taps, and the top's aim adds a delay cell
       below a slice pin only where the slice is early at both corners,
       corrected by the offset between its wire estimate and the routed
       layout. ``make check-clock-tracking`` holds the two levels' mean
       insertion within 10 ps at SS, TT and FF.
     - ``make check-clock-tracking`` in ``make signoff``, runs tracking-2,
       tracking-3 and release-1.1
   * - F3
     - medium
     - The slice's constraints held every partition pin to a 0 ps
       minimum delay outside, although the top's P0 registers drive the
       broadcast pins through the spine and share the slice's clock tree.
       The slice's hold repair answered that budget rather than the
       assembled block: 1,547 of its 12,191 cells were hold cells, while
       flat the P0 to P1 paths kept +50.4 ps of hold slack at FF (runs
       hold-classes-1 and flat-timing-2).
     - Each pin class gets one ``-min`` line, derived from the routed
       top as the lower of its SS and FF figures less 10 ps, written
       alike in the slice's SDC of both modes and in its sign-off
       configuration, and ``make check-partition-budgets`` proves every
       line flat in both modes. Release 1.1 wrote the positive budgets as
       0 ps on a false premise (F4). Release 1.2 applies them all.
     - ``make check-partition-budgets`` in ``make signoff``, runs
       budgets-3, derive-12a and release-1.2
   * - F4
     - medium
     - Release 1.1 listed an open row, ``hold_budgets``, which stated that
       the slice's port limits allow no minimum above 0 ps. The locked
       limits of the slice hold no port entry at all. The bound came from
       the project's own sign-off configuration, which wrote every port
       class as ``input_ns = [0.0, ...]``, so the sign-off's SDC check
       failed the first trial of positive budgets (budgets-2), and the
       failure was read as a limit of the specification. The row, the
       README, the specification and this review repeated the mistake,
       and each slice kept about 540 hold cells that the assembled block
       does not need.
     - The configuration's port entries now carry the derived minimum
       of each class, func and shift, each shift class ahead of the entry
       for the other pins. The row is removed. The cause is that the
       failing item named the configuration's bound and it was not traced
       to the file that set it.
     - Slice sign-off SDC check with positive budgets (run
       slice-sdc-12, 21 of 21), runs slice-signoff-5 and release-1.2
   * - F5
     - medium
     - Neither level held a spare gate or register. Once the base layers
       are frozen, any logic fix, such as the planned gating of
       ``ring_out_data`` by ``ring_out_valid`` at every ring node, would
       need new base layers.
     - Both levels carry fixed clusters of RVT spares on an even grid (16
       in the slice, 28 at the top), each with eight AND functions, an
       AO22 select, AO21, OA21, XOR2, OR2, NOR2, a buffer and a scan
       register, all inputs tied low (Kafue-PERM specification, section
       14). A metal-only ECO stage wires them in.
     - ``make check-spare-reach`` in ``make signoff``, the metal-only ECO
       trial (the record "Metal-only ECO trial on the spare layout"), release-1.2

Three lesser points were left to the specification and are handled there.
Each R tried is recorded with its timing and congestion in run slice-radix,
and the power was measured at the committed R = 8 alone (8.52 mW a slice in
run slice-signoff-2). The counter request carries its operation. The top's
IR share was checked on the routed top at its own power, where the top
spends 0.81% on VDD and 0.85% on VSS of its 1.2% (run top-signoff).

2 Finding of the testbench
==========================

The ``+test=counter_reset`` run found one hazard that neither review had
raised. The core snapshot of the counter took no reset and was loaded on
the raw request and acknowledge terms. When ``core_rst_n`` fell in the two
ring cycles before the ring side saw the acknowledge of a capture, the
snapshot took the cleared count during the reset, and the completed capture
read 0. The snapshot now loads only while the core domain is out of reset,
as the Kafue-PERM specification, section 7.2, and the Kafue-PERM interface,
section 8.3, state. All eleven testbench runs pass on the RTL with the fix.

3 Findings of the project's own checks
======================================

The four-state reset simulation found no unknown control output or register
after reset, and the P1 to P3 clocks stop two cycles after the last
permute. Flat timing found one failure that neither review had raised
(F1 above): the load-return paths failed flat while both levels passed
alone, because the slice's timing views left out part of its clock tree.
With the views moved to the slice's own routed timing, flat timing passes
in both modes at SS and FF (run flat-timing-2).

Two findings came from the records of release 1.0 rather than from a
failing check (F2 and F3 above), and two from the review of release 1.1
as a hand-off (F4 and F5). None of them changes the function. F2 to F4
cost area and power, and F5 would have cost a re-spin for any later fix.
The tracking and budget checks were written for them and run on release
1.0 first, where the tracking check fails (run tracking-1.0).

4 Review of the release 1.3 change
==================================

The make targets named in this section are those of release 1.3's
commit, 6946b72, from which release 1.3 is rebuilt.

The plan of the ring byte change (Kafue-PERM specification, section 15,
and the Kafue-PERM interface, section 6.5) was reviewed before its edit
lists were final, by working concrete cases through it: edges around a
ring reset in the middle of a frame, power-up, scan shift, the scan flops'
polarity, the net on each valid register's D pin in both netlists, loads,
the slice's LEF, and the edge counts against the RTL. The review confirmed
that the gate net is an AND of the node's reset and its input valid at
both levels, that every byte register holds its true value, and that the
edge counts match the RTL. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - G1
     - high
     - No check judged the new rule. The bench judged ``ring_out_data``
       only while ``ring_out_valid`` was 1, and the four-state bench
       never looked at a byte, so a gate taken from the valid register
       itself, one cycle late, would have passed every run: after the
       edge at which the last byte of a frame leaves, valid is 0 and the
       byte still holds it. The nodes before slice 7 are not visible at
       the ports at all.
     - A bench patch in ``eco/``: every run checks at every ring edge
       from the fifth after the first fall that the byte at ``ring_out``
       is 0x00 while valid is 0, and the scoreboard predicts 0x00 there.
       A probe bound into every slice checks the top node's byte (slice
       0's inputs) and every slice's own byte in the extra benches, and
       the four-state bench requires every node's byte to be known and
       0x00 while its valid bit is 0.
     - ``make eco-bench-bad-input`` (every run fails on the released
       RTL), bench and mutants of both ring configurations (run
       bench-ring-1), release-1.3
   * - G2
     - medium
     - The top's ECO rewired two nets that it did not touch
       (``lr_out[26]``, a load-return output, and the scan output of a
       counter snapshot register), and its check passed, while the plan
       said that only touched nets are routed again.
     - The router cannot be kept off neighbouring segments without
       freezing whole layers, so the plan now says that it may move them.
       The stage lists every such net, and the ECO's timing step times
       each of them at SS and FF with the rewired registers; sign-off
       times every path.
     - ``make ring-eco`` timing reports (run ring-eco-2), release-1.3
   * - G3
     - medium
     - ``make signoff`` and ``make handoff`` ran only the release 1.2
       levels, so a release 1.3 hand-off would have shipped the layout
       without the gates.
     - ``make signoff`` rebuilds the release layouts, checks their sums,
       applies both ECOs and signs off the changed levels with the
       project's own checks. ``make handoff`` builds every view from the
       changed levels. Release 1.2 keeps ``make signoff-1.2`` and
       ``make handoff-1.2``.
     - release-1.3
   * - G4
     - low
     - The interface stated the rule as holding from the fifth edge after
       the fall, which understates it: the gate is the valid bit's own
       next state, so the rule holds at every functional edge. It also
       gave the master's idle ring as the reason for a zero byte just
       after the release, while every node is still in reset then.
     - The rule is stated for every functional edge, with the edges at
       which each node takes and leaves the reset as the reason for the
       in-reset rows.
     - Bench check from the first edge at which the valid bit is known
       (bench-ring-1)
   * - G5
     - low
     - Found by ``make check-spare-reach`` on the changed levels, with the
       ECO's spares counted as used: the change takes all five AND2 and
       three NAND2 of the cluster nearest each ring node, so the AND2 and
       NAND2 reach round those clusters grows to 23.7 and 24.0 um in the
       slice (limit 15 um) and 43.3 and 43.0 um at the top (limit 32 um).
       The spare plan sized each cluster for this change alone and left
       no second AND stock near the ring nodes.
     - None in metal, since no cell can be added and the change must use
       the nearest cluster's AND functions. The clusters keep an AO21, an
       OA21 and an AO22, each an AND function while its tied input stays
       low, and every other kind keeps its reach. Listed in
       signoff/pending as ``spare_reach_after_eco``. Of three spare
       choices (the record "Ring byte ECO of release 1.3", section 5.1) only one that takes
       two functions from the second-nearest cluster meets the reach, and
       it breaks the change's rule of the nearest cluster. A release with
       new base layers would add AND functions beside each ring node.
     - ``make check-spare-reach`` with the edit lists (runs ring-checks-1
       and release-1.3); ``make ring-spare-trials`` (run
       ring-spare-trials-1)

5 Review of the release 2.0 plan
================================

The plan of release 2.0 (Kafue-PERM specification, section 18) was
reviewed in the same way before the layout work, by working concrete
cases through the pin and chain plan, the hold budgets, the spare plan
and the IR solve. Each finding below was checked against the layout
files of release 1.3 and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - high
     - The budget rounds had no reachable end. A budget derived with a
       10 ps margin and rounded down keeps 10 to 11 ps on its own layout,
       so any rebuild that lowers a figure by more than 1 ps fails the
       10 ps requirement. Release 1.2's one rebuild lowered ``lr_in`` by
       8.1 ps and ``core_rst_n``, ``bc_valid`` and ``bc_index`` by 3 to
       5 ps. The plan also assumed that a rebuilt slice leaves the top's
       path as it was, while the top's hold repair and its clock aim both
       read the slice's views, and one aim delay cell moves a copy by
       about 13 ps at FF.
     - Budgets are derived with a margin of 20 ps and accepted at 10 ps,
       at most two rounds are run, and the record gives the figures, aim
       cells and hold cells of each round.
     - ``make check-partition-budgets``, which now fails a class under
       10 ps (it fails eight classes on the release 1.3 layout)
   * - H2
     - medium
     - Chain 32 needs 379 top core flops and the west logic holds about
       107, so the other 272 came from under the slices. Release 1.3's
       deal from west to east moved every slice's segments east by
       272 - 34i flops, and slice 0's segments lay mostly under slice 1,
       about 50 um from its pins. A ``scan_out`` port under its own slice
       and a 10 um bound could not both hold.
     - The flops of each lane group are cut into four strips by count,
       one a chain, and each strip gives its surplus to chain 32 (277
       flops in all, as built), so each slice's four chains keep the
       flops under it. The review proposed 34 flops a slice and
       ``scan_out[32]`` under slice 7; the build keeps ``scan_out[32]``
       on the west edge, where chain 32 ends on the west logic.
     - Chain report of the stitch stage, scan port report, floorplan and
       scan check
   * - H3
     - medium
     - A short port path can miss hold with the stand-alone hand-off SDC
       of FF. Its output ``-min`` counts from the reference register's
       late arrival without the reconvergence credit of about 35 ps that
       the project's SDC gives, so a flop about 10 um from its
       ``scan_out`` port (clock to output, buffer and wire, about 25 ps
       estimated) misses by about 20 ps while the flow sees positive
       slack. Release 1.2's ``res_data[234]`` held by only +0.1 ps with
       the hand-off SDC against +11.9 ps with the project's.
     - The top's hold repair adds the credit to the hold need of every
       port path.
     - ``make check-handoff-sdc`` at SS, TT and FF in both modes
   * - H4
     - medium
     - A byte-wide change at port registers, which the plan names as
       likely targets, would take the AND functions of a grid cluster
       that holds only five (three AND2, two NAND2): in the slice's
       south-east corner, taking all five from one cluster and three from
       the next leaves the corner register 26.6 um from an AND2 and a
       NAND2, over the 15 um limit, as in release 1.3.
     - A metal-only change leaves at least one spare of every kind in
       every cluster, and the spare reach check computes byte-wide
       changes by that rule at each ring node and at a byte of port
       registers where the clusters are sparsest.
     - ``make check-spare-reach``
   * - H5
     - low
     - The byte cluster's list held 18 cells while its count and the
       totals used 19.
     - A NOR2 is added to the byte cluster, 19 cells with two ties.
     - ``make check-spare-reach`` counts

6 Review of the release 3.0 plan
================================

The plan of release 3.0 (Kafue-PERM specification, section 19) was given,
with the requirements and the specification, to a reviewer who had no
part in it, after the trial and the first routed builds. The reviewer
worked the cycle budget of each class, the clock-gate enables, the
load-return bus, the hand-off constraints, the derates and the drop
through it for about ten minutes and reported the five faults below. Each
was checked against the routed layouts and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - high
     - ``iss_valid`` reaches the P0 clock gate of lane group 0 or 7 from
       the middle of the south edge, about 220 um, in 833 - 400 - 30 ps
       less the gate's early clock (112 ps) and its setup time. The plan
       named only an SLVT guard leaf, which saves about 14 ps of the
       86.6 ps that closure-0 missed by.
     - Checked on the routed top: with the port hold cells gone and the
       guard leaves in SLVT the path keeps +44.4 ps (closure-1) and
       +39.7 ps (closure-3), so no change of the gating is needed. The
       plan now gives the routed figure of every class.
     - Routed top setup at SS on the ``g_group*.u_gate`` enables
       (``make routed-classes``)
   * - T2
     - high
     - ``lr_out`` has 833 - 450 - 30 = 353 ps from the slice register to
       the port, and release 1.2's flat +92.3 ps at 1.0 ns is -74.4 ps at
       0.833 ns. The plan fixed ``lr_in`` and ``lr_out`` together by the
       port hold credit, which does not touch ``lr_out``'s setup.
     - Checked flat on the closure-3 layouts: ``lr_out`` keeps more than
       the worst output path (+11.3 ps, ``res_data``), since synthesis
       and placement at 0.833 ns put the load-return registers in the
       south of the slice. The check showed instead that ``lr_in`` ran
       through an HB1 delay cell that repair had made of the slice's
       input buffer (116 ps at a slew of 222 ps). The plan lists
       ``lr_in`` and ``lr_out`` apart, and the slice keeps delay cells
       out of its port buffers (section 19.5).
     - ``make check-flat-timing``, load-return and output classes
   * - T3
     - medium
     - The stand-alone hand-off SDCs lose the reconvergence credit at
       setup too, up to 32.2 ps on an output in release 2.0, and P4 to
       ``res_*`` (253 ps after the output delay) was missing from the
       plan's classes.
     - Confirmed on the layouts of run signoff-3.0-4: ``res_data`` kept
       +18 ps at SS with the project's SDC and missed by 29.2 ps with the
       hand-off one, which gave up 47.8 ps of credit. P4 to ``res_*`` is
       in the plan with its routed figure, and the layout stages ask the
       result paths for 48 ps more setup (``::port_setup_credit``), as
       they ask the output classes for their hold credit.
     - ``make check-handoff-sdc`` in both modes at SS, TT and FF
   * - T4
     - low
     - The plan counted the 5% derates on one side only: clocks that part
       at the root lose 5% of the launch and 5% of the capture insertion,
       about 38 ps, and the splits add up to the cycle.
     - The text gives 38 ps and leaves the boundary paths to the flat
       check, which times both clocks as built.
     - ``make check-flat-timing``
   * - T5
     - low
     - The plan cited routed figures of run closure-0 that no record in
       runs/ held.
     - The record "Timing closure of the 1.2 GHz grade" gives every round
       with its failing paths and figures.
     - runs/ and the table of runs

The reviewer also found that the reason of the 500 ps bound on the raw
resets ("half a core cycle") no longer held at 0.833 ns. The bound is
now 416 ps.

7 Review of the release 3.1 grid and load
=========================================

The power measurement and the grid change of release 3.1 (Kafue-PERM
specification, section 20) were given, with the requirements and the
specification alone, to a reviewer who had no part in them. The reviewer
worked the window, the level shares, the strap rules, the M5 track cost,
the array positions and the solver's spread through it for about ten
minutes and reported the seven faults below, each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The level shares of section 12 were said to be judged at the
       window's power, but each level's sign-off judges its share at the
       whole run's power, 0.617 of the window's. On release 3.0 the top's
       part of the worst cell is 1.829% at the window's power against its
       1.2% share and the slice's 0.577% against 0.4%, while both
       sign-offs pass.
     - The summed check now fails where a level's own drop at the
       window's power is over its share, and its report gives each share.
       The sign-off's own ``ir`` check stays at the run's power as the
       command gives it.
     - ``make check-summed-ir`` and ``make ir-bump-shift`` at every
       position
   * - R2
     - high
     - Release 2.0, the 1.0 GHz grade, was never solved at its window's
       power (119.50 mW against 87.15 mW, 1.371 times). Its release 1.2
       position figures of 1.562% at a clock buffer scale to about 2.14%.
     - Release 2.0's layouts were solved at 1.25 times their window's
       power at the nominal array and at every position (run
       ir-window-2.0), and the README states the result for that grade.
     - Run ir-window-2.0
   * - R3
     - medium
     - Ten positions do not cover the array. Quarter pitches in x and y
       give sixteen, and the worst cell moves 28% with the position.
     - ``ir-bump-shift`` solves every quarter pitch in x and y and the
       eighths around the worst quarter position of each rail, 24
       positions.
     - ``make ir-bump-shift``
   * - R4
     - medium
     - The M5 cost of the second pair was given as a slice average only,
       in the south band where the table bits enter and routing is
       tightest, with no overflow, DRC or routed timing of the new grid.
     - The record "Power grid of release 3.1" gives the global-route
       resources, the final overflow, the router's markers, the tightest
       area and the routed timing of both levels on the release layouts.
     - The record "Power grid of release 3.1", sign-off of both levels
   * - R5
     - low
     - The second M5 pair was not defined: its width, spacing and place
       could be read as 2.7 um of metal a column.
     - Section 20.2 gives both pairs: 0.120 um straps 0.072 um apart, the
       second pair 2.7 um, half the 5.4 um strap pitch, from the first.
     - Specification, section 20.2
   * - R6
     - low
     - The window did not ask for the load-return bus to toggle, which the
       requirements name as part of the load. A bench that held the bus
       would still pass.
     - The window also needs ``lr_in`` to take a new value at every edge,
       and a dump with the bus held for one cycle must fail.
     - ``make virus-bad-inputs``
   * - R7
     - low
     - Section 18.4's margin of more than 0.9% over the solver's spread
       was measured at the run's power. At the window's power the spread
       is about -0.28% to +0.36%, and the whole block keeps 0.81% to the
       clock-cell limit.
     - Section 20.2 restates the spread at the window's power and the
       margin on the release layouts.
     - Specification, section 20.2

The reviewer also noted that the documents gave no maximum width for M9.
The technology file has none for M9, and its wide-metal spacing is 1.0 um
as on M8, which the 3.0 um straps on an 8 um pitch keep. The sign-off's
DRC judges the grid.
