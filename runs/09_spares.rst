.. =====================================================================
.. 09_spares.rst : base of release 1.3 with spare cells
.. =====================================================================

===============================================
Run 09: Spare Cells and the Base of Release 1.3
===============================================

Release 1.3 puts spare cells into the base layers, so that a change of
function can be made in metal alone (Run 10), and fixes the two
findings that the release 1.2 record left open. The RTL, the locked
limits and the locked testbench are those of release 1.2. The
versions were judged on trial builds through routing, about four
minutes each, and the base was then rebuilt from a clean checkout of
commit 2f7c2d8 with an empty build folder and signed off together with
engineering change A by one ``make signoff`` run.

1. Spare cells
==============

The spare plan is in the specification (Sundance-SCD Specification,
section 12.6). A first trial on a 34 um grid placed 68 clusters of 22
cells, 1,496 cells or 1.78% of the placed cells. The plan's 46 um grid,
half the band height, places 40 clusters, 880 cells. The flow's spare
report of the routed base gives the following figures.

.. code-block:: text

   spare_clusters    40
   spare_cells       880 (1.00 % of 87884 cells)
   registers         22737
   distance_mean_um  17.2
   distance_p95_um   31.1
   distance_max_um   54.1 (u_search.u_ring.pending_address_q\[9\]$_DFFE_PP_)

The clusters are placed after global placement and the scan stitch,
and the detailed placer then moves them and their neighbors to legal
sites. The review of the plan (Sundance-SCD Design Review, DR-18 to
DR-26) showed that the plan underrated a spare gate's cost on a path by
a factor of about four, and that the project's chain checks counted the
40 spare flops as flops left out of the chains. The chain checks now
leave a flop out only where its name has the spare prefix and its clock
pin is on a tie net, and a spare-named flop on a clock fails them. The
gating share counts the 40 spare flops as ungated. The layout
tool's own ``check_setup`` lists the spare flops' tied clock pins as 40
unclocked register pins. The sign-off command's constrained check
passed with "0 register clock pins have no clock" in both modes; its
timing script, as read in its output folder, leaves out pins at a
constant value.

2. Worst slew at SS
===================

In release 1.2 the worst slew at SS was 275.6 ps (against 226.5 ps in
1.1) on a net of the clamp's top bus, ``top_bus[26]``, which a BUFx4
drives to 17 gate inputs in two columns about 56 um apart over
202.7 um of routed wire. Placement's electrical repair had put a BUFx10
there, and the setup repair of the tree stage resized it down to BUFx4
for area (9,209 cells resized, 2,586 of them down), because the path
through it has over 200 ps of setup slack and the estimated wires
showed 147.5 ps. The estimates saw about half of the routed slew on
this net:

============================================  ==========  =====================
Stage of release 1.2                          Driver      Worst slew on the net
============================================  ==========  =====================
Placement, estimated wires                    BUFx10      87.2 ps
Tree stage repair, estimated wires            BUFx4       147.5 ps
Global route, estimated wires                 BUFx4       209.8 ps
Routed, flow's extraction                     BUFx4       293.2 ps
Routed, sign-off extraction                   BUFx4       275.7 ps
============================================  ==========  =====================

A slew margin in the repairs before routing would not have reached this
net. The routed repair stage now holds every standard-cell pin to
256 ps, 80% of the limit, on the layout's own extraction, and sizes the
drivers over it up a step. On the 1.2 layout that sized three drivers
one step up and gave 234.0 ps at sign-off, with setup and hold
unchanged (a partial sign-off run of slack and electrical on that
trial). The SRAM inputs are left out of that bound, since they carry
no slew limit in the constraints; they reach about 332 ps at SS on the
flow's extraction, and the sign-off electrical check passes them.

3. Hold of scan_in at FF
========================

