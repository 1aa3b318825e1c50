.. =====================================================================
.. 11_grade_1500.rst : trials of the 1.5 GHz grade, release 2.0
.. =====================================================================

=====================================================
Run 11: Trials of the 1.5 GHz Grade for Release 2.0
=====================================================

Release 2.0 closes one layout at 1.5 GHz (666 ps) in the floorplan, pin
plan and macro placement of release 1.3, with engineering change A in
the RTL, and signs it off at both grades (Sundance-SCD Specification,
section 14). The flow reads the 1.5 GHz functional constraints. Seven
trials were built, each from synthesis to the routed layout, and each
change was judged at placement and global route first. Timing is setup
at SS in the functional mode. Placed timing uses ideal clocks; the
global-route figures use the propagated clock on global-route wires.
The routed figures are the flow's own extraction, before sign-off.

1. Trial T1: the release 1.3 flow at 666 ps
===========================================

Commit 0434caf. Synthesis at 666 ps gave 79,554 cells (76,910 in
release 1.3 at 740 ps). It warned that the clock was missed by 20 ps by
its own estimate, on the ``pix_tready`` output. Placement met the clock
but for one scan input path (-2.3 ps). After the tree the worst slack
was -60.1 ps, after global route -58.6 ps, and the routed repair ended
at -42.9 ps with hold at +6.1 ps at FF.

Failing endpoints by class (``scripts/path_classes.tcl``), after global
route:

.. code-block:: text

   class                                        endpoints   worst_ps  worst path
   port input                                           1       -6.2  scan_in[14] -> u_search.u_window[8].u_sad_window.offset_q[2]$_DFF_P_/SI
   port input to clock gate                             2      -49.3  res_tready -> u_result.u_cg_entry.u_icg/ENA
   port output                                          2      -45.4  u_result.res_tlast$_SDFFE_PP0P_/QN -> res_tlast
   u_decimate to u_decimate                             2      -34.0  u_decimate.pair_sum_q[5]$_DFFE_PP_/QN -> u_decimate.dw_data[7]$_DFFE_PP_/D
   u_intra to u_intra                                   2       -7.5  u_intra.u_line_above.top_samples[7]$_DFFE_PP_/QN -> u_intra.u_intra_ref.left_sum_q[9]$_DFFE_PP_/D
   u_search.u_window to u_search.u_current              7       -5.5  u_search.u_window[4].u_sad_window.offset_q[3]$_DFF_P_/QN -> u_search.u_current[2].row_q[13]$_DFF_P_/D

The causes, read from the paths:

- ``res_tready`` into the result queue's clock gates. The port's ready
  selects the output load directly, so it reaches the enables of two
  clock gates through four cells. The gates stood at x = 182 and 366 um,
  the port at x = 420 um, and the gates' own setup is 44 to 52 ps. The
  logic took 168 ps, where 666 - 370 - 22 ps of uncertainty and the
  gate's setup leave about 110 ps after the gate's earlier clock.
- Result outputs. The ``res_tlast`` and ``res_tvalid`` registers stood at
  x = 237 um, 180 um from their pins, and were clocked 72 ps after the
  mean. From the clock pin to the port the path took 253 ps through the
  register, an inverter, a repair buffer and the port buffer.
- Scan inputs. The chains were stitched in strips across the die, so a
  chain's first flop could stand anywhere; the functional mode times
  the port's path to its scan input (370 ps budget).
- Decimation. ``pair_sum_q`` launches into the half-sum SRAM and into the
  decimation adders. The SRAM launch delay had put a 48 ps buffer on its
  clock, and two hold buffers of the SRAM input stood ahead of the
  fan-out, on the adder path too.
- The intra and search paths were 5 to 8 ps short, within reach of
  SLVT and sizing.

The SRAM inputs were not limited: 1,161 of the 4,871 SRAM input pins
were over 227 ps at global route (worst 560 ps on ``wd_in`` of bank 16).

2. Trial T2: port cells, SRAM slew limit, launch delay bound
============================================================

The changes, each for a class of T1:

- Port cells (``flow/port_cells.tcl``). Every register that a port
  reaches, or that drives a port, through buffers and inverters alone,
  and every clock gate whose enable a port reaches within eight cells,
  is given the rule's cell (output register ``SDFHx2``, input register
  ``SDFHx1``, inverter ``INVx3``, port buffer ``BUFx4``, all LVT) and is
  put in the rows next to its pin before global placement, held there
  and kept from resizing.
