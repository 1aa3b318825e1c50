.. =====================================================================
.. specification.rst : Sundance-SCD functional specification
.. =====================================================================

==============================
Sundance-SCD Specification
==============================

1. Function
===========

Sundance-SCD is the pre-encode scene-change and complexity analyzer of
one encoder pipe. It receives the luma of each frame as it arrives, in
strips of 64 lines, and for every strip it reports to rate control:

* one region record for each 64x64 region, with the best motion offset
  found in the previous frame and the region's intra cost;
* one strip record, with the strip's intra and inter sums, a refresh
  flag and a budget offset.

The block is one clock domain (``clk``) with a synchronous active-low
reset (``rst_n``). One layout is signed off in two grades, at 1.5 GHz
and at 1.35 GHz (section 14). Throughput is four samples a cycle, and
one region search every 128 cycles. The port list, the configuration
packet, the record layouts and the port timing are given in the
interface description (Sundance-SCD Interface, all sections). This
document defines what the block computes and when.

The symbols used below are listed in the following table.

=============  ============================================================
Symbol         Meaning
=============  ============================================================
W, H           frame width and height in samples
S              number of strips, ceil(H / 64)
L_s            lines in strip s: 64, or H - 64 (S - 1) for the last strip
Wd, Hd         decimated width W / 16 and decimated height 4 S
Nr             regions in a strip, W / 64
Wb             blocks in a block row, W / 8
N_lanes        the parameter ``INTRA_LANES`` (2 to 8, default 2)
f              frame number, counted from 0 after reset
=============  ============================================================

2. Stream and frame rules
=========================

2.1 Luma beats
--------------

A luma beat is a beat with ``pix_tuser`` low. It carries four 10-bit
samples of one row of one 8x8 block. Analysis uses the upper eight bits
of each sample, so the analysis sample is bits 16k+9 to 16k+2 of
``pix_tdata`` for k = 0 to 3. Bits 16k+15 to 16k+10 are ignored.

A frame is W x H with W a multiple of 64 from 512 to 7680 and H a
multiple of 16 from 128 to 4320. It is sent as S strips, top to bottom.
A strip holds L_s / 8 block rows, and each block row holds Wb blocks,
left to right. Each block is 16 beats, and beat 2y + h of a block
carries row y, columns 4h to 4h + 3 of the block, with column 4h in
the lowest sample. A strip is therefore W x L_s / 4 beats.

The block counts beats against the active frame size. The last beat of
each strip must carry ``pix_tlast``, and no other luma beat may. A
frame starts with the first luma beat after reset or after the last
beat of the previous frame, and ends with the last beat of its last
strip. A strip that is cut short by a reset gives no record, and the
frame number counts only frames started since the last reset.

2.2 Configuration packets
-------------------------

A configuration packet is a run of beats with ``pix_tuser`` high, ended
by the first of them that has ``pix_tlast`` high. Luma beats may stand
between the beats of a packet and do not affect it. A packet is valid
when it has two beats and its width and height are in range. A valid
packet is copied into the shadow configuration when its last beat is
accepted, and the shadow configuration is copied into the active
configuration at each frame start.

Packets and frame starts take effect in stream order. A packet whose
last beat is accepted before the first luma beat of frame f applies
from frame f on. This includes frame 0: a packet completed after reset
and before the first luma beat applies to frame 0, which otherwise uses
the reset values. A reset clears the shadow configuration to the reset
values and discards a packet that is partly received. The fields,
their ranges and reset values are in the interface description
(Sundance-SCD Interface, section 2).

2.3 Errors
----------

Errors never stop the block. Each is counted in a 4-bit counter that
saturates at 15 and is cleared only by reset. The counted events are
listed in the following table.

==================  =====================================================
Counter             Counted event
==================  =====================================================
packet errors       the last beat of a packet of one beat or of three or
                    more beats (the packet is discarded, whatever its
                    fields hold)
size errors         the second beat of a two-beat packet whose width or
                    height is out of range (one count even when both are,
                    and the packet is discarded)
framing errors      a luma beat whose ``pix_tlast`` differs from the
                    strip end given by the beat counters
==================  =====================================================

A luma beat with a framing error is still taken as data at the
position that the beat counters give and moves them like any other
beat, since ``pix_tlast`` never moves them, so an extra or a missing
beat shifts every later beat until reset. Every strip record carries
the three counts after the strip's last luma beat and every earlier
beat of the stream, so a framing error on that beat is included, and a
packet that ends after it is counted in the next strip record.

3. Decimation
=============

The decimated frame D has Hd rows and Wd columns. For a strip s and a
row r from 0 to 3, with n_s = L_s / 16 real decimated rows in the
strip, the row y = 4 s + r is

* for r < n_s, the rounded mean of the 16 x 16 analysis samples of
  lines 64 s + 16 r to 64 s + 16 r + 15 and columns 16 x to 16 x + 15:
  D(y, x) = (sum + 128) >> 8;
* for r >= n_s, a copy of row 4 s + n_s - 1.

All rows, copies included, are written into the reference ring.

4. Reference ring
=================

The ring holds 289 decimated rows in 17 banks. Row y of frame f is kept
at ring position P = (B_f + y) mod 289, where B_0 = 0 and
B_f+1 = (B_f + Hd) mod 289, with the Hd of frame f. Position P lies in
bank P mod 17, and the 32 samples of columns 32 w to 32 w + 31 of that
row form word (P div 17) x 15 + w of the bank, with column 32 w + i in
bits 8 i + 7 to 8 i. Any 17 consecutive positions fall in 17 different
banks, also across the wrap, because 289 = 17 x 17.

Frame f - 1 is the reference of frame f when a frame has started since
reset and it has the same W and H as frame f. A packet that repeats the
current size therefore keeps the reference, and so does a size that
changes and changes back before the next frame starts. The reference is
invalid for the first frame after reset and for the first frame of a
new size.

A row of frame f overwrites the row of frame f - 1 that lies 289 - Hd
rows above it, which is at least 17 rows above because Hd is at most
272. The search of a strip reads reference rows from 8 rows above its
first row to 11 rows below it, so no row is overwritten before its last
read. The ring contents are not reset.

5. Region search
================

5.1 Cost and result
-------------------

Region R of strip s covers the decimated samples cur(i, j) = D_f(y0 + i,
x0 + j) with y0 = 4 s, x0 = 4 R and i, j from 0 to 3. The reference
sample is the previous frame's, with edges replicated::

  ref(y, x) = D_f-1(min(max(y, 0), Hd - 1), min(max(x, 0), Wd - 1))

For each offset dx from -32 to 31 and dy from -8 to 8::

  SAD(dx, dy) = sum over i, j of | cur(i, j) - ref(y0 + i + dy, x0 + j + dx) |

The result is the offset with the smallest key
``{SAD, |dx| + |dy|, dy + 8, dx + 32}``, compared as one unsigned number with SAD most
significant. A tie in SAD therefore goes to the smallest offset, and
then to the first in raster order. The best SAD fits 12 bits.

When frame f has no reference, the search still runs, and its result
is replaced by SAD = 0, dx = 0 and dy = 0 in the region record.

5.2 Schedule
------------

The search of region R starts when its last decimated sample, D(y0 + 3,
x0 + 3), exists, which is in the strip's last block row, and takes 128
cycles of ``advance``. The loop order is k (eight groups of eight
horizontal offsets, 16 cycles each), then the current row i (4 cycles
each), then the current column j. In each cycle cur(i, j) is broadcast
to the 136 SAD units. Unit (b, c) adds::

  | cur(i, j) - ref(y0 + i + dy, x0 + j - 32 + 8 k + c) |

where dy is the offset whose reference row bank b holds for row i. When
i advances, every bank keeps its row except the one that drops row
y0 + i - 8 and takes row y0 + i + 9, so the accumulator of each dy moves
from bank b to bank (b + 1) mod 17. After each group the 136 sums go to
the reduction, which keeps the best key over the eight groups.

