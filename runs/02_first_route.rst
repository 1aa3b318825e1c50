.. =====================================================================
.. 02_first_route.rst : first pass from clock tree to GDS
.. =====================================================================

====================================
Run 02: First Pass to a Routed GDS
====================================

The flow of commit 68c7a45 was run from an empty build folder to GDS and
equivalence (``make gds equiv``, 8 threads) in 3 minutes 42 seconds. It
followed several bring-up runs on the same RTL, whose causes and fixes
are summarized below.

1. Bring-up faults
==================

The first detailed route left 3,809 violations. All but one were V8 cut
spacing on the supply nets, 1,888 on VDD and 1,920 on VSS:

.. code-block:: text

   Cut Spacing  V8  bbox (7.4830, 88.5230) - (7.5230, 88.5400)

The M8 mesh straps are centred on rails of their own net, so where an M8
strap crosses an M9 strap, the rail stack's via and the mesh's own
M8-M9 array stood 17 nm apart against 57 nm. Dropping the mesh's M8-M9
connection made the grid generator discard the mesh, so the power grid
stage now deletes the 942 mesh vias that sit on a rail stack, and both
nets still check as connected.

The last violation was M4 spacing between the half-sum macro's lowest
pin and the obstruction of the line-store macro it stood on (48 nm).
The half-sum macro is now placed 0.288 um higher.

After extraction, hold into the SRAM address pins at FF read -3.2 ps.
During repair only, the SRAM clock pins get 15 ps of hold uncertainty
over the SDC's 8 ps. Repair had also upsized clock gates into the DC
family, whose enable setup at SS is 58 to 87 ps against 35 to 46 ps, so
the gating check from ``res_tready`` failed by 1.8 ps. Those cells are
now barred, and setup rose to +27.6 ps on that build.

2. Figures
==========

The following table gives the flow's own figures of the final run at
each stage, at SS for setup and at SS and FF for hold.

===========================  ==========  ======  ===========  ===========
Stage                        WNS ps      TNS     Hold SS ps   Hold FF ps
===========================  ==========  ======  ===========  ===========
Placement, ideal clock       +5.2        0       not run      not run
Tree and repair, estimated   +7.5        0       +13.8        +8.5
Global route, after repair   +12.7       0       +17.9        +10.0
Final, extracted             +20.5       0       +13.3        +6.6
===========================  ==========  ======  ===========  ===========

Global routing ended with no overflow (13.1% of tracks used, tightest
area 110% of what detailed routing can fill), detailed routing with no
violation and no antenna violation. The final layout holds 99,454
cells, 88,613 after placement, because the tree and hold repair add
about 11,000 buffers, most on scan links and SRAM inputs. SLVT cells
are 5.1%, utilization is 61.17% and the core is 419.04 x 261.90 um. The
final netlist was proved equivalent to the RTL with scan held off.

Not run in this pass: the sign-off command's DRC, LVS, IR drop and
power, and metal fill (only filler cells are placed).
