.. =====================================================================
.. 13_idle_corners.rst : idle power at SS and FF, scan_en timed, release 2.2
.. =====================================================================

=====================================================================
Run 13: Idle Power at Every Corner and ``scan_en`` Timed, Release 2.2
=====================================================================

Release 2.2 keeps the function, RTL, outline, pin plan, macro places,
LEF abstract and placement of release 2.1. It judges the idle share at
SS, TT and FF instead of TT alone, gives the SLVT cells that the routed
timing can spare their LVT twins, so that the share at SS stays under
15%, and times ``scan_en`` in the shift mode, so that the hand-off views
carry its setup and hold. Timing is setup at SS and hold at FF, on the
flow's own extraction unless a sign-off run is named. Power figures
are the own idle check's, on the sustained run and the idle run, with
the layout's own extraction.

1. Idle power at each corner
============================

The idle check (``scripts/check_idle_power.py``) read the TT libraries
only. It now runs an idle and a full-load session at each of SS, TT and
FF, each with that corner's cell libraries, the SRAMs' typical view,
the same two activity files and the layout's extraction, and fails
where the share at any corner is over 15%. The 25 mW full-load limit of
the 1.5 GHz grade stays at TT, where it was set; the other corners'
full-load power is printed and not judged. Three new tests of the
check show that a limit between the shares fails the slow corner alone,
and that a corner without libraries or without parasitics fails.

On release 2.1's layout (``make check-idle-power GRADE=1350`` at the
parent of commit a1fdd11, whose layout is release 2.1's) the check
failed at SS:

.. code-block:: text

   idle SS        3.025 mW standard cells (clock 1.419, sequential 0.741, combinational 0.866), macros 2.578 mW, 100.0 % of pins annotated
   load SS       18.962 mW standard cells (clock 4.353, sequential 10.152, combinational 4.460), macros 23.232 mW, 100.0 % of pins annotated
   FAIL  idle power     SS: 15.95 % of full load (at most 15 %), idle 3.025 mW
   leakage SS  1.779 mW standard cells and 4.357 mW with macros by instance, 0.00 % and 0.00 % from the group report (at most 1 %)
   load split SS clock 4.167, sequential 9.471, combinational 3.547, leakage LVT 1.193, leakage SLVT 0.5864 mW (groups without leakage)
   PASS  idle power     TT: 7.83 % of full load (at most 15 %), idle 1.653 mW
   PASS  idle power     FF: 7.33 % of full load (at most 15 %), idle 1.994 mW

The standard cells leak 1.779 mW at SS against 0.218 mW at TT. Idle,
the clock gates stop the data, so the idle power is the ungated clock
and the leakage; the leakage is 59% of it at SS and 13% at TT. The
leakage at SS by kind of cell, from the check's instance report, is
given in the following table.

==============================  ======  ==========  ==========
Cells at SS                     Count   Leakage     Per cell
==============================  ======  ==========  ==========
Flops, LVT                      22,369  0.599 mW    27 nW
Logic, LVT                      60,639  0.546 mW    9 nW
Logic, SLVT                     6,585   0.333 mW    51 nW
Clock tree, SLVT                691     0.155 mW    224 nW
Flops, SLVT                     408     0.083 mW    202 nW
Hold buffers, LVT               2,497   0.033 mW    13 nW
Clock gates, SLVT               73      0.016 mW    219 nW
Clock tree, LVT                 445     0.012 mW    28 nW
Clock gates, LVT                90      0.003 mW    34 nW
==============================  ======  ==========  ==========

The 7,758 SLVT cells (8.3% of the cells) leak 0.59 mW, a third of the
total. The share at SS sinks by about 0.044 points for each 0.01 mW of
leakage taken out, so about 0.21 mW had to go for 15%.

2. LVT twins on the routed layout
=================================