The hold slack of ``scan_in`` at FF fell from +21.3 ps (release 1.1) to
+8.4 ps in the 1.2 hand-off reports and +5.5 ps at sign-off. The scan
reorder by clock leaf keeps each chain's port and takes the first flop
from the order of the new leaves. In 1.2 chain 15 started at a ring
capture register 90.7 um from its port buffer, mostly on M6, where 1.1
started 21.6 um away. Before routing the estimates counted that wire
as 39.1 ps of hold delay at the tree stage and 28.3 ps at global route,
over the 10 ps margin, so no hold buffer was added, where 1.1 had four.
Routed, the wire gives 7.3 ps, and the first flop's clock arrives about
30 ps after the reference register, which leaves +8.4 ps.

The repairs before routing now give the 16 chain heads 30 ps more clock
uncertainty, as the SRAM inputs get 15 ps. On the 1.2 layout this gave
+22.9 ps for the worst ``scan_in`` in the hand-off reports for 54 more
cells.

4. Setup floor on the routed layout
===================================

With the spares the placement changed, and the first routed base had
+11.9 ps of setup at SS on the flow's extraction, on an output path of
the result unit. The routed repair stage now repairs setup on the
layout's own extraction up to a floor of 20 ps, the target itself,
although sign-off read 6.4 ps more than the flow in Run 08. The base
went from +16.8 to +21.0 ps in one round that rerouted 12 nets.

5. Sign-off run
===============

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --record"`` ran on a clean
checkout of commit 2f7c2d8 with an empty build folder. It built the base
and ECO A (Run 10), ran the base configuration and the project's own
checks on the base, and then did the same for the ECO. The base gave:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 3571 s
   PASS  ir           2 of 2 items passed, 4137 s
   PASS  routing      5 of 5 items passed, 4496 s
   PASS  faults       3 of 3 items passed, 144 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sundance_scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The base configuration no longer lists the hand-off views, since the
committed views are those of ECO A, which its own configuration
compares (``rebuilt`` is therefore not applicable here). Every own
check passed on the base: scan shift through the 16 chains (0 of 2,048
bits wrong, 40 spare flops left out), no unknown control output after
reset on RTL and netlist, 99.75% of the flops behind clock gates,
3.66% SLVT cells, 7.48% idle power, and the floorplan targets on the
routed layout.

The release bars ran afterwards on the same build, in the clone of
commit 2f7c2d8 that the run above had built, as ``signoff run
signoff/sundance_scd.toml --release -j 14`` with an output folder of
its own. It took 70 minutes and compared the figures that the run above
had recorded:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 4094 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 107 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures line gives setup_slack_ns=0.021908, hold_slack_ns=0.005379,
power_mw=117.08 and wire_length_um=1.1439e+06, the figures that the run
above recorded in runs/signoff.csv to the digits printed.

6. Figures
==========

The figures of the base against release 1.2 are given in the following
table. Sign-off figures come from the run above and Run 08, the clock
tree and spread from ``make clock-report``, the buffers from ``make
buffer-counts`` on the same layout, and the port slacks from the
hand-off reports of ``make handoff`` on the base.

=========================================  ====================  ===================
Figure                                     Release 1.2 (Run 08)  Base 1.3 (Run 09)
=========================================  ====================  ===================
Setup slack, func, SS                      +27.3 ps              +21.9 ps
Setup slack, scan shift, SS                +6,567.6 ps           +6,627.9 ps
Hold slack, both modes, FF                 +5.1 ps               +5.4 ps
Worst slew, SS                             275.6 ps              235.2 ps
``scan_in`` hold, FF, hand-off reports     +8.4 ps               +39.2 ps
Clock tree cells, SRAM launch delay apart  1,182 and 86          1,167 and 60
Mean register arrival, SS                  325.1 ps              324.2 ps
Mean register arrival, TT                  257.5 ps              257.6 ps
Mean register arrival, FF                  219.3 ps              220.1 ps
Register skew (sign-off)                   138.5 ps              95.4 ps
Spread without SRAM launch registers, SS   37.9 ps               37.9 ps
Spread without SRAM launch registers, TT   37.6 ps               37.0 ps
Spread without SRAM launch registers, FF   38.6 ps               39.7 ps
Port register skew against the mean        17.4 ps               18.7 ps
Clock-pin slew, TT                         44.4 ps               44.1 ps
Clock power, TT                            5.10 mW               5.18 mW
Standard-cell power, TT                    20.8 mW               20.8 mW
Total power, TT, estimate                  117.09 mW             117.08 mW
Idle standard-cell power (own check)       7.38%                 7.48%
Idle clock power                           1.32 mW               1.37 mW
Static IR drop, VDD and VSS (estimate)     1.37%, 0.81%          0.85%, 0.62%
Placed cells (with 880 spares in 1.3)      82,751                83,605
Routed cells (with 880 spares in 1.3)      87,571                87,884
Hold cells: SRAM, functional, scan         1,713, 751, 388       1,589, 648, 319
Buffers and inverters                      26,223                25,846 (200 spares)
Utilization                                61.44%                61.47%
SLVT share                                 6.92%                 3.66%
Flops behind clock gates                   99.92%                99.75%
=========================================  ====================  ===================

