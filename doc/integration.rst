.. =====================================================================
.. integration.rst : integration notes for the level above
.. =====================================================================

================================
Sundance-SCD Integration Notes
================================

1. Block
========

Sundance-SCD is a flat ASAP7 block with one clock domain, one supply
pair and 20 SRAM macros. The pixel stream enters on the west edge,
where the pre-processor abuts, and the results and the refresh pulse
leave on the east edge toward rate control. The function, ports and
records are given in the specification and the interface description
(Sundance-SCD Specification; Sundance-SCD Interface).

The figures in this document come from the release layout of release
1.3, the layout of engineering change A (section 11), built at commit
2f7c2d8. It holds 87,884 cells besides taps, fillers and macros, 880 of
them spare cells. The views and the figures marked as hand-off come
from ``make eco-handoff`` on that layout (the hand-off reports of the
release layout, commit 2f7c2d8). The sign-off figures come from the
whole sign-off run of the same commit with the ECO's configuration
(Sundance-SCD Runs, Run 10). That run built the base, the ECO layout and
the hand-off from a clean checkout in one build folder, so the routed
DEF, LEF and Liberty models that it checks are those of the hand-off.
Release 1.3 was judged with the idle share at TT alone and was not
measured at SS, so it is not shown to meet the idle target there.

Release 2.0 is built from one layout for two grades, 1.5 GHz and
1.35 GHz, in the outline, pin plan and macro placement of release 1.3,
with engineering change A in the RTL (Sundance-SCD Specification,
sections 13 and 14). It was signed off at both grades from commit
3465610 (Sundance-SCD Runs, Run 11), with the idle share judged at TT
alone; it was not measured at SS. Its views carry the grade in their
names: the 1.5 GHz grade's timing models and constraints are
``sundance_scd_1500_MODE_CORNER.lib`` and ``.sdc``, and those of the
1.35 GHz grade keep the names of the earlier releases.

