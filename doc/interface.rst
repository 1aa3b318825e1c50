.. =====================================================================
.. interface.rst : Sundance-SCD ports, packets and records
.. =====================================================================

==========================
Sundance-SCD Interface
==========================

1. Ports
========

All ports are timed to the rising edge of ``clk``. The ports are listed
in the following table.

=================  ===  =====  ====  =======================================================
Port               Dir  Width  Edge  Description
=================  ===  =====  ====  =======================================================
``clk``            in   1      west  core clock, 1.5 or 1.35 GHz; 100 MHz in scan shift
``rst_n``          in   1      west  synchronous reset, active low
``pix_tdata``      in   64     west  four samples, sample k in bits 16k+9 to 16k
``pix_tuser``      in   1      west  beat belongs to a configuration packet
``pix_tlast``      in   1      west  last beat of a strip or of a configuration packet
``pix_tvalid``     in   1      west  beat valid
``pix_tready``     out  1      west  beat accepted when high with ``pix_tvalid``
``res_tdata``      out  64     east  region and strip records
``res_tlast``      out  1      east  last beat of a strip record
``res_tvalid``     out  1      east  result beat valid
``res_tready``     in   1      east  result beat taken when high with ``res_tvalid``
``refresh_pulse``  out  1      east  refresh flag of the strip record presented
``scan_en``        in   1      west  scan shift enable, also the clock gates' test enable
``scan_in``        in   16     west  scan chain inputs
``scan_out``       out  16     east  scan chain outputs
=================  ===  =====  ====  =======================================================

1.1 Handshake
-------------

Both streams follow AXI4-Stream: a beat is transferred on a rising edge
at which TVALID and TREADY are both high. Every port is registered
inside the block with no logic between the pin and its first or last
register, with two exceptions. ``pix_tvalid`` also enables the clock
gate of the port data register, so an idle port stops that clock. A
beat offered while ``pix_tready`` is low is captured there too and then
dropped. ``res_tready`` also drives the hold select of the output
register, the select between the result queue and the output
register, and the registered stall that lowers ``advance``.

The block does not rely on the source holding ``pix_tdata`` while a
beat is refused, because it takes a beat only when ``pix_tready`` is
high. It never lowers ``res_tvalid`` or changes ``res_tdata``,
``res_tlast`` or ``refresh_pulse`` while a result beat is presented and
not taken.

1.2 Result port outputs
-----------------------

``refresh_pulse`` is part of the output register. It is high from the
first cycle in which the first beat of a strip record with the refresh
flag set is presented on ``res_tdata`` with ``res_tvalid`` high, until
that beat is taken. Without backpressure it is high for one cycle. It
is low with every other beat and whenever ``res_tvalid`` is low.

While ``res_tvalid`` is low, ``res_tdata`` and ``res_tlast`` carry no
meaning. They keep the values of the last beat presented, except that a
reset clears ``res_tlast`` and can leave in ``res_tdata`` a record beat
that it discarded. ``res_tdata`` is not reset, so it is unknown in
simulation until the first beat is presented.

2. Configuration packet
=======================

A configuration packet has two beats, both with ``pix_tuser`` high and
the second with ``pix_tlast`` high. Reserved bits are ignored. The
fields are given in the following table.

====  =======  ======================  =====  ===========  =====================
Beat  Bits     Field                   Width  Reset value  Range
====  =======  ======================  =====  ===========  =====================
0     12:0     width W                 13     1920         512 to 7680, W mod 64 = 0
0     28:16    height H                13     1088         128 to 4320, H mod 16 = 0
0     39:32    intra weight w_intra    8      1            0 to 255
0     47:40    inter weight w_inter    8      32           0 to 255
0     52:48    budget shift            5      8            0 to 31
1     31:0     refresh threshold       32     0            0 to 2^32 - 1
1     47:32    budget gain             16     256          -32768 to 32767
====  =======  ======================  =====  ===========  =====================

The threshold is unsigned and the gain is signed. A packet of other
than two beats, or a two-beat packet with the width or height out of
range, is discarded and counted as an error. A valid packet replaces
the shadow configuration, which becomes active at the next frame start.
The reference stays valid for a frame when the previous frame since
reset had the same width and height, so a packet that repeats the size
keeps it. The rules in full are given in the specification
(Sundance-SCD Specification, sections 2.2, 2.3 and 4).

3. Records
==========

3.1 Order
---------

For each strip, in stream order, the block sends its region records in
region order, one beat each with ``res_tlast`` low, and then its strip
record, two beats with ``res_tlast`` high on the second. Signed fields
are two's complement.

3.2 Region record
-----------------

The region record has the following layout.

=====  ==============================================  =====
Bits   Field                                           Width
=====  ==============================================  =====
63:62  record type, 01                                 2
61:55  strip index s                                   7
54:48  region index R                                  7
47     reference valid                                 1
46:26  region intra cost                               21
25:14  best SAD (0 without reference)                  12
13:8   dx, signed (0 without reference)                6
7:5    zero                                            3
4:0    dy, signed (0 without reference)                5
=====  ==============================================  =====

3.3 Strip record
----------------

The first beat of the strip record has the following layout.

