.. =====================================================================
.. interface.rst : Sundance-SCD ports, packets and records
.. =====================================================================

==========================
Sundance-SCD Interface
==========================

1. Ports
========

Every port is registered inside the block, with no logic between the
pin and its first or last register, except ``res_tready``, which also
drives the hold select of the output register. All ports are timed to
the rising edge of ``clk``. The ports are listed in the following table.

================  ===  =====  ====  =======================================================
Port              Dir  Width  Edge  Description
================  ===  =====  ====  =======================================================
``clk``           in   1      west  core clock, 1.35 GHz; 100 MHz in scan shift
``rst_n``         in   1      west  synchronous reset, active low
``pix_tdata``     in   64     west  four samples, sample k in bits 16k+9 to 16k
``pix_tuser``     in   1      west  beat belongs to a configuration packet
``pix_tlast``     in   1      west  last beat of a strip or of a configuration packet
``pix_tvalid``    in   1      west  beat valid
``pix_tready``    out  1      west  beat accepted when high with ``pix_tvalid``
``res_tdata``     out  64     east  region and strip records
``res_tlast``     out  1      east  last beat of a strip record
``res_tvalid``    out  1      east  result beat valid
``res_tready``    in   1      east  result beat taken when high with ``res_tvalid``
``refresh_pulse`` out  1      east  one-cycle pulse with a strip record whose refresh flag is set
``scan_en``       in   1      west  scan shift enable, also the clock gates' test enable
``scan_in``       in   16     west  scan chain inputs
``scan_out``      out  16     east  scan chain outputs
================  ===  =====  ====  =======================================================

Both streams follow AXI4-Stream: a beat is transferred on a rising edge
at which TVALID and TREADY are both high. The block never lowers
``res_tvalid`` or changes ``res_tdata``, ``res_tlast`` or
``refresh_pulse`` while a beat is presented and not taken, and does not
rely on the source doing the same for ``pix_tdata``, because it accepts
a beat only when ``pix_tready`` is high.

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
1     31:0     refresh threshold       32     0            any
1     47:32    budget gain             16     256          -32768 to 32767
====  =======  ======================  =====  ===========  =====================

A packet of other than two beats is discarded and counted as a packet
error at its last beat. A two-beat packet with the width or height out
of range is discarded whole and counted as a size error. A valid packet
replaces the shadow configuration, which becomes active at the next
frame start. A change of width or height marks the reference invalid
for the frame that starts with it.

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

``rst_n`` must be low at four consecutive rising edges at least.
``pix_tready`` and ``res_tvalid`` are low from the second edge at which
``rst_n`` is sampled low until the second edge after it is sampled
high, when ``pix_tready`` rises and the first beat can be accepted. The
first luma beat after reset starts frame 0 with the reset
configuration and no reference. Error counters and the frame number
restart at 0.

5. Shared resources
===================

Where two requests can meet on one resource, the outcome is fixed by
the block's schedules and is as given in the following table.

=================================  ===============================================================
Resource                           Outcome
=================================  ===============================================================
ring bank, search read and         Reads and writes use separate cycles of a fixed schedule, so
row write                          they never meet. A row write waits for its bank's write cycle.
ring position overwritten by the   The current frame's row replaces the reference row 289 - Hd
current frame                      rows below it, at least 17 rows below, and the search never
                                   needs a reference row more than 11 rows below the strip's
                                   first row.
line store, line read and write    Line reads and group writes follow the block's beat counter
                                   and take priority.
line store, region sum access      Each region sum read or write waits in a request register for
                                   a cycle in which its macro has no line access, and the sum that
                                   depends on it waits for it. No access is lost.
line store top-left sample         Read with the previous block's groups and kept, because the
                                   previous block's group write has already overwritten it.
half-sum macro                     One write per decimated column in block row 2r, one read per
                                   column in block row 2r + 1; never in the same cycle.
output queue                       Takes at most one beat a cycle while the registered
                                   ``res_tready`` lags the pin, and cannot overflow.
=================================  ===============================================================