Most SLVT cells were placed by the swap and the setup repairs before
routing, on paths that later repairs made fast. The routed repair stage
(``flow/eco.tcl``, ``flow/vt_recover.tcl``) now starts, on the layout's
own extraction, by giving each SLVT cell outside the clock network
whose worst setup slack at SS stands over a 20 ps floor by the round's
margin its LVT twin. The twins have the same footprint and pins (the
kit's LVT and SLVT LEFs differ only in the threshold layers), so no wire
moves. Each path that then ends under the floor takes back the SLVT
cells of that round. The floor stands 10 ps over the stage's setup
floor, so that no path that a swap slows becomes the worst, and the
rounds start with the largest margin, so that fewer shared paths need
cells back. The stage's repair rounds then judge the result like any
other edit. ``11_eco.log``:

.. code-block:: text

   LVT recovery, margin 60 ps: 3434 cells swapped, 362 of them back to SLVT, 0 without slack, worst setup 12.0 ps
   LVT recovery, margin 30 ps: 2590 cells swapped, 897 of them back to SLVT, 0 without slack, worst setup 12.0 ps
   LVT recovery, margin 15 ps: 1666 cells swapped, 1276 of them back to SLVT, 0 without slack, worst setup 12.0 ps
   LVT recovery: 5155 cells to LVT in 2 s, SLVT 2603 of 93773 cells (2.78 %)
   ECO round 1: func setup 12.0 ps, hold 10.1 ps, 0 drivers over a limit

A probe of a lower floor on the result (15 ps, margins 10 and 5 ps)
moved 272 more cells, so the SLVT cells that are left stand on the
setup-critical paths and in the clock tree. A trial with LVT buffers
alone in the tree stage (``-buf_list`` of the eleven LVT buffers,
otherwise the same commit) gave 1,106 tree cells, 80 SRAM launch delay
buffers and a register spread at SS of 43.1 ps (303.5 to 346.6 ps),
against 1,090, 46 and 36.7 ps, with SLVT at 2,789 cells and flow setup
+17.8 ps. It misses release 2.1's targets of 67 launch buffers and
38 ps, so it was not taken, and the tree keeps its 691 SLVT buffers.

3. Shares after the change
==========================

``make check-idle-power`` at both grades on the layout of commit
a1fdd11 (the 1.35 GHz grade with ``CHECKS_DIR=build/checks_1350``, as
``make signoff`` runs it):

============================  ===============  ===============  ===============
Figure                        SS               TT               FF
============================  ===============  ===============  ===============
Idle share, 1.35 GHz          14.94%           7.67%            7.26%
Idle, 1.35 GHz                2.788 mW         1.614 mW         1.969 mW
Full load, 1.35 GHz           18.661 mW        21.048 mW        27.130 mW
Idle share, 1.5 GHz           14.22%           7.59%            7.22%
Idle, 1.5 GHz                 2.925 mW         1.774 mW         2.177 mW
Full load, 1.5 GHz            20.565 mW        23.366 mW        30.132 mW
Leakage                       1.536 mW         0.175 mW         0.099 mW
Leakage of SLVT cells         0.297 mW         0.047 mW         0.029 mW
============================  ===============  ===============  ===============

The leakage at SS fell by 0.243 mW (SLVT from 0.586 to 0.297 mW, LVT
from 1.193 to 1.238 mW). The share at SS at 1.35 GHz is 0.06 points
under the limit; the 1.5 GHz grade has more margin because its dynamic
power is larger while the leakage is the same. The clock power at TT
is unchanged (5.650 mW at 1.5 GHz), and the standard cells at full load
at TT fell from 23.45 to 23.37 mW at 1.5 GHz.

4. ``scan_en`` in the shift mode
================================

The shift SDC held ``scan_en`` high by case analysis, so no mode timed
it. It now carries no case value and the shift port budget (input
delay 0 to 3 ns against the mean clock arrival) times both its edges
at the SE pins of the 22,737 scan flops and the test enables of the
163 clock gates, with the mode's derates and uncertainty; the
functional paths are timed at the 10 ns period as well. The hold
repair under the shift constraints found no violation (``No hold
violations found`` in ``8_cts_repair.log``), so the layout before the
routed stage is release 2.1's. Flat slack of ``scan_en`` in the shift
mode, from the views' port reports of commit a1fdd11:

======  ============  ==========
Corner  Setup         Hold
======  ============  ==========
SS      +3,172.9 ps   +321.9 ps
TT      +3,400.5 ps   +228.7 ps
FF      +3,531.0 ps   +171.7 ps
======  ============  ==========

The closest hold ends are the test enables of the ring lane gates,
whose clocks come late through the SRAM launch delay. The shift views
now carry setup and hold arcs of ``scan_en`` to ``clk``; their first
entries (smallest slews, rise and fall) are setup 496.1 and 508.7 ps
and hold -42.6 and -49.3 ps at SS, and setup 228.4 and 245.6 ps and
hold +17.8 and +9.8 ps at FF. The model check compares ``scan_en`` in
all six shift views, within 1.2 ps of the flat block. The ``scan_en``
window report, which stood in for this timing without derates or
uncertainty, is removed.

5. Metal-change scripts
=======================

The metal-change scripts, patches and make include of release 1.3,
removed from the tree in release 2.1, are back in ``eco/`` and
``scripts/``, byte-identical to commit 2f7c2d8, where they run
(``eco/README.rst``). The Makefile does not include ``eco.mk`` and the
cone comparison test stands in ``eco/``, so neither make nor CI runs
them.

6. Sign-off
===========

6.1 The whole run of commit 20beceb
-----------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --release"`` ran from a
clean checkout of commit 20beceb with an empty build folder, and
nothing in the checkout changed while it ran. It took 206 minutes and
ended ``1500: signoff 0, checks 0; 1350: signoff 0, checks 0``. The
synthesized netlist, the final DEF and all twelve Liberty models were
equal byte for byte to those of the first whole run's build (section
6.2), whose final DEF equalled the one that the records were taken on.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=130.35 period_ns=0.666 setup_slack_ns=0.019824 hold_slack_ns=0.008547 timed_endpoints=1.2402e+05 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS sundance_scd_1500: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  faults       3 of 3 items passed, 134 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=117.49 period_ns=0.74 setup_slack_ns=0.093824 hold_slack_ns=0.008547 timed_endpoints=1.2402e+05 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS sundance_scd: 31 passed; not applicable: frozen, antenna, levels

