.. =====================================================================
.. 07_recovery.rst : area recovery and release 1.1
.. =====================================================================

=================================================
Run 07: Area Recovery and Sign-Off of Release 1.1
=================================================

Release 1.0 (Run 06) placed 88,188 and routed 93,236 standard cells,
of which 30,890 were buffers and inverters. The recovery took cells out
at the same function, limits and testbench, in three steps: the layout
flow, the synthesis register policy and the RTL's register polarity.
Each step was judged on trial builds of the whole flow (about four
minutes each) before routing counts were trusted, and the release was
then rebuilt and signed off from a clean checkout.

1. Where the cells were
=======================

The buffers of release 1.0 by cause (``make buffer-counts``, build of
Run 06) are given in the following table. The count now follows a hold
cell through up to three gates to the pin it serves, so 223 cells
ahead of the line-store macros' pins, counted as functional in Run 05,
are SRAM hold cells.

===============================  ========
Cause                            Run 06
===============================  ========
Synthesis                        17,771
Setup repair                     6,607
Hold, SRAM inputs                1,963
Hold, other functional paths     1,402
Hold, scan links                 506
Clock tree                       1,188
Trees: scan_en, reset, advance   957
Electrical repair                332
Port buffers and scan ports      164
All buffers and inverters        30,890
===============================  ========

Of the synthesis cells, 12,510 were inverters right behind a flop's
``QN``. The scan flops have only an inverted output, and every register
stored its own polarity, so nearly every register that fed logic,
another flop or a macro pin had an inverter of its own.

2. Steps
========

2.1 Placement kept its early repair buffers
-------------------------------------------

6,603 of the 6,607 setup repair cells were made inside timing-driven
global placement, whose repair passes at overflows of 0.3 and 0.18
buffered nets while the cells were still far from their final places,
and kept them. Placement now times the nets but keeps none of these
buffers (``-keep_resize_below_overflow 0``), and the repair after
placement works on the final places. On the same netlist the buffers
added in placement fell from 8,053 to 6,213, the placed cells from
88,188 to 86,962, and the placed WNS rose from +6.3 to +41.7 ps.

2.2 SRAM hold bought with clock arrival
---------------------------------------

The SRAM inputs need 50 ps of hold, checked with 15 ps of extra hold
uncertainty because the macros have typical views only. On the tree of
Run 06, a bank's clock pin came 46 ps after the address register that
launches into it (``address_q[32]`` on ``clkbuf_leaf_21`` at 187 ps
against the macro on ``clkbuf_leaf_12`` at 233 ps, FF), and 512 SRAM
pins missed the margin before repair. Moving a macro up its gated tree
was tried first. Its clock pin is a heavy load, so a mid-level tree
net took a clock slew of 95 to 245 ps once a macro hung on it, and a
buffer of its own beside the macro cost as much delay as the level it
skipped. The launching registers were then given a later clock
instead: each group of launching registers on one leaf gets one to
four buffers of its own, as long as the hold at the registers' own
inputs stays above the margin, the mean gain at the SRAM pins is at
least 2 ps a buffer and the clock slew stays under the tree's 45 ps
(``flow/macro_clock_delay.tcl``). The margin stays in the check. On
the trial layouts the SRAM hold cells fell by 620 to 850 for 48 to 224
delay buffers. Without the step the same layout had 2,287 SRAM hold
cells against 1,439 with it.

A first form used ``BUFx2`` delay buffers with no slew bound. The
sign-off ``clocks`` check on that trial failed the clock-pin slew at TT
(70.9 ps against 60 ps, at ``u_decimate.upper_lanes_q[26]``, 76 pins
over). The buffer is now ``BUFx4`` and bounded by the slew limit.

2.3 Functional hold
-------------------