=====  ==============================================  =====
Bits   Field                                           Width
=====  ==============================================  =====
63:62  record type, 10                                 2
61:55  strip index s                                   7
54:47  frame number f mod 256                          8
46     reference valid                                 1
45     refresh flag                                    1
44     last strip of the frame                         1
43:40  zero                                            4
39:24  budget offset, signed                           16
23:0   strip intra sum                                 24
=====  ==============================================  =====

A strip whose refresh flag is set, which includes every strip without
a reference, carries a budget offset of 0, and every other strip
carries the offset of Sundance-SCD Specification, section 7.2.

The second beat has the following layout.

=====  ==============================================  =====
Bits   Field                                           Width
=====  ==============================================  =====
63:62  record type, 11                                 2
61:55  strip index s                                   7
54:36  zero                                            19
35:12  strip inter sum                                 24
11:8   packet errors                                   4
7:4    size errors                                     4
3:0    framing errors                                  4
=====  ==============================================  =====

4. Reset
========

``rst_n`` must be low at four consecutive rising edges at least. In the
following table the edges are numbered e1, e2 and so on from the first
edge that samples ``rst_n`` low, and r1, r2 and so on from the first
edge that samples it high again. The table gives what each edge does
with the minimum reset, where r1 is the fifth edge.

=========  ============================================================
Edge       Effect
=========  ============================================================
e1         The port stage is asserted. ``pix_tready`` and ``res_tvalid``
           still follow the handshakes at e1, so a beat can be accepted
           and a result beat taken at e1 and at e2.
e2         ``pix_tready``, ``res_tvalid``, ``res_tlast`` and
           ``refresh_pulse`` fall, and the internal reset is asserted.
e3 to r2   Every register that controls the flow is reset at each of
           these edges (four with the minimum reset). No transfer can
           complete.
r1         The port stage is released.
r2         The internal reset is released. ``pix_tready`` stays low.
r3         ``pix_tready`` rises.
r4         The first beat can be accepted.
=========  ============================================================

For resets closer together the rule holds edge by edge: ``pix_tready``,
``res_tvalid``, ``res_tlast`` and ``refresh_pulse`` are low after every
edge whose previous edge, or the one before it, sampled ``rst_n`` low.

Beats accepted at e1 and e2 are dropped, with the partial strip and the
partial packet they belong to. A result beat presented before e2 can
still be transferred at e1 or e2, and every record that has not been
transferred by e2 is discarded. What the reset clears and restarts is
given in the specification (Sundance-SCD Specification, section 11).

Two edges of internal reset are enough for the logic. Every register
that controls the flow has a synchronous reset, except the second valid
flag of the search's reduction tree, which is cleared from the first
at the second edge, and the internal reset opens every clock gate in
front of one before the next edge. The minimum of four edges gives four
edges of internal reset (e3 to r2), which leaves margin over those two
edges, and it is the length at
which the testbench applies its second reset in the run
``test=reset_mid``. The ports are closed from e2 to r3 for any length,
so no transfer meets logic in reset.

5. Contended resources
======================

Where two requests can meet on one resource, the outcome is fixed by
the block's schedules (Sundance-SCD Specification, section 10) and is
as given in the following table.

=================================  ===============================================================
Resource                           Outcome
=================================  ===============================================================
beat queue, luma and               Configuration beats do not enter the queue. During a hold
configuration beats                ``pix_tready`` stays high, for either kind of beat, only while
                                   the queue has room for the beat in the port register and one
                                   more.
shadow configuration and           Packets and frame starts are decoded in stream order, one beat
frame start                        a cycle. A packet whose last beat comes before the first luma
                                   beat of a frame applies to that frame, and one that ends later
                                   applies to the next.
ring bank, search read and         Reads use phases 0 to 2 of each row step and writes phase 3, or
row write                          any cycle while no region runs, so they never meet. A row write
                                   waits in its bank's pending register for the next write slot.
ring write buffer                  Holds one word. The decimation never presents samples of two
                                   words close enough to meet in it.
ring position overwritten by the   The current frame's row replaces only a reference row that the
current frame                      search no longer reads (Sundance-SCD Specification, section 4).
ring, current rows                 A region's current rows are written before its sequencer starts,
                                   so the search reads the new samples back from the ring.
line store, line read and write    Line reads and group writes follow the beat counter, never
                                   fall in one cycle, and take priority over sum accesses.
line store, region sum access      Each region-sum read or write waits in a request register for a
                                   cycle with no line read or line write on either macro. The
                                   write waits for its read, and one sum access is open at a time.
                                   No access is lost.
line store top-left sample         Read with the previous block's groups and kept, because the
                                   previous block's group write has already overwritten it.
half-sum macro                     Four writes a word in block row 2r, of which the last completes
                                   the word, and one read per decimated column in block row
                                   2r + 1, so reads and writes never meet.
strip cost of the previous frame   Read for strip s before the cost ring moves and stores strip
                                   s of the current frame, so the record uses the previous frame's
                                   cost.
output queue                       Takes at most one beat a cycle while the registered
                                   ``res_tready`` lags the pin, and cannot overflow.
=================================  ===============================================================
