==========================
Kafue-PERM interface
==========================

1 Design and conventions
========================

Kafue-PERM accepts one permute on every ``core_clk`` cycle and returns its
result four edges later. It has no stall and no back-pressure. Its
configuration and its permute counter are reached over an 8-bit register
ring on ``ring_clk``. The function is given in the Kafue-PERM
specification, section 2.

This document uses the following conventions.

* Edge k is a rising edge of the named clock. A signal is sampled at an
  edge and a register output is visible after it.
* The n-th edge after an event is the n-th rising edge strictly after it.
  The n-th edge before an event counts back from the last edge at or before
  it, which is the first edge before it.
* Cycle counts for a change seen through a synchronizer allow one cycle of
  metastability. Where a count gives a window, the outcome inside the
  window may be either of the two stated.

``core_clk`` and ``ring_clk`` are asynchronous. The ring clock may have any
phase against the core clock and need not be a whole number of core
periods. Every count holds at any phase, with a ``core_clk`` period of at
most 1.0 ns and a ``ring_clk`` period of at least 10 ns, since a count
across the clocks is made in edges of the receiving clock.
The minimum reset lengths of section 10.1 are for a ring clock of 10 ns and
grow in proportion with a slower one.

2 Top-level ports
=================

The ports of ``kafue_perm`` are listed below.

==================  ===  =====  ==========  ===================  ====================================================
port                dir  width  clock       edge                 meaning
==================  ===  =====  ==========  ===================  ====================================================
``core_clk``        in   1      (clock)     west                 permute clock, 0.833 ns in func, 10 ns in shift
``ring_clk``        in   1      (clock)     west                 ring clock, 10 ns
``core_rst_n``      in   1      async       west                 core domain reset, active low
``ring_rst_n``      in   1      async       west                 ring domain reset, active low
``iss_valid``       in   1      core        south, middle        a permute is presented
``iss_opcode``      in   1      core        south, middle        old destination: 0 ``iss_index``, 1 ``iss_table_a``
``iss_table_a``     in   512    core        south, lane group    table bytes 0 to 63
``iss_table_b``     in   512    core        south, lane group    table bytes 64 to 127
``iss_index``       in   512    core        south, lane group    byte d: index of lane d in bits 6 to 0
``iss_mask``        in   64     core        south, lane group    bit d = 1: lane d takes its table byte
``res_valid``       out  1      core        south, middle        a result is on ``res_data``
``res_data``        out  512    core        south, lane group    result bytes 0 to 63
``lr_in``           in   576    core        north, lane group    load-return bus in
``lr_out``          out  576    core        south, lane group    load-return bus out
``ring_in_valid``   in   1      ring        west                 ring byte valid
``ring_in_data``    in   8      ring        west                 ring byte
``ring_out_valid``  out  1      ring        west                 ring byte valid
``ring_out_data``   out  8      ring        west                 ring byte
``scan_en``         in   1      (static)    west                 1 in shift
``test_mode``       in   1      (static)    west                 1 in shift, holds the reset inputs inactive
``scan_in``         in   33     (shift)     north, slice pin     scan chain inputs, ``scan_in[32]`` on the west edge
``scan_out``        out  33     (shift)     south, chain strip   scan chain outputs, ``scan_out[32]`` on the west edge
==================  ===  =====  ==========  ===================  ====================================================

Byte d of a 512-bit operand is bits [8d+7:8d]. Lane group i (0 to 7)
holds the bits below, and its ports lie on the edge segment of slice i.

===================================================  ==================
ports                                                bits of group i
===================================================  ==================
``iss_table_a``, ``iss_table_b``, ``iss_index``,     [64i+63:64i]
``res_data``
``iss_mask``                                         [8i+7:8i]
``lr_in``, ``lr_out``                                [72i+71:72i]
===================================================  ==================

3 Slice ports
=============

The ports of ``perm_slice`` are listed below. The slice pins are on the
south edge except ``lr_in`` and ``scan_in[3:0]``, which are on the north
edge, and the ring. The ring enters on the west edge (``ring_in_valid``,
``ring_in_data``, ``scan_in[4]``) and leaves on the east edge at the same
heights (``ring_out_valid``, ``ring_out_data``, ``scan_out[4]``). The slice has no
asynchronous logic and therefore no ``test_mode`` port.