The functional hold cells sit mostly on short transfers between two
clock-gate groups: row shadow registers into the reduction (368 cells
in Run 06), the configuration shadow into the active context (309),
the pixel ports into the intake (198) and the configuration context
into the strip (111). The registers of two groups share the tree only
down to its second level, about 70 ps from the root, and the 5% clock
derate on the 128 to 148 ps that they do not share gives 13.8 ps of the
median 20 ps skew. With the 8 ps hold uncertainty, about 6 ps of
library hold and the 10 ps margin, that asks about 45 ps of paths of
about 40 ps. Of the cells added after global routing, 354 of 608 sat
on ends that already met the margin, which the router pads unless told
otherwise. Hold repair now pads only ends that miss the margin (the
router option is kept in ``tools/layout_hooks.tcl``). The functional
hold cells fell by about a third in a trial of the tree, repair and
global routing stages (1,561 to 1,065). Tree options were
tried and not kept: a 15 ps skew bound cut functional hold cells by 9%
but added scan and SRAM hold cells, and larger sink clusters and the
tree repair command made it slightly worse.

Repair before routing now keeps the margin on estimated wires only,
and extraction takes up to 8 ps of it, so the routed hold fell to
2.5 ps on one trial. The repair stage on the routed layout now repairs
hold below 5 ps on the layout's own extraction, which took one and
three cells on two trials. A hold margin of 15 ps before routing was
tried and cost 2,053 cells, mostly scan links, and was not kept.

2.4 Synthesis register policy
-----------------------------

Synthesis kept every register under its name and polarity. Letting a
register store its complement where that saves gates, still under its
own name, took the netlist from 80,985 to 78,747 cells, and the
sign-off RTL check passed on that trial (``7 of 7 items passed``, with
16 of 73,173 compare points resting on 20,000 random cycles). Letting
synthesis also settle, rename and join registers freely gave 72,640
cells, 78,562 placed and 83,585 routed, but the sign-off RTL check
failed: 1,405 registers of the RTL and 1,330 of the netlist found no
partner. That policy was not kept, since it would pass only with most
of the block listed as retimed.

2.5 Register polarity in the RTL
--------------------------------

Where a register's only readers are the next flop of a shift or a
macro pin, the RTL now stores the complement, so the inverted output
feeds them directly: the strip's previous-frame cost ring (odd places),
the SAD rows' differences, accumulators and odd shadow entries, and the
ring's write lanes and bank addresses. No register, storage place or
schedule changed. Each changed unit was proved equal to the previous
RTL at its ports from reset by the equivalence checker, the bench
passed 12 of 12 in both simulators, and the mutants stayed at 26 of 30
and 16 of 20. The flat netlist fell from 78,747 to 76,930 cells, and
the strip logic alone from 9,112 to 7,550.

2.6 Registered copies of the write data
---------------------------------------

In the recovered layout the widest repair sits on the ring's write
data: 2,406 setup and electrical repair cells are rooted at the 256
write-lane registers, which drive the data pins of all 17 banks in both
macro rows, and 1,024 at the windows' source registers, which feed the
edge buses across the die. The current-sample broadcast and the bank
outputs to the rows need few. A trial gave each write lane one copy for
the north row and one for the south row. Setup repair cells fell by
1,349, but electrical repair rose by 650 and SRAM hold by 860, and the
layout routed 89,960 cells against 87,789, so the copies were not kept.

3. Trials
=========

The trial builds are listed in the following table, in the order of
the steps. Each is a whole flow from synthesis to the routed layout,
and the slack figures are the flow's own, on its extraction, at SS and
FF. The last row is the layout that was released.

=====================================  ========  ========  ========  =======
Layout                                 Placed    Routed    Setup ps  Hold ps
=====================================  ========  ========  ========  =======
Release 1.0 (Run 06)                   88,188    93,236    +20.4     +10.0
Placement, SRAM launches (2.1, 2.2)    86,962    92,688    +9.5      +5.7
and hold on missed ends (2.3)          86,962    91,219    +14.1     +2.5
and the synthesis policy (2.4)         84,928    88,793    +22.2     +6.4
and the RTL polarity (2.5), release    82,751    87,789    +3.5      +5.4
Free registers, not kept (2.4)         78,562    83,585    +18.2     +5.0
Write-data copies, not kept (2.6)      83,139    89,960    +19.0     +6.5
=====================================  ========  ========  ========  =======

The trial of step 2.3 was also checked by the sign-off command's
``slack``, ``electrical`` and ``clocks`` checks: setup +18.4 ps and hold
+2.5 ps, the electrical check passed, and the clock-pin slew failed as
told in section 2.2.

