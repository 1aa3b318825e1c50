.. =====================================================================
.. 12_clock_tree.rst : clock tree under the gates, release 2.1
.. =====================================================================

=========================================================
Run 12: The Clock Tree under the Gates for Release 2.1
=========================================================

Release 2.1 keeps the function, RTL, outline, pin plan, macro places
and LEF abstract of release 2.0 and changes how the registers under the
163 stage clock gates are placed and clocked. Release 2.0's tree had
grown against trial T6 of the same flow and against release 1.3. This
run traces the growth to its cause, fixes it there, and adds an own
check of the hand-off timing models against the flat layout. Timing is
setup at SS and hold at FF in the functional mode at 666 ps. The
routed figures are the flow's own extraction unless a sign-off run is
named.

1. Trace of the growth
======================

Trial T6 (commit 4a1047b) was built again from its commit with the
pinned thread count. Its routed setup (+24.4 ps) and hold (+9.1 ps)
equal those of Run 11, so the rebuilt database is T6's. Release 2.0's
databases were those of its whole sign-off run (commit 3465610).
``make clock-gates`` (``scripts/clock_gates.tcl``) lists, for each
gate, its registers, their bounding box and mean distance from the
gate, and the tree cells, leaf nets and launch delay buffers below it.
Summed by gate class after the tree stage, it gives the following.

============================================  ===============  ===============
Gates (tree cells / launch delay buffers)     T6               Release 2.0
============================================  ===============  ===============
Ring lanes (32 gates of 8 registers)          20 / 45          110 / 116
Search row shadows (16)                       71 / 0           92 / 0
Intra lanes (2)                               70 / 0           90 / 0
Strip ring                                    28 / 0           45 / 0
Ring bank captures (17)                       109 / 0          126 / 0
Ring control                                  56 / 15          59 / 26
All 163 gates                                 1,054 / 67       1,222 / 151
============================================  ===============  ===============

The ring lanes carry 90 of the 168 added tree cells and 71 of the 84
added launch delay buffers. Each lane gate clocks the eight registers
of one sample of the write buffer, and each of those registers drives
the same data bit of all 17 ring bank SRAMs, in both macro rows. On T6
the eight registers of a lane stood within 21 um of each other on
average; on release 2.0 within 62 um, and the 256 lane registers
spread over 195 x 109 um against 70 x 83 um:

.. code-block:: text

   lane 19, placed (x, y in um)     T6: all 8 at x 217-242, y 141-188
                                    2.0: 2 at x 176-178, 2 at 217-227, 4 at 306-307 (y 222-230)
   clock_gates_7_cts.tsv, lane 19   T6: box 24.8 x 46.2, mean distance 12.5, 1 tree cell, 1 launch buffer
                                    2.0: box 130.7 x 59.4, mean distance 76.5, 7 tree cells, 16 launch buffers