- Scan chain ends. Each chain starts with the flop nearest its scan
  input port, and its output gate and buffer stand by its output port.
- SRAM launch delay. A delay buffer that takes the launching registers'
  other paths under 30 ps of setup slack is taken out again.
- SRAM input slew. The layout stages read copies of the SRAM views with
  a 200 ps limit on every input (``flow/sram_liberty.py``), and the
  routed repair no longer leaves the SRAM inputs out.

The first T2 build put the scan input buffers of chains 8 and 9 at the
east edge: the port driver rule also walked the supply ports' nets and
took the last buffer there. With supply nets left out, T2 placed at
-44.4 ps (the SRAM slew buffers added 3,500 cells), reached -38.4 ps
after global route and -21.9 ps routed, hold +6.2 ps:

.. code-block:: text

   class                                        endpoints   worst_ps  worst path
   port input                                           3       -9.1  scan_in[8] -> u_reset.rst_port$_DFF_P_/SI
   port input to clock gate                             2      -27.7  res_tready -> u_result.u_cg_entry.u_icg/ENA
   sram input                                           3       -2.6  u_search.u_ring.u_lane[17].sample_n_q[2]$_DFF_P_/QN -> u_search.u_ring.u_bank[0].u_sram.u_macro/wd_in[138]
   u_intra to u_intra                                   1       -0.7  u_intra.u_line_above.top_samples[33]$_DFFE_PP_/QN -> u_intra.u_intra_ref.top_sum_q[8]$_DFFE_PP_/D
   u_search to u_search                                 2       -4.7  u_search.prepared_wd_q[3]$_DFFE_PP_/QN -> u_search.read_address_q[6]$_DFFE_PP_/D
   u_search.u_row to u_search.u_row                     2       -4.8  u_search.u_row[14].u_sad_row.term_step_q$_DFF_P_/QN -> u_search.u_row[14].u_sad_row.shadow_q[10]$_DFF_P_/D
   u_search.u_sad_reduce to u_search.u_sad_reduce        55      -21.2  u_search.u_sad_reduce.stage_a_q[34]$_DFF_P_/QN -> u_search.u_sad_reduce.stage_b_q[0]$_DFF_P_/D

The result outputs and the decimation class were gone. The entry gate
of the result queue now stood at the edge, but its 65 registers did
not, so the tree hung the gate on a tap 176 ps ahead of the mean
arrival to reach them. The scan heads at their ports carried the 30 ps
of extra hold margin that release 1.3 gave the heads for a long
estimated link, which is no longer there.

3. Trials T3 to T5: gates with their registers, SLVT by path
============================================================

T3 added:

- A port gate stands at the edge with its registers when it has at
  most 96 of them, and takes the SLVT ``ICGx2``, whose enable setup is
  about 10 ps shorter than the LVT gates'.
- SLVT by path (``flow/vt_swap.tcl``). Ahead of each setup repair, the
  LVT cells of every path under the setup margin take their SLVT twin,
  slowest stage first, until the swapped cells would have gained the
  path's deficit at 20% of their delay. Port cells stay LVT.
- The scan heads' extra hold margin went from 30 to 10 ps.

T3 placed at +32.4 ps, reached +1.3 ps after the tree and +13.9 ps
after global route, and +16.1 ps routed with hold +6.9 ps. The routed
repair stopped on two misses: its setup floor was still the +20 ps of
release 1.3, and four ``scan_en`` tree leaves stayed over the 256 ps
slew target in both modes. T4 set the floor to 10 ps (the grade's
target is 0 ps, and sign-off read up to 6.4 ps more than the flow in
Runs 08 and 09) and allowed three rounds; the four leaves stayed over.
Each had 33 loads and 53 to 66 fF of wire: the 33rd load was a scan
output gate, which now stands at the east edge but took its scan
enable from the leaf of its chain's last flop. T5 connects each output
gate to the leaf of the flop nearest to it.

4. Trial T5
===========

Commit c052c08. Every stage met its margin, and the routed repair
needed one round (17 nets). After global route, three endpoints were
under +20 ps, none under 0:

.. code-block:: text

   class                                        endpoints   worst_ps  worst path
   port input to clock gate                             1       14.3  res_tready -> u_result.u_cg_output.u_icg/ENA
   sram input                                           1       13.3  u_search.u_ring.u_lane[9].sample_n_q[4]$_DFF_P_/QN -> u_search.u_ring.u_bank[8].u_sram.u_macro/wd_in[76]
   u_intra to u_intra                                   1       18.1  u_intra.gen_lane[1].u_lane.level_two_q[2][14]$_DFF_P_/QN -> u_intra.gen_lane[1].u_lane.pair_q[1][13]$_DFF_P_/D