4. Release run
==============

The design of commit 99b0b44 was checked out into a new folder, with
an empty build folder, and rebuilt and signed off by one command:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --record"

That ran synthesis, the layout stages with the repair stage on the
routed layout, GDS, equivalence and the hand-off views, then the
sign-off command on every check, then the project's own checks, in 83
minutes. The run wrote runs/signoff.csv. The layout, the LEF and the
Liberty views equal those of a build of the same sources made before
the views were committed.

.. code-block:: text

   SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen, antenna, levels, record

The own checks that ``make signoff`` runs after the command gave:

.. code-block:: text

   PASS  scan shift     16 chains, 0 mismatched bits of 2048
   PASS  control X      pix_tready, res_tvalid, res_tlast, refresh_pulse and scan_out known for 20000 cycles after reset
   PASS  gated flops    99.92 % (at least 90 %)
   PASS  slvt share     6.13 % of standard cells (at most 28 %)
   PASS  idle power     7.15 % of full load (at most 15 %)
   PASS  utilization    61.51 % (target 62.0 +- 1)
   PASS  aspect         1.600 for a core of 414.72 x 259.20 um (target 1.6 +- 2 %)
   PASS  keep-outs      20 macros, 0 without a 2.0 um halo, 0 cells inside one
   PASS  pin sides      171 pins, 0 misplaced
   PASS  orientation    20 macros in R0 or MY with pins on a channel of 14.0 um or more, 0 not
   PASS  layers         signal layers M2-M7, used M1, M2, M3, M4, M5, M6, M7
   PASS  scan chains    16 chains of 1421 to 1422 flops, 0 scan flops and 0 plain flops outside them

The release bars were then run on the same build folder
(``signoff run signoff/sundance_scd.toml -D build=build --release -j 12
--out build/signoff_release``), whose ``record`` check compared the
figures with the runs/signoff.csv just written, and all 18 lay within
2% (64 minutes):

.. code-block:: text

   SIGNOFF PASS sundance_scd: 31 passed; not applicable: frozen, antenna, levels

The DRC deck judges a draw of 227 of the die's 1,134 windows. On the
same build it was run with two further draws, each with its own output
folder (``--only drc --seed 1`` and ``--seed 2``, two cores each, 53
minutes side by side with the release bars). Both judged 0 markers.
The verdict of such a run is PARTIAL, since it runs one check:

.. code-block:: text

   seed 1:  PASS  drc          3 of 3 items passed, 3151 s
            SIGNOFF PARTIAL sundance_scd (not signed off): 1 passed; not run: lock, design, ...
   seed 2:  PASS  drc          3 of 3 items passed, 3160 s
            SIGNOFF PARTIAL sundance_scd (not signed off): 1 passed; not run: lock, design, ...

Each draw again ran on 227 windows. How far the three draws overlap was
not read, so the three together judged at most 681 of the 1,134
windows. The markers that the command does not judge (16 rules that
stock blocks break too) were 164,862, 162,320 and 161,480 in the three
draws.

5. Figures
==========

The main figures of this run are compared with Run 06 in the following
table. Slack, slew, skew, IR drop and power are the sign-off command's,
on its own extraction, at the corner named. The slews of the four net
groups come from ``make net-slew`` on the command's SS parasitics, the
buffers from ``make buffer-counts`` and the idle share from the own
check.