Nothing ties the eight registers of a lane together in global
placement but the gate's clock net, at weight 1, while each register's
data net reaches 17 macros across the die and the timing-driven passes
weight it up to 5. Which of the many near-equal places the registers
take changes with any change of the floorplan. T7's pin plan and core
(release 1.3's) sent some of each lane's registers towards the bank
pins in the north channels and kept the rest by the lane logic in the
center band. The tree stage then built a leaf for each group, and the
first launch-delay pass, which delays the registers that miss the SRAM
hold margin leaf by leaf, found 107 leaf nets with such registers
against 65 on T6 and put buffers on each.

The other gates grew in count with the same register boxes (a row
shadow gate 5 cells on T6 and 9 on 2.0, each over 96 registers in
49 x 20 um). Their leaves were cut finer because the deepest branches,
the lane groups, set the tree's latency, and the other branches were
balanced to it (``7_cts.log``):

.. code-block:: text

   T6    Created 1139 clock buffers.  Path depth 6 - 9   Latency 333.7 - 372.1 ps, skew 38.5 ps, wire 44264 um
   2.0   Created 1296 clock buffers.  Path depth 7 - 10  Latency 335.5 - 383.8 ps, skew 48.3 ps, wire 48788 um

The tree stage's clustering settings were not the lever: with the
registers split, no cluster size or diameter joins two groups 130 um
apart in one leaf.

The 20 longest leaf nets of release 2.0 (``make clock-gates`` on its
routed database) are given in the following table, with the reason
read from the places of their loads.

==========================  ================  =====  =====  =========  ===============================================
Leaf net                    Driver            Level  Loads  HPWL um    Why it is long
==========================  ================  =====  =====  =========  ===============================================
``clknet_0__027568_``       BUFx16f           9      8      114.4      lane 27, registers at x 142-143 and 199-216
``clknet_0__027570_``       BUFx10            9      8      101.1      lane 29, registers at x 145 to 217
``clknet_leaf_1__027547_``  BUFx10            9      3      91.2       lane 6, two registers at x 236, one at 306
``clknet_leaf_18__027412_`` BUFx12f           7      29     81.5       strip gate, 27 registers at x 325-343 and
                                                                       stragglers at 267 and 290
``clknet_0__027542_``       BUFx6f            9      8      78.5       lane 1, registers at x 211 to 282
``clknet_leaf_11__027426_`` BUFx10            8      25     78.4       search control, a group at x 258-278 and
                                                                       one register at 309
``clknet_leaf_2__027491_``  BUFx6f (SLVT)     9      10     74.0       window 2 source, 9 at x 210-212, one at 149
``clknet_0__027545_``       BUFx6f (SLVT)     9      8      72.7       lane 4, registers at x 179 to 226
``clknet_leaf_1__027544_``  BUFx6f            9      3      72.3       lane 3, registers at x 222, 275 and 282
``clknet_leaf_0__027543_``  BUFx16f           7      1      71.7       lane 2, one register 67 um from its driver
``clknet_leaf_6__027540_``  BUFx6f (SLVT)     9      2      71.0       ring control, registers at x 223 and 267
``clknet_0__027563_``       BUFx6f (SLVT)     8      7      70.5       lane 22, registers at x 140 to 172,
                                                                       y 134 to 174
``clknet_leaf_0__027561_``  BUFx8             9      1      69.0       lane 20, one register 71 um from its driver
``clknet_leaf_6__027416_``  BUFx6f (SLVT)     8      18     65.4       SAD reduction, 18 registers over
                                                                       35 x 31 um
``clknet_leaf_0__027555_``  BUFx4f (SLVT)     8      1      64.4       lane 14, registers at y 174 and 215
``clknet_leaf_1__027489_``  BUFx10            7      14     64.4       window 0 source, registers at x 76 to 121
``clknet_leaf_1__027476_``  BUFx6f            8      5      64.1       window 12, a column at x 278 from y 43
                                                                       to 105 along the channel
``clknet_leaf_4__027463_``  BUFx6f            7      11     62.9       decimation, 9 at x 65-77, 2 at 112-119
``clknet_leaf_0__027544_``  BUFx6f (SLVT)     9      3      62.8       lane 3, registers at x 151, 174 and 200
``clknet_leaf_0__027547_``  BUFx10            9      4      62.6       lane 6, registers at x 153 to 210
==========================  ================  =====  =====  =========  ===============================================

Twelve of the twenty belong to ring lanes. The others join one or two
registers that stand apart from the rest of their gate's group.

The cause: the registers of a clock gate had no weight together in
global placement, so the 8-register lane groups, whose data nets span
the die, split between the lane logic and the bank pins; the tree stage
built a leaf and the launch delay a branch for each part, and the
deeper lane branches made the rest of the tree deeper to balance.

2. Fixes and trials
===================

Each trial was built from the placement (or from the tree stage where
only the tree changed) to the routed layout and judged after the tree
stage and global route first. ``make clock-report`` counts the clock
buffers and inverters (SRAM launch delay buffers apart) and the
register clock spread at SS without derates, SRAM launch registers
apart.

**Gate nets in placement.** The net from each clock gate to its
registers now weighs 5 in global placement (``gate_net_weight``), the
weight that the timing-driven passes give the most critical data nets
at most. A first build at weight 4, as a probe of the lever, held the
lane registers within 1.9 um of each other and took the tree stage from
1,296 to 1,047 buffers; the weight was then set to the cap that the
derivation gives. At 5 the lane registers lie within 1.5 um, and the
256 of them in 31 x 84 um.

**Shared launch delay.** The launch-delay pass delays, leaf by leaf,
the registers that miss the SRAM hold margin. A gate whose registers
all launch into SRAMs now takes the delay at its own clock pin, and the
gates that hang on one tree net share one branch (the lane gates hang
eleven nets, mostly lane gates alone). With both fixes (attempt 1) the
trial gave 1,156 clock buffers and inverters and 55 launch delay
buffers, but a spread of 41.7 ps (306.9 to 348.6 ps).

**Padding at the port-register leaves.** The eight latest registers
(348.3 to 348.5 ps) were the ungated port registers at the west and
east edges. The tree had put four single-fanout padding buffers between
tap 0 and their leaf driver, and four at tap 4:

.. code-block:: text

   u_reset.rst_port$_DFF_P_  clk_tap_0 206.3 -> clkbuf_2_0_0 250.0 -> clkbuf_3_0_0 274.9
                             -> clkbuf_4_0__f 299.3 -> clkbuf_leaf_10 321.9 -> clk_leaf_0 348.2 ps, outputs at SS

A padding buffer ahead of such a leaf driver now comes out while its
registers end later than the block's mean by more than the port
tolerance (10 ps), as a port gate's delay already did. One came out at
each edge (attempt 2), and the spread fell to 28.5 ps. That build's
routed repair left a scan chain head at +7.3 ps hold, under the ECO
stage's 8 ps floor: the repair had aimed 9 ps and its new buffers lost
1.8 ps to their extracted wires. The ECO stage now aims 2 ps over its
hold floor. Its pixel input hold at FF was +14.6 ps, under the 18 ps
that release 2.0 gave the level above, because the input registers
stand at their pins and only hold padding delays them. They are now
repaired with 10 ps more hold uncertainty (``pixel_hold_extra``), as
the scan heads and SRAM inputs are.

Passing the weight cap to the placer explicitly, rather than leaving
it at its default of 5, gave another placement (placed setup +6.4 ps
against -2.2 ps) whose routed layout had 10.1% SLVT cells, over the
10% kept from release 2.0. That placement was not taken. The flow
passes only the gate net weight, as the trials were judged.

The trials and the final flow are given in the following table (routed
figures of the flow's extraction, tree figures of ``make
clock-report``).

==================================  =========  ======  =========  ========  =======  ======  ========
Build                               Tree       Launch  Spread SS  Setup     Hold FF  SLVT    Pixel
                                    cells      delays                                        hold FF
==================================  =========  ======  =========  ========  =======  ======  ========
T6 (Run 11)                         1,162      67      50.6 ps    +24.4     +9.1     12.0%   not run
Release 2.0 (T7)                    1,319      151     49.4 ps    +11.3     +9.1     8.2%    +18.7
Attempt 1, weight and shared delay  1,156      55      41.7 ps    +16.5     +9.2     9.7%    not run
Attempt 2, padding out              1,154      55      28.5 ps    +21.6     +8.2     7.9%    +14.6
Release 2.1 flow                    1,090      46      36.7 ps    +12.0     +10.1    8.3%    +22.5
==================================  =========  ======  =========  ========  =======  ======  ========

The sign-off slack check alone on the release 2.1 trial (its own
``--out``) read setup +23.7 ps at SS and hold +8.5 ps at FF.

The 20 longest leaf nets of release 2.1 (``make clock-gates`` on the
routed layout) are given in the following table. No ring lane is among
them, and the leaf nets' half perimeters total 13,127 um against
16,294 um on release 2.0 (887 leaf nets against 1,078).

==========================  ================  =====  =====  =========  ===============================================
Leaf net                    Driver            Level  Loads  HPWL um    Why it is long
==========================  ================  =====  =====  =========  ===============================================
``clknet_leaf_6__027474_``  BUFx10            8      2      112.1      window 10, registers at x 298 and 363
``clknet_leaf_16__027412_`` BUFx12f           7      5      111.6      strip gate, registers at x 214 to 322
``clknet_leaf_1__027478_``  BUFx12f (SLVT)    9      5      106.2      window 14, registers at x 189-190 and 239-240
``clknet_leaf_1__027477_``  BUFx10            8      3      100.0      window 13, registers at x 200 and 243-244
``clknet_leaf_6__027540_``  BUFx6f (SLVT)     9      5      87.3       ring control, y 133 to 201 across the band
``clknet_leaf_3__027473_``  BUFx6f            8      5      71.8       window 9, four at x 339, one at 298
``clknet_leaf_14__027540_`` BUFx6f (SLVT)     9      21     68.1       ring control, a column at x 201-205 and
                                                                       two registers at 182
``clknet_leaf_17__027540_`` BUFx6f (SLVT)     9      19     66.8       ring control, groups at x 181-190 and 212-226
``clknet_leaf_2__027503_``  BUFx4f            9      7      63.3       window 14 source, registers at x 196 to 244
``clknet_leaf_3__027417_``  BUFx12f           7      33     63.0       intra cost, groups at x 45-53 and 63-69
``clknet_leaf_1__027502_``  BUFx12f           9      33     61.4       window 13 source, 30 at x 247-258 and three
                                                                       at 206-220
``clknet_leaf_0__027475_``  BUFx4f            8      5      59.9       window 11, a column at x 285-297 from y 49
                                                                       to 97 in the channel
``clknet_leaf_8__027540_``  BUFx6f (SLVT)     9      24     59.4       ring control, a column at x 141-144 from
                                                                       y 216 to 261 by a bank's pins
``clknet_leaf_9__027540_``  BUFx6f (SLVT)     9      8      58.5       ring control, a column from y 88 to 133
``clknet_leaf_13__027540_`` BUFx6f (SLVT)     9      21     56.9       ring control, x 128 to 177 along y 88-96
``clknet_leaf_1__027498_``  BUFx3 (SLVT)      8      4      56.7       window 9 source, registers at x 289 to 321
``clknet_leaf_8__027416_``  BUFx8 (SLVT)      7      42     53.2       SAD reduction, 42 registers over 33 x 20 um
``clknet_leaf_3__027476_``  BUFx4f (SLVT)     8      13     52.9       window 12, a column at x 276-280 from y 53
                                                                       to 102 in the channel
``clknet_leaf_1__027489_``  BUFx4f            7      12     52.8       window 0 source, ten at x 62-74, two at
                                                                       98 and 109
``clknet_leaf_9__027416_``  BUFx10 (SLVT)     7      41     52.1       SAD reduction, groups at x 292-293 and
                                                                       310-317
==========================  ================  =====  =====  =========  ===============================================

The search window gates and the ring control gate now hold most of the
long leaves. Their registers follow data nets into the south channels
and to each bank's pins, and a window gate of 92 registers spans up to
186 um; the gate net weight pulls on the bounding box of such a group
and leaves the stragglers of a wide group where their data puts them.

3. Hand-off models against the flat block
=========================================

``make check-models GRADE=1500`` and ``GRADE=1350``
(``scripts/check_models.py``, ``scripts/model_ports.tcl``), run by
``make signoff`` at both grades, read each of the grade's six Liberty
models as the one instance of a top-level netlist, apply the grade's
and mode's constraints at the top's ports, and compare each port's
worst setup and hold slack with the flat block's port report of the
same view, written by ``flow/views.tcl`` from the routed database. A
difference over 5 ps, a check on one side only, and a missing model,
report, port or value fail it.

The first comparison, on release 2.0's views, failed every view (up to
+27.2 ps, ``scan_out[5]`` in the shift mode at SS). Path reports of
both sides gave three causes:

- The model writer gives the delay arcs (clock-to-output and the clock
  tree paths) without the block's derates and the check arcs (setup and
  hold) with them. At SS, ``pix_tready``'s clock-to-output arc is
  457.1 ps late, where the derated flat path takes 479.4 ps and the
  underated one 456.5 ps. Cell-delay derates act on delay arcs and not
  on check arcs, so the level above must derate the instance like any
  cell. The integration notes had said the opposite, and are corrected.
- The flat block's budgets count from the clock arrival of one
  reference register, early and late (296.4 and 341.0 ps at SS), not
  from 0.95 and 1.05 times the mean. The views now give that register
  and its two arrivals in ``reports/<view>_clock_latency.txt``, and the
  top's clock takes them as its latency.
- The flat block credits the clock path that the reference register
  shares with the launching or capturing register (14.6 ps at SS in the
  functional mode, up to 28.8 ps on ``scan_out`` in the shift mode). A
  register of the level above shares no clock path with the block's
  registers beyond ``clk``, so a top can never have that credit. The
  views' port report now gives each port's slack with the credit, as
  sign-off times it, and without (``setup_top_ps``, ``hold_top_ps``).
  The check compares the top with the second and prints the largest
  credit of each view.

On release 2.0's views, written again with these reports, all twelve
views passed:

=====================  ==================================  ==========================
View (both grades)     Worst difference, port              Largest credit, setup/hold
=====================  ==================================  ==========================
func SS                -0.7 ps, ``res_tdata[48]`` setup    14.6 / 14.6 ps
func TT                -0.6 ps, ``res_tdata[11]`` setup    11.8 / 11.8 ps
func FF                -0.5 ps, ``res_tdata[55]`` setup    19.1 / 19.1 ps
scan_shift SS          -1.0 ps, ``scan_out[14]`` setup     28.8 / 28.7 ps
scan_shift TT          -0.9 ps, ``scan_out[7]`` setup      25.3 / 25.3 ps
scan_shift FF          -0.6 ps, ``scan_out[1]`` setup      25.5 / 25.6 ps
=====================  ==================================  ==========================

Both grades give the same figures, since the model's arcs do not depend
on the period. 170 ports were compared in each view; ``scan_en`` has no
arc in either model. About 0.4 ps of what is left is the ``clk`` input:
the model's clock pin load differs from the flat clock net.

The check was seen to fail on a bad model. A model written with all
three corners loaded could not be made with the layout tool, which
writes a model of one named corner and gave the FF model unchanged. A
model written with the driving cell kept was byte-identical to the good
one, since the model writer leaves the driver out. ``make
check-models-bad`` writes the SS functional view from the shift-mode
constraints instead, checks it in place of the good one, and passes
only if the check fails on ports:

.. code-block:: text

   FAIL  models  sundance_scd_1500_func_SS          scan_out[15] setup: only the top has a check
   FAIL  models  sundance_scd_1500_func_SS          scan_out[15] hold: only the top has a check
   FAIL  models  sundance_scd_1500_func_SS          and 24 more
   FAIL  models  1 of 1 views differ from the flat block, table in build/checks/models_bad/models.txt
   PASS  models-bad  the check failed the model of the wrong mode on its ports

Two other wrong models were tried and not caught by the port
comparison: the SS model written with the FF parasitics (within 0.7 ps,
not traced further) and a model written with an ideal clock, which only
the check's test of the published insertion delay against the model's
clock tree range catches. ``tests/test_check_models.py`` (23 tests)
shows the check failing on a difference over 5 ps, a missing or extra
port, a one-sided check, unparsable lines, missing reference lines, a
missing model, a crash and a time-out of the timing session.

4. Whole sign-off run
=====================

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --record"`` ran on a clean
checkout of commit f1c6064 with an empty build folder. Its routed DEF is
byte-identical to the trial build of section 2. It was started at
07:05 after a first start had failed on a full build disk; its 1.5 GHz
configuration ended after 95 minutes, 85 of them beside the two drc
draws below and a CI run at low priority, and the own checks of that
grade followed. The 1.35 GHz configuration started at 08:55 and ended at
10:19. Its slack check gave setup +97.7 ps at SS and hold +8.5 ps
at FF. The own checks of the 1.35 GHz grade followed, and the run ended
after 208 minutes with ``1500: signoff 0, checks 0; 1350: signoff 0,
checks 0``. The same checks had also been run alone on the build while
the run was busy (``make grade-checks GRADE=1350`` with a checks folder
of their own, 14 minutes), with the same figures:

.. code-block:: text

   load split clock 5.085, sequential 11.574, combinational 4.243, leakage LVT 0.1236, leakage SLVT 0.09453 mW (groups without leakage)
   PASS  idle power     7.83 % of full load (at most 15 %)
   NOTE  load power     21.124 mW standard cells at full load, not judged (no limit given)
   PASS  pin slew       6 corner and mode runs within the limits (extracted parasitics)
   PASS  models  6 views within 5.0 ps of the flat block

The verdicts of the whole run:

.. code-block:: text

   figures: ... synth_cells=79534 die_area_um2=1.1043e+05 ... power_mw=130.44 period_ns=0.666
            setup_slack_ns=0.023666 hold_slack_ns=0.008509 ...
   SIGNOFF PASS sundance_scd_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... power_mw=117.57 period_ns=0.74 setup_slack_ns=0.097666 hold_slack_ns=0.008509 ...
   SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen, antenna, levels, record

``runs/signoff.csv`` holds both configurations' records from this run.
At 1.35 GHz the sign-off power check gives 117.57 mW with the macros'
estimates (21.27 mW of standard cells) and the static drop 0.83% on
VDD and 0.76% on VSS.

Excerpts of the 1.5 GHz configuration's items and the own checks:

.. code-block:: text

   slack        figures: period_ns=0.666 setup_slack_ns=0.023666 hold_slack_ns=0.008509
   slew/func/SS          0 pins over; worst _112044_/C1 0.2352 ns (at most 0.32)
   port_skew/func/SS/clk 0.0045021 ns (at most 0.0333), 0 of 148 port registers over
   slew/func/TT          44.074 ps (at most 60), u_search.u_sad_reduce.rank_q[73]$_DFFE_PP_/CLK
   drop/VDD              0.92371 % (at most 2.5)
   drop/VSS              0.84657 % (at most 2.5)
   die_area_um2          1.1043e+05 (at most 1.1271e+05)
   opens                 0 of 100656 signal nets open
   PASS  scan shift     16 chains, 0 mismatched bits of 2048, 40 spare flops left out
   PASS  gated flops    99.75 % (at least 90 %)
   PASS  slvt share     8.27 % of standard cells (at most 28 %)
   load split clock 5.650, sequential 12.861, combinational 4.715, leakage LVT 0.1236, leakage SLVT 0.09453 mW (groups without leakage)
   PASS  idle power     7.73 % of full load (at most 15 %)
   PASS  load power     23.445 mW standard cells at full load (at most 25 mW)
   PASS  pin slew       SS func 0 of 4891 SRAM inputs over (worst 88.1 ps), 0 of 84 output ports over (worst 51.2 ps at res_tdata[8])
   PASS  pin slew       6 corner and mode runs within the limits (extracted parasitics)
   PASS  models  6 views within 5.0 ps of the flat block
   PASS  outline        core 414.720 x 259.200 um ..., die 419.040 x 263.520 um with a 2.16 um margin
   PASS  pin plan       171 ports as in flow/pin_plan.txt, and no other signal port in the DEF

``signoff run signoff/sundance_scd_1500.toml --only drc --seed 1`` and
``--seed 2``, each with its own ``--out``, ran on the same GDS beside
the whole run (85 minutes each, beside it and a CI run):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5099 s
           note: the deck ran on 227 of the die's 1134 windows; --seed draws others
           note: 161370 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 5112 s
           note: 161735 markers lie in 17 rules that stock blocks break too, and are not judged

Each ended with the partial-run line ``SIGNOFF PARTIAL
sundance_scd_1500 (not signed off): 1 passed``, as a run of one check
does. The models check also failed, as it must, on the wrong-mode model
of this layout (``make check-models-bad GRADE=1500``, ``PASS
models-bad  the check failed the model of the wrong mode on its
ports``).

5. Before and after
===================