The project's slew check of the SRAM inputs and output ports
(``make check-pin-slew``) passed at SS, TT and FF in both modes on the
routed layout and its extraction:

.. code-block:: text

   PASS  pin slew  SS func  0 of 4891 SRAM inputs over (worst 91.9 ps at u_decimate.u_half_sums.u_macro/wd_in[62]), 0 of 84 output ports over (worst 49.6 ps at res_tdata[10])
   PASS  pin slew  FF func  0 of 4891 SRAM inputs over (worst 47.2 ps at u_search.u_ring.u_bank[10].u_sram.u_macro/wd_in[70]), 0 of 84 output ports over (worst 26.3 ps at res_tdata[10])

On release 1.3's layout the same check fails, with 174 SRAM inputs
over 227 ps at SS (worst 341.3 ps) and 7 output ports over 320 ps
(``scan_out[6]`` at 666.2 ps).

5. Figures
==========

The figures of each trial, from the flow's reports (routed: the flow's
extraction before sign-off):

=====  ======  ===========  ======  ===========  ==========  ==========  ===========  ==========  ==========
Trial  Synth   Placed       SLVT    Placed WNS   Tree WNS    Route WNS   Routed WNS   Hold, FF    Misses
=====  ======  ===========  ======  ===========  ==========  ==========  ===========  ==========  ==========
T1     79,554  86,557       5.5%    -2.3 ps      -60.1 ps    -58.6 ps    -42.9 ps     +6.1 ps     1
T2     79,554  89,813       6.7%    -44.4 ps     -28.4 ps    -38.4 ps    -21.9 ps     +6.2 ps     3
T3     79,554  89,175       7.8%    +32.4 ps     +1.3 ps     +13.9 ps    +16.1 ps     +6.9 ps     2
T4     79,554  89,175       7.8%    +32.4 ps     +1.3 ps     +13.9 ps    +16.2 ps     +6.9 ps     2
T5     79,554  89,175       7.8%    +32.4 ps     +1.3 ps     +12.7 ps    +24.4 ps     +6.8 ps     0
T6     79,554  89,175       7.8%    +32.4 ps     +1.3 ps     +12.7 ps    +24.4 ps     +9.1 ps     0
=====  ======  ===========  ======  ===========  ==========  ==========  ===========  ==========  ==========

T5's routed layout has 93,790 cells, 12.0% of them SLVT, at 61.66%
utilization, with no router violation. T6 (section 6) differs only in
the routed repair's hold floor.

6. Sign-off timing of T5, and trial T6
======================================

The timing group of both sign-off configurations was run on T5's routed
layout, each with its own output folder. Both passed all 8 checks
(parasitics, corners, slack, electrical, clocks, sdc, constrained,
exceptions), with the SRAM paths marked as estimates:

.. code-block:: text

   sundance_scd_1500: period_ns=0.666 setup_slack_ns=0.023255 hold_slack_ns=0.004713 port_skew_ns=0.0321 clock_slew_ps=43.5
   sundance_scd:      period_ns=0.74  setup_slack_ns=0.097255 hold_slack_ns=0.004713 port_skew_ns=0.0321 clock_slew_ps=43.5
   SIGNOFF PARTIAL sundance_scd_1500 (not signed off): 8 passed; not run: lock, design, ...

The hold slack at FF, +4.7 ps on ``addr_in[4]`` of ring bank 9 (its
launching register ``u_search.u_ring.address_n_q[76]``), was 2.1 ps
under the flow's own extraction (+6.8 ps) and 0.3 ps under the +5 ps
target. The routed repair's hold floor went from 5 to 8 ps. T6, built
so at commit 89edf73, keeps +9.1 ps of hold and +24.4 ps of setup on the
flow's extraction with 93,798 routed cells (8 more). The port skew of
32.1 ps is within the 33.3 ps (5% of 666 ps) that the clocks check
allows at 1.5 GHz, with 1.2 ps to spare; release 1.3 had 18.7 ps.

The port groups of T5 on the flow's extraction (``make port-timing``),
setup at SS and hold at FF:

