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

The block is one clock domain (``clk``, 1.35 GHz) with a synchronous
active-low reset (``rst_n``). Throughput is four samples a cycle, and
one region search every 128 cycles. The port list, the configuration
packet and the record layouts are given in the interface description
(Sundance-SCD Interface, all sections). This document defines what the
block computes and when.

Names used below:

=============  ============================================================
Symbol         Meaning
=============  ============================================================
W, H           frame width and height in samples
S              number of strips, ceil(H / 64)
L_s            lines in strip s: 64, or H - 64 (S - 1) for the last strip
Wd, Hd         decimated width W / 16 and decimated height 4 S
Nr             regions in a strip, W / 64
Wb             blocks in a block row, W / 8
N_lanes        the parameter ``INTRA_LANES`` (2 to 8)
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

The block counts beats. The last beat of every strip must carry
``pix_tlast``, and no other luma beat may. A frame starts with the first
luma beat after reset or after the last beat of the previous frame, and
ends with the last beat of its last strip.

2.2 Configuration packets
-------------------------

A configuration packet is a run of beats with ``pix_tuser`` high, ended
by the first of them that has ``pix_tlast`` high. Luma beats may stand
between the beats of a packet and do not affect it. A packet is valid
when it has exactly two beats and its fields are in range. A valid
packet is copied into the shadow configuration when its last beat is
accepted. The shadow configuration is copied into the active
configuration at each frame start, so a packet that is complete before
the first luma beat of frame f applies from frame f on. The fields,
their ranges and reset values are in the interface description.

2.3 Errors
----------

Errors never stop the block. Each is counted in a 4-bit counter that
saturates at 15 and is cleared only by reset:

==================  =====================================================
Counter             Counted event
==================  =====================================================
packet errors       a packet of other than two beats, counted at its last
                    beat; the packet is discarded
size errors         a two-beat packet whose width or height is out of
                    range; the whole packet is discarded
framing errors      a luma beat with ``pix_tlast`` where the strip does
                    not end, or the last beat of a strip without it
==================  =====================================================

A framing error does not move the block's counters, which follow the
active frame size. Every strip record carries the three counts as they
stand after the strip's last luma beat has been accepted, with every
earlier beat of the stream counted.

3. Decimation
=============

The decimated frame D has Hd rows and Wd columns. For a strip s and a
row r from 0 to 3, with n_s = L_s / 16 real decimated rows in the
strip, the row y = 4 s + r is

* for r < n_s, the rounded mean of the 16 x 16 analysis samples of
  lines 64 s + 16 r to 64 s + 16 r + 15 and columns 16 x to 16 x + 15:
  D(y, x) = (sum + 128) >> 8;
* for r >= n_s, a copy of row 4 s + n_s - 1.

Every row, copies included, is written into the reference ring.

4. Reference ring
=================

The ring holds 289 decimated rows in 17 banks. Row y of frame f is kept
at ring position P = (B_f + y) mod 289, where B_0 = 0 and
B_f+1 = (B_f + Hd) mod 289, with the Hd of frame f. Position P lies in
bank P mod 17, and the 32 samples of columns 32 w to 32 w + 31 of that
row form word (P div 17) x 15 + w of the bank, with column 32 w + i in
bits 8 i + 7 to 8 i. Any 17 consecutive positions fall in 17 different
banks, also across the wrap, because 289 = 17 x 17.

Frame f - 1 is the reference of frame f when both have the same W and
H and no reset came between them. The reference is invalid for the
first frame after reset and for the first frame after a change of size.
A row of frame f overwrites the row of frame f - 1 that lies 289 - Hd
rows below it, which is at least 17 rows below, while the search of a
strip needs reference rows at most 11 rows below its first row. The
ring contents are not reset.

5. Region search
================

5.1 Cost and result
-------------------

Region R of strip s covers the decimated samples cur(i, j) = D_f(y0 + i,
x0 + j) with y0 = 4 s, x0 = 4 R and i, j from 0 to 3. The reference
sample is the previous frame's, with edges replicated:

  ref(y, x) = D_f-1(min(max(y, 0), Hd - 1), min(max(x, 0), Wd - 1))

For each offset dx from -32 to 31 and dy from -8 to 8,

  SAD(dx, dy) = sum over i, j of | cur(i, j) - ref(y0 + i + dy, x0 + j + dx) |

The result is the offset with the smallest key {SAD, |dx| + |dy|,
dy + 8, dx + 32}, compared as one unsigned number with SAD most
significant. A tie in SAD therefore goes to the smallest offset, and
then to the first in raster order. The best SAD fits 12 bits.

When frame f has no reference, the search still runs, and its result
is replaced by SAD = 0, dx = 0 and dy = 0 in the region record.

5.2 Schedule
------------

The search of region R starts when its last decimated sample, D(y0 + 3,
x0 + 3), exists, which is in the strip's last block row, and takes
exactly 128 cycles of ``advance``. The loop order is k (eight groups of
eight horizontal offsets, 16 cycles each), then the current row i (4
cycles each), then the current column j. In each cycle cur(i, j) is
broadcast to the 136 SAD units. Unit (b, c) adds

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