The following table compares the whole sign-off runs of release 2.1,
release 2.0 (Run 11) and trial T6 (Run 11), with the tree figures of
``make clock-report`` on each routed layout.

==============================  ==================  ==================  ==================
Figure                          T6                  Release 2.0         Release 2.1
==============================  ==================  ==================  ==================
Die                             110,880 um2         110,425 um2         110,425 um2
Setup, SS, 1.5 GHz              +22.9 ps            +18.3 ps            +23.7 ps
Setup, SS, 1.35 GHz             +96.9 ps            +92.3 ps            +97.7 ps
Hold, FF                        +6.7 ps             +5.7 ps             +8.5 ps
Pixel input hold, FF            not run             +18.7 ps            +22.5 ps
Worst slew, SS                  235.5 ps            231.2 ps            235.2 ps
Port skew (limit 33.3 ps)       32.1 ps             17.7 ps             20.6 ps
SRAM input slew, SS             91.9 ps             89.2 ps             88.1 ps
SLVT share                      12.0%               8.2%                8.27%
Leakage LVT, SLVT               0.121, 0.128 mW     0.123, 0.104 mW     0.124, 0.095 mW
Clock tree cells                1,162               1,319               1,090
Launch delay buffers            67                  151                 46
Register spread, SS             50.6 ps             49.4 ps             36.7 ps
Leaf nets, half perimeter       934, 15,959 um      1,078, 16,294 um    887, 13,127 um
Clock, 1.5 GHz, TT              5.64 mW             5.88 mW             5.650 mW
Standard cells, 1.5 GHz, TT     23.51 mW            23.64 mW            23.45 mW
Standard cells, 1.35 GHz, TT    21.18 mW            21.30 mW            21.12 mW
Idle, 1.5 GHz                   7.15%               7.39%               7.73%
IR drop VDD, VSS                0.95%, 0.71%        0.98%, 0.76%        0.92%, 0.85%
Routed cells                    93,798              94,798              93,798
==============================  ==================  ==================  ==================

The power rows are the full-load figures of the idle power check, the
clock row its clock group without leakage. The tree rows of T6 and
release 2.0 come from ``make clock-report`` and ``make clock-gates`` on
their routed layouts in this run.

6. Missed and not run
=====================

- Clock power at 1.5 GHz, TT: the idle power check's clock group
  without leakage is 5.650 mW (internal 1.8715 and switching 3.7788 mW
  in ``build/checks/idle_power/load.log``, 5.6503 mW), against a target
  of at most 5.65 mW: equal at the target's two decimals and 0.0003 mW
  over it at full precision. It is listed as missed by that much. The
  sign-off power check gives the clock group 5.74 mW with leakage.
- The port skew rose from 17.7 to 20.6 ps and the idle share from 7.39%
  to 7.73%, both within their limits. The spread meets its target by
  1.3 ps.
- The search window gates and the ring control gate still carry the
  longest leaves: a straggler of a wide group stays where its data nets
  put it, and no fix for those was tried.
- Passing the placer's weight cap explicitly gave a different placement
  with 10.1% SLVT; the flow leaves the cap at the placer's default,
  which the gate net weight names in its comment. Another placer would
  need the weight derived again from its own cap.
- The model check compares against the flat block without the
  reconvergence credit, which the flat port budgets take (up to 26.6 ps
  at SS in the functional mode and 46.8 ps on ``scan_out[6]`` in the
  shift mode). A model of mixed corners could not be written, and a
  model written with the FF parasitics at SS was not caught (within
  0.7 ps), which was not traced further.
- The release bars (``--release``) of both configurations were not run
  on this layout in this run's time. The whole run took 208 minutes, 85 of them beside the drc draws
and a CI run.
- CI (``.ci/run``, empty HOME) passed 17 of 17 steps on a clean clone
  of commit 401f9bf in 33.1 minutes, run at low priority beside this
  whole run (the target is 30 minutes alone). An earlier CI run and the
  first start of this whole run failed when the build disk filled up
  (``ERROR parasitics`` and the following items); the trial builds were
  deleted and both were run again from the start.