Columns outside 0 to Wd - 1 are replaced in each bank's 11-sample
window. Rows outside 0 to Hd - 1 need row 0 or row Hd - 1 of the
reference, which can be in any bank. Two registered edge buses carry
the windows of those two rows to every bank, and each bank selects its
own window, the top bus or the bottom bus.

A region passes through the stages given in the following table. Cycle
C is the cycle in which the decimation presents the region, and every
count is of cycles with ``advance`` high.

=============  ==================  ==============================================
Stage          Cycles              Action
=============  ==================  ==============================================
Pending        C                   region taken, ring bases split into row and bank
Prepared       C + 1               positions added modulo 289, edge banks found
Sequencer      C + 4 to C + 131    sequencer cycles 0 to 127 (bank reads)
Array          C + 10 to C + 137   array cycles 0 to 127 (SAD accumulation)
Reduction      C + 139 to C + 149  readout of the last group, two tree stages, best key
Result         C + 150             result presented to the strip logic
=============  ==================  ==============================================

A region presented 128 cycles after the previous one enters the
sequencer with no idle cycle, so the array has no idle cycle in a
strip's last block row at the full input rate. A region presented later
starts from idle with the same latency. One region can wait in the
pending register and one in the prepared register.

Every valid flag of the reduction has a synchronous reset except the
flag of the second tree stage. The internal reset opens the reduction's
clock gate and clears the first tree stage's flag at its first edge, so
the second stage's flag is low from the second edge. The minimum reset
gives four edges of internal reset (Sundance-SCD Interface, section 4).

6. Intra costing
================

6.1 Predictors
--------------

Every 8x8 block is predicted from its unfiltered neighbors in the
current frame's analysis samples, following the intra sample prediction
process of ITU-T H.265 (High efficiency video coding), section 8.4.4.2,
for a luma block with nTbS = 8 and a bit depth of 8:

* The neighbors are p[x][-1] for x = -1 to 15 and p[-1][y] for y = 0
  to 15.
* For block column bx and frame block row by = 8 s + block row, the
  left samples p[-1][0..7] are available when bx > 0, the top samples
  p[0..7][-1] when by > 0, the top-right samples p[8..15][-1] when
  by > 0 and bx < Wb - 1, and the corner p[-1][-1] when bx > 0 and
  by > 0. The bottom-left samples p[-1][8..15] are never available,
  because that block row has not arrived.
* Unavailable samples are substituted as in section 8.4.4.2.2 (all
  128 when none is available).
* The filtering process of section 8.4.4.2.3 is not applied.
* The planar, DC and angular processes of sections 8.4.4.2.4 to
  8.4.4.2.6 apply, with the DC edge filter and the edge filters of
  modes 10 and 26 as the standard defines them for luma blocks smaller
  than 32x32 (disableIntraBoundaryFilter is 0).

Lane l, for l from 0 to N_lanes - 1, computes mode m_l of the list
planar (0), DC (1), 26, 10, 18, 2, 34, 22.

The substitution process has these consequences, which the reference
model follows:

* In column 0 below the first block row, p[0][-1] fills the corner and
  the whole left column, including the bottom-left samples.
* In the first block row, except column 0, p[-1][7] fills the
  bottom-left samples, and p[-1][0] fills the corner and the whole top
  row.
* In the last block column the top-right samples repeat p[7][-1].
* Mode 22 reads ref[-1] to ref[-3], projected from p[-1][1], p[-1][4]
  and p[-1][6], so the bottom-left samples do not affect it.

6.2 Block cost
--------------

For each lane the residual is e(x, y) = sample(x, y) - pred(x, y). Its
8x8 Hadamard transform is T = H e H, with H the 8x8 Hadamard matrix of
entries +1 and -1 (any row order), and::

  SATD = (sum of |T(u, v)| + 2) >> 2

The block cost is the smallest SATD over the lanes. It is at most
32,640 and fits 15 bits.

6.3 Sums
--------

The intra cost of region R is the sum of the costs of every block of
the strip with bx from 8 R to 8 R + 7 (at most 64 blocks, 21 bits, no
overflow). The strip intra sum is the sum of all block costs of the
strip, saturated at 2^24 - 1.

Region sums stay open until the strip's last block row. They are kept
in the line store, as section 10.3 describes.

7. Strip logic
==============

7.1 Sums and refresh
--------------------

The strip inter sum is the sum of the best SADs of the strip's regions
(at most 120 sums of 12 bits, so it cannot reach 2^24), and is 0 when
the frame has no reference. With the weights and threshold of the
strip's configuration, the refresh flag is::

  refresh = (no reference) or (w_inter x inter_sum > w_intra x intra_sum + threshold)

with the threshold taken as unsigned and the right-hand side computed
in 33 bits without overflow.

7.2 Budget offset
-----------------

The strip cost is the saturated strip intra sum. The cost of every
strip of the frame is kept for the next frame (68 strips at most),
whether or not the strip is refreshed. When frame f has a reference
and the refresh flag of strip s is clear, the strip has::

  delta  = clamp(cost_f(s) - cost_f-1(s), -2^23, 2^23 - 1)
  p      = delta x gain                       (gain: 16 bits signed)
  q      = (p + 2^(shift - 1)) >> shift      when shift > 0, else p
  offset = clamp(q, -32768, 32767)

with >> an arithmetic shift, so the product is rounded to nearest with
halves rounded up.

A strip whose refresh flag is set carries a budget offset of 0. A
refreshed strip is coded intra and rate control gives it the intra
budget, so an offset derived from its cost change would count the same
scene change twice. A strip without a reference has its refresh flag
set (section 7.1), so its offset is 0 as well.

7.3 Configuration in flight
---------------------------

Every field that the search, the strip logic and the results use is
taken from the configuration that was active when the strip's first
beat was accepted: Wd, Hd, weights, threshold, gain, shift, the
reference flag, both ring bases and the frame number. The last strip of
a frame is still searched and costed up to 192 cycles into the next
frame, so a change at that frame start does not reach it.

8. Records
==========

For each strip the block sends its Nr region records in region order,
then its two-beat strip record. Strips follow each other in stream
order. The layouts are in the interface description (Sundance-SCD
Interface, section 3).

The strip record carries the refresh flag of section 7.1 and the budget
offset of section 7.2, which is 0 whenever the refresh flag is set. The
refresh flag of each strip record is also given on ``refresh_pulse``,
with the timing that the interface description gives (Sundance-SCD
Interface, section 1.2).

9. Flow control and latency
===========================

9.1 Stage enable
----------------

Every pipeline stage holds while the stage enable ``advance`` is low.
``advance`` is computed in one gate level from two registers, and is
low in the cycle after one of these conditions:

* the beat bus holds a beat that is not the last of its strip and no
  further luma beat is queued (an input gap inside a strip);
* ``res_tvalid`` was high and ``res_tready`` low (a refused result).

Between strips, when the intake holds no partial strip, the stages
behind it drain without input, so a gap between strips never delays a
record. Inside a strip, each missing luma beat costs one cycle with
``advance`` low, whether the source sent nothing or a configuration
beat.

Accepted luma beats pass through a three-entry queue in front of the
beat bus. At the full rate one entry is in use, and the other two take
the beats that arrive after the stages hold and before the registered
``pix_tready`` falls. ``pix_tready`` is set for the next cycle when the
queue, counted after the current edge, and the current ``pix_tready``
add up to two at most. Configuration beats do not enter the queue and
are decoded while the stages hold, but they are accepted during a hold
only while the queue has that room.

The output register is not behind ``advance``. It holds its beat when
the ``res_tready`` pin is low, and a one-entry queue in front of it
takes a record beat that arrives while a beat is refused. A beat is
queued only in a cycle in which ``advance`` is high, the output
register holds a beat and ``res_tready`` is low. The registered stall
then keeps ``advance`` low up to and including the first cycle in which
``res_tready`` is high, and in that cycle the queued beat moves into the
output register while no new beat is pushed. ``advance`` is therefore
low in every cycle in which the queue holds a beat, so the queue never
holds more than 1 beat. This holds whatever the strip logic presents,
including record beats in consecutive cycles, such as the two beats of a
strip record followed by the next strip's first region record.