======================  ===  =====  ========================================================================
port                    dir  width  meaning
======================  ===  =====  ========================================================================
``core_clk``            in   1      core clock
``ring_clk``            in   1      ring clock
``core_rst_n``          in   1      synchronous active-low reset on ``core_clk``, registered at the top
``ring_rst_n``          in   1      synchronous active-low reset on ``ring_clk``, registered at the top
``bc_valid``            in   1      P0 valid copy of this slice
``bc_table``            in   1024   P0 table, byte j of T in [8j+7:8j]
``bc_index``            in   56     7-bit index of lane d (0 to 7 within the slice) in [7d+6:7d]
``bc_old``              in   64     old destination bytes of the lane group
``bc_mask``             in   8      write mask of the lane group
``rc_data``             out  64     P3 result register of the lane group
``lr_in``               in   72     load-return bits in
``lr_out``              out  72     load-return bits out
``ring_in_valid``       in   1      ring byte valid, ``ring_clk``
``ring_in_data``        in   8      ring byte
``ring_in_override``    in   1      global clock-gate override, a ``ring_clk`` level from the top ring node
``ring_out_valid``      out  1      ring byte valid
``ring_out_data``       out  8      ring byte
``scan_en``             in   1      scan enable, also the test enable of every clock gate
``scan_in``             in   5      chains 0 to 3 on ``core_clk``, 4 the ring-clock segment
``scan_out``            out  5      tied to 0 in the RTL, stitched in layout
======================  ===  =====  ========================================================================

A slice samples ``bc_*`` at core edge j and shows the result on
``rc_data`` after edge j+2. The top wires the scan ports as follows:
``scan_in[4i+j]`` to slice i ``scan_in[j]`` and slice i ``scan_out[j]`` to
``scan_out[4i+j]`` for j = 0 to 3. The ring-clock segments form one chain
from ``scan_in[32]`` through slices 0 to 7 to ``scan_out[32]``. Top
segments are inserted in layout behind each slice chain, so every
``scan_in`` port drives its slice pin. From release 2.0 each ``scan_in[k]``
(k < 32) stands on the north edge above its slice pin and each
``scan_out[k]`` on the south edge under its chain's top segment, and in
release 1.3 and before every scan port stood on the west edge.

4 Permutes
==========

A permute is presented by ``iss_valid`` = 1 at core edge k, with its
operands on the pins at that edge. Every permute presented outside reset is
accepted, in any cycle, with or without idle cycles between. The other
``iss_*`` inputs are ignored when ``iss_valid`` = 0.

The result of a permute presented at edge k is on ``res_data`` with
``res_valid`` = 1 after edge k+4, for one cycle. Results leave in the order
in which the permutes were presented. ``res_valid`` is 0 in every cycle
without a result. The testbench counts this as a latency of 5 cycles.

While ``res_valid`` is 0, ``res_data`` depends on the global clock-gate
override (``CONTROL`` bit 0, section 7) as given below. Let E be the ring
edge at which ``CONTROL`` changes, that is, the edge at which the top node
takes byte 8 of the write or takes the ring reset (section 10.3), and c1
the first core edge after E. The change reaches ``res_data`` at c3 or c4.
The slice overrides never affect ``res_data``.

* Override clear: ``res_data`` keeps the value that it had after the edge
  before, so it changes only with a result. The one exception is the third
  core edge after a fall of ``core_rst_n``, at which ``res_data`` may take
  the result of the permute presented at the second edge before the fall,
  which is dropped (section 10.2). Before the first result after power-up
  ``res_data`` is unknown.
* Override set: every data register is clocked at every edge, so
  ``res_data`` after edge k+4 is the result of the operands on the
  ``iss_*`` pins at edge k, as for a permute presented there, whether
  ``iss_valid`` was 1 or 0. Each slice uses the enable that section 9 gives
  for a permute presented at edge k.
