.. =====================================================================
.. 04_signoff.rst : whole sign-off run after the DRC and port fixes
.. =====================================================================

=========================================
Run 04: Whole Sign-Off Run and RTL Freeze
=========================================

The layout was rebuilt from an empty folder at commit 2e5becc, with two
columns of cuts in the SRAM supply stacks and a buffer after each scan
output gate (Run 03), and the sign-off command ran every check on it
(``signoff run signoff/sundance_scd.toml -j 14 --record``). The RTL is
that of commit 04383e5, unchanged since Run 02.

1. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL sundance_scd (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The three items that failed in Run 03 pass here: structure (the six
unread pixel bits are listed under [[allow]]), DRC (no M7.W.2 marker)
and port buffers. One new electrical item fails by 0.2 ps:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst
   u_search.u_window[5].u_sad_window.u_cg_source.u_icg/SE 0.3202 ns (at most 0.32)

The pin is the test enable of a window's clock gate, on the scan_en
buffer tree, and the same figure shows in the scan-shift mode. Repair
ran to the limit with no margin there. It is listed in signoff/pending,
to be mended by an ECO on the routed database that upsizes that
branch's driver. Mutants stay open at 25 of 30. The VDD drop rose from
1.78% to 2.49% with the narrower SRAM supply stacks, which leaves the
grid 0.01 point under its limit. The run wrote runs/signoff.csv.

2. Figures
==========

The following table compares the main figures with Run 03.

===============================  ==================  ==================
Figure                           Run 03              Run 04
===============================  ==================  ==================
Setup slack, func SS             +26.6 ps            +23.0 ps
Hold slack, worst corner         +6.3 ps             +6.6 ps
Clock skew, clock-pin slew       30.1 ps, 35.0 ps    27.3 ps, 30.7 ps
Static IR drop, VDD              1.78%               2.49%
Power, test=workload, TT         117.7 mW            118.0 mW
Routed cells                     99,454              101,006
Utilization                      61.17%              61.30%
DRC markers judged               589                 0
===============================  ==================  ==================

The own checks on this layout passed: 16 chains shift 2048 bits with
none wrong, no control output is unknown after reset, 99.90% of flops
are behind clock gates, SLVT cells are 5.43%, idle standard-cell power
is 7.48% of full load, and the routed floorplan check passes (61.30%,
1.600, pins, orientations, keep-outs, layers and chains).

3. RTL freeze
=============

The RTL is frozen at commit 04383e5. The last change (the line store's
bottom-row write through constant part-selects) came from the mutant
check, whose design without any mutant failed every bench run. No
report of Runs 02 to 04 calls for another RTL change. The die outline
of this layout, 423.36 x 266.22 um (112,706.9 um2) with a core of
419.04 x 261.90 um (109,746.6 um2), is the one to lock.