At the full input rate region R + 1 is ready 128 cycles after region R,
so the array has no idle cycle in a strip's last block row.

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

6.2 Block cost
--------------

For each lane the residual is e(x, y) = sample(x, y) - pred(x, y). Its
8x8 Hadamard transform is T = H e H, with H the 8x8 Hadamard matrix of
entries +1 and -1 (any row order), and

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
in the line store, as section 10.2 describes.

7. Strip logic
==============

7.1 Sums and refresh
--------------------

The strip inter sum is the sum of the best SADs of the strip's regions,
saturated at 2^24 - 1, and is 0 when the frame has no reference. With
the weights and threshold of the strip's configuration, the refresh
flag is

  refresh = (no reference) or (w_inter x inter_sum > w_intra x intra_sum + threshold)

computed without overflow (33 bits on the right).

7.2 Budget offset
-----------------

The strip cost is the strip intra sum. The cost of every strip of the
frame is kept for the next frame (68 strips at most). When frame f has a
reference, strip s of frame f has

  delta  = clamp(cost_f(s) - cost_f-1(s), -2^23, 2^23 - 1)
  p      = delta x gain                       (gain: 16 bits signed)
  q      = (p + 2^(shift - 1)) >> shift      when shift > 0, else p
  offset = clamp(q, -32768, 32767)

with >> an arithmetic shift, so the product is rounded to nearest with
halves rounded up. Without a reference the offset is 0.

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
order. The layouts are in the interface description.

``refresh_pulse`` is a register. It is high for one cycle, the first
cycle in which the first beat of a strip record with the refresh flag
set is presented on ``res_tdata`` with ``res_tvalid`` high.

9. Flow control and latency
===========================

9.1 Stage enable
----------------

Every pipeline stage holds while the stage enable ``advance`` is low.
``advance`` is computed in one gate level from registers, and is low
in the cycle after one of these conditions:

* a strip is partly received and no luma beat is ready for the first
  stage (an input gap);
* ``res_tvalid`` was high and ``res_tready`` low (a refused result).

Between strips, when the intake holds no partial strip, the stages
behind it drain without input, so a gap between strips never delays a
record.

``pix_tready`` is a register. A two-entry skid buffer takes the beat
that arrives in the cycle in which ``pix_tready`` falls. The block
accepts configuration beats while the luma pipeline holds.

The output register is not behind ``advance``. It holds its beat when
the ``res_tready`` pin is low, and a four-entry queue in front of it
takes the beats produced while the registered copy of ``res_tready``
lags by one cycle.

9.2 Latency and throughput
--------------------------

With no input gap and no refused result, the block accepts one luma
beat in every cycle (four samples a cycle), and the last beat of each
strip record is transferred within 192 cycles of the edge that accepts
the strip's last luma beat.

10. Memories and fixed schedules
================================

10.1 Macros
-----------

Every macro is single-port and sits behind a wrapper that only maps
pins. Each macro's clock is the gated clock of the stage that drives
its address, so a stall holds the read data, and a capture register
loads only on the edge after a read issued while its stage advanced.

=====================  =====  ==================================================
Macro                  Count  Use
=====================  =====  ==================================================
``fakeram7_256x256``   17     reference ring, 15 words a row, 17 rows a bank
``fakeram_256x128``    2      line above and open region intra sums
``fakeram7_128x64``    1      16x8 half sums of decimation, four 16-bit a word
=====================  =====  ==================================================

10.2 Line store
---------------

The line store holds the bottom row of the last block row received.
Columns 16 g to 16 g + 15 form group g, kept in macro g mod 2 at address
g div 2 (addresses 0 to 239 at the widest frame). A block reads its top,
top-right and top-left samples from two neighboring groups, which are
in different macros, in one cycle. A group is written back once both of
its blocks are complete. The top-left sample of a block is kept from
the previous block's read, because that block has already overwritten
it.

The open region intra sums are kept in addresses 240 to 255 of both
macros, six 21-bit sums a word: sum R is in word R div 6 (macro (R div 6)
mod 2, address 240 + R div 12), bits 21 (R mod 6) + 20 to 21 (R mod 6).
Each region and block row makes one read-modify-write of its word.

10.3 Half sums
--------------

Block row 2 r of a strip leaves the 16x8 sums of decimated row r, four
16-bit sums a word, in the 128x64 macro (word x div 4 for column x, 120
words at the widest frame). Block row 2 r + 1 reads them back and
completes the means.

11. Reset
=========

``rst_n`` is sampled on the rising edge of ``clk`` and registered twice.
The first stage forces ``pix_tready`` and ``res_tvalid`` low. The second
stage resets every other register that controls the flow, and opens
every clock gate while it is asserted. Memory contents, datapath
registers and the previous frame's strip costs are not reset, and the
reference is marked invalid.

The minimum reset is four consecutive rising edges with ``rst_n`` low.
After ``rst_n`` is sampled high, ``pix_tready`` rises at the second
following edge, and the block then starts a new frame with the
configuration's reset values. Beats that were accepted before the
reset took hold, and records not yet transferred, are discarded.