* Across a change: the earlier rule holds after edges up to c2. After a
  clear, the new rule holds from c4 on; after a set, from c8 on, when the
  operands of c4 have passed all five stages. Between, ``res_data`` has no
  meaning.

Each slice computes all eight lanes of one permute with one value of its
enable (section 9). A permute presented at edge k is added to the counter
at edge k+1 (section 8).

5 Load-return bus
=================

``lr_out`` after core edge k equals ``lr_in`` sampled at edge k, a delay of
exactly one cycle in every bit. The stage has no reset, no clock gate and no
enable. Resets, slice enables and overrides never affect it.

6 Register ring
===============

6.1 Path
--------

The ring runs from ``ring_in`` through the top node, then the nodes of
slices 0 to 7, to ``ring_out``. Each node registers every byte. A byte
sampled at ``ring_in`` at ring edge e is taken by the top node at edge e,
by the node of slice s at edge e+1+s, and is on ``ring_out`` after edge
e+8, so the ring has a latency of 9 cycles.

6.2 Frame
---------

A frame is exactly 9 bytes on 9 consecutive cycles with valid = 1. Its
bytes are given below.

=====  ======================================================================================
byte   content
=====  ======================================================================================
0      header: [7:4] hop count, [3:2] operation (00 read, 01 write, 10 and 11 reserved),
       [1:0] sent as 0, ignored and forwarded unchanged
1      register number
2..7   data, 48 bits, least significant byte first
8      status: sent as 0x00, written by the node that takes the frame
=====  ======================================================================================

A node counts bytes from the first valid byte after a cycle with valid = 0,
or after reset. Every 9 consecutive valid bytes form one frame, so frames
may follow back to back. A run of valid bytes that ends before its byte 8
is malformed. It performs nothing and its bytes are forwarded, with the hop
field decremented. A node that already placed read data in bytes 2 to 7
may leave it there, because reads have no side effects.

6.3 Addressing
--------------

Every node decrements the hop field of byte 0 by one (modulo 16) as it
forwards it. A node takes the frame when the hop field is 0 on arrival, so
hop 0 addresses the top node and hops 1 to 8 address slices 0 to 7. A frame
with hop 9 to 15 is taken by no node and leaves with status 0x00. Every
frame leaves with the hop field sent minus 9, modulo 16, and with byte 1
unchanged.

6.4 Node action
---------------

The node that takes a frame acts as follows.

* Read: the node decides the answer from the state sampled when byte 1
  passes. If it is done, bytes 2 to 7 carry the register as it stands
  after that edge, zero-extended. Otherwise they are forwarded unchanged. Byte 8 carries the status.
* Write: the node captures bytes 2 to 7 and performs the write at the
  ring edge at which it takes byte 8, only when the whole frame has
  arrived. Bytes 2 to 7 are forwarded unchanged and byte 8 carries the
  status.

The status codes are listed below.

======  ==========  =========================================================================================
code    name        meaning
======  ==========  =========================================================================================
0x01    done        performed
0x02    not ready   nothing performed, try again (counter busy or core in reset, section 8)
0x03    refused     nothing performed: unknown register, reserved operation, write to a read-only register,
                    read of a write-only register, or ``COUNTER_VALUE`` read without a snapshot
======  ==========  =========================================================================================

6.5 Byte while not valid
------------------------

From release 1.3, after every ring edge in functional operation
(``test_mode`` = 0, ``scan_en`` = 0), every node's byte is 0x00 whenever
its valid bit is 0. This holds at every node and so at ``ring_out``, which
shows the node of slice 7, at every edge, in reset and out of it. The byte
is unknown only while the valid bit itself is unknown, after power-up and
before the node takes its first ring reset. In release 1.2 and earlier the
byte has no meaning while valid is 0. The cases are listed below, counted
in ``ring_clk`` edges from the fall or the rise of ``ring_rst_n``.

==========================================  ===========================  ===========================================
case                                        release 1.2 and earlier      release 1.3 and later
==========================================  ===========================  ===========================================
after an edge at which valid is 0           any value, no meaning        0x00
after power-up, before the first reset      unknown                      unknown while valid is unknown, then 0x00
                                                                         whenever valid is 0
