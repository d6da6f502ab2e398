.. ==============================================================================
.. README.rst
.. Edit lists of the metal-only ECO stage
.. ==============================================================================

=====================================
Edit lists of metal-only ECOs
=====================================

1 Stage
=======

A metal-only ECO rewires spare cells that the base layers of a routed
level already hold. The stage (``flow/common/metal_eco.py`` with
``flow/common/metal_eco.tcl``) reads the level's routed DEF, checks the
edit list against it, applies the edits to the routed database, routes the
touched nets again and checks the result. It writes a database, DEF,
Verilog and GDS under ``build/eco/NAME`` and never writes over the
level's own layout. The RTL and the level's scripts stay as they are.

The spares are named ``spare_c<NN>_<kind>_<k>``, and the tie cells that
hold their inputs low ``spare_tie_c<NN>_<k>``. Spare outputs are open.

2 Format
========

An edit list is a text file in this folder, one edit a line. A ``#``
starts a comment, and blank lines are ignored. The first edit is the line
``level top`` or ``level slice``. Names are written as the netlist writes
them (``g_slice[0].u_slice/scan_in[4]``), and the DEF's backslashes may
be left out. The edits are listed in the following table.

======================== ==========================================================
edit                     meaning
======================== ==========================================================
``net NAME``             a new signal net, named with letters, digits and ``_``
``connect CELL/PIN N``   a spare's pin onto net N. An input is taken off its tie
                         first, and an output must be open
``rewire CELL/PIN F N``  a load (an input of any cell) off net F and onto net N,
                         which a spare must drive once every edit is made
======================== ==========================================================

The stage refuses the whole list, and runs nothing, if any edit would add,
remove, move or resize a cell (``add``, ``insert``, ``place``,
``remove``, ``delete``, ``move``, ``resize``, ``size``, ``swap``), wire
in a cell that is no spare, name a cell, pin or net that does not exist,
use a spare input that is not on a tie, move a load that is not on the
net named, or leave a touched net with other than one driver. Every fault
is named with its line. Synthesis names gates anew in each build, so a
list that names the net a load leaves stops on another build instead of
moving the wrong load.

Where an edit takes a net, ``@CELL/PIN`` (or ``@PORT``) names the net
that the pin or port is on in the start layout. Register and port names
come from the RTL and stay from build to build, so a list written this
way names no net that synthesis made up. ``ring_slice.edits`` and
``ring_top.edits`` are written so by ``make ring-edits``.

``trial_ring_slice.edits`` and ``trial_ring_top.edits`` make the same change
on the release 2.0 base with each level's byte cluster, and ``make
trial-ring-edits`` writes them from that base's layouts. The base's RTL
already holds the byte at 0, so each AND gates a bit that is gated already
with the same valid and the function stays as it is. ``make
trial-ring-eco`` applies both lists and runs the spare reach check on the
results. They are trials and are never released.

3 Checks of the result
======================

After the route the stage compares the result with the start DEF and
fails if any of the following differs. The result then stays in
``build/eco/NAME/work``.

- Every cell, fill included, has the same master, place and orientation.
- The connections are the start's with the edits, and nothing else.
- The die, rows, tracks, ports and supply nets are unchanged.
- Every touched net is routed, the rows hold no gap, and the router's
  reports hold no marker.

The figures go to ``build/eco/NAME/reports/eco_check.txt``, with the
count of untouched nets whose wiring the router changed.

4 Targets
=========

The make targets are listed in the following table. ``ECO`` names the
edit list (default ``trial_ring_top``).

=================== ============================================================
target              result
=================== ============================================================
``eco``             the changed database, DEF and Verilog
``eco-gds``         its GDS, by the level's own GDS rule
``eco-timing``      the worst setup and hold path through each rewired load, on
                    the start and on the result, at SS and FF
``eco-signoff``     the sign-off checks that a metal-only change can break
``eco-bad-input``   ``bad_top.edits`` refused line by line, and a result with
                    one filler shifted by a site failing the checks
=================== ============================================================

5 Functional ECOs
=================

A functional ECO changes the RTL and its benches in patches, which
``make eco-source`` applies in order (``ECO_PATCHES``) to a copy of the
sources in ``build/eco/source``. The released sources stay as they are.
No functional ECO is open. The ring byte ECO of release 1.3 had two
patches, and from release 2.0 both are in ``rtl/`` and ``tb/``. The RTL
patch stays here for one bad input of the bench.

============================ ===================================================
patch                        use
============================ ===================================================
``ring_zero_rtl.patch``      every ring node's byte is 0x00 in every cycle in
                             which its valid bit is 0, reset included. ``make
                             bench-ring-bad-input`` takes it out of a copy of
                             ``rtl/``, where every bench run and the four-state
                             bench must fail on the byte while not valid
============================ ===================================================

Release 1.3's patched copy, its ring sign-off configurations and its
edit lists are in its own commit, 6946b72.
