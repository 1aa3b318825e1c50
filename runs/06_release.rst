.. =====================================================================
.. 06_release.rst : whole sign-off run of release 1.0
.. =====================================================================

=======================================
Run 06: Whole Sign-Off Run, Release 1.0
=======================================

The design of commit 876ec10 was checked out into a new folder, with
an empty build folder, and rebuilt and signed off by one command:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --record"

That ran synthesis, the layout stages with the repair stage on the
routed layout, GDS, equivalence and the hand-off views, then the
sign-off command on every check, then the project's own checks. The
flow took about 4 minutes and the sign-off command 60 minutes. The run
wrote runs/signoff.csv.

1. Verdict
==========

.. code-block:: text

   SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen, antenna, levels, record

``frozen`` and ``levels`` have nothing to judge in a flat block without
an ECO configuration, ``antenna`` has no rules in the kit, and
``record`` wrote the figures rather than comparing them. The signoff
pending list was empty. The own checks that ``make signoff`` runs
after the command gave:

.. code-block:: text

   PASS  scan shift     16 chains, 0 mismatched bits of 2048
   PASS  control X      pix_tready, res_tvalid, res_tlast, refresh_pulse and scan_out known for 20000 cycles after reset
   PASS  gated flops    99.92 % (at least 90 %)
   PASS  slvt share     4.54 % of standard cells (at most 28 %)
   PASS  idle power     6.76 % of full load (at most 15 %)
   PASS  utilization    61.56 % (target 62.0 +- 1)
   PASS  aspect         1.600 for a core of 415.58 x 259.74 um (target 1.6 +- 2 %)
   PASS  keep-outs      20 macros, 0 without a 2.0 um halo, 0 cells inside one
   PASS  pin sides      171 pins, 0 misplaced
   PASS  orientation    20 macros in R0 or MY with pins on a channel of 14.0 um or more, 0 not
   PASS  layers         signal layers M2-M7, used M1, M2, M3, M4, M5, M6, M7
   PASS  scan chains    16 chains of 1421 to 1422 flops, 0 scan flops and 0 plain flops outside them

2. Release bars
===============

The release bars were then run on the same build folder
(``signoff run signoff/sundance_scd.toml -D build=build --release -j 12``,
61 minutes). The ``record`` check there compared the figures with the
runs/signoff.csv just written, and all 18 lay within 2%:

.. code-block:: text

   SIGNOFF PASS sundance_scd: 31 passed; not applicable: frozen, antenna, levels

3. Figures
==========

The main figures of this run are compared with Run 04 in the following
table. Slack, slew and skew are the sign-off command's, on its own
extraction, at the corner named.

=====================================  ====================  ====================
Figure                                 Run 04                Run 06
=====================================  ====================  ====================
Verdict                                FAIL (electrical)     PASS
Setup slack, func SS                   +23.0 ps              +25.7 ps
Hold slack, worst corner               +6.6 ps (FF)          +9.6 ps (FF)
Worst slew, SS, both modes             320.2 ps (limit 320)  249.7 ps
Worst slew at SS: scan_en tree         320.2 ps              197.7 ps
Worst slew at SS: internal reset       169.2 ps              108.3 ps
Worst slew at SS: advance              114.7 ps              118.0 ps
Worst slew at SS: clock-gate enables   165.8 ps              154.6 ps
Clock skew at port registers           27.3 ps               12.4 ps (FF)
Clock-pin slew, TT                     30.7 ps               32.3 ps
Mean clock arrival, SS and FF          -                     314.8 and 198.0 ps
Static IR drop, VDD and VSS            2.49%, 1.29%          0.53%, 0.82%
Power, test=workload, TT               118.0 mW              117.2 mW
Mutants, all and control               25 of 30, 16 of 20    26 of 30, 16 of 20
Coverage, lines and branches           99.8%, 99.8%          99.8%, 99.8%
Region interval, test=workload         not measured          128 cycles
Synthesized cells                      81,635                80,965
Placed cells, routed cells             88,613, 101,006       88,188, 93,236
Utilization, routed                    61.30%                61.56%
Die                                    423.36 x 266.22 um    419.904 x 264.060 um
Wire length                            1,218,689 um          1,187,369 um
DRC markers judged                     0                     0
=====================================  ====================  ====================

The slews of the four net groups were read by ``make net-slew`` on the
release layout with the command's SS parasitics, and are the same in
both modes. The figures of Run 04 are those of the same report on its
layout (Run 05). The worst setup path runs from a window register to a SAD row's
difference register, and the worst hold path is a scan link of the
strip cost ring at FF. The worst VDD drop lies at clkbuf_leaf_11_clk
(289.66, 38.07) um and the worst VSS drop at clkbuf_leaf_17_clk
(111.62, 64.80) um, both on clock buffers at row ends beside the south
macro row. The power figure adds the specification's macro estimates
(73 mW) to what the macros' Liberty gives with the workload's activity,
so it is an estimate. The DRC deck ran on 227 of the die's 1,134
windows, the draw of the command's default seed.

4. Not run
==========

LVS was a trace of metal and vias to the cells' pins, because the kit
has no LVS deck, with the SRAMs as their LEF pins. No timing was run at
a level above with the hand-off views.
