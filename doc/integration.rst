=================================
Kafue-PERM integration notes
=================================

1 Design
========

Kafue-PERM is the byte permute unit of one core, a hard block in ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). It takes one permute a cycle from the vector
scheduler, returns the result to writeback five cycles later by the
testbench's count, carries the 576-bit load-return bus through one register
stage, and is configured over an 8-bit register ring. Its ports and
protocols are given in the Kafue-PERM interface and its structure in the
Kafue-PERM specification.

The design is not yet signed off, because flat timing across the two
levels fails on the load-return paths (section 8). Both levels have been
routed, and the physical figures in these notes come from the routed
layout (runs slice-signoff-2 and top-signoff). The block measures 501.984
by 100.170 um and has 121,704 placed cells.

2 Clocks
========

The chip must provide the two clocks below. They are asynchronous to each
other in the functional mode, and both enter on the west edge.

============  ==============  ==========  ================================================
clock         func            shift       source in shift
============  ==============  ==========  ================================================
``core_clk``  1.0 GHz         100 MHz     test clock of the chip's IEEE 1149.1 port
``ring_clk``  100 MHz         100 MHz     the same test clock
============  ==============  ==========  ================================================

The block is timed with 30 ps of setup and 10 ps of hold uncertainty on
each clock. In ``shift`` both clocks must come from the one test clock,
because the chains cross between the clocks' registers through lockup
latches. Both clocks must run while either reset is asserted.

3 Resets
========

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. They are
synchronized inside the block, so the chip needs no synchronizer of its own.
Their minimum lengths are given below, with both clocks running.

==============  ==============  =============================================================
reset           minimum low     first transfer accepted after the rise
==============  ==============  =============================================================
``core_rst_n``  50 ns           a permute presented at the sixth ``core_clk`` edge or later
``ring_rst_n``  80 ns           a frame starting at the sixth ``ring_clk`` edge or later
==============  ==============  =============================================================

A permute presented at the fifth ``core_clk`` edge after the rise may be
accepted or dropped, and earlier ones are dropped. The ring master must
hold ``ring_in_valid`` at 0 from the rise of ``ring_rst_n`` until its first
frame.

At power-up both resets must be asserted, with ``ring_rst_n`` falling no
later than ``core_rst_n``. They may be released in either order. Every
permute accepted after the release then uses the reset settings (every
slice enabled, no clock-gate override). Either reset may also be asserted
alone at any time. A core reset alone drops the permutes in flight and
clears the counter, and a ring reset alone restores the ring settings while
permutes keep running. The Kafue-PERM interface, section 10, gives the
cycle counts. While ``test_mode`` = 1 neither reset input has an effect.

4 Ports
=======

The external delays that the block was built against are listed below. The
chip's paths must meet them. Every input is assumed to be driven by a
BUFx4_ASAP7_75t_R and every output loaded with 5 fF.

=====================================================  ==========  =====================
ports                                                  edge        budget (func)
=====================================================  ==========  =====================
``iss_*`` (operands, mask, opcode, valid)              south       input 400 ps
``res_valid``, ``res_data``                            south       output 550 ps
``lr_out``                                             south       output 450 ps
``lr_in``                                              north       input 500 ps
``ring_in_*``, ``ring_out_*``                          west        4 ns each way
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  west        40% each way in shift
=====================================================  ==========  =====================

The placed block met these budgets with the setup slacks below, with
ideal clocks at SS with 5% derates and the uncertainty (run top-place).

=============================================================  ==========
ports                                                          slack
=============================================================  ==========
``iss_table_a``, ``iss_table_b``, ``iss_index``, ``iss_mask``  +385.6 ps
``iss_valid``                                                  +267.7 ps
``iss_opcode``                                                 +114.8 ps
``res_valid``, ``res_data``                                    +229.4 ps
``lr_in``, ``lr_out``                                          +205.7 ps
=============================================================  ==========

On the routed block, with propagated clocks and extracted parasitics, the
top's worst setup slack over all paths, ports included, is +19.8 ps at SS
in ``func`` and +251.2 ps in ``shift``, and its worst hold slack +8.1 ps at
FF (run top-signoff). Timed flat, the load-return ports fail. ``lr_out``
misses setup by 62.4 ps at SS, and ``lr_in`` misses hold by 43.6 ps at SS
and 26.0 ps at FF (run flat-timing).

The ports of lane group i lie on the edge segment of slice i, slice 0 at the
west. ``iss_valid``, ``iss_opcode`` and ``res_valid`` are at the middle of
the south edge. The load-return bus is in the ``core_clk`` domain.

