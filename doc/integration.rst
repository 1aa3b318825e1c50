.. =====================================================================
.. integration.rst : integration notes for the chip team
.. =====================================================================

================================
Sundance-SCD Integration Notes
================================

1. Block
========

Sundance-SCD is a flat ASAP7 block with one clock domain, 20 SRAM
macros and about 88,000 placed standard cells with two intra lanes
(Sundance-SCD Runs, Run 01). The
pixel stream enters on the west edge, where the pre-processor abuts,
and the results leave on the east edge toward rate control. The
outline, macro rows, pin band and power grid are given in the
specification (Sundance-SCD Specification, section 12), and the ports
and their timing in the interface description (Sundance-SCD Interface).

2. Clock and reset
==================

The block has one clock input, ``clk``, and no generated clock. The
clock of each mode is given in the following table.

==========  ==========  ==========================  ==========================
Mode        Period      Uncertainty (setup, hold)   ``scan_en``
==========  ==========  ==========================  ==========================
func        740 ps      22 ps, 8 ps                 held low
scan_shift  10 ns       22 ps, 8 ps                 held high
==========  ==========  ==========================  ==========================

Timing is checked at SS (0.63 V, 100 C) and FF with 5% derate early
and late on cells and nets and 10% on the macros, whose views are
typical only. ``scan_en`` is also the test enable of every clock gate,
so it must be high for the whole shift.

``rst_n`` is a synchronous reset, sampled on ``clk`` and timed as an
ordinary input. The block holds no reset synchronizer, so the SoC must
deliver ``rst_n`` already synchronized to ``clk``. The minimum length
and the port behavior around reset are given in the interface
description (Sundance-SCD Interface, section 4).

3. Ports and budgets
====================

Port budgets count from the mean clock arrival at the block's registers.
The budgets of the functional mode are given in the following table.

===================================  ====  ===========  ============  =====
Ports                                Edge  Input delay  Output delay  Load
===================================  ====  ===========  ============  =====
``pix_*``                            west  300 ps       300 ps        5 fF
``res_*``, ``refresh_pulse``         east  370 ps       370 ps        10 fF
``rst_n``, ``scan_en``, ``scan_*``   west  370 ps       370 ps        5 fF
===================================  ====  ===========  ============  =====

Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the constraints. In
scan shift every port has 3 ns of input and output delay. The
``res_tready`` pin drives the output register's hold select and the
result queue inside the block in the same cycle, so its 370 ps input
delay leaves that path about 300 ps at SS.

4. Macros
=========

The macros are listed in the following table. Their power figures are
estimates, since the macro views are abstract.

=====================  =====  ==============================================  ==============  =====
Macro                  Count  Instances                                       Size (um)       Power
=====================  =====  ==============================================  ==============  =====
``fakeram7_256x256``   17     ``u_search.u_ring.u_bank[0..16].u_sram``        33.25 x 84.00   4 mW
``fakeram_256x128``    2      ``u_intra.u_line_above.gen_bank[0..1].u_sram``  16.72 x 84.00   2 mW
``fakeram7_128x64``    1      ``u_decimate.u_half_sums``                      16.72 x 21.60   1 mW
=====================  =====  ==============================================  ==============  =====

Each macro's clock pin is on the gated clock of the stage that drives
its address. The simulation models in ``sim/`` are the project's own,
because the kit's models of the two larger macros OR a write into the
old word and the 128x64 macro has only an empty stub.

5. Power
========

The block has one supply pair, VDD and VSS, with no power domains. M8
and M9 carry power only, and the SoC grid connects to the M9 straps.
Static IR drop must stay within 2.5% on each rail. The drop, the idle
power and the full-load power from the sustained run have not been
analyzed yet, because the block is not routed.

6. Scan
=======

The block has 16 scan chains, from ``scan_in[15:0]`` on the west edge
to ``scan_out[15:0]`` on the east edge, shifted at 100 MHz. The chains
are stitched by location during layout, so their order and lengths
change with each placement. The scan flops have only an inverted
output, so each flop in a chain inverts the shifted value. In the RTL
``scan_out`` is tied low.

7. Hand-off views
=================

The views are built from a clean checkout with the installed tools.
The tool behind each step is given in the project's tool list
(Sundance-SCD Tools, section 2). Each view and the target that builds
it are given in the following table.

======================  ===============================================  ====================================
View                    Make target                                      File under the build folder
======================  ===============================================  ====================================
Constraints (SDC)       none, in the repository                          ``constraints/*.sdc``
Synthesized netlist     ``make synth``                                   ``synth/sundance_scd.v``
Routed netlist          ``make final``                                   ``layout/final.v``
Routed layout (DEF)     ``make final``                                   ``layout/final.def``
SPEF                    ``make final``                                   ``layout/final.spef``
GDS                     ``make gds``                                     ``layout/final.gds``
LEF abstract            ``make views``                                   ``layout/views/sundance_scd.lef``
Liberty (SS, TT, FF)    ``make views``, one session a corner             ``layout/views/sundance_scd_*.lib``
======================  ===============================================  ====================================

Each Liberty view is written from the functional SDC without its
driving-cell line, so that the port driver is not counted into every
arc, and with only that corner's libraries loaded.

The build folder is ``build`` unless ``BUILD`` is given. ``THREADS``
sets the thread count (for example ``make place THREADS=4``), and
``INTRA_LANES`` may override the RTL's lane count for a trial, in
which case the netlist no longer matches the RTL that sign-off reads.
The SDC is written in ps and fF.