===============  =============  =============  ===========
Port group       Setup, 1.5     Setup, 1.35    Hold, FF
===============  =============  =============  ===========
Pixel inputs     +102.9 ps      +176.9 ps      +14.7 ps
``pix_tready``   +112.8 ps      +186.8 ps      +65.5 ps
``res_tready``   +23.9 ps       +97.9 ps       +6.1 ps
Result outputs   +80.4 ps       +154.4 ps      +42.6 ps
``rst_n``        +38.7 ps       +112.7 ps      +34.7 ps
Scan inputs      +40.2 ps       +114.2 ps      +26.4 ps
===============  =============  =============  ===========

At 1.35 GHz the result outputs keep +154.4 ps of setup against +48.9 ps
in release 1.2, since their registers now stand by their pins. The
pixel inputs' hold at FF is +14.7 ps against +24.4 ps in release 1.2:
their registers also stand by their pins, so the hold that the port's
zero input delay asks for comes from the repair's padding alone, which
stops at its margin.

7. Whole sign-off run of T6
===========================

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --record"`` ran on a clean
checkout of commit 4a1047b with an empty build folder. Its first
attempt, on commit 89edf73, stopped at the 1.5 GHz configuration's
power check: the sustained run was simulated at the design's 0.74 ns
while the mode is signed off at 0.666 ns. The configuration now names
the workload with its period, and the run was started again.

.. code-block:: text

   figures: ... synth_cells=79534 die_area_um2=1.1088e+05 ... power_mw=130.52 period_ns=0.666
            setup_slack_ns=0.022935 hold_slack_ns=0.006747 ...
   SIGNOFF PASS sundance_scd_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... power_mw=117.64 period_ns=0.74 setup_slack_ns=0.096936 hold_slack_ns=0.006747 ...
   SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen, antenna, levels, record

The own checks at the 1.5 GHz grade passed on the same layout:

.. code-block:: text

   PASS  scan shift     16 chains, 0 mismatched bits of 2048, 40 spare flops left out
   PASS  gated flops    99.75 % (at least 90 %)
   PASS  slvt share     12.00 % of standard cells (at most 28 %)
   load split clock 5.639, sequential 12.879, combinational 4.741, leakage LVT 0.1209, leakage SLVT 0.1276 mW
   PASS  idle power     7.15 % of full load (at most 15 %)
   PASS  load power     23.507 mW standard cells at full load (at most 25 mW)
   PASS  pin slew       6 corner and mode runs within the limits (extracted parasitics)

At the 1.35 GHz grade, in a folder of their own, the clock-dependent
checks passed as well: idle power 7.26% of full load, with 21.183 mW of
standard cells at full load (clock 5.075, sequential 11.590,
combinational 4.267, leakage LVT 0.121 and SLVT 0.128 mW; no limit at
this grade), and the slew check at every corner and mode. The run took
156 minutes and ended with ``1500: signoff 0, checks 0; 1350: signoff
0, checks 0``. Its figures are in ``runs/signoff.csv``. At 1.35 GHz the
standard cells take 21.2 mW against 20.8 mW in release 1.3, and the
setup slack is +96.9 ps against +21.9 ps, which is what the 1.5 GHz
grade costs and gives at 1.35 GHz.

The die of this layout is 419.904 x 264.060 um (110,880 um2), not
release 1.3's 419.040 x 263.520 um: the floorplan sized the core from
the netlist, which is larger at 666 ps, and the pin placer moved 148 of
the 171 signal pins along their edges. The sign-off's die area goal
(at most 112,710 um2) and the floorplan check passed, but the block
would not drop into release 1.3's slot, which release 2.0 requires.

8. Trial T7: release 1.3's outline and pin plan
===============================================

The settings now keep release 1.3's core (414.720 x 259.200 um), and
the pins stage places every signal pin from a plan written from release
1.3's routed DEF (``scripts/pin_plan.py``, ``flow/pin_plan.txt``). The
floorplan check holds both. On T7 (commit 7e2699c) the 20 macros, the
173 pins and the die equal release 1.3's, and the LEF abstract written
from it is byte-identical to release 1.3's.

=====  ======  ===========  ======  ===========  ==========  ==========  ===========  ==========  ==========
Trial  Synth   Placed       SLVT    Placed WNS   Tree WNS    Route WNS   Routed WNS   Hold, FF    Util.
=====  ======  ===========  ======  ===========  ==========  ==========  ===========  ==========  ==========
T6     79,554  89,175       7.8%    +32.4 ps     +1.3 ps     +12.7 ps    +24.4 ps     +9.1 ps     61.66%
T7     79,554  89,998       10.0%   +22.8 ps     +7.2 ps      +9.3 ps     +11.3 ps     +9.1 ps     61.94%
=====  ======  ===========  ======  ===========  ==========  ==========  ===========  ==========  ==========

