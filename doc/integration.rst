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

The figures in this document come from one layout. Run A is ``make
handoff`` and the sign-off clock check on the layout built at commit
c5c0b86, which has 101,006 routed cells. Its DEF is identical to that
of Run B, the whole sign-off run on commit 2e5becc (Sundance-SCD Runs,
Run 04), so the figures of the two runs stand together. The layout
will be built again for release with a changed power grid and new
buffer trees. The views are then regenerated from that build, and the
figures that the level above depends on are to be taken again from it.
Those places read "(figure of the release run)".

2. Views
========

2.1 Files
---------

``make handoff`` writes every view from the routed database into
``$(BUILD)/handoff/``. It depends on the routed database through a
content stamp, so it is rebuilt whenever the layout, the view scripts,
the layout settings or the constraints change. On Run A it took about
75 s with ``THREADS=4`` once the layout existed. The views are listed in
the following table.

==========================================  ============  ==================================================
File                                        Size, Run A   Content and origin
==========================================  ============  ==================================================
``sundance_scd.gds``                        239 MB        layout merged with the SRAM and cell layouts, a
                                                          copy of the flow's final GDS
``sundance_scd.lef``                        39 kB         abstract with the outline, 171 signal pins, the
                                                          supply pins on M8 and M9 and the obstructions
``sundance_scd_func_{SS,TT,FF}.lib``        390-401 kB    timing model of the functional mode, one a corner
``sundance_scd_scan_shift_{SS,TT,FF}.lib``  417-429 kB    timing model of the scan shift mode, one a corner
``sundance_scd.v``                          13 MB         routed netlist without fillers and taps
``sundance_scd_lvs.v``                      101 MB        routed netlist with VDD and VSS connections and
                                                          every tap and filler, for LVS above
``sundance_scd_{SS,TT,FF}.spef``            168 MB each   extracted parasitics, one a corner
``sundance_scd_{func,scan_shift}_*.sdc``    79-81 kB      constraints of each mode and corner as timed
``sundance_scd.odb``                        525 MB        routed database
``sundance_scd.def``                        246 MB        routed database as DEF
``sundance_scd.sha256``                     2 kB          checksums of all of the above
==========================================  ============  ==================================================

The LEF and the six Liberty models are also committed under ``views/``
so that the level above can use them without a build. ``make
handoff-commit`` copies them there after a release build, and the
sign-off run compares the committed files with the ones just built.
The LEF, Liberty and SDC files start with a banner that names the
script that wrote them. Reports of each mode and corner (clock latency
and skew, worst slack, and the setup and hold slack of every port) are
written to ``$(BUILD)/handoff/reports/``.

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
``set_driving_cell`` line, which would otherwise be counted into every
arc. They carry the block's own derates (5% on cells and nets, 10% on
the SRAMs), so the level above must not derate the block instance
again. The clock tree delay is inside the models as
``max_clock_tree_path`` and ``min_clock_tree_path``. In the functional
model ``scan_en`` is held low, so ``scan_en`` and ``scan_out`` have no
arcs, and ``pix_tdata[63:58]`` have none in either model because the
block never reads them. The clock-to-output of every output falls from
SS through TT to FF. The late rising clock-to-output of three outputs
at the smallest load and clock slew of their tables is given in the
following table.

==========  ================  ==================  ================
Corner      ``res_tvalid``    ``res_tdata[0]``    ``pix_tready``
==========  ================  ==================  ================
SS          519.4 ps          506.2 ps            507.5 ps
TT          391.7 ps          368.0 ps            370.0 ps
FF          318.7 ps          288.4 ps            290.6 ps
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

The die is 423.36 x 266.22 um, with the core 2.16 um inside it on
every side (419.04 x 261.90 um). The LEF obstructs M1 to M9 and the
threshold-voltage layers over the whole outline, so no wire of the
level above may cross the block. Signals reach the pins from the west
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
     - 112.13 to 175.99
   * - ``clk``, ``rst_n``, ``scan_en``
     - west
     - M4
     - 3
     - 117.02 to 126.17
   * - ``scan_in[15:0]``
     - west
     - M4
     - 16
     - 171.07 to 175.42
   * - ``res_tdata``, ``res_tlast``, ``res_tvalid``, ``res_tready``, ``refresh_pulse``
     - east
     - M4
     - 68
     - 112.13 to 122.33
   * - ``scan_out[15:0]``
     - east
     - M4
     - 16
     - 114.91 to 117.82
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
and M9 strap, with ``USE POWER`` and ``USE GROUND``. The straps of Run
A are given in the following table.