5 Scan
======

The block has 33 scan chains on ``scan_in[32:0]`` and ``scan_out[32:0]``, of
677 or 678 flops each (Kafue-PERM specification, section 13). The scan shift
simulation shifts through every chain of the routed netlists and sees these
lengths (run top-signoff). One shift load takes 678 cycles. For shift the
chip drives ``scan_en`` = 1 and ``test_mode`` = 1 and clocks both
``core_clk`` and ``ring_clk`` from the test clock at up to 100 MHz. Chain 32
holds the 298 ring-clock flops of the whole block (the slices' first, then
the top's), then one lockup latch and 379 ``core_clk`` flops. The other 32
chains hold ``core_clk`` flops only.

The first stages of the synchronizers and the flops of the reset
synchronizers are not on any chain, and the scan script lists them. Only the
functional and shift modes are timed. Capture with ``test_mode`` = 1 and
``scan_en`` = 0 is not a timed mode of this block.

6 Power
=======

The block takes power only on M8 and M9, from the chip's bump array at
50 um pitch over the whole block, with VDD and VSS alternating in a
checkerboard and 25 um pads. Over the block the array has 10 columns and 2
rows, 10 VDD and 10 VSS bumps. The block uses no metal above M9 and none of
its signals is on M8 or M9. The IR-drop limit of 3% of a rail at 1.25 times
the power-virus power is the drop inside the block, counted from the bumps.
The package and bump drop are the chip's.

In the power-virus run the block draws 99.1 mW, 68.1 mW of it in the slices
(run top-signoff). The static drop of both levels summed at 1.25 times
that power is given below.

=========================  ======  ==========  ==========
cells                      limit   VDD         VSS
=========================  ======  ==========  ==========
every cell                 3%      1.368%      1.314%
clock buffers and gates    2%      1.364%      1.299%
=========================  ======  ==========  ==========

7 Hand-off views
================

The views below are built from the routed databases of both levels.
``make handoff`` collects them in ``build/handoff``, with the slice's own
files in ``build/handoff/slice``. Each Liberty corner is written in a
session of its own.

=======  ===============================================================================  ======================
view     content                                                                          make target
=======  ===============================================================================  ======================
GDS      merged layout of the top with its eight slices, and the slice's own GDS          ``handoff``
LEF      abstract of the top with pins, routing obstructions on M1 to M7, power on M8     ``handoff``
         and M9, and the slice's abstract
Liberty  timing models of the top and of the slice at SS (0.63 V, 100 C), TT (0.70 V,     ``handoff``
         25 C) and FF (0.77 V, 0 C)
netlist  routed Verilog netlists of the top and of the slice, with scan chains stitched   ``handoff``
SPEF     extracted parasitics of the top at SS, TT and FF                                 ``handoff``
SDC      constraints of the top in the ``func`` and ``shift`` modes                       ``handoff``
IR maps  static drop of the power-virus run, both levels summed, one map a rail           ``check-summed-ir``
=======  ===============================================================================  ======================

The IR maps of the routed block are kept as doc/pictures/ir_summed_VDD.png
and doc/pictures/ir_summed_VSS.png.

8 Status
========

The design is not yet signed off. The slice's whole sign-off run
(slice-signoff-2, commit 60f9d48) ends in SIGNOFF PASS. The top's whole run
(top-signoff, commit 027b340) passed every check but the exceptions check,
which read a copy of the top's SDC that was being edited during the run,
and it is being repeated on the committed SDC. Flat timing of both levels
fails on the load-return paths, because the slices' registers are clocked
84 ps at SS and 33 ps at FF after the top's own registers, and the top's
clock tree and hold repair were built against the slice's timing view
(run flat-timing). Every other path across the slice boundary passes flat.
The main routed figures are given below.

====================================  =====================  ======================
figure                                slice                  top
====================================  =====================  ======================
placed cells (hold cells)             12,191 (1,547)         24,176 (7,020)
utilization                           64.3%                  58.6%, slices included
setup slack, ``func`` at SS           +18.3 ps               +19.8 ps
hold slack at FF                      +8.1 ps                +8.1 ps
``core_clk`` latency at SS, skew      231 ps, 14.6 ps        430 ps, 20.2 ps
router violations, DRC markers        0, 0 judged            0, 0 judged
static drop at the run's power        0.28% (limit 1.2%)     0.85% (limit 1.2%)
====================================  =====================  ======================

The RTL is frozen at commit 4f96e6d. Until flat timing passes and the top's
whole run passes, the views above must be treated as preliminary.