9.2 Latency and throughput
--------------------------

With no input gap and no refused result, the block accepts one luma
beat in every cycle (four samples a cycle), the region records of one
strip leave the result port at most 128 cycles apart, and the last beat
of each strip record is transferred within 192 cycles of the edge that
accepts the strip's last luma beat. The region interval is counted
between the transfers of two consecutive region records of one strip,
so it shows the region pace of section 5.2 at the port. Each input gap
or refused result inside a strip lengthens it by one cycle, and so does
a configuration beat inside a strip.

The path of a strip's last beat through the units is given in the
following table. Edge A accepts the strip's last luma beat, and the
figures hold for a full strip with no gap and no refused result.

===============  ====================================================  ==========  ===========
Unit             Step                                                  Edges       Edge reached
===============  ====================================================  ==========  ===========
Intake           port register, beat queue, beat bus                   2           A + 2
Decimation       beat sum, 16x8 sum, last mean and region presented    3           A + 5
Region search    region presented to result presented (section 5.2)    150         A + 155
Strip logic      result queue, pairing, finishing steps, record beats  11          A + 166
Results          queue bypass into the output register                 1           A + 167
Result port      transfer of the strip record's last beat              1           A + 168
===============  ====================================================  ==========  ===========

A short last strip adds one edge in the decimation for each copied
row, three at most (n_s = 1). The intra sum of a strip's last region is
ready about 50 cycles after the strip's last beat, well before its
search result, so intra costing does not add to the latency. The strip
logic needs strip ends of one frame to be at least 68 cycles apart
after the frame's last strip, which holds because a strip is at least
2,048 beats.

The sustained run of the testbench (``test=workload``, three gap-free
512x128 frames) measures 4.0 samples a cycle and a worst strip latency
of 168 cycles at commit eae23b5, a margin of 24 cycles. It prints the
longest region interval as ``FIGURE region_interval_cycles``, which is
128 cycles, exactly the region pace, on the RTL of the release.

10. Memories and fixed schedules
================================

10.1 Macros
-----------

Every macro is single-port and sits behind a wrapper that only maps
pins. Each macro's clock is the gated clock of the stage that drives
its address, so a stall holds the read data, and a capture register
loads only on the edge after a read issued while its stage advanced.
No access is arbitrated. Each schedule below follows position or phase
counters. The macros are listed in the following table.

=====================  =====  ==================================================
Macro                  Count  Use
=====================  =====  ==================================================
``fakeram7_256x256``   17     reference ring, 15 words a row, 17 rows a bank
``fakeram_256x128``    2      line above and open region intra sums
``fakeram7_128x64``    1      16x8 half sums of decimation, four 16-bit a word
=====================  =====  ==================================================

10.2 Reference ring
-------------------

The search sequencer counts {k, i, phase}, with four phases a row step.
Every bank access is decided one cycle ahead from the bank's own
address register, and the access cycles of a row step are given in the
following table.

=====  ============================================================  ========================================
Phase  Access                                                        Banks
=====  ============================================================  ========================================
0      read of the high word (window word + 1) of the step           banks of a real row, when the window
                                                                     reaches that word
1      read of the low word of the step                              banks of a real row
2      read of one current row (steps 0 to 3 of the region)          one bank
3      row writes                                                    every bank with a pending write
=====  ============================================================  ========================================

While no region runs, every cycle is a write slot, and a bank never
reads and writes in one cycle. Banks whose row lies above or below the
frame read nothing and take an edge bus instead.

Decimated samples are registered once in the ring and placed in their
lane of a one-word write buffer. The bank of the sample's row then has
a pending write, and the whole buffer word is written at that bank's
next write slot, within six cycles of the sample (three while idle).
Lanes not yet filled for this row hold older samples, which the row's
later writes replace and the column clamp never reads. The copies of a
short strip's last row share their word and data, so they are written
to their banks in the same slot. The buffer holds one word, so samples
of different words must be at least seven cycles apart, which the
decimation meets with 32 beats between columns.

All samples presented up to cycle C of a region (section 5.2) are
written before its sequencer cycle 0. The current rows are therefore
read back from the ring, in phase 2 of row steps 0 to 3, and reach the
broadcast register one row step later. This also holds for row 3 and
for the copy rows of a short strip.

10.3 Line store
---------------

The line store holds the bottom row of the last block row received.
Columns 16 g to 16 g + 15 form group g, kept in macro g mod 2 at address
g div 2 (addresses 0 to 239 at the widest frame). The line accesses
follow the beat counter. With E0 the edge that takes beat 0 of block bx
off the beat bus and t the edge that takes its beat 15, the schedule is
given in the following table.

=========  ===========================================================
Edge       Access
=========  ===========================================================
E0         read request for groups bx div 2 and bx div 2 + 1
E0 + 1     both macros read (one group each, since g and g + 1 differ
           in parity)
E0 + 2     top and top-right samples captured, the corner kept from
           the previous capture
t + 1      for odd bx, group bx div 2 written with row 7 of blocks
           bx - 1 and bx
=========  ===========================================================

A line read and a line write never fall in the same cycle. The corner
p[-1][-1] of an even block is sample 15 of the group that the previous
block has just written back, so it is taken from the previous block's
capture.

The open region intra sums are kept in addresses 240 to 255 of both
macros, six 21-bit sums a word: sum R is in word R div 6 (macro
(R div 6) mod 2, address 240 + R div 12), bits 21 (R mod 6) + 20 to
21 (R mod 6). Each region and block row makes one read of its word,
and one write back except in the strip's last block row, which sends
the finished sum to the strip logic instead. The first block row
ignores the word it reads and opens the sum afresh.

A region-sum read or write waits in a request register and is issued
only in a cycle with no line read or line write on either macro, so
the line accesses keep their fixed cycles. The write waits for its own
read. The read data is captured on the next edge, and the sum that
depends on it is added only after that. One sum access is open at a
time, and region updates are at least 128 cycles apart. The rule is
needed because some idle gaps between two strips put the old strip's
last sum access in the cycle of a line access of the next strip.

10.4 Half sums
--------------

Decimated row r of a strip is formed from block rows 2 r and 2 r + 1.
In block row 2 r each column pair (blocks 2 x and 2 x + 1) writes word
x div 4 of the 128x64 macro two edges after its last beat leaves the
bus, with its 16x8 sum (already holding the rounding constant 128)
shifted in at the top of the word. Only the fourth write of a word
(x mod 4 = 3) leaves all four sums in place, and it comes before any
read of that word. In block row 2 r + 1 the word is read when beat 0 of
block 2 x leaves the bus and captured on the next edge, and the mean is
formed when the pair completes. Reads and writes are in different block
rows, so they never meet. At the widest frame 120 words are used.

11. Reset
=========

``rst_n`` is sampled on the rising edge of ``clk`` and registered twice.
The first stage forces ``pix_tready``, ``res_tvalid``, ``res_tlast`` and
``refresh_pulse`` low. The second stage, the internal reset, resets
every register that controls the flow, and opens every clock gate in
front of such a register while it is asserted. The one exception is the
second valid flag of the reduction tree, which is cleared from the
first at the second edge (section 5.2). Memory contents,
datapath registers and the previous frame's strip costs are not reset,
and the reference is marked invalid. The edge-by-edge timing at the
ports and the minimum length are given in the interface description
(Sundance-SCD Interface, section 4).

A reset discards the partial strip and the partial packet, the shadow
configuration and every record not yet transferred. Error counters,
the frame number and the ring base restart at 0, and the first luma
beat after reset starts frame 0 with no reference.

12. Floorplan and clocking
==========================

12.1 Core and die
-----------------

The outline is a 1.6:1 rectangle at 62% utilization, counting standard
cells, taps and macros over the core area. The core is sized from the
synthesized netlist for the routed cell area, with every flop counted
as its scan twin. The figures below are those of the floorplan of the
release 1.1, 1.2 and 1.3 layouts (Sundance-SCD Runs, Runs 07 to 10),
and the derivation is given in the following table.