reset asserted in the middle of a frame     the cut frame's bytes, then  the cut frame's bytes with valid 1 until
                                            any value                    the node takes the reset, then 0x00
in reset, from the edge at which the node   any value, unknown before    0x00
takes it to the edge at which it leaves it  the first frame
first cycle after the node leaves reset     any value                    0x00, since the master holds
                                                                         ``ring_in_valid`` at 0 until its first
                                                                         frame (section 10.3)
==========================================  ===========================  ===========================================

The top node takes the ring reset at the third or fourth edge after the
fall and leaves it at the fifth edge after the rise, and each slice node
takes it at the fourth or fifth edge and leaves it at the sixth. While a
node is in reset its valid bit and its byte are both 0, so at
``ring_out`` both are 0 from the fifth edge after the fall at the latest
until the sixth edge after the rise, whatever ``ring_in`` carries. The
chip's ring controller can compare ``ring_out_data`` against 0x00 in every
cycle in which ``ring_out_valid`` is 0, and the ring wires do not toggle
while no frame is on them.

After a scan shift the ring registers hold the shifted pattern, and the
rule holds again from the first functional ring edge.

7 Register map
==============

The slice node has one register, given below. Data bits that are not
listed read as 0 and are ignored on write.

=====  =================  ======  ====================================================  =====
reg    name               access  bits                                                  reset
=====  =================  ======  ====================================================  =====
0x00   ``SLICE_CONTROL``  RW      bit 0 slice enable, bit 1 slice clock-gate override   0x01
=====  =================  ======  ====================================================  =====

The top node has the four registers below, with the same rule for unlisted
bits.

=====  ===================  ======  ===============================================================  =======
reg    name                 access  bits                                                             reset
=====  ===================  ======  ===============================================================  =======
0x00   ``CONTROL``          RW      bit 0 global clock-gate override                                 0x00
0x01   ``COUNTER_STATUS``   R       bit 0 pending, bit 1 core in reset, bit 2 cancelled,             below
                                    bit 3 snapshot valid
0x02   ``COUNTER_VALUE``    RW      write requests a preset with the value, read gives the snapshot  none
0x03   ``COUNTER_CAPTURE``  W       write, data ignored: capture request                             none
=====  ===================  ======  ===============================================================  =======

A ring reset clears cancelled and snapshot valid. Pending is 1 while a
request is in progress (section 8) and core in reset is ``core_rst_n`` as
the ring domain sees it (section 10.2). Both are 0 after a ring reset of at
least the minimum length with the core out of reset.

8 Counter interface
===================

8.1 Counter
-----------

The counter is 48 bits wide. At every core edge it adds the P0 valid bit,
so a permute presented at edge k is added at edge k+1. It wraps from
2\ :sup:`48` - 1 to 0. A core reset sets it to 0.

8.2 Requests
------------

A write to ``COUNTER_VALUE`` is a preset request and a write to
``COUNTER_CAPTURE`` is a capture request. At the ring edge W at which the
top node takes byte 8 of the frame, the request is accepted with status
done when pending = 0 and core in reset = 0. Accepting loads the operation
and the preset value, clears snapshot valid and cancelled, and raises the
request. Otherwise the status is not ready and nothing changes. Requests are
never queued.

A ``COUNTER_VALUE`` read is decided when byte 1 passes the top node. It
answers not ready when pending = 1 or core in reset = 1, refused when
snapshot valid = 0, and done with the snapshot otherwise.

8.3 Handshake
-------------

The request and acknowledge form a four-phase handshake, both reset to 0.
Each side samples the other's signal through a two-flop synchronizer. The
steps are listed below.

====  ========  =================================================================================================
step  side      action
====  ========  =================================================================================================
1     ring      IDLE: an accepted request raises ``req``, state REQ
2     core      ``req`` synchronized = 1 and ``ack`` = 0: preset loads the counter (the increment of that edge is
                dropped), capture copies the counter before that edge's increment, ``ack`` rises
3     ring      REQ and ``ack`` synchronized = 1: a capture copies the snapshot and sets snapshot valid,
                ``req`` falls, state WAIT
