.. =====================================================================
.. 01_lanes.rst : first synthesis and the intra lane count
.. =====================================================================

=====================================
Run 01: First Synthesis and Lane Count
=====================================

The whole RTL of commit 02476d9 was synthesized at SS with LVT cells and
taken through floorplan, scan flop swap and timing-driven placement with
setup repair, once with six intra lanes (the plan's default) and once
with two. The two runs used 7 threads each, side by side
(``make place INTRA_LANES=N``).

The following table gives the figures from the synthesis results and
the placement summary of each run.

=============  ============  ============  =========  ========  ======
INTRA_LANES    Synth cells   Placed cells  Registers  WNS ps    SLVT
=============  ============  ============  =========  ========  ======
6              97,854        105,420       27,751     +5.8      6.1 %
2              80,896        87,923        22,941     +31.0     3.7 %
=============  ============  ============  =========  ========  ======

One lane costs about 4,400 placed cells, so the rest of the block places
at about 79,000 cells. The plan estimated about 96,000 synthesized cells
with six lanes before scan. The search came out larger than planned
(about 50,000 cells, with 14,900 flops, against about 43,000), mostly in
the 17 bank windows, which cover two ring words each, and the strip
logic holds 68 previous-frame strip costs in flops (about 9,000 cells
against 4,000).

Decision: INTRA_LANES is set to 2, the count that brings the placed
cells nearest 80,000. Even at the bottom of the range the block places
at 87,923 cells, about 10% over the target. The cases in tests/cases
were generated again for two lanes, and the ten bench runs pass.

Not run here: clock tree, hold, routing, the scan-shift mode and the
fast corner.