==================================================  ==============
Item                                                Value
==================================================  ==============
Macro area (17 + 2 + 1 macros)                      50,651 um2
Synthesized cell area, flops as scan twins          14,047 um2
Growth allowance through repair, tree and hold      8%
Routed area estimate                                65,822 um2
Tap allowance, estimated from the row count         about 700 um2
Core area at 62%                                    107,495 um2
Core, 960 rows of 0.27 um, width snapped to sites   414.720 x 259.200 um
Die, with a 2.16 um margin on each side             419.040 x 263.520 um
==================================================  ==============

The first routed runs grew by 16 to 24% from the scan netlist, most of
it hold buffers on scan links between clock leaves. Since the chains
are laid by clock leaf after the tree (section 12.4), routing adds 7 to
8%, and the allowance is 8%, of which 3% comes after placement. The die
is 110,426 um2, inside the 112,710 um2 of the outline frozen with the
RTL (423.36 x 266.22 um), and the pin edges are those of release 1.0.

12.2 Macros
-----------

The macros keep their pins on one vertical edge, west in R0 and east
in MY, and stand in two rows along the north and south core edges with
a 2 um halo. Facing pin edges share a channel, and each row divides the
width it leaves over evenly between its channels. The rows are given in
the following table.

=========  ===================================================  ========  =========
Row        Macros, west to east                                 Channels  Width
=========  ===================================================  ========  =========
North      ring banks 0 to 8, in facing pairs 0-1, 2-3, 4-5,     5         23.09 um
           6-7, with bank 8 facing the east edge
South      line store 0 and 1 as a facing pair, then ring       5         23.06 um
           banks 16 to 9 in facing pairs 16-15 to 10-9
=========  ===================================================  ========  =========

Each bank's capture register, window and SAD row are placed in its
channel, next to its pins. The ring order runs along the north row and
back along the south row, so accumulator neighbors are in the same or
the next channel, except banks 8 to 9 and 16 to 0, which cross the
center band. The half-sum macro (R0) stands on the east line-store
macro, with its pins toward the intake. The center band, 91.2 um high
between the rows, holds the port registers and intake in the west, the
ring control, edge buses and reduction in the middle, and the strip
logic and results in the east.

12.3 Pins and power
-------------------