=====================================  ====================  ====================
Figure                                 Run 06                Run 07
=====================================  ====================  ====================
Verdict                                PASS                  PASS
Synthesized cells                      80,965                76,910
Placed cells                           88,188                82,751
Routed cells                           93,236                87,789
Buffers and inverters, routed          30,890                26,430
Registers                              22,737                22,737
Setup slack, func SS                   +25.7 ps              +8.9 ps
Hold slack, worst corner               +9.6 ps (FF)          +5.0 ps (FF)
Worst slew, SS, both modes             249.7 ps (limit 320)  226.5 ps
Worst slew at SS: scan_en tree         197.7 ps              172.6 ps
Worst slew at SS: internal reset       108.3 ps              113.9 ps
Worst slew at SS: advance              118.0 ps              75.6 ps
Worst slew at SS: clock-gate enables   154.6 ps              138.6 ps
Clock skew at port registers           12.4 ps (FF)          10.1 ps (SS)
Clock-pin slew, TT                     32.3 ps               30.7 ps
Mean clock arrival, SS and FF          314.8 and 198.0 ps    337.1 and 216.0 ps
Static IR drop, VDD and VSS            0.53%, 0.82%          0.91%, 0.59%
Power, test=workload, TT               117.2 mW              117.7 mW
Standard cells: clock, seq., comb.     5.2, 11.6, 4.1 mW     5.9, 11.6, 3.9 mW
Idle share of full load                6.76%                 7.15%
Die                                    419.904 x 264.060 um  419.040 x 263.520 um
Utilization, routed                    61.56%                61.51%
Wire length                            1,187,369 um          1,135,942 um
DRC markers judged                     0                     0
=====================================  ====================  ====================

The buffers by cause are given in the following table.

===============================  ========  ========
Cause                            Run 06    Run 07
===============================  ========  ========
Synthesis                        17,771    15,348
Setup repair                     6,607     3,195
Electrical repair                332       2,382
Hold, SRAM inputs                1,963     1,289
Hold, other functional paths     1,402     793
Hold, scan links                 506       597
Clock tree                       1,188     1,672
Clock, SRAM launch delay         0         48
Trees: scan_en, reset, advance   957       942
Port buffers and scan ports      164       164
All buffers and inverters        30,890    26,430
===============================  ========  ========

Into the SRAMs, the worst hold at FF on the flow's extraction with the
constraints' 8 ps uncertainty is +19.7 ps in Run 06 and +19.5 ps now,
and out of them (read data into the capture registers) +145.5 and
+140.8 ps. Setup into the SRAMs at SS went from +122.3 to +101.7 ps
and out of them from +278.1 to +340.4 ps. The cells and registers of
each unit are given in the specification (section 12.5): the strip
logic fell from 9,112 to 7,550 cells, the SAD rows from 21,879 to
17,663 and the whole region search from 54,023 to 51,244, with the
same registers.

6. Margins and targets
======================

Three margins of release 1.0 shrank by more than a third. The setup
slack fell from +25.7 to +8.9 ps. Its worst path, at every corner, runs
from the ``res_tready`` port into the result queue's clock-gate enable,
whose clock comes more than 100 ps before the mean register arrival
that the port budget counts from (about 138 ps on the flow's own
report). On the trial of step 2.4 the same flow
gave +22.2 ps there, so the loss came with the placement of step 2.5,
which was kept for 2,177 placed and 1,004 routed cells. The hold slack
fell from +9.6 to +5.0 ps, the floor that the repair stage now keeps
on the routed layout, because padding ends that already met the margin
had cost about a third of the functional hold cells, and a higher
margin cost 2,053 cells on a trial. The VDD drop rose from 0.53% to
0.91% and lies at ``clkbuf_leaf_7_clk`` (94.608, 77.49) um, a clock
buffer, still far under the 2.5% limit.

The targets of 82,000 placed and 86,000 routed cells were missed by 751
and 1,789 cells, and the standard-cell power rose from 20.9 to 21.4 mW
instead of falling. After the three steps of section 2, the cells are
limited by the inverter behind each register that keeps its own
value, 8,234 in the release netlist against 12,510 in 1.0, and by the ring's write
data, which takes about 2,400 repair buffers. The power is limited by
the clock tree, which has 1,672 buffers against 1,188 in release 1.0.
It has more and smaller buffers (777 ``BUFx6f`` against 256), which
first appeared with the synthesis policy of step 2.4, and the cause
was not found. INTRA_LANES stays at two: three lanes
would add about 4,400 placed cells and move the count further from
80,000.

7. Not run
==========

LVS was a trace of metal and vias to the cells' pins, because the kit
has no LVS deck, with the SRAMs as their LEF pins. No timing was run at
a level above with the hand-off views. The trial builds of section 3
were whole flows, but only the trial of step 2.3 and the release went
through the sign-off command's timing checks, and the trial of step
2.4 through its RTL check.
