.. =====================================================================
.. 10_eco_a.rst : engineering change A in metal, release 1.3
.. =====================================================================

=====================================================
Run 10: Engineering Change A in Metal and Release 1.3
=====================================================

Engineering change A gives a refreshed strip a budget offset of 0
(Sundance-SCD Specification, section 13). It is made on the routed
database of the base of Run 09 by a script (``eco/eco_a.tcl``), with a
spare cell and metal only, and signed off with its own configuration
(``signoff/sundance_scd_eco.toml``). The RTL, model and testbench of
the base are unchanged. The change to them is a patch series in
``eco/``, which the build applies to a copy under
``$(BUILD)/eco/src/``, where the patched model writes the cases again.

1. Patched testbench on the base RTL
====================================

The bench patch changes the model's offset rule, adds a unit test of
the model, extends the ``narrow`` case by two frames (a refreshed frame
and one whose offset comes from the refreshed frame's kept cost), gives
``ring_wrap`` a textured strip that keeps the low delta clamp checked,
and adds a case-folder plusarg and a check that a refreshed strip
carries no offset. The bench keeps its 12 runs. Run once with the base
RTL, in Verilator, 4 of the 12 runs failed (``workload``, both
``narrow`` runs and ``ring_wrap``), and the first failing lines were:

.. code-block:: text

   MISMATCH at line 49 of tests/cases/workload.exp (segment 0, beat 48)
     expected strip s=0 f=2 ref=1 refresh=1 final=0 offset=0 intra_sum=721042 zero=0 tlast=0 (80016000000b0092)
     received strip s=0 f=2 ref=1 refresh=1 final=0 offset=-9149 intra_sum=721042 zero=0 tlast=0 (800160dc430b0092)
   ERROR cycle 41137: result mismatch at line 49 of tests/cases/workload.exp

With the RTL patch as well, all 12 runs pass in Verilator (14.9 s for
the 12 runs) and in the four-state simulator, and the workload's
figures are unchanged (4.0 samples a cycle, 168 cycles of strip
latency, 128 cycles of region interval).

2. The changed cone
===================

The base's synthesized netlist and that of the patched copy, simulated
on the same random words (``scripts/cone_diff.py``), differ at 16 of
27,855 compared points: the next states of ``u_strip.offset_q[15:0]``.
No other register, clock gate enable, macro input or output differs.
The control point search (``scripts/eco_control.py``) on the base's
routed netlist found net ``_055605_``, held at 0, one level ahead of the
nearest offset register, on the path that clears the offset of a strip
without a reference. Three of its five loads (``_120750_/B``,
``_120907_/A`` and ``_131285_/B``) reach only the offset registers and
move. The two loads of ``_120748_`` also reach the record registers and
stay.

3. Attempts
===========

Three versions were built on trial bases before the kept one.

================================================  =================================  ===========================
Version                                           Result                             Kept
================================================  =================================  ===========================
An AND of the flag at each offset register's      7 AND2 and 9 NAND2 with inverter   no: the offset's critical
input, 16 gates from four clusters                pairs, setup -10.9 ps at SS on     path (strip information
                                                  the offset registers               select, shifter, clamp)
                                                                                     took the gate
Control point, changed nets routed on M2 to M5    the layer bound applied to every   no: 7,433 extraction
only, so that M6 and M7 stay as in the base       net, and the router moved nets     faults (nets touching
                                                  that had nothing to do with the    other nets)
                                                  change off M6 and M7
Control point, one AND2, changed nets routed on   4 nets rerouted, no router         yes
M2 to M7                                          violation
================================================  =================================  ===========================

4. The change
=============

The stage's report of the kept version (``reports/eco_a_cells.txt`` and
``eco_a_summary.txt`` of the ECO layout) gives the following.

.. code-block:: text

   control_net   _055605_ held at 0
   loads_moved   3
   spare_used    spare_2_and2x2_1             AND2x2_ASAP7_75t_L     at (105.95, 113.13) um
   gate_to_loads 15.9 um
   registers_patched  16
   spares_used        AND2x2_ASAP7_75t_L       1
   nets_rerouted      4
   router_violations  0

The spare AND2 of cluster 2 takes the control net and the refresh
register's inverted output (QN of ``u_strip.refresh_q``, which the
register record of the base's synthesis shows with its own polarity).
The four nets whose pins changed were routed again: the control net,
the new net ``eco_a_control``, the refresh register's output
``_022573_`` and the tie net ``spare_2_low``. A comparison of the base
and ECO DEF files shows the same components and those four nets
changed, with wires and vias on M1 to M6 (V1 to V5). M7, M8, M9 and
the vias V6, V7 and V8 are as in the base, and the frozen table holds
them.

The sign-off command's frozen check compared the ECO's DEF with the
base's routed DEF and found no change of the base layers, ports, pins,
pin order, outline, clock tree or of the held layers:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 508 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 4, with no bound

with the figures cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 4. The ECO configuration's own goals
bound the first three to 0 and record the fourth.

5. Timing of the changed paths
==============================

The stage times every path through the rerouted nets on the layout's
own extraction, at SS for setup and FF for hold, in the functional
mode. The worst slack through each net, before and after the change,
is given in the following table.

