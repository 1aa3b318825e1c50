.. =====================================================================
.. 08_clock.rst : designed clock distribution and release 1.2
.. =====================================================================

=========================================================
Run 08: Designed Clock Distribution and Release 1.2
=========================================================

Releases 1.0 and 1.1 were clocked by the stock tree: one call of the
tree builder over all registers and macros from ``clk``. Release 1.2
replaces it with upper levels designed from the floorplan and built by
the flow's own script (``flow/clock_trunk.tcl``), with the tree builder
left to build below five taps. The function, the locked limits, the
locked testbench and the RTL are those of release 1.1. The versions
were judged on the clock stage alone (about one minute) and on trial
builds through routing (about four minutes), and the release was then
rebuilt and signed off from a clean checkout.

1. Why the 1.1 tree grew
========================

The 1.1 tree had 1,672 cells against 1,188 in 1.0 (1,357 leaf buffers
of 16.8 registers on average, against 999 of 22.7). The tree stage
alone was run on both placements with both scripts, and with single
options changed, on the two release builds. The results are given in
the following table (tree builder's own counts and latency).

=====================================================  =======  ======  =============
Run of the tree stage                                  Cells    Leaves  Latency, SS
=====================================================  =======  ======  =============
1.0 placement, 1.0 script                              1,188    999     339 to 360 ps
1.0 placement, 1.1 script                              1,188    999     339 to 360 ps
1.1 placement, 1.1 script                              1,672    1,357   359 to 378 ps
1.1 placement, 1.0 script                              1,672    1,357   359 to 378 ps
1.0 placement, tree without timing                     1,784    1,425   370 to 386 ps
1.1 placement, tree without timing                     1,803    1,431   401 to 416 ps
1.1 placement, clock relaxed to 800 ps                 1,258    1,019   344 to 371 ps
1.1 placement, hold uncertainty 40 ps                  1,672    1,357   359 to 378 ps
1.1 placement, leaf slew aim 52.5 ps                   1,198    1,015   338 to 362 ps
1.1 placement, leaf slew aim 60 ps                     1,032    874     348 to 372 ps
=====================================================  =======  ======  =============

The placement alone decides the result, and the script does not. The
tree builder times the data paths, and on the 1.1 placement, whose
register paths have less setup slack once the clock is propagated, it
answers with smaller leaves (777 BUFx6f leaves of about 21 registers,
where 1.0 had 225 BUFx10 leaves of about 34). Without timing both
placements give the same tree, and with the clock relaxed to 800 ps
the 1.1 placement gives the 1.0 tree. Hold, row room and the clock
pin capacitance of the larger flops were ruled out by the runs above
and by swapping the 866 larger flops to x1 (1,337 cells). Which
register paths the tree builder reacts to was not found.

2. Review of the clock plan
===========================

The clock plan of specification section 12.4 was reviewed against the
requirements alone, by working seven cases through it with the
library's delays and the layers' resistance. Five faults were shown
(Sundance-SCD Design Review, DR-13 to DR-17). Two changed the design:
the matching of taps by sizing them down was dropped, since a trimmed
BUFx8 tap breaks the clock slew at SS (DR-13), and the port registers'
offset from the mean is now reported and bounded by taking clock delay
out again (DR-14). The gate enable budget (DR-15) led to the delay
ahead of the port-enabled gates. The scan and sharing findings (DR-16,
DR-17) are answered in the review table. Idle tree power, IR drop under
the large tree buffers and the SRAM hold margin showed no fault.

3. Structure and versions
=========================

The structure chosen is described in the specification, section 12.4:
a root at the clk pin, a center driver, five taps in the band at the
pairs of facing channels, gates moved to their groups and hung on the
nearest tap, and the tree builder below the taps. The versions tried
are given in the following table. Cells are the tree's buffers without
the SRAM launch delay buffers. The arrival column is on estimated wires
at the tree stage, with the 5% late derate. Figures marked (a) leave
out only the registers behind SRAM launch delay buffers, as the clock
report first did, and those marked (b) all SRAM launch registers, as
it does now. Setup is at global route, and the routed figures are on
the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 32 9 19 11 29

   * - Version
     - Cells
     - Arrival at SS, mean and range
     - Setup, global route
     - Outcome
   * - 1.1 stock tree (Run 07 build)
     - 1,672
     - (a) 386.8, 374.2 to 396.8 ps; (b) 368.4, 356.3 to 377.0 ps
     - -2.3 ps
     - reference
   * - Leaf trees built gate by gate, taps with rungs of delay for the
       early gates
     - 1,436
     - (a) 433.7, 339.6 to 623.0 ps
     - not routed
     - each gate's tree built alone took more cells than the whole stock
       tree, and the ring gate's die-wide tree set a late target
   * - Taps with the tree builder below them, taps sized down to match
     - 999
     - (a) 393.6, 369.7 to 422.4 ps
     - not routed
     - sizing made every tap later; dropped (also DR-13)
   * - Taps unsized, matching buffer on the middle tap
     - 999
     - (a) 382.4, 366.6 to 401.8 ps
     - -7.9 ps
     - the result gate's enable from ``res_tready`` checked 165 ps before
       the mean; routed hold +1.5 ps, under the 5 ps floor
   * - Ring gate on the center driver; port-enabled gates behind 0, 2 or
       3 buffers
     - 1,083 to 1,183
     - (a) means of 375.9 to 394.3 ps, ranges of 54 to 64 ps
     - +7.6, +11.5, +19.5 ps
     - three buffers recover the enable; the ring group comes early
   * - Port delays taken out where their registers end more than 10 ps
       late; ring gate on the matching buffer, with a delay where early
     - 1,182
     - (b) 365.0, 346.1 to 384.8 ps
     - +18.5 ps
     - kept; with no delay for the ring gate +30.3 ps, and with the port
       delays taken out at the mean +15.8 ps
   * - The kept version with the upper nets at double width and spacing,
       against double spacing only, routed
     - 1,182
     - routed, extracted, no derate: 327.4 and 329.6 ps mean
     - routed +11.5 and +20.9 ps
     - double width: hold -5.9 ps before the routed repair, which then
       cost 10.8 ps of setup, because the wire estimate of the tree stage
       does not see the width; double spacing kept

Further versions were tried and not kept. A skew bound of 20 or
15 ps made the tree builder hold back more for routing and build 1,653
cells with 50 ps of skew. The tree repair command after the build and
a build without useful skew left the spread as it was or widened it.
A second matching buffer for the ring gate, asked for by a tighter
tolerance, made the ring group the latest instead of the earliest
(41.5 ps of spread on the routed trial, against 38.9 ps). A leaf trim
that resized the leaves furthest from the mean moved 10 to 21 leaf
drivers and left the routed spread within 0.5 ps of the kept version.

4. Release run
==============

The release was built and signed off from a clean checkout of commit
231f2e1 with an empty build folder, by ``make signoff THREADS=8
SIGNOFF_FLAGS="-j 14 --record"`` (88 minutes with the rebuild and the
own checks). The command gave::

    SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen, antenna, levels, record

and every own check passed. The routed DEF and netlist of that build
are byte for byte those of the working build that the trials and the
clock reports used. The release bars on the same build (``signoff run
signoff/sundance_scd.toml -D build=build --release -j 14 --out
build/signoff_release``, 73 minutes) gave::

    SIGNOFF PASS sundance_scd: 31 passed; not applicable: frozen, antenna, levels

with the record check passing 18 of 18 figures against the committed
``runs/signoff.csv``. The DRC check with the two further draws of
release 1.1 (``--only drc --seed 1`` and ``--seed 2``, each with its
own ``--out``) passed on the same build, each on another 227 windows
with no judged marker, and each ended with the verdict line of a
partial run::

    SIGNOFF PARTIAL sundance_scd (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The figures of the run were recorded (``--record``) and are committed
in ``runs/signoff.csv``.

5. Figures
==========

The main figures are compared with Runs 06 and 07 in the following
table. Slack, arrival, skew, slew, IR drop and power are the sign-off
command's, on its own extraction, at the corner named. The register
spread is the earliest to latest arrival of the sign-off's register
clock pins without derates, with the SRAM launch registers (those that
reach an SRAM input through at most six cells, listed by ``make
clock-report``) left out. The tree cells by level come from ``make
clock-report``, the buffers by cause from ``make buffer-counts``, the
slews of the net groups from ``make net-slew`` on the command's SS
parasitics, and the idle figures from the own check.

=======================================  ====================  ====================  ====================
Figure                                   Run 06                Run 07                Run 08
=======================================  ====================  ====================  ====================
Commit                                   876ec10               99b0b44               231f2e1
Verdict                                  PASS                  PASS                  PASS
Setup slack, func SS                     +25.7 ps              +8.9 ps               +27.3 ps
Hold slack, worst corner                 +9.6 ps (FF)          +5.0 ps (FF)          +5.1 ps (FF)
Mean register arrival, SS                314.8 ps              337.1 ps              325.1 ps
Mean register arrival, TT                240.0 ps              259.9 ps              257.5 ps
Mean register arrival, FF                198.0 ps              216.0 ps              219.3 ps
Register spread, SS                      32.6 ps               33.7 ps               37.9 ps
Register spread, TT                      29.6 ps               31.2 ps               37.6 ps
Register spread, FF                      29.3 ps               34.9 ps               38.6 ps
Register skew of the report (SS)         32.6 ps               95.3 ps               138.5 ps
Clock skew at port registers, func SS    11.5 ps               10.1 ps               9.2 ps
Clock-pin slew, TT                       32.3 ps               30.7 ps               44.4 ps
Tree cells, SRAM launch delay apart      1,188                 1,672                 1,182
SRAM launch delay buffers                0                     48                    86
Clock power, TT                          5.21 mW               5.85 mW               5.10 mW
Standard-cell power, TT                  20.9 mW               21.4 mW               20.8 mW
Sequential and combinational, TT         11.6, 4.1 mW          11.6, 3.9 mW          11.7, 4.0 mW
Idle share of full load                  6.76%                 7.15%                 7.38%
Idle clock power                         1.23 mW               1.34 mW               1.32 mW
Hold cells: SRAM inputs                  1,963                 1,289                 1,713
Hold cells: other functional paths       1,402                 793                   751
Hold cells: scan links                   506                   597                   388
Placed cells                             88,188                82,751                82,751
Routed cells                             93,236                87,789                87,571
Worst slew, SS                           249.7 ps              226.5 ps              275.6 ps
Worst slew at SS: scan_en tree           197.7 ps              172.6 ps              182.9 ps
Worst slew at SS: internal reset         108.3 ps              113.9 ps              165.9 ps
Worst slew at SS: advance                118.0 ps              75.6 ps               120.8 ps
Worst slew at SS: clock-gate enables     154.6 ps              138.6 ps              173.8 ps
Static IR drop, VDD and VSS              0.53%, 0.82%          0.91%, 0.59%          1.37%, 0.81%
Wire length                              1,187,369 um          1,135,942 um          1,143,496 um
DRC markers judged                       0                     0                     0
=======================================  ====================  ====================  ====================

The tree cells by level, counted from ``clk`` with the clock gates as a
level, are given in the following table. In Run 08 levels 0 to 2 are
the designed root, center driver, four outer taps and matching buffer,
and the middle tap, the ring gate's delay and the port gates' delays
stand at levels 3 to 5.

=======  ======  ======  ======
Level    Run 06  Run 07  Run 08
=======  ======  ======  ======
0 to 2   5       5       7
3        10      15      30
4        30      31      53
5        68      39      90
6        277     210     319
7        749     773     322
8        49      599     344
9        0       0       17
All      1,188   1,672   1,182
=======  ======  ======  ======

In Run 08 the VDD drop peaks at ``clkbuf_leaf_16__027481_`` (61.29,
95.31) um, a leaf buffer of the tree in the band beside the line-store
macros, and the VSS drop at ``clkbuf_leaf_1_clk_tap_242480`` (201.80,
84.24) um, a leaf buffer of the middle tap at the south macro row. Both
are far under the 2.5% limit. In Run 07 the VDD peak was also at a
leaf buffer of the tree, ``clkbuf_leaf_7_clk`` (94.61, 77.49) um.

6. Margins and targets
======================

Every target of the job except the register spread and the cell
counts of release 1.1 was met on this run:

- Setup at SS is +27.3 ps in function and +6,567.6 ps in scan shift
  (target +20 ps), and hold at FF +5.1 ps in both modes (target +5 ps).
  The path from ``res_tready`` into the result output gate's enable, the
  worst path of Run 07 at every corner, now has +35.4 ps at SS, because
  its gate takes its clock two buffers after the tap.
- The tree has 1,182 cells without the SRAM launch delay buffers
  (target 1,188), and its power is 5.10 mW at TT (target below 5.2 mW),
  so the standard cells take 20.8 mW (target below 20.9 mW).
- The mean register arrival at SS is 325.1 ps against 337.1 ps (target
  below it). At TT it is 257.5 ps against 259.9 ps, and at FF 219.3 ps
  against 216.0 ps.
- The idle share of full load is 7.38% (limit 15%), with 1.32 mW of
  clock power while idle (1.34 mW in Run 07), on the own check's
  analysis at TT.

The register spread without the SRAM launch registers is missed at
every corner: 37.9, 37.6 and 38.6 ps at SS, TT and FF against 33.7,
31.2 and 34.9 ps in Run 07. It was attacked in the versions of section
3: tap sizing, the ring gate's own edge with its matching delay, tighter
skew bounds for the tree builder, the tree repair command, a build
without useful skew and a leaf trim. None brought the routed spread
below that of the kept version. What limits it are small groups at the
tails. At SS only 13 registers lie below 310 ps (two ``read_q``
registers of the ring gate's group at 306.5 ps, and the decimation's
beat sums), and 60 lie above 340 ps (a window's registers, latest
344.4 ps). The tree builder sees the fixed upper levels and balances
below them to its 30 ps bound. The ring gate's group, 1.4 ps after the
mean on the tree stage's estimate, came out the earliest on the routed
layout.

The placed and routed targets of release 1.1 are still missed: 82,751
placed against 82,000 and 87,571 routed against 86,000. Placement is
that of release 1.1, since the netlist and the stages before the tree
are unchanged. The tree saved 490 cells, but the SRAM hold cells rose
from 1,289 to 1,713. The SRAM clock pins hang on the ring gate, which
now takes the matching buffer's edge and a delay buffer of its own: at
the tree stage the SRAM clocks arrive about 11 ps later against the
mean than in Run 07, and the SRAM inputs need 50 ps of hold. Beyond
that, the cells are limited as in release 1.1 by the inverter behind
each register that keeps its own value and by the ring's write data.

Three margins of release 1.1 shrank by more than a third:

- The clock-pin slew at TT rose from 30.7 to 44.4 ps (margin to 60 ps
  from 29.3 to 15.6 ps). The leaves now aim at 60 ps at SS instead of
  45 ps. The 1.1 tree grew through small leaves (section 1), and larger
  leaves were needed for the cell and power targets.
- The worst slew at SS rose from 226.5 to 275.6 ps (margin to 320 ps
  from 93.5 to 44.4 ps). It lies on a data net of the clamp's top bus
  (``top_bus[26]``), where a repair buffer (BUFx4) drives 17 gate
  inputs. The repair aims at the library limit, and the net's wires
  changed with the new tree. It was not looked into further.
- The hold slack of ``scan_in`` at FF fell from +21.3 to +8.4 ps in the
  hand-off reports (+5.5 ps in the sign-off run). Its cause was not
  looked into. The routed repair keeps the 5 ps floor, and the path
  passes it.

The VDD drop rose from 0.91% to 1.37%, with its peak at a leaf buffer
of the tree, still far under the limit.

7. Not run
==========

No timing was run at a level above with the hand-off views. The trial
builds of section 3 were judged by the flow's own reports and the
clock report; only the kept version went through the sign-off
command's timing checks before the release (a run of slack, clocks,
electrical, power and IR on the same layout, stopped before its power
check once the release build was started),
and the versions' power was not measured. The designed skew of the
tree builder's own later clocks for SRAM launch registers was not
separated from that of the flow's delay buffers. LVS was a trace of
metal and vias to the cells' pins, because the kit has no LVS deck,
with the SRAMs as their LEF pins. The cause of the 1.1 tree growth was
found by runs of the tree stage alone; which register paths the tree
builder reacts to was not found.