The pixel stream, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` are on
the west edge, and the result stream, ``refresh_pulse`` and
``scan_out`` on the east edge, all on M4 within the center band (171
pins). Signals route on M2 to M7 and the clock on M4 to M7.

M8 and M9 carry power only. The M9 straps are 1.6 um wide with a VDD
and VSS pair every 5.4 um. The M8 straps are 0.224 um wide, each
centered on an M1 rail of its own net, every 20 rows (10.8 um), because
a wider strap along the rails would hide the other net's rails from
their via stacks. The stacks run from the M1 and M2 rails to M9 at a
cut pitch of 0.114 um, and from M9 to the macros' M4 supply bars.

The macro stacks set the static drop. A stack under a full 1.6 um strap
would give M5 and M7 pads wider than those layers allow across their
direction (640 nm on M7), so each stack has four columns of cuts at
0.114 um, which gives pads of 366 nm on M5 and 374 nm on M7. At a strap
pitch of 5.4 um, 4,208 of the macros' 4,217 supply bars are reached
by a stack at two to six places. The other 9 have no stack of their
own, where the 128x64 macro faces the line-store macro below it, in
release 1.0 as in 1.1, and the sign-off grid check passes with them.
With the grid of 10.8 um and two columns of cuts, the VDD drop was
2.49% against the 2.5% limit (Sundance-SCD Runs, Run 04). The drop of
the release layout is given in Sundance-SCD Runs, Run 10.

12.4 Clock distribution, clock gating and scan
----------------------------------------------

The clock enters on the west edge in the center band (``clk`` at
y = 124.6 um). Its upper levels are designed from the floorplan and
built by the flow's own script, which finds the core, the macro rows,
their channels and the clock gates by query. A root buffer at the pin
drives a center driver at the middle of the band, and the center driver
drives five taps, one at each pair of facing channels, at the midpoint
of the north and south channel centers (38.7, 120.0, 209.5, 298.6 and
388.7 um). Each tap thus serves one channel of each macro row and the
band between them. The nets of these levels are routed on M6 and M7 at
double spacing. The levels are given in the following table, with the
arrival at each cell's output on the routed layout of release 1.3,
without derates (``make clock-report`` on the build of Sundance-SCD
Runs, Run 09). Lengths are Manhattan distances to the loads.

=========================  ========  ============  =====================  ==============  ==============
Level                      Cell      Layers        Load                   Arrival, SS     Arrival, FF
=========================  ========  ============  =====================  ==============  ==============
Root, at the clk pin       BUFx24    M6, M7        center, 213 um         31.7 ps         18.4 ps
Center driver              BUFx24    M6, M7        4 taps, 89 to 179 um   109.3 ps        76.2 ps
Matching buffer            BUFx16f   M6, M7        middle tap             144.8 ps        98.0 ps
Taps (5)                   BUFx24    M6, M7 above  tree builder's nets    182.1 to        118.3 to
                                                                          203.0 ps        146.6 ps
Ring gate delay            BUFx16f   M6, M7        ring gate              169.2 ps        114.1 ps
Port gate delays (8)       BUFx6f    tree layers   port-enabled gates     218.6 to        153.6 to
                                                                          273.8 ps        191.8 ps
Other registers            SDFH      M4 to M7      -                      328.1 ps mean   221.0 ps mean
=========================  ========  ============  =====================  ==============  ==============

The last row excludes the SRAM launch registers described below. The
center driver reaches the middle tap before the outer ones, so the
middle tap has a matching buffer ahead of it. Below the taps the tree
builder builds the nets to the gates and the leaf trees under them. It
times the whole tree from ``clk`` with the upper levels fixed, so it
balances the registers of all taps together, with a skew bound of
30 ps and leaves aimed at 60 ps at SS, against the 60 ps clock-pin
limit at TT.

Each clock gate is moved to the centroid of its registers, so that it
stands with its group, and hangs on the tap nearest in x. Groups that
exchange data on short paths stand in the same column and share the tree
down to their tap: the row shadows with the reduction, the configuration
shadow with the active context, the pixel port registers with the
intake, and the configuration context with the strip. The 18 registers
without a gate hang on a leaf driver (BUFx8) of their tap. Two kinds of
gate are hung differently:

- The ring's gate drives the bank control registers of all 17 banks and
  the SRAM clocks, a group that spans the core. Its tree is deeper than
  a tap's, so it hangs on the matching buffer, one level above the taps,
  with a BUFx16f of its own where its registers still come early.
- A gate whose enable comes from an input port through logic alone
  (the pixel port gate and the two result gates) is checked against its
  own clock edge, while the port budget counts from the mean register
  arrival. Such a gate gets up to three BUFx6f of clock delay ahead of
  it, and a delay comes out again where the gate's registers end more
  than 10 ps after the mean, because they also launch or capture at the
  ports.

The SRAM inputs need 50 ps of hold. Registers that launch into an SRAM
input that misses the hold margin at FF get their clock later, behind
one to four buffers of their own on their leaf, as far as the hold
slack at their own inputs and the clock slew allow, so that the SRAM
margin is bought with clock arrival before delay cells are added. These
registers, and those that the tree builder itself clocks late for the
same hold, are the block's designed skew. They are counted apart from
the register spread, as registers that reach an SRAM input through at
most six cells.

12.4.1 Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gates (ICG cells with ``SE`` tied to
``scan_en``) are placed per stage group, and the two-lane netlist holds
163 of them. The groups are listed in the
following table.

=======================  =====  ====================================================
Unit                     Gates  Groups
=======================  =====  ====================================================
Intake                   6      port data (``pix_tvalid``), decode, 3 queue entries,
                                beat bus
Configuration            3      shadow, active, bus context
Decimation               2      stage with the half-sum macro, strip context
Intra costing            5      line store with its macros, references, 2 lanes,
                                cost
Region search            142    control, 4 current rows, ring with its macros,
                                32 write lanes, 17 captures, 3 per window, 2 per
                                SAD row, edge buses, reduction
Strip logic              3      stage, context, cost ring
Results                  2      queue entry, output register
=======================  =====  ====================================================

Each gate's enable is ``advance`` with the group's own busy condition,
or the internal reset, so an empty pipe stops its clocks. Registers that
load only on an event, such as the queue entries, the configuration and
the output register, are gated by that event instead. The project's
own check counts 99.75% of the flops behind a gate on the release
layout, where the 40 spare flops, whose clock is tied, count as ungated
(Sundance-SCD Runs, Run 10).

Scan uses 16 chains at 100 MHz. The flops are swapped for their scan
twins after the floorplan and stitched by location after global
placement, in horizontal bands of 10 um taken west to east and back.
Once the clock tree is built, each chain is laid again so that it takes
the flops of one clock leaf after another, in bands of 20 um, with the
same head, tail port and length. A link inside one leaf sees almost no
clock skew, so it needs no hold buffer in the shift mode. Registers
behind SRAM launch delay buffers form a leaf of their own, so a chain
enters them only from another leaf, and shift-mode hold repair pads
those links. The chains are balanced to within one flop, which gives 16
chains of 1,421 to 1,422 flops on the release layout. The scan flops have only an inverted
output, so each link inverts the shifted value.

``scan_en``, the internal reset and ``advance`` with the wide clock-gate
enables are distributed by buffer trees that the flow builds after
global placement. The sinks are grouped by location, one buffer drives
each group from its centroid, and the levels above are built the same
way, with a repeater for every 80 um of wire. Every tree cell is sized
for a slew of at most 200 ps at SS on estimated wires, which leaves
margin under the 320 ps limit of the library for the routed
parasitics. The ``scan_en`` and reset trees are kept out of timing
repair. ``advance`` and the enables have one level of large buffers
under a stronger driver, and timing repair may still resize them,
because they lie on the block's most critical control path.

12.5 Size
---------

The block places 83,605 standard cells and routes 87,884 with two
intra lanes, 880 of them spare cells, against the 80,000 placed cells
first planned (Sundance-SCD Runs, Run 09). Two lanes is the smallest count accepted, and three
lanes would add about 4,400 placed cells, so two lanes stays the count
nearest 80,000. The size of each unit is given in the following table,
from each unit synthesized alone with the block's settings
(``make unit-sizes`` and the same script on the search's parts, commit
99b0b44), next to release 1.0 (commit 0a79a3f). The first estimates
were made before the RTL, taken for two lanes. The search's parts are
listed below its total, with a window and a SAD row counted 17 times.

========================  ==========  ==========  ==========  =========
Unit                      First plan  Cells 1.0   Cells 1.1   Registers
========================  ==========  ==========  ==========  =========
Reset                     -           5           5           2
Intake                    2,500       1,078       1,077       458
Configuration             800         1,018       1,018       380
Decimation                2,500       1,167       1,159       297
Intra costing             18,500      14,765      14,680      4,115
Region search             40,700      54,023      51,244      14,890
Reference ring            6,500       10,715      10,299      4,975
Row clamp                 3,000       1,586       1,586       176
Windows (17)              11,900      18,921      18,836      4,012
SAD rows (17)             15,300      21,879      17,663      4,522
Reduction                 4,000       2,272       2,255       519
Strip logic               4,000       9,112       7,550       2,663
Results                   1,500       703         350         135
Sum of units              70,500      81,871      77,083      22,940
Flat netlist              -           81,655      76,930      22,737
========================  ==========  ==========  ==========  =========

Release 1.1 has the same registers, storage places and schedule as
1.0. The scan flops have only an inverted output, so a register that
stores its own value needs an inverter behind it, and the 1.0 netlist
held about 12,500 such inverters. Synthesis now lets a register store
the complement where that saves gates, under its own name, and the
RTL holds the strip's cost ring, the SAD rows' differences,
accumulators and shadow entries, and the ring's write lanes and bank
addresses as complements where the next flop or a macro pin takes the
inverted output. The results unit synthesized alone has 135 registers
against 339 in 1.0, while the flat netlist keeps all 22,737 registers
of 1.0. The cause of the difference in the unit alone was not looked
into. The region search is
still the main excess: the ring's 17 registered bank outputs are 4,352
flops, and its 256-bit write data to all 17 banks takes about 2,400
buffers in the layout (Sundance-SCD Runs, Run 07).

12.6 Spare cells
----------------

Spare cells are placed in the base layers so that a small change of
function can be made in metal alone. They stand in 40 clusters over the
standard-cell area, which the flow's own script finds by query: the
center band (414.72 x 91.2 um) and the ten macro channels of section
12.2 (about 23.1 x 84.0 um each). The grid has a pitch of at most
46 um, half the band height, which gives the band two rows of ten
cells of 41.5 x 45.6 um and each channel two cells of about
23.1 x 42.0 um. Each cluster stands at the centroid of the registers in
its grid cell, or at the cell's center where the cell holds no register
or the centroid falls in a macro's halo, so neighboring clusters can
stand up to two cell widths apart.

A change in this design is most often a new condition on a field: a
field cleared, held or selected under a flag, a flag derived from two
others, or one more state bit. Such a change needs two-input gates in
both polarities, inverters to match polarities, a complex gate for a
gated term, an exclusive OR for a compare, a 2:1 mux, a buffer for a
drive or hold repair, and a scan flop. The library has no 2:1 mux cell,
so an AO22 with a spare inverter on its select serves as one. The
contents of a cluster are given in the following table.

=============  ========  ======  ===============================================
Cell           Cluster   Block   Use
=============  ========  ======  ===============================================
INVx2          3         120     polarity, mux select, inverter pairs
BUFx2          2         80      drive or hold repair on a changed net
NAND2x1        3         120     two-input functions, with the inverters
NOR2x1         3         120     two-input functions, with the inverters
AND2x2         2         80      a field or flag gated by a condition
OR2x2          1         40      a flag set by a condition
AOI21x1        1         40      gated term of a set or clear
OAI21x1        1         40      gated term of a set or clear
XOR2x1         1         40      compare or parity bit
XNOR2x1        1         40      compare bit
AO22x1         1         40      2:1 mux, with an inverter on the select
SDFHx1         1         40      one more state bit
TIEHIx1        1         40      constant 1 for a changed input
TIELOx1        1         40      ties every spare input of the cluster
Total          22        880     about 1% of the routed cells
=============  ========  ======  ===============================================

Every spare input, the flop's clock, data, scan input and scan enable
included, is tied low by the cluster's tie cell, and every output is
left open. The spare gates and their tie nets are kept from repair and
sizing. The spare flops are not kept, because a kept flop stops the
tree builder, and their tied clock keeps them off the clock tree; they
are outside the scan chains. All spares carry the prefix ``spare_`` and
the number of their cluster, and they are counted in the placed and
routed cells, in the utilization and in the leakage. Together they take
91 um2, so the utilization rises by less than 0.1 point.

The distance from each register to the nearest cluster, along x plus
y, is 17 um on average, 31 um at the 95th percentile and 55 um at most
(Sundance-SCD Runs, Run 09). Cluster centers would bound it at 43.5 um
in the band and 32.6 um in a channel, and the centroids move a few
clusters toward their registers and away from registers at a cell's
edge. A spare gate at the 95th percentile, put into a net driven by an
x1 gate, adds about 60 um of M2 to M4 wire there and back and its own
delay, about 100 ps at SS in all (about 60 ps at the mean distance).
A change on a path with less slack than that takes its gate on a net
off the critical path, and its run record gives the timing of every
path through the nets it reroutes.

The spare flops have no clock, so timing reports list their clock
pins as unclocked, and the project's scan checks leave a flop out of
the chain count only where its name has the spare prefix and its clock
pin is on a tie net. A spare flop that a later change uses needs its
clock pin moved by metal to a leaf net of the tree whose gate enable
covers the new bit's load condition, or to the leaf driver of the
ungated registers. Its skew is then not balanced, the clock tree gains
a sink, so that change's frozen comparison cannot keep the clock tree,
and the flop stays outside the scan chains unless a chain is opened
and closed through it in metal.

13. Engineering change A
========================

13.1 Change A in the RTL
------------------------

Engineering change A is the rule of section 7.2 that a strip whose
refresh flag is set carries a budget offset of 0. Release 1.3 made it
in metal on the routed base, with one spare AND2 and four rerouted nets
and no cell added, removed or moved (Sundance-SCD Runs, Run 10:
Engineering Change A in Metal and Release 1.3). From release 2.0 on
the rule is part of the RTL. The refresh flag is registered in finishing
step 4 of the strip logic, and the offset register, loaded in step 7,
takes 0 when the strip has no reference or its refresh flag is set. No
register, step or record beat is added, and the sums, the refresh flag,
the cost kept for the next frame, the region records and the timing of
every record are as in release 1.3.

13.2 Later changes in metal
---------------------------

The spare cells of section 12.6 stay in the base layers, so that a
change of function after the masks are frozen can still be made in
metal alone, by the method that release 1.3 used. The netlist
synthesized from the changed RTL is compared with the released netlist
on random words, which gives the registers whose next state changes. A
search of their fan-in then finds the net that, held at a constant,
gives the new function, and the nearest free spare gates combine that
net with the new condition. Only the nets whose pins change are routed
again. The change is proved equal to the changed RTL and signed off
with a configuration of its own, whose frozen table holds the base
layers, pins, outline, clock tree and power grid as released. No change
is pending, so the repository holds no patch series and no
configuration of a change in metal.

14. Grade plan at 1.5 GHz
=========================

Release 2.0 closes one layout at 1.5 GHz (666 ps) and signs it off in
two grades, at 1.5 GHz and at 1.35 GHz (740 ps), each against the
limits of its grade. The function, the schedule (four samples a cycle,
a region every 128 cycles, the strip record within 192 cycles), the
outline of section 12.1, the pin plan and the macro placement are
those of release 1.3. The RTL is that of release 1.3 with engineering
change A (section 13.1), which adds no register, step or record beat.
The speed comes from the threshold voltage, sizing, placement,
buffering and the clock tree alone. The layout tool closes the 666 ps
constraints, and the 1.35 GHz grade is timed on the same layout.

The figures of release 1.3 come from the sign-off run of its base
layout (commit 2f7c2d8, Sundance-SCD Runs, Run 09). The depth and
delay of each class's worst path were read from that layout and its
SS extraction with the release 1.3 functional constraints, in a
scratch session that reproduces the sign-off slacks. The trials are
recorded in Sundance-SCD Runs, Run 11: Trials of the 1.5 GHz Grade for
Release 2.0. Trial T1 is the release 1.3 flow at 666 ps, and trial T5
(commit c052c08) is the layout of the release. Every figure that
involves an SRAM macro rests on the macros' typical-only Liberty views
and is an estimate.

14.1 Targets
------------

The targets of the 1.5 GHz grade are given in the following table.
The 1.35 GHz grade keeps the limits of release 1.3 on the same layout.

=======================================  ==========================================
Target                                   1.5 GHz grade
=======================================  ==========================================
Functional clock                         666 ps, scan shift 10 ns
Setup slack at SS (0.63 V, 100 C)        at least 0 ps, with 5% OCV
Hold slack at FF                         at least +5 ps
Slew at standard-cell pins, SS           at most 256 ps, port drivers included
Slew at output ports, every corner       at most 320 ps, both modes
Slew at SRAM input pins, SS              at most 227 ps
SLVT share                               at most 28% of cells
Standard-cell power, TT, sustained run   at most 25 mW
Idle standard-cell power                 at most 15% of full load
Flops behind clock gates                 at least 90%
Static IR drop                           at most 2.5% per rail
Macro power estimates                    4.45, 2.23 and 1.12 mW
=======================================  ==========================================

The timing runs with late derates of 1.05 on cells and nets and 1.10
on the SRAM cells, early derates of 0.95 and 0.90, 22 ps of setup and
8 ps of hold uncertainty. The port budgets stay at 300 ps on the west
edge and 370 ps on the east edge, counted from the mean register clock
arrival. The 320 ps at the output ports is the library's limit, which
the constraints set on every output. The macro estimates are those of
the 1.35 GHz grade (4, 2 and 1 mW) scaled by 1.5/1.35 and rounded up.

14.2 Setup budget
-----------------

A path between two registers at SS has the period, less the setup
uncertainty, the capture register's setup time and the clock
variation between launch and capture. The variation is the 5% late
derate on the launch clock and the 5% early derate on the capture
clock below their common point, together with the spread of the tree.
In release 1.3 it took 0 to 40 ps after the reconvergence credit on
the worst paths of the classes below, and 14 ps at the median. The
budget of a typical path is derived in the following table, with the
Liberty setup at a 40 ps slew on both the data and the clock pin.

=================================================  ==========  ==========
Item                                               740 ps      666 ps
=================================================  ==========  ==========
Period                                             740         666
Setup uncertainty                                  -22         -22
Setup of an LVT SDFHx1 at SS (D pin)               -24         -24
Clock variation, median                            -14         -14
Left for clock-to-Q, logic and wire, derated       680         606
The same without the 1.05 derate                   648         577
=================================================  ==========  ==========

The setup of the SDFHx1 is 23 to 25 ps at that slew. With its LVT
clock-to-Q of 71.5 ps, about 505 ps of underated logic and wire remain
at 666 ps. Derates and uncertainty do not change with the period, so a
path with a slack s at 740 ps needs a cut of 74 - s ps at 666 ps.

14.3 Path classes
-----------------

Of the 50,554 setup endpoints that the release 1.3 sign-off timed at
SS, 697 have less than 74 ps of slack at 740 ps and would fail at
666 ps as they stand. The worst path of each class is given in the
following table with the slack of the same class in trial T1 after the
clock tree and its repair, and in trial T5 after global route. Run 11
lists by class only the T5 endpoints under +20 ps, and the other
classes are given as over +20 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 9 8 8 9 9 27

   * - Class, worst path
     - Slack of 1.3 at 740 ps
     - Ends under 74 ps
     - Cut at 666 ps
     - T1, clock tree
     - T5, global route
     - Move made
   * - SRAM read, ring bank to its capture register
     - +402.6 ps
     - 0
     - none
     - +323.9 ps
     - over +20 ps
     - none (section 14.4)
   * - SRAM read, line store to the top samples
     - +338.1 ps
     - 0
     - none
     - +263.0 ps
     - over +20 ps
     - none
   * - SRAM write data, write lane to ``wd_in``
     - +144.3 ps
     - 0
     - none
     - +25.4 ps
     - +13.3 ps
     - launch delay held to a setup floor, slew limit (section 14.4)
   * - SRAM address, launch register to ``addr_in``
     - +366.5 ps
     - 0
     - none
     - +238.2 ps
     - over +20 ps
     - slew limit
   * - Ring address logic, sample position to the pending write
       address
     - +41.8 ps
     - 58
     - 32.2 ps
     - +41.0 ps
     - over +20 ps
     - SLVT by path and setup repair (section 14.6)
   * - Gather, window offset to the current rows
     - +21.9 ps
     - 109
     - 52.1 ps
     - -17.2 ps
     - over +20 ps
     - SLVT by path and setup repair
   * - Broadcast, step token to the 17 row registers
     - +94.7 ps
     - 0
     - none
     - +74.4 ps
     - over +20 ps
     - none
   * - SAD units, absolute difference
     - +53.1 ps
     - 29
     - 20.9 ps
     - +38.3 ps
     - over +20 ps
     - SLVT by path and setup repair
   * - SAD units, accumulator to the shadow register
     - +42.8 ps
     - 143
     - 31.2 ps
     - +37.0 ps
     - over +20 ps
     - SLVT by path and setup repair
   * - Window load select to the windows
     - +51.7 ps
     - 8
     - 22.3 ps
     - +62.4 ps
     - over +20 ps
     - setup repair
   * - Reduction, rank to tree stage A
     - +31.1 ps
     - 87
     - 42.9 ps
     - +21.8 ps
     - over +20 ps
     - SLVT by path and setup repair
   * - Intra lane, Hadamard level two to the pair sums
     - +28.3 ps
     - 64
     - 45.7 ps
     - +10.0 ps
     - +18.1 ps
     - SLVT by path and setup repair
   * - Intra references, top samples to the edge sums
     - +42.7 ps
     - 12
     - 31.3 ps
     - -2.9 ps
     - over +20 ps
     - SLVT by path and setup repair
   * - Strip multiply and finishing steps, information select to
       the rounding
     - +46.5 ps
     - 126
     - 27.5 ps
     - +2.2 ps
     - over +20 ps
     - SLVT by path and setup repair
   * - Search control, reference row preparation
     - +32.1 ps
     - 41
     - 41.9 ps
     - +19.1 ps
     - over +20 ps
     - SLVT by path and setup repair
   * - Decimation, beat and pair sums
     - +53.8 ps
     - 5
     - 20.2 ps
     - -38.6 ps
     - over +20 ps
     - launch delay held to a setup floor (section 14.4)
   * - Clock gate enables of the ring captures
     - +67.5 ps
     - 3
     - 6.5 ps
     - not read
     - over +20 ps
     - SLVT by path and setup repair
   * - West input ``pix_tvalid`` to the port gate
     - +143.2 ps
     - 0
     - none
     - +67.1 ps
     - over +20 ps
     - port cells (section 14.5)
   * - West output ``pix_tready``
     - +214.7 ps
     - 0
     - none
     - +101.7 ps
     - over +20 ps
     - port cells
   * - East input ``res_tready`` to the result queue gate
     - +33.8 ps
     - 6
     - 40.2 ps
     - -60.1 ps
     - +14.3 ps
     - port cells, SLVT port gate with its registers at the edge
       (section 14.5)
   * - East output ``res_tdata[53]``
     - +64.1 ps
     - 2
     - 9.9 ps
     - -20.9 ps
     - over +20 ps
     - port cells
   * - ``scan_in`` to a chain head, functional mode
     - +55.0 ps
     - 4
     - 19.0 ps
     - -53.8 ps
     - over +20 ps
     - chain heads next to their ports (section 14.5)

The worst paths of the 697 endpoints hold 4,076 distinct logic cells,
604 of them already SLVT, or 4.6% of the 87,884 routed cells of
release 1.3. In T1 the total negative slack after the tree was
-420 ps, and after routing and two rounds of the routed repair 174
endpoints still missed, the worst by 42.9 ps on the flow's extraction,
with +6.1 ps of hold. In T5 no endpoint missed at any stage, and the
routed layout keeps +24.4 ps of setup at SS and +6.8 ps of hold at FF
on the flow's extraction, after one round of the routed repair on 17
nets.

14.4 SRAM paths
---------------

The macros' Liberty views are typical only. They give a clock-to-output
of 218 ps, a setup and a hold of 50 ps at each input, a minimum period
of 157 ps and input transition tables that end at 227 ps. The SRAM
cells carry twice the standard cells' derate, so the read takes
218 x 1.10 = 239.8 ps. On the release 1.3 figures a ring read keeps
666 - 22 - 21.7 (setup) - 53.6 (clock) - 240.0 = 328.7 ps of slack at
666 ps and the line-store read 264.1 ps, so no read needs a move.

An SRAM input has 666 - 22 - 50 = 594 ps, less the lateness of its
launch register's clock against the macro clock. The SRAM hold is
bought first by clocking the launch registers later, on a branch of
their own behind up to four BUFx4, each of which adds 27 to 38 ps at
SS. A buffer is added only while the hold at the registers' own inputs
allows it, and it is taken out again once the worst setup slack of
all that the registers launch falls under 30 ps, or under its value
before the buffer if that was lower. The slack is timed again after
each buffer with the derates, so the floor is that of the derated
path. The hold still missing at the SRAM inputs is then padded by the
hold repair, which works with 15 ps of extra hold uncertainty at the
SRAM clock pins.

The 227 ps limit at the SRAM pins adds repeaters on the 256-bit write
data, which reaches all 17 banks. The layout stages read copies of the
SRAM views that set a 200 ps limit on every input, and the routed
repair treats the SRAM inputs like any other pin. In T1, without the
limit, the write data kept +25.4 ps after the tree with its launch
78 ps after the macro clock, and 1,161 SRAM inputs were over 227 ps at
global route. In T5 the worst SRAM input kept +13.3 ps after global
route and every path met on the routed layout. The project's slew
check (``make check-pin-slew``) measured every SRAM input at each
corner and mode on the routed layout, with the worst at 91.9 ps at SS.
The number of hold cells at the SRAM inputs was not counted.

14.5 Port paths
---------------

Port budgets count from the mean register clock arrival, which the
constraints read from the clock tree (324.2 ps at SS in release 1.3).
The cells at the ports are chosen by a rule, given in the following
table.

=================================  ============
Cell                               Library cell
=================================  ============
Output register                    SDFHx2, LVT
Input register                     SDFHx1, LVT
Inverter between register and pin  INVx3, LVT
Port buffer                        BUFx4, LVT
Port gate                          ICGx2, SLVT
=================================  ============

A port register is one that a port reaches, or that drives a port,
through buffers and inverters alone. A port gate is a clock gate whose
enable an input port reaches within eight cells, and its registers join
it when they are at most 96. Each of these cells stands within 12 um of
the core edge next to its pin. They are placed before global placement,
held there and kept from resizing and from the threshold voltage swap.
The rule fixes the cell and the place of an output register, not its
loads. Its QN drives the port's inverter and buffer, and also the next
flop's scan input and any internal load that the RTL gives it
(``res_tvalid``, for example, also feeds the output load logic), so the
SDFHx2 is sized for those loads as well.

A port gate's clock arrives ahead of its registers, and its enable
comes late from the pin. A gate whose enable a port reaches gets up to
three BUFx6f of clock delay ahead of it. The delay comes out again
where the gate's registers end more than 10 ps after the block's mean
arrival, because those registers launch and capture at the ports and
the sign-off clock check holds every port register within 37 ps of the
mean. The two result gates thus stand at the east edge with their
registers, and the ``res_tready`` paths into the output register's
hold select take SLVT by path like any other. In T1 the gate path
missed by 60.1 ps after the tree. In T5 it kept +14.3 ps after global
route on the output gate, and no port path was under +20 ps otherwise.
The result outputs, which missed by 20.9 ps in T1, met in T5 with the
worst output port at 49.6 ps of slew at SS.

The ``scan_in`` ports are read only while ``scan_en`` is high, yet the
functional constraints give them a 370 ps budget. Each chain starts
with the flop nearest its scan input port, and keeps it as its head
when the chains are laid again by clock leaf. The heads therefore take
only 10 ps of extra hold margin, where release 1.3 gave them 30 ps for
a long estimated link. The gate and buffer of each scan output stand
by the pin and are not port cells under the rule, so the repair sizes
them to the slew limit. Each gate takes its ``scan_en`` from the leaf
that serves the flop nearest to it.

14.6 Threshold voltage
----------------------

At SS, with a 40 ps input slew and 2 fF of load, SLVT cells take 0.80
to 0.85 of the LVT delay (0.83 on average over 19 common cells, 57.2
against 71.5 ps for the SDFHx1 clock-to-Q). At TT an SLVT cell leaks
10.0 to 10.3 times as much as its LVT twin, and its internal energy per
transition is 1.3 to 1.5 times as high for logic cells and 2.1 times
for an INVx2.

The swap runs ahead of each setup repair on the paths under the
setup margin at SS. Each such path is read stage by stage, and its LVT
cells take their SLVT twin, slowest stage first, until the swapped
cells would gain the path's deficit at 20% of their delay. Because the
real gain is about 17%, one pass leaves part of each deficit. The
paths are therefore timed again after each pass, and the swap repeats
on those still under the margin, up to three passes. The setup repair
of the layout tool then sizes and buffers what is left. Port cells,
which are kept from resizing, and cells without a twin stay LVT, and
no swap takes the SLVT share over the 28% bar.

At SS the kit's SLVT cells leak about six times as much as their LVT
twins and LVT cells about ten times their own TT figure, so the
leakage sets the idle share there. The repairs before routing leave
many SLVT cells on paths that later repairs made fast. On the routed
layout, with its own extraction, every SLVT cell outside the clock
network whose worst setup slack at SS stands 60, then 30, then 15 ps
over a 20 ps floor takes its LVT twin, which has the same footprint and
pins, so no wire moves. Each path that then ends under the floor gets
the SLVT cells of that round back. The routed repair that follows
judges the result like any other edit. The clock tree keeps its SLVT
buffers, since an LVT tree moves the register arrivals: a trial with
LVT tree buffers alone grew the spread at SS to 43.1 ps and the SRAM
launch delay to 80 buffers.

T5 placed 7.8% of its cells in SLVT, and its routed layout has 12.0%
(of 93,790 cells), where release 1.3 had 3.66%. Each percent of about
88,000 cells moved to SLVT adds 880 x (14.9 - 1.5) nW = 11.8 uW of
leakage at TT, so the leakage rises from 0.17 mW in release 1.3 to
about 0.27 mW at 12.0%.

14.7 Sizing, buffering and placement
------------------------------------

The setup repair sizes the drivers of the critical classes before it
buffers them. The flow builds placed buffer trees for ``scan_en``, the
internal reset, ``advance`` and the clock gate enables of 12 or more
loads, and the repair buffers the other nets. The outline, pins, macro
rows and channels are those of section 12, and the groups keep their
places: each bank's capture register, window and SAD row in its
channel, the reduction and ring control in the middle of the center
band, the strip logic and results in the east. T5 placed 89,175 cells,
and its routed layout holds 93,790 at 61.66% utilization.

``advance`` is formed in one gate from its two source registers,
``u_intake.starve_q`` and ``u_result.res_stall`` (section 9.1). They
are not port registers, since their inputs come through logic, so the
rule leaves them to placement, which put them at x = 266 and 366 um in
T5. The plan assumes that the repair and the enable tree hold their
paths, which reach 169 endpoints across the core, without a move of
their own. T5 closed with no failing endpoint on them. In a scratch
session on T5's routed database and the flow's extraction at SS, the
paths from the two registers kept at least +62.7 ps, the worst from
``res_stall`` to a window's clock gate enable. That session gives
+23.9 ps for the block's worst path, where the flow gives +24.4 ps.

14.8 Clock tree
---------------

The designed upper levels of section 12.4 stay as they are, and the
tree builder balances all taps together with its 30 ps skew bound.
The flow moves the clock of three kinds of group only, each by buffers
on a branch of its own so that the balanced tree is not disturbed: the
launch registers of the SRAM inputs (section 14.4), the port gates
(section 14.5), and a gate whose group spans the core and ends more
than 5 ps before the mean, which takes up to two matching buffers.
No other group has its clock moved.

14.9 Hold at FF
---------------

Release 1.3 met hold at FF with +5.4 ps, the target of this grade too.
The period does not enter the hold check, so the 1.5 GHz grade changes
hold only through faster cells and the clock moves above. At FF the
SLVT cells' shortest delays are 0.75 to 0.89 of LVT (0.83 on average),
so a short path of a clock-to-Q and two gates, about 60 ps, loses
about 10 ps when all its cells go SLVT. Hold is repaired after each
setup repair and its swaps, to a 10 ps margin on estimated wires, and
again on the routed layout to a floor on the layout's extraction.
T1 kept +6.1 ps on its routed layout and T5 +6.8 ps, but sign-off read
+4.7 ps on T5 at an SRAM address input, 2.1 ps less than the flow.
The floor is therefore 8 ps, 3 ps above the target, and T6 keeps
+9.1 ps on the flow's extraction (Sundance-SCD Runs, Run 11).

14.10 Power and IR drop
-----------------------

Dynamic power scales with the clock, by 1.5/1.35 = 1.111, at the same
activity per cycle. The estimate at T5's SLVT share is given in the
following table, with release 1.3's figures from its sustained run at
TT with extracted parasitics. The macros are counted once, with the
specification estimates of section 14.1, which exceed the Liberty
figures for the run's activity and bound the drop.

=============================================  =============  ==================
Item                                           1.3, 1.35 GHz  1.5 GHz, 12% SLVT
=============================================  =============  ==================
Standard cells, dynamic                        20.60 mW       22.89 mW
Standard cells, leakage                        0.17 mW        0.27 mW
SLVT internal energy                           -              0.39 mW
Sizing and buffers, 2 to 4% of dynamic         -              0.5 to 0.9 mW
Standard cells, total                          20.8 mW        24.1 to 24.5 mW
Clock tree (within the total)                  5.18 mW        5.76 mW
Idle, clock running, stream empty              1.54 mW        1.8 to 2.0 mW
Idle share of full load                        7.48%          about 8%
SRAM macros, specification estimates           73.0 mW        81.2 mW
Total                                          93.8 mW        105.3 to 105.7 mW
=============================================  =============  ==================

The SLVT internal energy grows by about 0.047 mW for each point of
share over the 3.66% of release 1.3, and the leakage by 0.012 mW. With
4% of dynamic power in sizing and buffers the standard cells reach the
25 mW target at about 21% SLVT, and with 2% at about 28%. The swap
stops only at the 28% bar, so the target rests on the share that the
layout reaches (12.0% in T5), not on a limit of the flow. The
standard-cell power of the T5 layout has not been measured, and its
93,790 cells are 6.7% more than release 1.3's.

The idle power is mostly the clock tree with the gates closed
(1.37 mW in release 1.3), which scales with the clock, plus the
leakage. Change A adds no register or gate, so the gating is that of
release 1.3 (99.75% of the flops behind a gate). The macro estimates
are 17 x 4.45 + 2 x 2.23 + 1.12 = 81.2 mW. The static drop of a fixed
grid scales with its currents, so a total of 105.7 / 93.8 = 1.13 times
that of release 1.3 takes the drop from 0.85% to 0.96% on VDD and from
0.62% to 0.70% on VSS, against the 2.5% limit. The macro stacks set
the drop (section 12.3), and the grid is unchanged. These figures rest
on the macro estimates and on an ideal feed at every M9 strap, and are
estimates.

14.11 Changes carried from release 1.3
--------------------------------------

Release 1.3 left three items open at its ports and macros. Release 2.0
fixes them as follows:

1. SRAM input slew. The SRAM inputs of release 1.3 reached about
   332 ps at SS on the flow's extraction, past the end of the macros'
   227 ps tables, so their timing there was extrapolated. Every SRAM
   input pin is now held to 227 ps at SS, and the layout stages work to
   200 ps so that routing keeps a margin (section 14.4).
2. Output port slew. The ``scan_out`` ports of release 1.3 reached about
   814 ps, with no limit. The constraints now set the library's 320 ps
   on every output port in both modes, and the routed repair holds the
   port drivers, like every standard-cell pin, to 256 ps at SS. The
   scan output gates and buffers are sized by the repair, while the
   port cells of the functional ports keep the rule's cells.
3. Port registers and drivers. The worst result output of release 1.3
   had an LVT SDFHx1 that drove the port's INVx8 directly (16.3 fF,
   208.6 ps slew, 146.9 ps clock-to-output), chosen by no traced stage
   (Sundance-SCD Runs, Run 09, section 7). The port cells now follow
   the rule of section 14.5.

The project's slew check (``make check-pin-slew``) measures every SRAM
input and output port at each corner and mode on the routed layout. On
T5 it passed, with the worst output port at 49.6 ps at SS, and on
release 1.3's layout it fails (174 SRAM inputs over 227 ps, 7 output
ports over 320 ps).