=====================================  ==========  =======================================  =========  ======================================
Net                                    Setup, SS   Worst end                                Hold, FF   Worst end
=====================================  ==========  =======================================  =========  ======================================
Control net, base                      +286.3 ps   ``u_strip.offset_q[7]``                  +79.1 ps   ``u_strip.offset_q[15]``
Control net, ECO                       +253.3 ps   ``u_strip.offset_q[7]``                  +79.8 ps   ``u_strip.rec_data[46]``
``eco_a_control`` (new)                +253.3 ps   ``u_strip.offset_q[7]``                  +76.6 ps   ``u_strip.offset_q[15]``
Refresh register output, base          +510.4 ps   ``u_strip.rec_refresh``                  +29.5 ps   ``u_strip.inter_weighted_q[30]`` (SI)
Refresh register output, ECO           +352.8 ps   ``u_strip.offset_q[7]``                  +41.4 ps   ``u_strip.inter_weighted_q[30]`` (SI)
=====================================  ==========  =======================================  =========  ======================================

The offset registers as a whole keep +65.6 ps of setup at SS and
+56.2 ps of hold at FF, as in the base, since their worst path runs
from the strip information read select through the shifter and the
clamp, which the change does not touch. The block's worst slack on the
flow's extraction is +21.0 ps setup and +6.2 ps hold, as in the base.

6. Sign-off run
===============

The ECO was built and signed off by the same ``make signoff`` run as
the base (Run 09), on a clean checkout of commit 2f7c2d8 with an empty
build folder, with its own configuration, after the base's:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 470 s
   PASS  frozen       12 of 12 items passed, 508 s
   PASS  rtl          7 of 7 items passed, 832 s
   PASS  slack        36 of 36 items passed, 3387 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sundance_scd_eco: 30 passed; not applicable: antenna, levels, faults, record

The bench, coverage (99.8% of lines and branches), mutants (26 of 30
and 16 of 20) and the gate-level runs ran on the patched RTL, the
resynthesized patched netlist and the ECO netlist. ``equiv`` proved the
ECO netlist equal to the resynthesized patched netlist at every
register, output and macro input, and ``rtl`` compared it with the
patched RTL, where 16 of 73,173 compare points rest on random runs, as
in the base. The project's ``make eco-equiv`` proved the ECO netlist
equal to the patched RTL (exit 0), and the same checker gave no proof
(exit 2) for the unchanged base netlist against the patched RTL, so the
check fails where the change is missing. ``make eco-cones`` found 0
differing next states between the ECO netlist and the patched one, and
16 between the base netlist and the patched one. The stage itself
stops on a refresh register recorded with the other polarity and on a
cone list that differs from the registers it patches; both were seen to
fail once on altered inputs.

The ECO configuration lists none of the project's fault patches, since
they are written against the base's sources and the ECO's bench reads
the patched copy; they were run on the base (Run 09). The own checks of
``make eco-checks`` ran on the ECO layout after its configuration,
with the patched RTL for the four-state run and the patched bench and
cases for the load activity, and all passed:

.. code-block:: text

   PASS  scan shift     16 chains, 0 mismatched bits of 2048, 40 spare flops left out
   PASS  control X      pix_tready, res_tvalid, res_tlast, refresh_pulse and scan_out known for 20000 cycles after reset
   PASS  gated flops    99.75 % (at least 90 %)
   PASS  slvt share     3.66 % of standard cells (at most 28 %)
   PASS  idle power     7.48 % of full load (at most 15 %)
   PASS  utilization    61.47 % (target 62.0 +- 1)
   PASS  scan chains    16 chains of 1421 to 1422 flops, 0 scan flops and 0 plain flops outside them, 40 spare flops left out

``make signoff`` ended with "base 0, base checks 0, ECO 0, ECO checks
0" after 196 minutes.

The drc check ran on the ECO's GDS with two further draws of windows,
each with its own output folder, and both passed with 0 judged
markers:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3888 s     (--seed 1)
   PASS  drc          3 of 3 items passed, 3879 s     (--seed 2)
   SIGNOFF PARTIAL sundance_scd_eco (not signed off): 1 passed; not run: ...

The release bars ran on the same build with the ECO's configuration,
with the figures recorded by the run above:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 504 s
   PASS  routing      5 of 5 items passed, 4396 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sundance_scd_eco: 31 passed; not applicable: antenna, levels, faults


7. Figures
==========

Setup and hold of the ECO at sign-off are those of the base, +21.9 ps
at SS and +5.4 ps at FF in both modes, since the worst paths do not
pass the rerouted nets. The clock tree, placed and routed cells,
utilization and outline are those of the base (Run 09). The figures
that the change could move are given in the following table against
the base and release 1.2.

====================================  ============  ============  ============
Figure                                Release 1.2   Base 1.3      ECO A 1.3
====================================  ============  ============  ============
Setup slack, func, SS                 +27.3 ps      +21.9 ps      +21.9 ps
Hold slack, both modes, FF            +5.1 ps       +5.4 ps       +5.4 ps
Worst slew, SS                        275.6 ps      235.2 ps      235.2 ps
Clock power, TT                       5.10 mW       5.18 mW       5.18 mW
Standard-cell power, TT               20.8 mW       20.8 mW       20.8 mW
Total power, TT, estimate             117.09 mW     117.08 mW     117.08 mW
Idle standard-cell power (own check)  7.38%         7.48%         7.48%
Static IR drop, VDD (estimate)        1.37%         0.85%         0.85%
Synthesized cells                     76,910        76,910        77,750
Routed cells (spares included)        87,571        87,884        87,884
Wire length                           1,143,496 um  1,143,859 um  1,143,890 um
====================================  ============  ============  ============

The netlist synthesized from the patched RTL has 840 more cells than
the base's; it serves only the equivalence checks, and the cause was
not looked into. The ECO layout keeps the base's cells, with one spare
put to use.

8. Not run
==========

No metal fill is drawn, in the base or the ECO, so there is no fill to
redo. The ECO's hand-off views were not used in timing at a level
above. The base's run with the release bars on the same build is in
Run 09, section 5.
