.. =====================================================================
.. 03_signoff.rst : first whole sign-off run
.. =====================================================================

===================================
Run 03: First Whole Sign-Off Run
===================================

The sign-off command ran every check, in both modes and at the SS, TT
and FF corners, on the layout built from an empty folder at commit
68c7a45 (``signoff run signoff/sundance_scd.toml -j 14``, 76 minutes).
The project's own checks ran beside it on the same layout
(``make checks``).

1. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL sundance_scd (not signed off): 25 passed; failed: structure,
   drc, electrical, record; open: mutants; not applicable: frozen, antenna,
   rebuilt, levels

The following table gives each failing item, its cause and what
followed.

=============  ======================================  ===========================================
Item           Report line (shortened)                 Cause and fix
=============  ======================================  ===========================================
structure      6 unread inputs not listed:             The top six bits of the pixel bus are the
unread_input   pix_tdata[58] ... pix_tdata[63]         unused bits of sample 3 and reserved in both
                                                       packet beats. Listed under [[allow]].
drc            589 of 'Max. horizontal width of        Each M4-to-M9 stack over an SRAM supply bar
rule/M7.W.2    M7 : 640nm' at (118.16, 49.44) ...      had 1.514 um pads on M5 and M7. Two columns
                                                       of cuts narrow them to 146 nm.
electrical     14 ports meet logic with no buffer:     The scan-enable gate in front of each scan
port_buffers   scan_out[0], scan_out[10] ...           output drove its port directly. A buffer now
                                                       stands between them.
record         runs/signoff.csv has no row             The next whole run writes it with --record.
mutants        25 of 30 caught (at least 26)           Open, listed in signoff/pending. The five
                                                       survivors change nothing a legal input reaches.
=============  ======================================  ===========================================

2. Figures
==========

The following table gives the main figures of the run.

===============================  ===================================
Figure                           Value
===============================  ===================================
Setup slack, func SS             +26.6 ps (TT +105.1, FF +141.6)
Hold slack                       +11.7 ps SS, +9.7 ps TT, +6.3 ps FF
Scan shift setup slack, SS       +6.58 ns
Clock latency, skew, slew        327.7 ps, 30.1 ps, 35.0 ps
Port register skew               13.7 ps
Static IR drop                   VDD 1.78% (12.4 mV), VSS 1.16%
Power, test=workload, TT         117.7 mW, of which 96.3 mW macros
Placed cells, routed             99,454 (81,635 synthesized)
Utilization                      61.17%
Die and core                     423.36 x 266.22 um, 419.04 x 261.90 um
Router violations                0
Coverage                         99.84% lines, 99.80% branches
Gate simulation                  24 of 24 runs, from random and all-ones starts
===============================  ===================================

The macro power is the specification's estimate per macro, so the power
and IR figures are estimates. Standard-cell power was 21.4 mW, of which
clock 5.4 mW, sequential 11.6 mW and combinational 4.4 mW.

3. Own checks
=============

The own checks passed on this layout: scan shift through all 16 chains
(0 of 2048 bits wrong), no unknown control output in 20,000 cycles on
the RTL and on the netlist, 99.90% of flops behind clock gates, 5.10%
SLVT cells, and idle standard-cell power at 8.04% of full load (1.73 mW
against 21.47 mW, TT, extracted parasitics).

Not judged by this run: metal density fill (only filler cells are
placed, and no density rule is enabled), and IR drop or timing inside
the SRAM macros beyond their abstract views.