======  ==========  ========  ========================  ============================================
Layer   Direction   Width     Pitch of each net         Extent
======  ==========  ========  ========================  ============================================
M9      vertical    1.6 um    10.8 um, VSS 2.6 um west  full core height, 39 straps a net
                              of each VDD strap
M8      horizontal  0.224 um  10.8 um, VSS 5.13 um      full width across the center band, and
                              above each VDD strap      between the macros in the macro rows
======  ==========  ========  ========================  ============================================

The first VDD strap on M9 lies at x = 9.36 um and the first on M8 is
centered at y = 7.83 um. Each M8 strap is centered on a cell rail of
its own net. The rails join M9 through via stacks, and each SRAM's M4
supply bars join the M9 straps that cross them through stacks with two
columns of cuts, as in the current build. The grid over the SRAMs is
being changed for release, so the M9 pitch and the SRAM connection are
to be read from the release LEF (figure of the release run). The grid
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
scan_shift  10 ns       22 ps, 8 ps                 held high
==========  ==========  ==========================  ==========================

The insertion delay from ``clk`` to the register clock pins and the
skew between registers, as the timer reports them on extracted
parasitics of Run A, are given in the following table. The first three
rows come from the sign-off command's clock check, and the last from
the hand-off reports, whose range includes the 5% early and late
derates.

==========================================  ==================  ===========================
Figure                                      Run A               Release run
==========================================  ==================  ===========================
Mean register clock arrival, SS             332.7 ps            (figure of the release run)
Mean register clock arrival, FF             204.2 ps            (figure of the release run)
Register skew, worst corner                 27.3 ps             (figure of the release run)
Clock-pin slew, TT                          30.7 ps             (figure of the release run)
Earliest to latest register arrival, SS     288.7 to 363.5 ps
Earliest to latest register arrival, FF     173.6 to 226.0 ps
==========================================  ==================  ===========================

At TT the mean arrival is 250.1 ps. The timing models carry the same
tree delays, so the level above balances its clock to them.

The 166 clock gates are ICG cells whose test enable ``SE`` is driven
by ``scan_en`` through a buffer tree with no inversion, which was
traced in the netlist of Run A. While ``scan_en`` is high every gate is
open, so the whole block is clocked during shift.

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
``pix_tready``                              keeps its value       low from e2, rises at r3, first beat at r4
``res_tvalid``                              keeps its value       low from e2 until a record is ready
``res_tlast``, ``refresh_pulse``            keep their values     low from e2
``res_tdata``                               keeps its value       not reset; unknown until the first beat
``scan_out``                                low                   low, while ``scan_en`` is low
inputs                                      beats at e1, e2       ignored until ``pix_tready`` rises
                                            dropped
==========================================  ====================  ==========================================

A result beat presented before e2 can still be taken at e1 or e2, and
every record not taken by e2 is discarded.

7. Ports in each state
======================

The six top bits of the pixel bus, ``pix_tdata[63:58]``, are never
read. They are the unused top bits of sample 3, zero by the stream
format, and reserved in both configuration beats. What the block
drives on each output is given in the following table.

==================  ==================  ===================  ========================  ============================
Output              Reset               Idle                 Running                   Scan shift
==================  ==================  ===================  ========================  ============================
``pix_tready``      low                 high                 low only while the beat   chain contents
                                                             queue is full
``res_tvalid``      low                 low                  high with each beat       chain contents
``res_tdata``       held, not reset     last beat            record beats              chain contents
``res_tlast``       low                 last beat            high on the last beat     chain contents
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
to ``scan_out[15:0]`` on the east edge, shifted at 100 MHz. The 22,941
flops are swapped for their scan twins after the floorplan and
stitched by location after global placement. They are taken in
horizontal bands of 10 um, west to east and back again, and the
ordered list is cut into 16 equal parts, so in Run A 13 chains hold
1,434 flops and 3 hold 1,433. The order and the lengths change with
every placement. The scan flops have only an inverted output, so each
flop inverts the shifted value. In the RTL ``scan_out`` is tied low.

``scan_en`` is held by case analysis in both modes (low in func, high
in shift), so neither SDC times it. On Run A at SS, with no derate,
it reaches its last load 1.03 ns after the port, and its shortest
path is 60 ps. It must therefore be stable from about 1 ns before to
0.3 ns after each clock edge at the port. The 10 ns shift period
allows this, but ``scan_en`` cannot switch at the functional period.

9. Port timing
==============

