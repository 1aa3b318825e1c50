.. =====================================================================
.. 05_closure.rst : buffer trees, scan order, power grid and mutants
.. =====================================================================

==================================================
Run 05: Buffer Trees, Scan Order and Power Grid
==================================================

Run 04 failed one electrical item and left the mutants and the VDD
drop without margin. This record covers the runs that decided the
fixes, each on a layout built from an empty folder at 4 or 8 threads.
The base layout is that of Run 04 rebuilt at commit c5c0b86 (build
``base``), whose routed DEF is identical to Run 04's. The sign-off
figures come from ``signoff run --only`` on each build.

1. Slew on the wide nets
========================

Run 04 failed slew at SS in both modes by 0.2 ps:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst
   u_search.u_window[5].u_sad_window.u_cg_source.u_icg/SE 0.3202 ns (at most 0.32)

The ``scan_en`` net had been buffered by electrical repair up to the
library's 320 ps limit on estimated wires, so the routed parasitics
pushed one clock gate's test pin over. The fix builds ``scan_en``, the
internal reset and ``advance`` with its clock-gate enables as placed
buffer trees after global placement, sized for 200 ps at SS on
estimated wires, with the ``scan_en`` and reset trees kept from repair
(Sundance-SCD Specification, section 12.4). The worst slew of each
group, read at SS on sign-off's extracted parasitics by
``make net-slew``, is given in the following table. Both modes gave the
same figures. The new figures come from build ``nets``, which had the
RTL of commit 04383e5 and the power grid of section 2.

=======================  ===================  ===================
Net group                Base, slew / margin  Trees, slew / margin
=======================  ===================  ===================
``scan_en``              319.6 / 0.4 ps       188.5 / 131.5 ps
Internal reset           169.2 / 150.8 ps     140.5 / 179.5 ps
``advance``              114.7 / 205.3 ps     145.8 / 174.2 ps
Clock-gate enables       165.8 / 154.2 ps     141.2 / 178.8 ps
=======================  ===================  ===================

The own report reads 319.6 ps at the pin where sign-off read 320.2 ps.
With the trees, sign-off's electrical check passed all 13 items in both
modes, and its slack rose from +23.0 to +28.3 ps setup and from +6.6 to
+7.7 ps hold. ``advance`` keeps about 111 ps of setup slack on its own
paths.

2. Scan order and hold buffers
==============================

About 11,000 cells were added after placement in Run 04. The buffers
of the final layout by cause (``make buffer-counts``) are given in the
following table. Most scan-link hold buffers sat on links between two
clock leaves: in shift mode 4,527 of 14,246 such links had under 10 ps
of hold slack, against 1 of 8,470 links inside a leaf. After the clock
tree each chain is now laid again leaf by leaf, with the same heads,
ports and lengths. The new figures are those of the release layout
(build ``int``, commit 876ec10).

===============================  ========  ========
Cause                            Base      Release
===============================  ========  ========
Hold, scan links (shift mode)    7,745     506
Hold, SRAM inputs                1,822     1,740
Hold, other functional paths     1,031     1,625
Clock tree                       1,627     1,188
Setup repair                     7,551     6,607
Electrical repair                193       332
Port buffers and scan ports      164       164
Trees: scan_en, reset, advance   0         957
From synthesis                   18,020    17,771
All buffers and inverters        38,153    30,890
===============================  ========  ========

The routed cell count fell from 101,006 to about 95,000, so the cell
growth allowance of the floorplan went from 16% to 8% to keep the
routed utilization at 62%. The die shrank from 112,707 to 110,879 um2.
The functional hold buffers rose by about 600. Their cause was not
found.

3. Power grid over the SRAMs
============================

The VDD drop of Run 04 was 2.49% against 2.5%, since the SRAM stacks
had been narrowed to two columns of cuts to clear M7.W.2. The M9 strap
pitch was halved to 5.4 um and the SRAM stacks widened to four columns
(pads of 366 nm on M5 and 374 nm on M7), so that each supply bar of a
macro is crossed at three to six places. The figures are given in the
following table, from sign-off's ``ir`` and ``drc`` checks on builds
``base`` and ``pdn``.

===================  ==============================  ==============================
Figure               Base                            New grid
===================  ==============================  ==============================
VDD drop             2.49% (17.4 mV) at              0.61% (4.27 mV) at
                     clkbuf_leaf_18_clk,             clkbuf_4_0__f_clk,
                     (204.39, 79.11) um              (113.94, 56.97) um
VSS drop             1.29% (9.06 mV) at              0.74% (5.20 mV) at
                     clkbuf_leaf_4_clk,              clkbuf_leaf_54_clk,
                     (114.05, 52.38) um              (294.79, 27.00) um
Supply pin shapes    39 a net on M9                  77 and 78 on M9
DRC                  0                               0
===================  ==============================  ==============================

The worst drop was not in the SRAMs. Before and after, it lies on a
clock buffer at the end of a standard-cell row beside a macro halo,
where the M1 and M2 rails ran up to 11.3 um past the last rail stack
(1.42 mV/um along the rail in the base). With stacks every 5.4 um the
longest rail end is 5.9 um. The worst macro is the half-sum macro,
whose drop fell from 6.61 to 3.21 mV on VDD and from 8.37 to 3.70 mV on
VSS. The stacks per macro doubled (654 and 660 on a 256x256 macro), and
each stack has four cuts on V4, V6, V7 and V8 and one on V5, about
20 ohm in series against 29 ohm before.

Sign-off feeds every M9 strap as an ideal supply, so doubling the
straps also doubles the feed points, and part of the gain comes from
that model. The variant that would separate the two (10.8 um pitch with
four-column stacks) was not run. The wider stacks add markers in two
rule classes that sign-off does not judge (V4.M5.AUX.2 and V6.M7.AUX.2,
about 2,440 each). The drops assume the specification's macro power
estimates and are estimates themselves.

4. A run that failed: inverted scan enable
==========================================

The first layout with the trees on the RTL of DR-11 and DR-12 (build
``int``) routed cleanly with +23.8 ps setup, but equivalence failed:

.. code-block:: text

   Found difference for PO: refresh_pulse (index 0)
   diagnosis: suspect: rebuffer6953 (INVx5_ASAP7_75t_L) net net6953
   Verdict: NOT-EQUIVALENT (exit 1)

The netlist after scan swap was proved equal and the placed one was
not. Timing-driven global placement had buffered ``scan_en`` with an
inverter pair, one of them a ``CKINVDCx16``, which the tree builder did
not take for a repeater. It kept that cell as a sink behind the first
inverter's parity and rebuilt the tree without it, so 990 scan enables
were inverted. The tree builder now counts ``CKINVDC`` cells as
inverters, and the stage stops if any ``scan_en`` sink is reached
inverted. The next build had 22,753 scan-enable sinks, all in phase, and
was proved equal to the RTL.

5. Mutants
==========

The two RTL changes of DR-11 and DR-12 and the new reset sweep of
``test=reset_mid`` took the mutant check from 25 to 26 of 30 over all
modules (bar 26) and kept 16 of 20 in control logic (bar 14), in
``signoff run --only bench,coverage,mutants`` on the RTL of commit
96d8281. The survivors and why no legal input shows them are listed in
the Sundance-SCD Design Review, section 3. The sustained run gives a
region interval of 128 cycles against the goal of 128.

6. Not run
==========

The buffer counts of the base come from build ``nets``'s copy of the
base reports. The idle power and four-state checks were not run on the
intermediate builds, only on the release layout (Run 06).