4     core      ``req`` synchronized = 0 and ``ack`` = 1: ``ack`` falls
5     ring      WAIT and ``ack`` synchronized = 0: state IDLE
====  ========  =================================================================================================

Pending is 1 in REQ and WAIT and while the synchronized acknowledge is 1.
The operation and the preset value are held from before ``req`` rises until
the ring sees ``ack``. The core snapshot is held while ``ack`` is 1 and
while the core domain is in reset, because it loads only out of reset.

8.4 Timing
----------

Let c1 be the first core edge after W. The core acts at c3 or c4. A capture
therefore counts every permute presented at or before c1, may count the one
presented at c2, and counts none presented at c3 or later. After a preset,
the counter holds the preset value plus one for each permute presented at
c4 or later. The permute presented at c3 may or may not be added, and those
presented at or before c2 are not.

With the core out of reset, a request completes within nine ring cycles. A
counter frame whose deciding byte (byte 1 of a read, byte 8 of a write) the
top node takes at the ninth ring edge after W or later finds pending = 0.
A second counter write sent back to back after the first is therefore
accepted, and a ``COUNTER_VALUE`` read sent back to back answers not ready.
Snapshot valid is 1 after the fourth ring edge after W.

9 Slice enables and overrides
=============================

Let E be the ring edge at which the ``SLICE_CONTROL`` register of a slice
changes, that is, the edge at which its node takes byte 8 of the write, or
the edge at which it takes the ring reset (section 10.3). Let c1 be the
first core edge after E. A permute presented at or before c1 is computed
with the old enable, one presented at c2 with the old or the new, and every
permute presented at c3 or later with the new. Each permute uses one enable
value for all eight lanes of the slice, and every slice decides on its own.
A disabled slice returns the old destination byte in all its lanes.

The slice override and the global override only force the data registers
to be clocked every cycle. A change of either, at any time, never changes a
result.

10 Resets
=========

10.1 Rules
----------

Both resets are asynchronous and active low, and both clocks must run
while either is asserted. Outside reset either clock may stop while no
frame is on the ring and no counter request is pending. ``core_rst_n`` must be low for at least 50 ns and
``ring_rst_n`` for at least 80 ns, as derived in the Kafue-PERM
specification, section 7.3. While ``test_mode`` = 1 neither reset has an
effect. The two resets may be asserted and released in any order, and
section 10.4 gives the one case in which the order of assertion matters.

10.2 Core reset
---------------

The behaviour of a core reset at the ports is given below, counted in
``core_clk`` edges from the fall or the rise of ``core_rst_n``.

==========================================================  ==============================================================
event                                                       behaviour
==========================================================  ==============================================================
permute presented at the third edge before the fall or      completes with its correct result
earlier
permute presented at the second edge before the fall        completes or is dropped
permute presented at the first edge before the fall,        dropped
or later, until the release
``res_valid`` after the first to third edges after the      1 only for a completed permute, with its correct result
fall
``res_valid`` after the fourth edge after the fall          0, until the result of the first permute accepted after the
                                                            release
permute presented at the sixth edge after the rise or       accepted
later
permute presented at the fifth edge after the rise          accepted or dropped
permute presented earlier                                   dropped
counter                                                     0 after the reset, counts permutes accepted after the release
``lr_in``, ``lr_out``                                       unaffected
==========================================================  ==============================================================

The ring keeps running during a core reset, and the slice enables and
overrides keep their values, which also hold for the first permute after
the release. In the ring domain, core in reset (``COUNTER_STATUS`` bit 1)
is 1 after the third ring edge after the fall and 0 after the fifth ring
edge after the rise. While it is 1, preset and capture writes and
``COUNTER_VALUE`` reads answer not ready, and every other access is
performed.

When the ring side sees core in reset in state REQ, the request is
withdrawn, cancelled is set and snapshot valid stays 0. A withdrawn preset
may have been performed, but the counter is 0 after the reset in either
case. A withdrawn request is never performed after the release. A request
already in WAIT completes, and a snapshot that is valid stays valid and can
be read once core in reset is 0. The acknowledge of a capture can reach the
ring side after the fall but before core in reset does. The capture then
completes with the count from before the reset, not with the cleared count.

