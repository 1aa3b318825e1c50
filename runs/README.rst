.. =====================================================================
.. README.rst : table of layout and sign-off runs
.. =====================================================================

==================
Sundance-SCD Runs
==================

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its figures. Timing is at the SS
corner (0.63 V, 100 C) with 5% OCV on cells and nets, 10% on the macros
and the 22 ps setup uncertainty, against 740 ps up to Run 10 and 666 ps
from Run 11 on. Placed timing uses ideal clocks.
Cells are standard cells without taps and macros, counted after
placement and after routing, with the 880 spare cells from Run 09 on. Run 01 stopped at placement, and the
placed counts of Run 05 were not recorded. Utilization counts cells,
taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - INTRA_LANES
     - Synth cells
     - Placed cells
     - Routed cells
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Core um
     - Util %
   * - `01 lanes <01_lanes.rst>`_
     - 02476d9
     - placement
     - 6
     - 97,854
     - 105,420
     - not routed
     - +5.8
     - 0
     - not run
     - not run
     - not run
     - 429.41 x 268.38
     - 59.91
   * - `01 lanes <01_lanes.rst>`_
     - 02476d9
     - placement
     - 2
     - 80,896
     - 87,923
     - not routed
     - +31.0
     - 0
     - not run
     - not run
     - not run
     - 419.04 x 261.90
     - 60.24
   * - `02 first route <02_first_route.rst>`_
     - 68c7a45
     - GDS
     - 2
     - 81,655
     - 88,613
     - 99,454
     - +20.5
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 419.04 x 261.90
     - 61.17
   * - `03 sign-off <03_signoff.rst>`_
     - 68c7a45
     - whole sign-off
     - 2
     - 81,635
     - 88,613
     - 99,454
     - +26.6
     - 0
     - +6.3 (FF)
     - 0
     - 589 (M7.W.2)
     - 419.04 x 261.90
     - 61.17
   * - `04 sign-off, RTL freeze <04_signoff.rst>`_
     - 2e5becc
     - whole sign-off
     - 2
     - 81,635
     - 88,613
     - 101,006
     - +23.0
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 419.04 x 261.90
     - 61.30
   * - `05 trees <05_closure.rst>`_
     - 16747b1, RTL of 04383e5
     - slack and electrical
     - 2
     - 81,635
     - not recorded
     - 95,399
     - +28.3
     - 0
     - +7.7 (FF)
     - 0
     - not run
     - 415.58 x 259.74
     - 61.83
   * - `05 grid <05_closure.rst>`_
     - 4fd7b27, RTL of 04383e5
     - IR drop, DRC
     - 2
     - 81,635
     - not recorded
     - 101,999
     - +16.1 (flow)
     - 0
     - +4.2 (flow)
     - 0
     - 0
     - 419.04 x 261.90
     - 61.37
   * - `06 release <06_release.rst>`_
     - 876ec10
     - whole sign-off
     - 2
     - 80,965
     - 88,188
     - 93,236
     - +25.7
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 415.58 x 259.74
     - 61.56
   * - `07 release 1.1 <07_recovery.rst>`_
     - 99b0b44
     - whole sign-off
     - 2
     - 76,910
     - 82,751
     - 87,789
     - +8.9
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 414.72 x 259.20
     - 61.51
   * - `08 release 1.2 <08_clock.rst>`_
     - 231f2e1
     - whole sign-off
     - 2
     - 76,910
     - 82,751
     - 87,571
     - +27.3
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 414.72 x 259.20
     - 61.44
   * - `09 release 1.3 base <09_spares.rst>`_
     - 2f7c2d8
     - whole sign-off
     - 2
     - 76,910
     - 83,605
     - 87,884
     - +21.9
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 414.72 x 259.20
     - 61.47
   * - `10 release 1.3 ECO A <10_eco_a.rst>`_
     - 2f7c2d8
     - whole sign-off, metal-only ECO
     - 2
     - 77,750
     - 83,605
     - 87,884
     - +21.9
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 414.72 x 259.20
     - 61.47
   * - `11 grade 1.5 GHz, T6 <11_grade_1500.rst>`_
     - 4a1047b
     - whole sign-off, both grades
     - 2
     - 79,534
     - 89,175
     - 93,798
     - +22.9 (1.5 GHz), +96.9 (1.35 GHz)
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 415.58 x 259.74
     - 61.66
   * - `11 grade 1.5 GHz, T7 <11_grade_1500.rst>`_
     - 3465610
     - whole sign-off and release bars, both grades
     - 2
     - 79,534
     - 89,998
     - 94,798
     - +18.3 (1.5 GHz), +92.3 (1.35 GHz)
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 414.72 x 259.20
     - 61.94
   * - `12 clock tree <12_clock_tree.rst>`_
     - f1c6064
     - whole sign-off, both grades
     - 2
     - 79,534
     - 90,076
     - 93,798
     - +23.7 (1.5 GHz), +97.7 (1.35 GHz)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 414.72 x 259.20
     - 61.89
   * - `13 idle corners <13_idle_corners.rst>`_
     - 654b255
     - whole sign-off, release bars; 1.5 GHz failed on its record
     - 2
     - 79,534
     - 90,076
     - 93,797
     - +19.8 (1.5 GHz), +93.8 (1.35 GHz)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 414.72 x 259.20
     - 61.89
   * - `13 idle corners <13_idle_corners.rst>`_
     - 20beceb
     - whole sign-off, release bars, both grades pass
     - 2
     - 79,534
     - 90,076
     - 93,797
     - +19.8 (1.5 GHz), +93.8 (1.35 GHz)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 414.72 x 259.20
     - 61.89