Without the spares the base has 82,725 placed and 87,004 routed cells,
fewer than release 1.2, and the placed and routed targets of release
1.1 (82,000 and 86,000) are still missed. The clock tree target of
1,188 cells and the slew target of 256 ps are met. The clock power is
5.18 mW against the 5.2 mW target, with 0.02 mW to spare.

7. Margins that shrank
======================

Three port margins of release 1.2 shrank by more than a third in the
hand-off reports:

- The hold of the pixel inputs at FF fell from +24.4 to +7.9 ps
  (``pix_tdata[32]``). The port registers' clock passes the three delay
  buffers of the pixel port gate (specification section 12.4) and
  arrives about 35 ps after the mean register that the input budget
  counts from. Hold repair pads the input to its margin and stops
  there, three buffers on this input.
- The setup of the result outputs at SS fell from +48.9 ps
  (``res_tdata[49]``) to +30.6 ps (``res_tdata[53]``). On
  ``res_tdata[53]``, from the register's clock pin to the port, the path
  takes 272.4 ps against 236.7 ps in release 1.2: the register is now an
  LVT ``SDFHx1`` whose output drives the port's ``INVx8`` directly, 16.3 fF
  at 208.6 ps slew and 146.9 ps from clock to output, where release 1.2
  had an SLVT ``SDFHx1`` driving a 2.3 fF inverter in 57.2 ps and two
  more inverters to the port buffer. The launch clock arrives 4.1 ps
  later and the reference register's capture clock 1.2 ps earlier. The
  stage that chose the LVT register and the single inverter was not
  traced. The repairs before routing aim at 5 ps of setup margin and
  the routed repair at 21 ps, so a path with 30.6 ps is left as it is.
- The hold of ``rst_n`` at FF fell from +26.7 to +14.4 ps. The reset
  port register's clock arrives 7.5 ps later (241.8 against 234.3 ps):
  its tap drives 15 loads and 52.3 fF against 13 and 42.6 fF, and its
  input slew is 124.9 against 109.5 ps. The register is now an
  ``SDFHx2`` (hold time 5.4 against 5.2 ps), and the hold padding is
  four ``BUFx2`` (39.4 ps) where release 1.2 had three ``BUFx4``
  (42.4 ps), so the data arrives 4.4 ps earlier. The reference register
  of the input budget is clocked at the same time in both (201.3 and
  201.4 ps).

These paths were read from the hand-off database and SPEF of each
release, timed with the hand-off constraints of the corner
(``report_checks`` through the port, full clock path), in a scratch
session that is not part of the flow.

The setup slack of the block fell from +27.3 to +21.9 ps. The routed
repair holds 20 ps on the flow's extraction, and sign-off read 0.9 ps
more here against 6.4 ps in Run 08.

8. Not run
==========

The base's hand-off views were built for comparison and not
committed. The 1.2 layout with only the slew fix was judged by a partial
sign-off run of slack and electrical, and the 1.2 layout with only the
scan head margin by the hand-off reports; neither went through a whole
run.