10.3 Ring reset
---------------

The behaviour of a ring reset at the ports is given below, counted in
``ring_clk`` edges from the fall or the rise of ``ring_rst_n``.

==========================================================  ==============================================================
event                                                       behaviour
==========================================================  ==============================================================
byte at ``ring_in`` at the first to third edges after the   forwarded or dropped
fall
byte at ``ring_in`` from the fourth edge after the fall     dropped
until the release
``ring_out_valid`` after the fifth edge after the fall      0, until the first frame presented after the release leaves
frame in the ring when the reset falls                      lost or cut short, and a cut frame performs nothing, except
                                                            that a write whose node took byte 8 before the reset is
                                                            performed
frame starting at the sixth edge after the rise or later    handled
``SLICE_CONTROL``, ``CONTROL``                              reset (enable 1, overrides 0), taken by the top node at the
                                                            third or fourth edge and by each slice at the fourth or
                                                            fifth edge after the fall
pending counter request                                     withdrawn
==========================================================  ==============================================================

The master must hold ``ring_in_valid`` at 0 from the rise until the sixth
``ring_clk`` edge after it, so that every node counts its first frame from
byte 0.
``ring_out_data`` while ``ring_out_valid`` = 0 is given in section 6.5.

Permutes keep running during a ring reset. The slices take the reset
values at the ring edge E given in the table, and section 9 gives the
permutes that use them. This is within 8 core cycles of E. A withdrawn
preset is performed at most once, with the value written, or not at all,
and never after the ring reset ends. A withdrawn capture leaves no
snapshot. The counter keeps counting.

10.4 Both resets
----------------

When both resets are asserted, all control state returns to its reset
value as in sections 10.2 and 10.3, from any start state, and
``res_valid`` and ``ring_out_valid`` are known to be 0 from the edges given
there. When ``ring_rst_n`` falls no later than ``core_rst_n`` and each is
held for its minimum length, every permute accepted after the core release
uses enable 1 and override 0 in every slice. The reset values reach the
slices by the fifth ring edge (50 ns) and the permutes from the third core
edge after it (52.5 ns), while the first permute is accepted at the fifth
core edge after a release at 50 ns or later (53.3 ns).

11 Requests that meet on one resource
=====================================

The outcome of every case in which two requests meet on one register,
counter or port is given below.

==========================================================  ==============================================================
case                                                        outcome
==========================================================  ==============================================================
preset and increment at one core edge                       the counter takes the preset value, the increment is dropped
capture and increment at one core edge                      the snapshot is the value before the increment, the increment
                                                            is kept
capture and preset at one core edge                         cannot occur, since only one request is pending at a time
counter write or ``COUNTER_VALUE`` read while a request     not ready, nothing changes, data bytes forwarded unchanged
is pending
``COUNTER_STATUS`` or ``CONTROL`` access while a request    performed normally
is pending
write and read of one register in back-to-back frames       the read returns the written value (counter registers: 8.4)
frames back to back                                         each frame is handled on its own
malformed run                                               nothing performed, bytes forwarded (6.2)
unaddressed frame (hop 9 to 15)                             nothing performed, leaves with hop minus 9 and status 0x00
reserved operation, unknown register or wrong access        refused, nothing changes
slice enable change during permutes                         old or new enable per permute and slice, window in section 9
slice or global override change during permutes             no change to any result
``SLICE_CONTROL`` write during a core reset                 performed, applies to later permutes as in section 9
core reset during permutes                                  section 10.2
core reset during the counter handshake                     withdrawn in REQ, completed in WAIT (10.2)
counter access while the core is in reset                   not ready, other accesses performed (10.2)
ring reset during frames                                    section 10.3
ring reset during the counter handshake                     withdrawn (10.3)
ring reset alone                                            permutes and counter run on, settings reset (10.3)
core reset alone                                            ring and settings unaffected, counter 0 (10.2)
both resets together                                        full reset, reset settings for the first permute (10.4)
order of assertion and release of the two resets            free, except as in section 10.4
==========================================================  ==============================================================