T7's routed layout has 94,798 cells, 8.2% of them SLVT. The slack and
electrical checks of the 1.5 GHz configuration, run alone on it with
their own output folder, passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1523 s
   PASS  slack        36 of 36 items passed, 1525 s
   figures: period_ns=0.666 setup_slack_ns=0.018318 hold_slack_ns=0.005747

The same two checks of the 1.35 GHz configuration passed too, with
``setup_slack_ns=0.092318 hold_slack_ns=0.005747``.
The clocks check of the 1.5 GHz configuration, run alone on T7, passed
with a port skew of 17.7 ps at most (15.4 ps in the functional mode at
SS, limit 33.3 ps) and a clock-pin slew of 43.6 ps at TT (limit 60 ps).

The port groups of T7 on the flow's extraction (``make port-timing``):

===============  =============  =============  ===========
Port group       Setup, 1.5     Setup, 1.35    Hold, FF
===============  =============  =============  ===========
Pixel inputs     +117.2 ps      +191.2 ps      +18.7 ps
``pix_tready``   +178.7 ps      +252.7 ps      +38.9 ps
``res_tready``   +13.3 ps       +87.3 ps       +5.8 ps
Result outputs   +61.4 ps       +135.4 ps      +43.6 ps
``rst_n``        +55.3 ps       +129.3 ps      +26.6 ps
Scan inputs      +29.6 ps       +103.6 ps      +25.6 ps
===============  =============  =============  ===========

``make clock-report`` on T7 gives 1,319 clock buffers and inverters and
151 SRAM launch delay buffers (T6: 1,162 and 67; release 1.3: 1,167
and 60), a mean register clock arrival of 325.8 ps at SS and 219.3 ps
at FF, a register spread of 49.4 ps at SS (302.4 to 351.8 ps; release
1.3: 37.9 ps) and port registers within -15.7 to +10.1 ps of the mean
at SS.

The same report on T6's routed database (SS only, run after T7) places
the growth below the clock gates. The 163 gates stand at nearly the same
depth (mean level 5.36 on T7 against 5.27 on T6, the root being level
0), and the trunk, the taps and the port gate delays match to a few
picoseconds. The difference is in the buffers: 1,207 at level 6 and
below on T7 against 997 on T6, and 112 above against 165. The tree
stage cut the registers under the gates into more leaf clusters, on
more levels (T7 has 10 cells at level 9, T6 none below level 8). The
launch delay follows from it. In its first pass the SRAM-feeding registers that missed the
hold margin hung on 107 leaf nets with 488 registers, against 65 nets
with 573 registers on T6, and each net takes buffers of its own, so
that pass put in 129 buffers against 54
(``reports/cts_macro_launch.txt`` of both builds). Which difference of
the placement made the tree stage cluster the registers finer was not
traced.

9. Whole sign-off run of T7
===========================

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --record"`` ran on a clean
checkout of commit 3465610 with an empty build folder. Its routed DEF is
byte-identical to T7's, and the flow's figures repeated (+11.3 ps setup,
+9.1 ps hold). The run took 214 minutes, the first 32 of them beside the two drc draws
of section 10 and the last 18 beside the release bars of the 1.5 GHz
configuration, and ended with
``1500: signoff 0, checks 0; 1350: signoff 0, checks 0``. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   figures: ... synth_cells=79534 die_area_um2=1.1043e+05 ... power_mw=130.55 period_ns=0.666
            setup_slack_ns=0.018318 hold_slack_ns=0.005747 ...
   SIGNOFF PASS sundance_scd_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... power_mw=117.67 period_ns=0.74 setup_slack_ns=0.092318 hold_slack_ns=0.005747 ...
   SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen, antenna, levels, record

Excerpts of the 1.5 GHz configuration's items:

.. code-block:: text

   slew/func/SS          0 pins over; worst _126381_/A1 0.2312 ns (at most 0.32)
   port_skew/func/SS/clk 0.015413 ns (at most 0.0333), 0 of 148 port registers over
   slew/func/TT          43.564 ps (at most 60)  [clock pins]
   drop/VDD              0.98243 % (at most 2.5)
   drop/VSS              0.75914 % (at most 2.5)
   die_area_um2          1.1043e+05 (at most 1.1271e+05)
   opens                 0 of 101656 signal nets open;  rules: 0 violations

