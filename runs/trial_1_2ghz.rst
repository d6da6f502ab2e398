======================================================================
Trial of the 1.2 GHz grade
======================================================================

Run ``trial-3.0`` built release 2.0's RTL and flow with ``core_clk`` at
0.833 ns through placement at both levels (commit d62a4c5, ``make
trial-classes``). The slice was synthesized and placed with its release
2.0 budgets, which leave it 83 ps of the broadcast and result paths, and
the top was placed against the slice views of run release-2.0. Each level
was then timed at SS with 5% derates and the setup uncertainty behind a
trial clock tree that is built in the timing session and not saved, so
that every register sees an estimate of its own clock.

1 Classes
=========

The failing endpoints are grouped by path class below, with the worst
slack and the count of failing endpoints of each class.

============================================  ========  =======  ==========================================================
class                                         worst ps  failing  worst path
============================================  ========  =======  ==========================================================
slice: ``bc_*`` pins to P1                    -21.9     1,152    ``bc_mask[5]`` to ``mask_p1[5]``
slice: P1 to P2, decode and first select      +129.4    0        ``index_p1[44]`` to ``u_first_select.candidate_p2[881]``
slice: P2 to P3, second select and merge      +123.9    0        ``high_index_p2[25]`` to ``result_p3[52]``
slice: P3 to ``rc_data`` pins                 -39.0     64       ``result_p3[55]`` to ``rc_data[55]``
slice: load-return in / out                   +182.5    0        ``lr_in[18]`` / ``lr_out[34]`` (+45.1)
slice: clock-gate enables                     +328.1    0        ``bc_valid`` to ``u_select_gate``
slice: ring crossings                         +212.1    0        ``ring_in_override`` to its synchronizer
top: ``iss_opcode`` to the old destination    +29.3     0        to ``g_group[7].old_p0[44]``
top: operand inputs                           +187.2    0        ``iss_index[168]`` to ``g_group[2].old_p0[40]``
top: ``iss_valid`` and the P0 clock gates     -35.6     3        ``iss_valid`` to ``g_group[0].u_gate`` ENA
top: P0 to P1 broadcast                       +137.5    0        ``g_group[7].table_b_p0[16]`` to slice 0
top: P3 through ``rc_data`` to P4             +520.7    0        slice 0 ``rc_data[16]`` to ``result_p4[16]``
top: P4 to ``res_*``                          +65.2     0        ``g_group[2].result_p4[57]`` to ``res_data[185]``
top: load-return in / out                     +53.4     0        ``lr_in[135]`` / ``lr_out[244]`` (+38.7)
top: ring crossings                           +86.1     0        global override to slice 7's pin
shift, both levels                            +207.9    0        ``ring_in_override`` (slice)
============================================  ========  =======  ==========================================================

Synthesis at 0.833 ns gave the slice 7,718 cells and 2,447 registers and
the top 6,648 cells and 2,814 registers. The slice's own logic meets the
cycle with over 120 ps to spare once it is synthesized for it, so the
decode and the first select stay in one cycle without a change of radix.
Every failing slice endpoint is a port path, against release 2.0's budgets.

2 Traced paths
==============

The worst top path runs from ``iss_valid`` through an OR2 and one buffer
to the P0 clock gate of lane group 0, with a slew of 284 ps at the enable
and a setup time of 72.9 ps, because the placed net is not yet repaired.
The gate's clock arrives 112 ps before its registers' clock, which is the
part of the cycle that a clock-gate enable loses.

The worst slice paths are the input buffer to the P1 registers and the
output buffer from the P3 registers, each with a few tens of ps inside the
83 ps that the release 2.0 budgets leave.

The old-destination select from ``iss_opcode`` passes here with +29.3 ps,
on estimated wires. On release 2.0's routed layout it kept +40.7 ps at
1.0 ns, which is about -126 ps at 0.833 ns, and the first routed run of
this grade confirmed that it fails (the record "Timing closure of the
1.2 GHz grade", section 1).

3 What follows
==============

The slice budgets are derived again for 0.833 ns (Kafue-PERM
specification, section 19.2), the issue valid and the clock-gate enables
are left to the post-tree repair, and the layout was routed at both
levels before any RTL change, so that each change rests on a routed path.
Nothing was checked here beyond timing: no congestion map, power or drop.