Port budgets count from the mean clock arrival at the block's
registers (section 5). Every input is driven by a
``BUFx4_ASAP7_75t_L`` in the constraints. The worst slack of each port
group in the functional mode on Run A, from the hand-off reports on
extracted parasitics, is given in the following table. Setup is taken
at SS and hold at FF.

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
     - +194.5 ps
     - +23.0 ps
   * - ``pix_tready``
     - output, 0 to 300 ps, 5 fF
     - west
     - +161.6 ps
     - +70.7 ps
   * - ``res_tready``
     - input, 0 to 370 ps
     - east
     - +25.3 ps
     - +44.0 ps
   * - ``res_tdata``, ``res_tlast``, ``res_tvalid``, ``refresh_pulse``
     - output, 0 to 370 ps, 10 fF
     - east
     - +39.5 ps
     - +55.8 ps
   * - ``rst_n``
     - input, 0 to 370 ps
     - west
     - +159.9 ps
     - +20.1 ps
   * - ``scan_in[15:0]``
     - input, 0 to 370 ps
     - west
     - +53.9 ps
     - +20.9 ps
   * - ``scan_en``, ``scan_out[15:0]``
     - not timed in func
     - west, east
     - none
     - none

In scan shift every port has a budget of 0 to 3 ns. The least setup
slack there is +6,564.5 ps (``scan_out``, SS) and the least hold slack
+20.1 ps (``rst_n``, FF). ``res_tready`` also drives the output
register's hold select and the result queue in the same cycle, which
leaves it the smallest margin. The worst slack of the whole block is
+13.9 ps setup at SS and +5.7 ps hold at FF in the hand-off reports of
Run A, and +23.0 ps and +6.6 ps in the sign-off run of Run B, whose
extraction differs. The release figures of each group are to be taken
from the same reports (figure of the release run).

10. Power
=========

Power is given for the sustained run of the testbench
(``test=workload``) at TT with extracted parasitics, from Run B. The
SRAM Liberty views are typical only and abstract, so the specification
adds an estimate for each macro: 4 mW for each of the 17
``fakeram7_256x256``, 2 mW for each of the 2 ``fakeram_256x128`` and
1 mW for the ``fakeram7_128x64``, 73 mW in all. Every figure that
includes the macros is therefore an estimate. The split is given in
the following table.

=============================================  ===========  ===============================
Part                                           Run B        Release run
=============================================  ===========  ===============================
SRAM macros, Liberty with the run's activity   23.3 mW      (figure of the release run)
SRAM macros, specification estimates           73.0 mW      73.0 mW
Standard cells                                 21.7 mW      (figure of the release run)
Total, estimate                                118.0 mW     (figure of the release run)
=============================================  ===========  ===============================

The standard cells divide into 5.8 mW of clock, 11.6 mW sequential and
4.4 mW combinational power. The Liberty part of the total, 45.1 mW,
divides into 35.2 mW internal, 7.1 mW switching and 2.78 mW leakage. While the block is idle after
reset with no stream, its standard cells take 1.63 mW (7.48% of the
21.84 mW they take in the sustained run) and its macros 2.58 mW by
their Liberty, without the per-macro estimates. These come from the
project's own idle check on the layout of Run B.

The static IR drop uses the same power, estimates included, at the
0.7 V TT supply, with every M9 strap of each net taken as a feed
point. It is given in the following table against the limit of 2.5%
on each rail.

=====  ===================  ===============================
Rail   Run B                Release run
=====  ===================  ===============================
VDD    2.49% (17.4 mV)      (figure of the release run)
VSS    1.29% (9.1 mV)       (figure of the release run)
=====  ===================  ===============================

The drop of the level above, from its bumps to these straps, comes on
top of these figures.

11. Checks and open points
==========================

The following was run on the views of Run A. The LEF was checked to
carry 39 M9 straps of each net and 90 VDD and 80 VSS straps on M8 in
its supply pins, with its M9 shapes and every other line equal to the
layout tool's own abstract. The abstract step stops with an error when
a supply net has no strap on M8 or M9, which was seen on a copy of the
database with the VSS straps on M8 removed. The clock-to-output of
every output falls from SS through TT to FF in the models. Two runs of
``make handoff`` on the same database gave identical LEF, Liberty and
SPEF files. The sign-off comparison of committed and built views passed
on these files, and failed on a copy with one Liberty value raised by
5% and one M8 strap removed from the LEF.

The following was not run. No timing of the level above was done with
the models, and the models were not compared with flat timing above.
LVS of ``sundance_scd_lvs.v`` against the GDS was not run at this
level. The scan shift model has not been used by a scan flow above.
The slack and arrival figures of Run A that come from the hand-off
reports rest on the layout's own extraction and not on that of the
sign-off command, so they can differ from the sign-off figures by a
few picoseconds.