Every own check passed at both grades: scan shift through all 16
chains (0 mismatched bits of 2,048), control X on the RTL and the
netlist, gated flops 99.75%, SLVT 2.78%, the idle check at each corner
(section 3; SS 14.22% at 1.5 GHz and 14.94% at 1.35 GHz), SRAM input
slew 91.0 ps at SS, 60.1 ps at TT and 43.6 ps at FF and output ports
51.2 ps at SS, the model check of six views at each grade, and the
floorplan checks on the routed layout. CI (``.ci/run``) passed on a
clean checkout of commit 20beceb in 21.9 minutes.

6.2 The records and the first whole run
---------------------------------------

The records of both configurations were renewed first, on the layout
of commit a1fdd11, by runs of the placement, routing, power, slack and
exceptions checks alone with ``--record`` (commit 654b255):

.. code-block:: text

   sundance_scd_1500  setup_slack_ns=0.019824 hold_slack_ns=0.008547 power_mw=130.35 exceptions=1
   sundance_scd       setup_slack_ns=0.093824 hold_slack_ns=0.008547 power_mw=117.49 exceptions=1

The exceptions fall from 2 to 1 because the shift SDC has no case
value any more. ``make signoff`` with the release bars then ran from a
clean checkout of commit 654b255 with an empty build folder (154
minutes), and gave a final DEF byte-identical to the one that the
records were taken on. CI (``make ci``) ran beside it on another clean
checkout of the same commit and passed 17 of 17 steps in 24.7 minutes.
The 1.5 GHz configuration failed on its record alone:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail timed_endpoints: 1.2402e+05, recorded as 1.0112e+05 (within 2.02e+03)
   SIGNOFF FAIL sundance_scd_1500 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The timed endpoints rose from 101,124 to 124,024 because the shift mode
now times ``scan_en`` at the SE pins and the clock gates' test enables.
The constrained check gives that figure, and it was not among the
checks whose records were renewed. A run of the constrained check alone
with ``--record`` renewed it for each configuration on the same layout
(commit 62f5352 for the 1.35 GHz configuration, 4b3bd98 for the
1.5 GHz one). The checkout of that ``make signoff`` was moved forward to
commit 62f5352 before its 1.35 GHz run reached the record check, which
then passed (``SIGNOFF PASS sundance_scd: 31 passed; not applicable:
frozen, antenna, levels``), and the 1.5 GHz release bars passed in a
second run on the same build at commit 4b3bd98 (``SIGNOFF PASS
sundance_scd_1500: 30 passed; not applicable: frozen, antenna, levels,
faults``, 69 minutes). Since no one checkout stood unchanged through a
whole run that passed at both grades, these runs do not sign the
release off; the run of section 6.1 does.

7. Before and after
===================

==============================  ==================  ==================  ==================
Figure                          2.1, 1.5 GHz        2.2, 1.5 GHz        2.2, 1.35 GHz
==============================  ==================  ==================  ==================
Setup, SS (sign-off)            +23.7 ps            +19.8 ps            +93.8 ps
Hold, FF (sign-off)             +8.5 ps             +8.5 ps             +8.5 ps
Worst slew, SS (sign-off)       235.2 ps            235.2 ps            235.2 ps
SRAM input slew, SS             88.1 ps             91.0 ps             91.0 ps
SLVT cells                      7,758 (8.27%)       2,603 (2.78%)       the same layout
Leakage, SS                     1.779 mW            1.536 mW            1.536 mW
Idle share, SS                  not judged          14.22%              14.94% (15.95%
                                                                        on 2.1's layout)
Idle share, TT                  7.73%               7.59%               7.67%
Standard cells, TT, full load   23.45 mW            23.37 mW            21.05 mW
Sign-off power, TT              130.44 mW           130.35 mW           117.49 mW
Static IR drop, VDD             0.92%               0.92%               0.83%
Timed endpoints (sign-off)      101,124             124,024             124,024
``scan_en`` in the views        no arcs             setup and hold      setup and hold
Model check, worst              -0.9 ps             -1.4 ps             -1.4 ps
Tree cells, spread, SS          1,090, 36.7 ps      the same            the same
==============================  ==================  ==================  ==================

8. Missed and not run
=====================

* The 1.5 GHz configuration's first release run failed on the record
  of its timed endpoints, which the single-check runs before it had
  not renewed (section 6.2).
* The idle share at SS at 1.35 GHz is 0.06 points under its limit.
  What is left in SLVT stands on setup-critical paths or in the clock
  tree, and the one trial on the tree missed release 2.1's targets.
* The full-load limit of 25 mW is judged at TT only; at FF the standard
  cells take 30.13 mW at 1.5 GHz and 27.13 mW at 1.35 GHz.
* Setup at SS at 1.5 GHz fell by 3.9 ps with the LVT twins; the flow's
  own worst slack stayed at +12.0 ps.
* The drc check was not drawn again with other seeds on this GDS.
* The LVT tree trial was built from commit a1fdd11 with the buffer
  list added in the working tree and was not committed.