The own checks at the 1.5 GHz grade:

.. code-block:: text

   PASS  scan shift     16 chains, 0 mismatched bits of 2048, 40 spare flops left out
   PASS  gated flops    99.75 % (at least 90 %)
   PASS  slvt share     8.20 % of standard cells (at most 28 %)
   load split clock 5.884, sequential 12.879, combinational 4.646, leakage LVT 0.1229, leakage SLVT 0.1035 mW
   PASS  idle power     7.39 % of full load (at most 15 %)
   PASS  load power     23.636 mW standard cells at full load (at most 25 mW)
   PASS  pin slew       SS func 0 of 4891 SRAM inputs over (worst 89.2 ps), 0 of 84 output ports over (worst 52.0 ps)
   PASS  pin slew       6 corner and mode runs within the limits (extracted parasitics)
   PASS  outline        core 414.720 x 259.200 um ..., die 419.040 x 263.520 um with a 2.16 um margin
   PASS  pin plan       171 ports as in flow/pin_plan.txt, and no other signal port in the DEF

At the 1.35 GHz grade, in ``build/checks_1350``, the clock-dependent
checks passed as well:

.. code-block:: text

   load split clock 5.296, sequential 11.590, combinational 4.181, leakage LVT 0.1229, leakage SLVT 0.1035 mW
   PASS  idle power     7.49 % of full load (at most 15 %)
   NOTE  load power     21.297 mW standard cells at full load, not judged (no limit given)
   PASS  pin slew       6 corner and mode runs within the limits (extracted parasitics)

At 1.35 GHz the standard cells take 21.30 mW in this check against
20.61 mW in release 1.3's, and 21.36 mW against 20.77 mW in the
sign-off power check (+0.59 mW, 2.8%); the setup slack is +92.3 ps
against +21.9 ps:
that is what the 1.5 GHz grade costs and gives at 1.35 GHz. The static
drop at 1.35 GHz is 0.88% on VDD and 0.68% on VSS.

Before and after, from the whole runs of T6 (commit 4a1047b) and T7:

==============================  ==============  ==============
Figure                          T6              T7
==============================  ==============  ==============
Die                             110,880 um2     110,425 um2
Setup, SS, 1.5 GHz              +22.9 ps        +18.3 ps
Setup, SS, 1.35 GHz             +96.9 ps        +92.3 ps
Hold, FF                        +6.7 ps         +5.7 ps
Worst slew, SS                  235.5 ps        231.2 ps
Port skew (limit 33.3 ps)       32.1 ps         17.7 ps
SRAM input slew, SS             91.9 ps         89.2 ps
SLVT share                      12.0%           8.2%
Leakage LVT, SLVT               0.121, 0.128    0.123, 0.104 mW
Standard cells, 1.5 GHz, TT     23.51 mW        23.64 mW
Standard cells, 1.35 GHz, TT    21.18 mW        21.30 mW
Idle, 1.5 GHz                   7.15%           7.39%
IR drop VDD, VSS                0.95%, 0.71%    0.98%, 0.76%
Routed cells                    93,798          94,798
==============================  ==============  ==============

The power rows are the full-load figures of the idle power check.

10. Release bars and drc draws
==============================

``signoff run CONFIG --release -j 14``, each with its own ``--out``,
ran on the same build after the whole run, one at a time, and compared
the 18 recorded figures of each configuration with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sundance_scd_1500: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sundance_scd: 31 passed; not applicable: frozen, antenna, levels

The 1.5 GHz run took 78 minutes, its first 18 beside the 1.35 GHz own
checks of the whole run and 21 more beside a CI run at low priority;
the 1.35 GHz run took 83 minutes.

``signoff run signoff/sundance_scd_1500.toml --only drc --seed 1`` and
``--seed 2``, each with its own ``--out``, ran on the same GDS beside
the start of the whole run (32 minutes each):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1913 s
           note: the deck ran on 227 of the die's 1134 windows; --seed draws others
           note: 161167 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1915 s
           note: 159559 markers lie in 17 rules that stock blocks break too, and are not judged

Each ended with the partial-run line ``SIGNOFF PARTIAL
sundance_scd_1500 (not signed off): 1 passed``, as a run of one check
does.

No RTL change was needed: every class closed by a physical fix.