Release 2.1 has the function, RTL, ports, outline, pin plan, macro
places and LEF abstract of release 2.0 (the LEF is byte-identical to
release 1.3's) and a new layout of the same netlist, with a smaller
clock tree under the stage gates (Sundance-SCD Runs, Run 12). It was
signed off at both grades from commit f1c6064, with the idle share
judged at TT alone; at SS it is 15.95% at 1.35 GHz, over the 15%
target (Sundance-SCD Runs, Run 13).

Release 2.2 keeps release 2.1's placement, clock tree, pins and LEF.
On the routed layout the SLVT cells that the routed timing can spare
take their LVT twins, which hold the idle share under 15% at SS, and
the scan shift views time ``scan_en`` (Sundance-SCD Runs, Run 13). It
was signed off at both grades with the release bars by one whole
sign-off run from a clean checkout of commit 20beceb, which builds the
layout of commit a1fdd11 byte for byte, and ``make handoff`` on that
commit writes every view of both grades. Releases 2.1 and 2.0 stay
buildable from their commits and have the same abstract and pins, but
they were judged with the idle share at TT alone: release 2.1 misses
the idle target at SS (15.95% at 1.35 GHz) and release 2.0 was not
measured there. Release 2.2 is the release that meets every target,
the idle share at SS included, and the one to take for the slot. The figures of releases 2.2 and 2.1,
from their whole sign-off runs and the own checks at each grade, are
given in the following table; the rest of this document gives release
1.3's unless a section names another.

=========================================  ===============  ===============  ===============
Figure                                     2.2, 1.5 GHz     2.2, 1.35 GHz    2.1, 1.5 GHz
=========================================  ===============  ===============  ===============
Clock period, functional mode              666 ps           740 ps           666 ps
Insertion delay, mean, SS                  322.8 ps         322.8 ps         322.8 ps
Insertion delay, mean, TT                  257.9 ps         257.9 ps         258.0 ps
Insertion delay, mean, FF                  221.2 ps         221.2 ps         221.2 ps
Budget reference, SS, early/late           293.0/340.6 ps   293.0/340.6 ps   293.0/340.6 ps
Budget reference, TT, early/late           234.2/270.4 ps   234.2/270.4 ps   234.0/270.6 ps
Budget reference, FF, early/late           200.3/231.3 ps   200.3/231.3 ps   200.4/231.2 ps
Register clock spread, SS                  36.7 ps          36.7 ps          36.7 ps
Port register skew, functional mode        14.3 ps          14.3 ps          20.6 ps
Setup slack, SS                            +19.8 ps         +93.8 ps         +23.7 ps
Hold slack, FF                             +8.5 ps          +8.5 ps          +8.5 ps
Clock, sustained run, TT                   5.650 mW         5.085 mW         5.650 mW
Standard cells, sustained run, TT          23.37 mW         21.05 mW         23.45 mW
Standard cells, idle, share at SS          14.22%           14.94%           not judged
Standard cells, idle, share at TT          7.59%            7.67%            7.73%
Standard cells, idle, share at FF          7.22%            7.26%            not judged
Standard cells, idle, SS                   2.925 mW         2.788 mW         not judged
Standard-cell leakage, SS                  1.536 mW         1.536 mW         not judged
Total with the macro estimates, TT         130.35 mW        117.49 mW        130.44 mW
Static IR drop, VDD and VSS                0.92%, 0.85%     0.83%, 0.76%     0.92%, 0.85%
=========================================  ===============  ===============  ===============

The insertion delay is the mean clock arrival over the 22,737 register
clock pins in the sign-off run's timing of each corner. The port
budgets count from the budget reference register, whose early and late
arrival with derates each view's ``reports/<view>_clock_latency.txt``
gives (section 2.2). The spread is that of the register clock arrival
at SS without derates, SRAM launch registers apart, from ``make
clock-report``.

The macro estimates of the 1.5 GHz grade are those of the 1.35 GHz
grade scaled by 1.5/1.35 and rounded up: 4.45 mW for each
``fakeram7_256x256``, 2.23 mW for each ``fakeram_256x128`` and 1.12 mW
for the ``fakeram7_128x64``. A new SoC at 1.35 GHz takes release 2.2
with the 1.35 GHz grade's views, and an SoC at 1.5 GHz takes it with the
``sundance_scd_1500`` views. An SoC that has already integrated release
2.1, 2.0 or 1.3 can take release 2.2 into the same slot, since the
abstract and pins are the same. Keeping the earlier release leaves the
idle target at SS missed (release 2.1, 15.95% at 1.35 GHz) or not shown
(releases 2.0 and 1.3, judged at TT alone).

2. Views
========

2.1 Files
---------

``make eco-handoff`` writes every view from the ECO's routed database
into ``$(BUILD)/eco/handoff/``, with the rules of ``make handoff``, which
writes the same views of the base into ``$(BUILD)/handoff/``. Each
depends on its routed database through a content stamp, so it is
rebuilt whenever the layout, the view scripts, the layout settings or
the constraints change. On the release layout it took about 61 s with
eight threads once the layout existed. The views are listed in the
following table.

==========================================  ============  ==================================================
File                                        Size          Content and origin
==========================================  ============  ==================================================
``sundance_scd.gds``                        250 MB        layout merged with the SRAM and cell layouts, a
                                                          copy of the flow's final GDS
``sundance_scd.lef``                        42 kB         abstract with the outline, 171 signal pins, the
                                                          supply pins on M8 and M9 and the obstructions
``sundance_scd_func_{SS,TT,FF}.lib``        390-413 kB    timing model of the functional mode, one a corner
``sundance_scd_scan_shift_{SS,TT,FF}.lib``  418-441 kB    timing model of the scan shift mode, one a corner
``sundance_scd.v``                          12 MB         routed netlist without fillers and taps
``sundance_scd_lvs.v``                      95 MB         routed netlist with VDD and VSS connections and
                                                          every tap and filler, for LVS above
``sundance_scd_{SS,TT,FF}.spef``            161 MB each   extracted parasitics, one a corner
``sundance_scd_{func,scan_shift}_*.sdc``    78-80 kB      constraints of each mode and corner as timed
``sundance_scd.odb``                        504 MB        routed database
``sundance_scd.def``                        252 MB        routed database as DEF
``sundance_scd.sha256``                     2 kB          checksums of all of the above
==========================================  ============  ==================================================

The LEF and the six Liberty models are also committed under ``views/``
so that the level above can use them without a build. ``make
eco-handoff-commit`` copies them there after a release build, and the
sign-off run of the ECO's configuration compares the committed files
with the ones just built.
The LEF, Liberty and SDC files start with a banner that names the
script that wrote them. Reports of each mode and corner (clock latency
and skew, worst slack, and the setup and hold slack of every port) are
written to ``$(BUILD)/eco/handoff/reports/``, together with the
constraints.
From release 2.1, ``make handoff`` writes them to
``$(BUILD)/handoff/reports/``, the clock latency report also names the
budget reference register with its early and late arrival, and the port
report gives each port's slack with and without the reconvergence
credit (``setup_top_ps`` and ``hold_top_ps``).

2.2 Timing models and parasitics
--------------------------------

Each corner is extracted and modeled in its own session, with only
that corner's libraries loaded, because a session with several corners
gives the fast model the slow clock-to-output. The SS, TT and FF
corners use the kit's SS, TT and FF cell libraries and the SRAMs' one
typical view. The kit has a single set of extraction rules, so the
three SPEF files hold the same wires, and SS (maximum RC) and FF
(minimum RC) differ only in their cells.

The models are written from each mode's SDC without the
``set_driving_cell`` line. The check arcs (setup and hold) carry the
block's own derates (5% on cells and nets, 10% on the SRAMs). The delay
arcs (clock-to-output and the clock tree paths) are written without
them, so the level above applies its own cell-delay derates to the
block instance as to any cell, and no cell-check derate. The clock
insertion delay is inside the arcs: clock-to-output runs from the
``clk`` pin through the tree, and setup and hold are taken at the
``clk`` pin, so the level above times the block from its ``clk`` pin
with no latency of its own for it. The tree delay is also given as
``max_clock_tree_path`` and ``min_clock_tree_path``.

The port budgets count from the clock arrival of one register of the
block (the budget reference), early and late, which each view's
``reports/<view>_clock_latency.txt`` gives. Registers of the level above
that exchange data with the block should be clocked at that arrival.
``make check-models`` times each model as the one instance of a top with
the grade's constraints at its ports and the level above's clock at the
reference arrival, and compares every port's setup and hold with the
flat block's (section 12). The flat block's figures for this comparison
are taken without the credit for the clock path that the reference
register shares with the port's register, since a register of the level
above shares none beyond ``clk``; the credit is given per view. From
release 2.2 the scan shift model carries setup and hold arcs of
``scan_en`` (section 8); the functional model holds it low by case
analysis, so it has no arcs there, and ``scan_out`` has none either. ``pix_tdata[63:58]``
have none in either model because the block never reads them. The
clock-to-output of every output falls from SS through TT to FF. Each
output has two rising clock-to-output tables, and the first entry
(smallest clock slew and load) of the larger one is given for three
outputs in the following table.

==========  ================  ==================  ================
Corner      ``res_tvalid``    ``res_tdata[0]``    ``pix_tready``
==========  ================  ==================  ================
SS          562.4 ps          519.0 ps            499.7 ps
TT          421.0 ps          390.8 ps            382.8 ps
FF          341.1 ps          317.6 ps            314.6 ps
==========  ================  ==================  ================

These figures hold the clock tree delay of section 5.

2.3 Constraints as timed
------------------------

The committed SDC reads a script of the sign-off tool that places each
port budget against the mean clock arrival at the registers. The SDC
files of the hand-off hold the result, with each budget given against
a ``-reference_pin`` on one register clock pin, which can differ by
corner. For flat timing above, that pin name takes the block
instance's prefix.

3. Outline and pins
===================

The die is 419.040 x 263.520 um (110,425 um2), with the core 2.16 um
inside it on every side (414.720 x 259.200 um). The LEF obstructs M1
to M9 and the threshold-voltage layers over the whole outline, so no
wire of the level above may cross the block. Signals reach the pins from the west
and east edges only. The pins are given in the following table.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
     - Band (y, um)
   * - ``pix_tdata``, ``pix_tuser``, ``pix_tlast``, ``pix_tvalid``, ``pix_tready``
     - west
     - M4
     - 68
     - 112.13 to 173.30
   * - ``clk``, ``rst_n``, ``scan_en``
     - west
     - M4
     - 3
     - 116.16 to 126.07
   * - ``scan_in[15:0]``
     - west
     - M4
     - 16
     - 170.69 to 172.73
   * - ``res_tdata``, ``res_tlast``, ``res_tvalid``, ``res_tready``, ``refresh_pulse``
     - east
     - M4
     - 68
     - 112.13 to 118.58
   * - ``scan_out[15:0]``
     - east
     - M4
     - 16
     - 118.66 to 120.12
   * - ``VDD``, ``VSS``
     - over the core
     - M8, M9
     - 2
     - whole core

Each signal pin is a 0.084 x 0.024 um shape at the die edge, on a pitch
of 0.096 um at least. The pins lie in the center band between the two
macro rows, which holds the port registers. Inside the block the
macros keep a 2 um halo, which concerns the level above only through
the obstructions.

4. Supply
=========

The block has one supply pair, VDD and VSS, and no power domains. M8
and M9 carry power only, and both supply pins of the LEF hold every M8
and M9 strap, with ``USE POWER`` and ``USE GROUND``. The straps of the
release layout, as the committed LEF gives them, are listed in the
following table.

======  ==========  ========  ========================  ============================================
Layer   Direction   Width     Pitch of each net         Extent
======  ==========  ========  ========================  ============================================
M9      vertical    1.6 um    5.4 um, VSS 2.6 um west   full core height, 76 VDD and 77 VSS straps
                              of each VDD strap
M8      horizontal  0.224 um  10.8 um, VSS 5.13 um      full width across the center band, and
                              above each VDD strap      between the macros in the macro rows, 24
                                                        rows of each net
======  ==========  ========  ========================  ============================================

The first VDD strap on M9 spans x = 6.66 to 8.26 um and the first VSS
strap x = 4.06 to 5.66 um. The first M8 strap of VDD is centered at
y = 7.83 um. The M8 rows are cut at the macros, so the LEF holds 90 VDD
and 87 VSS shapes on M8. Each M8 strap is centered on a cell rail of its own net. The
rails join M9 through via stacks, and each SRAM's M4 supply bars join
the M9 straps that cross them through stacks with four columns of cuts
at a pitch of 0.114 um. Of the 4,217 supply bars, 4,208 are joined at
two to six places. The other 9 lie at the facing edges of the 128x64
macro and the line-store bank below it, and have no stack. The grid
above connects to the M9 straps, and may also land on the M8 straps.

5. Clock
========

The block has one clock input, ``clk``, one clock domain and no
generated clock. The clock of each mode is given in the following
table.

==========  ==========  ==========================  ==========================
Mode        Period      Uncertainty (setup, hold)   ``scan_en``
==========  ==========  ==========================  ==========================
func        740 ps      22 ps, 8 ps                 held low
scan_shift  10 ns       22 ps, 8 ps                 timed (from release 2.2)
==========  ==========  ==========================  ==========================

The clock is distributed by designed upper levels and a tree below
them (Sundance-SCD Specification, section 12.4). A root buffer at the
``clk`` pin drives a center driver, which drives five taps in the
center band on M6 and M7. The tree below the taps is balanced over the
whole block. The insertion delay from the ``clk`` pin to the register
clock pins, which the level above balances its clock against, is given
for each corner and mode in the following table. It comes from the
clock check of the sign-off run on its own extraction (Sundance-SCD
Runs, Run 10), as the mean over all register clock pins without
derates, the figure from which the port budgets count. The earliest and
latest registers come from ``make clock-report`` on the same layout.

======  =====================  =====================  ===================================
Corner  func                   scan_shift             Registers, earliest to latest
======  =====================  =====================  ===================================
SS      324.2 ps               324.2 ps               306.7 to 401.8 ps
TT      257.6 ps               257.6 ps               238.0 to 306.6 ps
FF      220.1 ps               220.1 ps               199.1 to 255.7 ps
======  =====================  =====================  ===================================

Both modes share one tree, so their delays are equal. The hand-off
timing models carry the same tree delays, so the level above balances
its clock to them. The worst clock-pin slew is 44.1 ps at TT
(limit 60 ps), and the registers on port paths lie within
12.3 ps of the mean at SS and 18.7 ps at FF (limit 37 ps).

Some registers are clocked early or late on purpose. They are listed in
the following table, with their arrival at SS from the clock report of
the release layout where it gives them.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 40

   * - Registers
     - Count
     - Arrival, SS
     - Reason
   * - Registers that launch into an SRAM input through at most six
       cells, among them those behind SRAM launch delay buffers
     - 757
     - 308.0 to 401.8 ps
     - The SRAM inputs need 50 ps of hold. The tree builder and the
       flow's SRAM launch delay (60 buffers) clock them later to buy
       that hold.
   * - Registers behind the pixel port gate and the two result gates
     - 190
     - not given apart; the port registers lie within 12.3 ps of the
       mean
     - Their gates take up to three buffers of clock delay, so that the
       gate's enable from a port meets its own clock edge; the delay is
       taken out where the registers end late.
   * - Registers behind the ring gate (bank control of all 17 banks and
       the SRAM clocks)
     - 367
     - from 309.1 ps, among the earliest of the block
     - The gate's group spans the core, so the gate hangs one level
       above the taps to start its deeper tree earlier. Its earliest
       registers are the earliest of the block.

The register skew of the sign-off report, 95.4 ps at SS, is the
difference between the latest register clock pin and the earliest. The
latest is an SRAM launch register behind delay buffers, at 401.8 ps in
the clock report, and the earliest is ``u_decimate.column_q[0]`` at
306.7 ps, with the ring gate's ``u_search.u_ring.read_q[4]`` next at
309.1 ps. Without the SRAM launch registers the spread is 37.9 ps at
SS, 37.0 ps at TT and 39.7 ps at FF, which is the tree's own balance.
The 40 spare flops are not on the tree.

The 163 clock gates are ICG cells whose test enable ``SE`` is driven
by ``scan_en`` through a buffer tree with no inversion, which was
traced in the hand-off netlist of the release layout. While
``scan_en`` is high every gate is open, so the whole block is clocked
during shift.

6. Reset
========

``rst_n`` is a synchronous, active-low reset, sampled on ``clk`` and
registered twice inside the block. It must be low at four consecutive
rising edges at least, and it must reach the block already
synchronized to ``clk``. The behavior of each port around the
minimum reset is given in the interface description (Sundance-SCD
Interface, section 4). The following table summarizes it, with edges
e1, e2 counted from the first edge that samples ``rst_n`` low and r1,
r2 from the first that samples it high again.

==========================================  ====================  ==========================================
Port                                        e1 to e2              From e2 to r3, and after
==========================================  ====================  ==========================================
``pix_tready``                              follows the           low from e2, rises at r3, first beat at r4
                                            handshakes at e1
``res_tvalid``                              follows the           low from e2 until a record is ready
                                            handshakes at e1
``res_tlast``, ``refresh_pulse``            follow the            low from e2
                                            handshakes at e1
``res_tdata``                               follows the           not reset, can take a record beat that the
                                            handshakes at e1      reset discards; unknown until the first beat
``scan_out``                                low                   low, while ``scan_en`` is low
inputs                                      beats at e1, e2       ignored until ``pix_tready`` rises
                                            dropped
==========================================  ====================  ==========================================

A result beat presented before e2 can still be taken at e1 or e2, and
every record not taken by e2 is discarded.

7. Ports in each state
======================

The six top bits of the pixel bus, ``pix_tdata[63:58]``, are never
read. They are the unused top bits of sample 3, ignored like bits
16k+15 to 16k+10 of every sample, and reserved in both configuration
beats. What the block drives on each output is given in the following
table.

==================  ==================  ===================  ========================  ============================
Output              Reset               Idle                 Running                   Scan shift
==================  ==================  ===================  ========================  ============================
``pix_tready``      low                 high                 low only while the beat   chain contents
                                                             queue is full
``res_tvalid``      low                 low                  high with each beat       chain contents
``res_tdata``       not reset, can      last beat until a    record beats              chain contents
                    take a record beat  reset
                    that the reset
                    discards
``res_tlast``       low                 last beat until a    high on the last beat     chain contents
                                        reset, then low
                                                             of a strip record
``refresh_pulse``   low                 low                  with a refresh record     chain contents
``scan_out[15:0]``  low                 low                  low                       inverted last flop of chain
==================  ==================  ===================  ========================  ============================

During shift every register, the port registers included, takes its
scan input, so the functional outputs change with the shifted data and
must be ignored by the neighbors. Each ``scan_out`` is gated by
``scan_en`` and buffered, so it stays low in functional mode.

8. Scan
=======

The block has 16 scan chains from ``scan_in[15:0]`` on the west edge
to ``scan_out[15:0]`` on the east edge, shifted at 100 MHz. The 22,737
flops are swapped for their scan twins after the floorplan and
stitched by location after global placement. They are taken in
horizontal bands of 10 um, west to east and back again, and the
ordered list is cut into 16 equal parts. Once the clock tree is built,
each chain is laid again so that it takes the flops of one clock leaf
after another, with the same head, tail port and length. In the
release layout 15 chains hold 1,421 flops and one holds 1,422 (the own
scan shift check of Run 10). The order and the lengths change with
every placement. The 40 spare flops are on no chain, and their scan
inputs and enables are tied low. The scan flops have only an inverted
output, so each flop inverts the shifted value. In the RTL ``scan_out``
is tied low.

``scan_en`` is held low by case analysis in the functional mode. From
release 2.2 the scan shift constraints time it like every other input,
with the shift port budget (input delay 0 to 3 ns against the budget
reference, driven by ``BUFx4_ASAP7_75t_L``), the mode's derates and
its clock uncertainty. Both of its edges are timed at the ``SE`` pins
of the 22,737 scan flops and the test enables of the 163 clock gates,
and through the output gates to the 16 ``scan_out`` ports. The scan
shift models of both grades (they are the same) carry its setup and
hold against ``clk``, which the level above times like any input. The
first entry of each table (smallest slews of ``clk`` and ``scan_en``)
is given in the following table, in ps from the clock edge at the
``clk`` pin, with the flat block's slack under the shift budget from
the views' port reports (release 2.2, commit a1fdd11).

======  ===========================  ===========================  ====================
Corner  Setup, rise / fall           Hold, rise / fall            Flat slack, setup /
                                                                  hold
======  ===========================  ===========================  ====================
SS      496.1 / 508.7 ps             -42.6 / -49.3 ps             +3,172.9 / +321.9 ps
TT      325.3 / 342.7 ps             -6.4 / -14.5 ps              +3,400.5 / +228.7 ps
FF      228.4 / 245.6 ps             +17.8 / +9.8 ps              +3,531.0 / +171.7 ps
======  ===========================  ===========================  ====================

A change of ``scan_en`` is taken at an edge of ``clk`` when it reaches
the pin at least the setup before that edge, and only at the next edge
when it comes less than the hold after it. The closest hold ends are
the test enables of the ring lane gates, whose clock comes late
through the SRAM launch delay. The 10 ns shift period leaves ample
room. At the 740 ps functional period the setup at SS and the hold at
FF leave about 0.21 ns for the change, and no mode of the constraints
times a switch at that period.

9. Port timing
==============

Port budgets count from the mean clock arrival at the block's
registers (section 5). Every input is driven by a
``BUFx4_ASAP7_75t_L`` in the constraints. The sign-off run reports
only the worst path of each check, so the slack of each port group
comes from the per-port reports of the hand-off, on the layout's own
extraction. The worst slack of each group in the functional mode, from
the hand-off reports of the release layout, commit 2f7c2d8, is given in
the following table. Setup is taken at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget and load
     - Edge
     - Setup, SS
     - Hold, FF
   * - ``pix_tdata[57:0]``, ``pix_tuser``, ``pix_tlast``, ``pix_tvalid``
     - input, 0 to 300 ps
     - west
     - +139.9 ps
     - +8.5 ps
   * - ``pix_tready``
     - output, 0 to 300 ps, 5 fF
     - west
     - +178.4 ps
     - +69.3 ps
   * - ``res_tready``
     - input, 0 to 370 ps
     - east
     - +30.8 ps
     - +53.4 ps
   * - ``res_tdata``, ``res_tlast``, ``res_tvalid``, ``refresh_pulse``
     - output, 0 to 370 ps, 10 fF
     - east
     - +28.9 ps
     - +36.9 ps
   * - ``rst_n``
     - input, 0 to 370 ps
     - west
     - +141.0 ps
     - +15.0 ps
   * - ``scan_in[15:0]``
     - input, 0 to 370 ps
     - west
     - +52.5 ps
     - +39.8 ps
   * - ``scan_en``, ``scan_out[15:0]``
     - not timed in func
     - west, east
     - none
     - none

In scan shift every port has a budget of 0 to 3 ns. The least setup
slack there is +6,580.5 ps (``scan_out``, SS) and the least hold slack
+8.5 ps (``pix_tdata``, FF). The pixel inputs have the least hold
margin, because their registers take the clock of the pixel port
gate, which passes three delay buffers, about 35 ps after the mean
register from which the input budget counts. The east ports keep the smallest setup
margins. Their budgets are the largest, and ``res_tready`` also drives
the output register's hold select and the result queue in the same
cycle. The result and pixel port gates take their clock later than
their tap (section 5), so ``res_tready`` is no longer the block's worst
path. The worst slack of the whole block in the hand-off reports is
+21.0 ps setup at SS and +6.2 ps hold at FF.

The sign-off run times the same constraints on its own extraction
(Sundance-SCD Runs, Run 10), and every slack check passed. Its worst
slack of the whole block and of the output paths is given in the
following table, with the corner and port where it occurs.

================  =================================  ==================================
Check             Functional                         Scan shift
================  =================================  ==================================
Setup, all paths  +21.9 ps at SS                     +6,627.9 ps at SS
Hold, all paths   +5.4 ps at FF                      +5.4 ps at FF
Output setup      +64.1 ps at SS, ``res_tdata[53]``  +6,627.9 ps at SS, ``scan_out[6]``
Output hold       +56.8 ps at FF, ``res_tdata[39]``  +51.0 ps at FF, ``res_tdata[39]``
================  =================================  ==================================

At SS the worst setup path of the block runs from a window's offset
register to a current-row register of the search. At TT and FF it
starts at ``res_tready`` and ends at the enable of the result queue
entry's clock gate (+106.7 and +144.8 ps). The worst hold path at FF is
a scan link between two ring capture registers, and the pixel inputs
have the least hold margin of the ports (+8.5 ps at FF in the hand-off
reports).

10. Power
=========

Power is given for the sustained run of the testbench
(``test=workload``) at TT with extracted parasitics, from the sign-off
run (Sundance-SCD Runs, Run 10). The SRAM Liberty views are typical
only and abstract, so the specification adds an estimate for each
macro: 4 mW for each of the 17 ``fakeram7_256x256``, 2 mW for each of
the 2 ``fakeram_256x128`` and 1 mW for the ``fakeram7_128x64``, 73 mW
in all. The sign-off command adds these estimates to the macro power
that the Liberty views give, through the ``macro_mw`` entries of its
power settings. Every figure that includes the macros is therefore an
estimate. The split is given in the following table.

=============================================  ===========
Part                                           Power
=============================================  ===========
SRAM macros, Liberty with the run's activity   23.3 mW
SRAM macros, specification estimates           73.0 mW
SRAM macros, sum                               96.3 mW
Standard cells                                 20.8 mW
Total, estimate                                117.1 mW
=============================================  ===========

The standard cells divide into 5.18 mW of clock, 11.70 mW sequential
and 3.89 mW combinational power. The Liberty part of the total,
44.1 mW, divides into 34.5 mW internal, 6.8 mW switching and 2.75 mW
leakage, the spare cells' leakage included.
The activity comes from a simulation without cell delays, so glitch
power is left out.

While the block is idle after reset with no stream, its standard cells
take 1.54 mW (7.48% of the 20.61 mW they take in the sustained run),
of which 1.37 mW is clock power, and its macros 2.58 mW by their
Liberty, without the per-macro estimates. These come from the
project's own idle check (``make check-idle-power``), which ``make
signoff`` ran on the release layout after the sign-off command, at TT
on the layout's own extraction. It passed against its limit of 15% of
the sustained run at TT, the one corner judged then; release 1.3 was
not measured at SS. Its own analysis of the sustained run divides the
standard cells into 5.10 mW of clock, 11.63 mW sequential and 3.88 mW
combinational power, and gives the macros 23.23 mW by their Liberty.
With every clock gate closed, the root, the center driver, the taps,
the nets down to the gates and the gates' clock pins still switch,
which the SoC's standby budget counts.

From release 2.2 the idle check runs at SS, TT and FF, each corner
with its own cell libraries, the SRAMs' typical view, the same idle
and sustained activity and the layout's extraction, and fails where a
corner is over 15%; ``make signoff`` runs it at both grades. Its
figures for release 2.2 are in section 1. At SS the standard cells
leak 1.536 mW, of which 0.297 mW in the 2,603 SLVT cells, and the
leakage is more than half of the idle power (2.788 mW at 1.35 GHz,
2.925 mW at 1.5 GHz), while at TT it is 0.175 mW. The clock gates
cannot remove the leakage, so the SoC's standby budget at SS counts
about 1.5 mW of it for this block, besides the clock. The share at SS
is 14.94% at 1.35 GHz, 0.06 points under the limit.

The static IR drop uses the same power, estimates included, at the
0.7 V TT supply, with every M9 strap of each net taken as a feed
point. It is given in the following table against the limit of 2.5%
on each rail.

=====  ===============  ==========================================
Rail   Drop             Worst location
=====  ===============  ==========================================
VDD    0.85% (5.97 mV)  ``clk_root42562``, (4.00, 125.01) um
VSS    0.62% (4.33 mV)  ``clk_tap_042564``, (39.47, 131.22) um
=====  ===============  ==========================================

The drop of the level above, from its bumps to these straps, comes on
top of these figures.

11. Databases and spare cells
=============================

Release 1.3 has two routed databases built from one commit. They have
the same cells in the same places, the same fill, the same clock tree
and the same pins, and differ only in the wiring of four nets. Their
function and folders are given in the following table.

=================  ==============================================  ================================
Database           Function                                        Files
=================  ==============================================  ================================
Base               release 1.2's: a refreshed strip with a         ``$(BUILD)/layout/final.*``
                   reference carries the offset of specification
                   section 7.2
ECO A, hand-off    a refreshed strip carries an offset of 0        ``$(BUILD)/eco/layout/final.*``
                   (Sundance-SCD Specification, section 13)
=================  ==============================================  ================================

The hand-off views in ``views/`` and those that ``make eco-handoff``
writes into ``$(BUILD)/eco/handoff/`` come from ECO A's database. ``make
handoff`` writes the same set of views of the base into
``$(BUILD)/handoff/``, for comparison only.

The base layers hold 40 clusters of spare cells (Sundance-SCD
Specification, section 12.6). ECO A uses one AND2x2 of cluster 2, so
39 clusters are complete and cluster 2 keeps one AND2x2 with the rest
of its cells. A cluster holds three INVx2, two BUFx2, three NAND2x1,
three NOR2x1, two AND2x2, one each of OR2x2, AOI21x1, OAI21x1, XOR2x1,
XNOR2x1 and AO22x1, one SDFHx1 and its TIELOx1 and TIEHIx1. Every spare
input is tied low by its cluster's TIELO, and the TIEHI is free. The
clusters stand at the places given in the following table, as x
positions from west to east of the centers of their cells, from the
spare report of the ECO layout (``flow/spare_report.tcl``).

===============================  ========  =============================================================
Region                           Clusters  Centers, x in um at y in um
===============================  ========  =============================================================
Center band, south row           0 to 9    24.6, 62.3, 106.1, 141.6, 188.8, 231.1, 271.4, 303.3,
                                           364.3, 406.3 at y = 108.0 to 117.7
Center band, north row           10 to 19  21.6, 56.4, 112.5, 137.5, 201.7, 229.8, 270.9, 302.7,
                                           366.2, 389.8 at y = 140.4 to 170.0
North channels, lower and upper  20 to 29  45.4, 46.2, 135.1, 141.5, 224.3, 227.7, 314.5, 315.0,
                                           397.0, 404.6 at y = 194.3 to 196.8 and 240.1 to 257.1
South channels, lower and upper  30 to 39  30.3, 30.1, 101.8, 107.1, 191.3, 196.1, 281.3, 278.2,
                                           370.8, 365.5 at y = 23.3 and 41.0 to 65.4
===============================  ========  =============================================================

The next change in metal can start from either database. A spare flop
has no clock, and its use changes the clock tree (specification
section 12.6).

The scripts and patches of the metal change that made ECO A (the
register cone comparison, the control point search, the patched source
list, the spare cell drawing, the change script and its patches) stand
in ``eco/`` and ``scripts/`` as they were at release 1.3's commit
2f7c2d8, where they run (``eco/README.rst``). Neither make nor CI runs
them at this commit.

12. Checks and open points
==========================

For release 1.3, the whole sign-off run of its commit passed every check that
applies to the block with the ECO's configuration, the frozen
comparison with the base included (Sundance-SCD Runs, Run 10); its
idle share was judged at TT alone. The following was run
on the views of the release layout. The LEF carries 76 VDD and 77 VSS
straps on M9 and 90 VDD and 87 VSS shapes on M8 in its supply pins, as
the abstract step also reports. The abstract step stops with an error when a supply net
has no strap on M8 or M9, which was seen on a copy of an earlier
layout's database with the VSS straps on M8 removed. At the smallest
load and clock slew of every table, the clock-to-output of every output
falls from SS through TT to FF in the models of both modes. The
committed LEF and Liberty files are equal byte for byte to those of the
hand-off, and the sign-off comparison of committed and built views
passed on these files in Run 10. The LEF is the same as release 1.2's,
since the outline, pins and straps did not change. The same comparison failed on a copy
of an earlier layout's views with one Liberty value raised by 5% and
one M8 strap removed from the LEF. The scan chain lengths and the phase
of ``scan_en`` at all 22,737 scan flops and 163 clock gates were traced
in the hand-off netlist, and the supply stacks on the SRAM bars were
counted in the hand-off DEF.

For release 2.2, ``make check-models`` ran at both grades in the whole
sign-off run (Sundance-SCD Runs, Run 13). It times each of the twelve
models as the one instance of a top and compares every port's setup and
hold with the flat block's, without the reconvergence credit that the
top cannot have; ``scan_en`` is compared in the three shift views. The
worst difference of each view and the largest credit that the flat
budgets take are given in the following table.

=================  ===================================  ======================================
View               Worst difference, port               Largest credit, setup and hold
=================  ===================================  ======================================
func SS            -0.7 ps, ``res_tdata[62]`` setup     26.7 ps, 26.7 ps at ``pix_tready``
func TT            -0.6 ps, ``res_tdata[19]`` setup     22.0 ps, 22.0 ps at ``pix_tready``
func FF            -0.5 ps, ``res_tdata[53]`` setup     19.2 ps, 19.2 ps at ``pix_tready``
scan_shift SS      -1.4 ps, ``scan_out[13]`` setup      26.7 ps at ``pix_tready``, 36.5 ps
                                                        at ``scan_out[6]``
scan_shift TT      -0.8 ps, ``scan_out[8]`` setup       22.0 ps, 22.0 ps at ``pix_tready``
scan_shift FF      -0.7 ps, ``scan_out[8]`` setup       19.2 ps at ``pix_tready``, 19.2 ps
                                                        at ``scan_out[11]``
=================  ===================================  ======================================

The same worst differences came out at the 1.35 GHz grade, whose
models have the same arcs (``make check-models GRADE=1350``), with the
func SS worst at ``res_tdata[11]``. A negative difference means that the
top reads less slack than the flat block, which is the safe side.

The check failed, as it must, on a model of the SS functional view
written from the shift-mode constraints (``make check-models-bad``).

The following was not run. No timing of a real level above was done
with the models, and the models were not compared with flat timing of
the block inside a top.
LVS of ``sundance_scd_lvs.v`` against the GDS was not run at this
level. The scan shift model has not been used by a scan flow above.
The LEF was not compared again with the layout tool's own abstract of
this database, and no second build of the release commit was compared
with this one. The slack and arrival figures that
come from the hand-off reports rest on the layout's own extraction and
not on that of the sign-off command, so they can differ from the
sign-off figures by a few picoseconds.
