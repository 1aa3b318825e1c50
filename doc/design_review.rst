.. =====================================================================
.. design_review.rst : review findings and their coverage
.. =====================================================================

===========================
Sundance-SCD Design Review
===========================

1. Findings
===========

The plan was reviewed against the requirements by working concrete
cases through it. Each fault that was shown with a failing case is
listed in the following table with its fix and the test or run that
covers it. The status column gives the state of that test on the
design: passed or open. Bench runs are named by their plusargs in the
testbench's run list, and all twelve pass in the landing checks. The
longer cases and the unit runners also run there.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Beat A is presented and ``res_tready`` is low at the next edge.
       With only a registered copy of ``res_tready`` the output register
       loads beat B, so A is lost, or A is sent twice when it was taken.
     - high
     - ``res_tready`` drives the output register's hold select directly.
       ``advance`` uses the registered copy, and a queue takes the beat
       produced during the one-cycle lag (one entry since DR-11).
     - ``test=narrow +ready=pattern`` (single, consecutive, alternating
       and long refusals), the random backpressure runs
       ``test=random_a +seed=1``, ``test=random_b +seed=2``,
       ``test=edge_rows``, ``test=malformed`` and ``test=reset_mid``, with
       the bench's check that a refused beat stays stable
     - passed
   * - DR-2
     - Between frames ``advance`` stays high, so about 15,000 gated flops
       keep clocking and idle power is about 55% of full load.
     - high
     - Each clock gate's enable is ``advance`` and the group's registered
       busy flag, or the internal reset. Busy flags clear after the drain.
     - idle against workload standard-cell power on the routed layout
       (8.0% at TT with extracted parasitics, Run 02 layout; at SS, TT
       and FF from Run 13 on, 14.94% at SS and 1.35 GHz there), and the
       gated flop share (99.9% of flops behind a gate)
     - passed
   * - DR-3
     - With a packet during frame f, the last strip of f is searched and
       costed up to 190 cycles into frame f + 1 and would use the new
       gain, threshold and size.
     - high
     - Every field that the search, strip logic and results use is
       latched with each strip and travels with it.
     - ``test=config_swap``
     - passed
   * - DR-4
     - At 1920x1088 row 0 is always in bank 0, so the rows above the
       frame needed by banks 9 to 16 and the rows below it are in other
       banks. A per-bank window cannot replicate them.
     - high
     - Two registered edge buses carry the windows of rows 0 and Hd - 1
       to every bank's window.
     - ``test=edge_rows`` (512x320, the bank of row 0 moves by 3 each
       frame) and ``test=workload`` (512x128 needs both buses in one
       region), and the longer cases at 1920x1088 (Hd = 68, row 0
       always in bank 0) and 1280x720 (the bank of row 0 moves by 14
       each frame)
     - passed
   * - DR-5
     - A gap in the cycle after a macro read lets a free-running macro
       read again or drive X, so the capture register takes a wrong word.
     - high
     - Each macro's clock is behind the gate of the stage that drives its
       address, and a capture register loads only after a read issued
       while the stage advanced.
     - ``test=random_a +gaps=sweep`` (a one-cycle gap after every beat
       position of a block), and the random-gap runs
       ``test=random_a +seed=1``, ``test=random_b +seed=2`` and
       ``test=malformed``
     - passed
   * - DR-6
     - ``rst_n`` is sampled low and every flop clears one edge later, so
       the source completes a transfer that the cleared intake drops.
     - medium
     - ``rst_n`` is registered twice. The first stage forces
       ``pix_tready`` and ``res_tvalid`` low, the second resets the rest,
       and ``pix_tready`` rises only after the second stage releases.
     - ``test=reset_mid``, with a beat offered in every cycle around
       assertion and release and a second reset of the minimum length
     - passed
   * - DR-7
     - At 7680 wide 120 region intra sums of 21 bits are open at once,
       with no storage planned for them.
     - medium
     - The open sums are kept in the 16 spare words of each line-store
       macro, six a word, with one read-modify-write per region and
       block row.
     - longer case at 7680x128 comparing all 120 region records of
       each strip
     - passed
   * - DR-8
     - The kit's models of the two larger macros OR each write into the
       old word, and the 128x64 macro has only an empty stub.
     - medium
     - The project's own behavioral model of each macro is used in every
       simulation and named in the sign-off configuration.
     - every bench run, each of which rewrites line-store and ring words
       over at least two block rows and two frames
     - passed
   * - DR-9
     - A core fixed at first placement ends at 63.7 to 66.0% utilization
       once cell area grows by 8 to 24% through scan, clock tree, repair
       and hold buffers.
     - medium
     - The core is sized for the routed cell area, set again after the
       first routed run, and then frozen.
     - floorplan check on the routed layout (61.17%, 1.600, Run 02)
     - passed
   * - DR-10
     - After an idle gap of 11 cycles between strips, the old strip's
       last region-sum access and the next strip's first top-sample read
       fall in the same cycle of the single-port line store, and nothing
       arbitrates them.
     - high
     - Line reads and writes have priority. A region-sum read or write
       waits in a request register until the line store has a free
       cycle, and the sum that depends on it waits for it.
     - directed test of the intra unit with every idle gap from 0 to 40
       cycles between two strips (tests/unit), which fails with the wait
       removed, and the bench run ``test=ring_wrap +gaps=strips``, which
       puts 0 to 40 idle cycles after each strip
     - passed
   * - DR-11
     - A mutant that writes the third result-queue entry on every enqueue
       survives every bench run. A beat is queued only in a cycle with
       ``advance`` high and a refused beat in the output register, and
       the registered stall holds ``advance`` low until the queued beat
       has moved on, so the four-entry queue never holds a second beat.
       Three entries, their clock gates and the pointers serve no
       function.
     - low
     - The queue has one entry behind one clock gate and a one-bit
       occupancy, sized to the bound derived in the specification
       (Sundance-SCD Specification, section 9.1).
     - the bench's assertion that the queue occupancy stays within
       ``RESULT_QUEUE_BOUND`` in every run, among them
       ``test=narrow +ready=pattern`` and the random backpressure runs
     - passed
   * - DR-12
     - A mutant that inverts the reset value of the reduction's
       ``stage_b_valid_q`` survives every bench run. The internal reset
       opens the reduction's clock gate and clears ``stage_a_valid_q`` at
       its first edge, which clears ``stage_b_valid_q`` at the second.
       The reset matters only for one edge of internal reset, below the
       minimum of four.
     - low
     - The reset of ``stage_b_valid_q`` is removed, and the flag loads
       with the data registers of its stage.
     - ``test=reset_mid``, the random-start resets of the unit tests and
       the four-state check that no control output is unknown after
       reset
     - passed

   * - DR-13
     - Clock plan, tap arrival. The center driver reaches the outer taps
       18 to 19 ps after the middle tap on double-width M6 and M7, not
       35 ps, so a BUFx16f matching buffer of 30 ps makes the middle tap
       the latest by 11 to 17 ps. Trimming the other taps down to BUFx8
       to match breaks the 60 ps clock slew at SS.
     - medium
     - Tap sizing is dropped and every tap is a BUFx24. The matching
       buffer stays, and the gate whose group spans the core (the ring's
       bank control with the SRAM clocks) takes its later edge. The tree
       builder balances the whole tree below the taps and absorbs what
       the taps leave.
     - clock report of the release layout (Sundance-SCD Runs, Run 08),
       sign-off ``clocks`` and ``slack``
     - passed
   * - DR-14
     - Clock plan, port registers. A 30 ps skew bound within a tap and a
       3 ps tap match let a port register sit 33 ps from the mean at SS,
       over the 30 ps window of the sign-off clock check.
     - medium
     - The clock report gives every port register's offset from the mean
       at SS and FF. Clock delay ahead of a port-enabled gate is taken
       out again where its registers end more than 10 ps after the mean.
     - clock report (Run 08), sign-off ``clocks``
     - passed
   * - DR-15
     - Clock plan, gate enable budget. A gate's clock arrives about
       117 ps before its registers, and an enable from a port or from
       ``advance`` is checked against that earlier edge. With
       ``res_tready`` at 370 ps from the mean, the result gates miss.
     - high
     - Gates whose enable comes from an input port through logic alone
       get up to three buffers of clock delay ahead of them. ``advance``
       and the reset are timed by the sign-off at every corner; their
       trees are kept from Release 1.1.
     - sign-off ``slack`` (gating checks, func at SS), Run 08 worst paths
     - passed
   * - DR-16
     - Clock plan, scan shift. A register behind SRAM launch delay
       buffers, linked from an undelayed flop of the same leaf, misses
       shift-mode hold by 15 ps at two buffers.
     - medium
     - No change. The delayed registers form a clock leaf of their own,
       so a chain laid by clock leaf enters them only from another leaf,
       and shift-mode hold repair pads those links. The chain lengths in
       section 12.4 now give the rule and the count of the release.
     - sign-off ``slack`` (scan_shift hold), the scan shift simulation
     - passed
   * - DR-17
     - Clock plan, shared tree. Groups that exchange data can fall to
       different taps where their spans cross a tap boundary, and the
       ring gate clocks all 17 banks from one point, away from their
       capture and write registers, so the derated unshared part grows.
     - medium
     - Gates are hung by their own centroid, and the ring gate, whose
       group spans the core, hangs above the taps. Splitting the ring
       gate by bank would change the netlist and is not done.
     - sign-off ``slack`` (hold at FF), hold cells by cause (Run 08)
     - passed
   * - DR-18
     - Spare plan, wire cost. A spare AND2 at the 95th-percentile
       distance of 31 um, put into a net driven by an x1 gate, costs
       about 100 ps at SS (gate, driver load and 62 um of wire), not the
       20 ps that the plan gave for the wire alone.
     - medium
     - The rule is derived again from the library (about 100 ps at the
       95th percentile, 60 ps at the mean), and a change on a path with
       less slack takes its gate on a net off the critical path. ECO A
       does so: a gate at each offset register's input missed setup by
       10.9 ps on the trial base.
     - ECO timing of the changed paths (Sundance-SCD Runs, Run 10)
     - passed
   * - DR-19
     - ECO plan, control point search. Registers that hold their value
       through their input would load the clear only in some random
       words, so a net of the reset tree could pass the search first
       and clear the offset in every cycle of the flag.
     - medium
     - The offset registers load at every edge of their clock, with no
       hold path. The search is a finder only: the stage stops unless
       the changed netlist equals the patched one on random words, and
       the equivalence checker and the sign-off command prove it.
     - ``make eco-cones``, ``make eco-equiv``, sign-off ``equiv`` and
       ``rtl`` of the ECO configuration
     - passed
   * - DR-20
     - ECO plan, polarity. Synthesis may store a register's complement.
       A refresh register stored inverted gives the flag itself on QN,
       and the AND would clear the offset of every strip that is not
       refreshed.
     - medium
     - The script reads the base's register record and stops unless the
       refresh register keeps its polarity. An offset bit stored
       inverted would leave the search without a control point, and a
       register whose polarity changed in the patched synthesis would
       show in the cone comparison; both stop the stage.
     - ECO stage, cone comparison
     - passed
   * - DR-21
     - ECO plan, dont_touch. Reconnecting a spare that is kept from
       repair, or one of its tie net's pins, stops the database with
       ODB-0369, ODB-0370 or ODB-0372.
     - medium
     - The spare and its tie net are released for the edit and kept
       again, as the specification states.
     - ECO stage
     - passed
   * - DR-22
     - Spare plan, checks. STA lists each spare flop's clock pin as
       unclocked (40 per mode), and 40 scan flops lie outside the
       chains, which failed the project's chain checks.
     - medium
     - The chain checks leave a flop out only where its name has the
       spare prefix and its clock pin is on a tie net, and fail a
       spare-named flop on a clock. The gating share counts the spare
       flops as ungated.
     - tests of the floorplan, scan shift and gating checks; sign-off
       ``clocks`` and ``slack`` of both configurations (Run 09, Run 10)
     - passed
   * - DR-23
     - Spare plan, later use of a spare flop. Its clock pin on a leaf
       adds a sink to the tree, which a frozen comparison that keeps the
       clock tree fails, and a leaf under a gate loads the bit only when
       that group's enable is true.
     - medium
     - The specification asks for a leaf whose gate enable covers the
       bit's load condition, or the ungated leaf driver, and states that
       such a change cannot keep the clock tree in its frozen table.
     - none yet; no change uses a spare flop
     - open
   * - DR-24
     - Spare plan, figures. The band was 91.7 um high in section 12.2
       and 91.2 um in 12.6, the channels 23.27 and 23.23 um against
       about 23.1 um, and clusters placed at centroids can stand 83 um
       apart, not at most 46 um.
     - low
     - The floorplan's figures are taken from the macro edges (band
       91.2 um, channels 23.09 and 23.06 um). The grid is given as a
       pitch, with the measured distances as the bound.
     - spare report of the placed and routed base (Run 09)
     - passed
   * - DR-25
     - ECO plan, control point depth. A net one level ahead of the
       registers with three loads that move cannot reach 16 registers
       at that level.
     - low
     - The control point is one level ahead of the nearest offset
       register and more levels ahead of the others, as now stated.
     - ECO stage report (Run 10)
     - passed
   * - DR-26
     - ECO plan, timing. The rerouted nets also load their drivers'
       other fanout: the refresh register's output gains about 31 um of
       wire, which slows its other paths.
     - low
     - The stage reports every path through each rerouted net at SS
       (setup) and FF (hold), and the ECO configuration times both modes
       at every corner.
     - ECO stage reports and sign-off ``slack`` (Run 10)
     - passed
   * - DR-27
     - Grade plan, SRAM write data. The slew repeaters' delay was taken
       from release 1.3's 70 ps. In trial T1 the path kept +25.4 ps,
       under the plan's own 30 ps floor, and one more BUFx4 (28 to
       40 ps derated) takes it below 0.
     - medium
     - The plan gives the move as built. A launch delay buffer comes out
       again once the derated setup slack of all that its registers
       launch falls under 30 ps, the layout stages hold the SRAM inputs
       to 200 ps, and the hold repair pads the hold still missing.
     - Run 11 trial T5 (SRAM inputs +13.3 ps after global route, met
       routed, hold +6.8 ps at FF), ``make check-pin-slew`` (worst SRAM
       input 91.9 ps at SS). The hold cells this took were not counted.
     - passed
   * - DR-28
     - Grade plan, SLVT swap. The swap stops when the swapped cells would
       gain the deficit at 20% of their delay, while the Liberty gain is
       17.3% on average, so one pass gives about 86% of each deficit.
     - medium
     - The swap re-times the paths after each pass and repeats on those
       still short, up to three passes, and the setup repair of the
       layout tool follows. The plan now says so.
     - Run 11 trial T5 (routed +24.4 ps at SS, 12.0% SLVT)
     - passed
   * - DR-29
     - Grade plan, Liberty figures. The SLVT clock gate's 11 ps gain holds
       only at a 20 ps clock slew (7.1 ps at 40 ps), the SDFHx1 setup
       is 23 to 25 ps rather than 20, and the listed moves on the
       ``res_tready`` gate path give 29.2 ps against a cut of 40.2 ps.
     - medium
     - The setup budget uses 24 ps at a 40 ps slew on both pins. The
       figures at mixed slews are removed, and the gate path's budget
       gives way to its measured result with the moves as built (port
       gate SLVT ICGx2 at the edge with its registers, clock delay).
     - Run 11 trial T5 (gate path +14.3 ps after global route, met
       routed)
     - passed
   * - DR-30
     - Grade plan, port reference. The gate row counted from a late
       reference of 348.7 ps, not 1.05 x 324.2 = 340.4 ps from the mean,
       so its budget is 130.3 ps and the deficit 31.9 ps, not 122.0 and
       40.2 ps.
     - medium
     - Budgets count from the mean register arrival, as the constraints
       set it. The derivation of each port's inside path is removed,
       because T5 timed every port path.
     - Run 11 trial T5 (no port path under +20 ps after global route
       but the ``res_tready`` gate at +14.3 ps)
     - passed
   * - DR-31
     - Grade plan, power. The SLVT internal energy was held at 0.3 to
       0.6 mW from 10% to 28%. At 0.047 mW a point the standard cells
       reach 25.40 mW at 28%, and with 4% buffers cross 25 mW at about
       21% SLVT.
     - medium
     - The plan gives the estimate at T5's 12.0% share (24.1 to
       24.5 mW) and the shares at which the target is crossed (about
       21% with 4% buffers, 28% with 2%). No 15% limit is added, since
       the flow's swap limit is the 28% bar and T5 reached 12.0%.
     - the own idle power check of the whole sign-off run of trial T6
       (Run 11, section 7): 23.51 mW of standard cells at full load at
       TT and 1.5 GHz, at 12.0% SLVT; and of trial T7 (section 9):
       23.64 mW at 8.2% SLVT
     - passed
   * - DR-32
     - Grade plan, total power. The total of 117.1 mW counted the macros
       twice, as the specification estimates and as Liberty figures.
     - medium
     - The macros are counted once, with the specification estimates
       (81.2 mW at 1.5 GHz), which bound the drop. The total is 105.3
       to 105.7 mW, and the drop 0.96% on VDD and 0.70% on VSS.
     - the whole sign-off run of trial T6 (Run 11, section 7): power
       130.5 mW with the macros' Liberty power and estimates, static
       drop VDD 0.95% and VSS 0.71%, estimates as the macros' views are;
       trial T7 (section 9): 130.55 mW, VDD 0.98% and VSS 0.76%
     - passed
   * - DR-33
     - Grade plan, port registers. The SDFHx2 has only QN, yet the rule
       said it drives only the port's INVx3 and BUFx4, which leaves no
       output for the next flop's scan input or the hold select's
       feedback. The 135 ps estimate counted neither load.
     - medium
     - The plan states that the rule fixes the register's cell and
       place, not its loads. QN also drives the next scan input and any
       internal load (``res_tvalid`` also feeds the output load logic).
       The estimate gives way to T5's result.
     - Run 11 trial T5 (no output path under +20 ps after global route),
       ``make check-pin-slew`` (output ports at most 49.6 ps at SS)
     - passed
   * - DR-34
     - Grade plan, output gate delay. The delay ahead of the output gate
       is also bounded by the sign-off's 37 ps port register skew check,
       not only by the margin of its paths.
     - medium
     - A port gate's clock delay comes out again where its registers end
       more than 10 ps after the block's mean arrival, and the plan now
       says so.
     - sign-off timing of both configurations on trial T5 of Run 11:
       port skew 32.1 ps, within the 33.3 ps (5% of 666 ps) of the
       1.5 GHz grade, 1.2 ps to spare
     - passed
   * - DR-35
     - Grade plan, ring capture gates. Three gate enables of the ring
       captures, 6.5 ps short at 666 ps, stood in neither the class
       table nor the clock plan.
     - low
     - The class table has a row for them. The SLVT swap and the setup
       repair take them like any other path.
     - Run 11 trial T5 (no endpoint under +20 ps after global route among
       them). Their T1 slack was not read.
     - passed
   * - DR-36
     - Grade plan, stage enable. ``advance``, the widest-fanout enable,
       had no slack at 666 ps, and the port rule was taken to move its
       sources to opposite edges.
     - low
     - Its sources, ``u_intake.starve_q`` and ``u_result.res_stall``,
       take their inputs through logic, so the port rule leaves them to
       placement. The plan assumes that the repair and the enable tree
       hold their paths, and gives T5's figure.
     - Run 11 trial T5 (no failing endpoint). A timing session on T5's
       routed layout outside the flow gave at least +62.7 ps at SS on
       the 169 endpoints that the two registers reach.
     - passed
   * - DR-37
     - Grade plan, useful skew. The group sizes ignored the derates. One
       BUFx4 buys 25.7 to 36.1 ps against the 32.2 ps that the pending
       write addresses need, and the rounding registers need 28.9 to
       33.0 ps, a narrower window than one BUFx4's spread.
     - low
     - None needed. The useful-skew groups were not built, because every
       class closed without them, and the table is removed. The SRAM
       launch delay, the only delay on a leaf of its own, is timed
       again with the derates after each buffer.
     - Run 11 trial T5
     - passed
   * - DR-38
     - Grade plan, useful skew. The groups could not be traced to the
       classes: a later clock on the intra sum registers, a ring address
       group of 8.2 ps and 327 of 697 endpoints (the listed groups hold
       441).
     - low
     - None needed. The groups and their count are removed with the
       useful-skew table, and the class table gives the moves as built.
     - Run 11 trial T5
     - passed
   * - DR-39
     - Grade plan, port rules. One item resized the ``scan_out`` buffers
       and the next kept port cells from resizing, and the slew limit
       was 256 ps at standard-cell pins in one place and 320 ps in
       another.
     - low
     - The scan output gates and buffers are not port cells under the
       rule, so the repair sizes them. Every standard-cell pin, port
       drivers included, is held to 256 ps at SS, and the output ports
       carry the library's 320 ps in the constraints.
     - ``make check-pin-slew`` on T5 (output ports at most 49.6 ps at SS)
     - passed
   * - DR-40
     - Grade plan, small faults. T1's worst slack was -60.1 ps in the text
       and -59.7 ps in the table, the median clock variation 14 and
       15 ps, the ICGx3 setup 51.1 and 51.2 ps, and 263.5 - 135 was
       rounded to 125 ps. The plan named an RTL change in the offset rule
       and a retiming that it never described.
     - low
     - The T1 gate row carries Run 11's -60.1 ps, and the median is
       14 ps. The ICGx3 and output path estimates are removed. The plan
       states that the RTL differs from release 1.3 only by change A,
       which adds no register, step or record beat, and drops the
       retiming and the fallback RTL change.
     - the sign-off bench run on the RTL with change A in CI: 4.0
       samples a cycle, a region every 128 cycles, strip latency 168
       cycles
     - passed

2. Notes
========

DR-10 was first found by reasoning on the plan. The directed test
meets the collision at idle gaps of 14, 15 and 30 cycles, where a sum
access is held back for a line access, and a copy of the line store
without the wait fails at gaps of 14 and 30 cycles.

The platform's default list of cells not to use bars the scan flops and
the clock gate cells. The flow lifts that bar, because scan and clock
gating need them.

DR-13 to DR-17 come from the review of the clock plan of release 1.2
(specification section 12.4), which worked seven cases through the plan
with the library's delays and the layers' resistance: tap arrival and
skew, the gate enable budget, the SRAM hold margin with its later
launch clocks, scan shift on chains laid by clock leaf, the idle tree
power, the IR drop under the large tree buffers and the sharing of the
tree by groups that exchange data. The idle power (about 1 pF switching
with every gate off, against 10.5 pF of register clock pins), the IR
drop under the tree buffers (3.6 mV at most) and the SRAM hold margin
showed no fault.

DR-18 to DR-26 come from the review of the spare-cell plan and of
ECO A (specification sections 12.6 and 13), which worked seven cases
through them with the library's delays and pin loads: the distance to
the spares of each needed type, the timing of the patched path at SS
and FF with the rerouted wire, utilization, routing and the grid,
spares and scan, the frozen comparison, the soundness of the control
point method, and the rule against the strip logic. The patched path's
own timing (setup about 290 to 380 ps of margin at SS, hold at least
45 ps at FF), the spare count and area (880 cells, 91 um2) and the
stability of the refresh flag when the offset loads showed no fault.

DR-27 to DR-40 come from a review of the grade plan at 1.5 GHz
(specification section 14) that was made from the requirements and the
plan alone, with the cell figures read from the library's Liberty
tables (bilinear interpolation, worst arc). It found 14 faults, 8 of
medium and 6 of low severity, and none high. The plan was then
corrected against the trials of Run 11, whose layout T5 closed every
stage at 666 ps with no RTL change.

DR-11 and DR-12 were also checked once with a model checker, outside
the landing checks. With ``advance`` formed from the registered stall
and every other input of the result unit free, the queue never held
more than one beat, and the one-entry queue gave the same port outputs
as the four-entry queue of commit 04383e5. With ``advance`` left free,
the bound failed. In the reduction every valid flag was low after each
reset of two or more edges, and a reset of one edge left
``stage_b_valid_q`` high.

3. Mutant survivors
===================

The mutant check draws 30 mutants over all modules and 20 in control
logic. On the RTL of DR-11 and DR-12 it catches 26 and 16 of them. The
four survivors of the draw over all modules are given in the following
table with the reason that no legal input or legal reset shows them.
The reasons come from the RTL and from runs on copies of the RTL with
the change applied by hand, as each row says. Two of them mark logic
that serves no function on legal inputs. Both are kept, because each is
a few gates of logic shared with cases that need it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Why no legal input shows it
     - Finding
   * - Upper column limit (Wd - 4) in the search's first-step plan
     - The plan of step 0 starts at column 4R - 32, at most Wd - 36, so
       the upper clamp never applies there. The same change in both
       copies of the plan fails 11 of the 12 bench runs.
     - the upper clamp of the first-step plan is dead logic on legal
       inputs
   * - ``finish_q`` guard of the strip logic's pair firing
     - The next strip's first pair comes at least about 1,100 advancing
       cycles after a strip's last, since a strip is at least 2,048
       beats, while the finishing steps take 9 cycles. An assertion that
       no pair is ready while a strip record is finishing held in the 12
       bench runs and in 8 more with random or patterned refusal.
     - the guard is dead logic on legal inputs
   * - Bit 1 of ``bottom_limit_q`` inverted with its hold path
     - The inverted bit also feeds the register's hold path, so it
       toggles at every edge that does not reload it, and it is read
       only an odd number of edges after each load, when it shows the
       true value.
     - none
   * - Reset value of ``res_stall``
     - A stall flag of 1 holds the stages only during reset and for one
       cycle after it, while the ports are closed and nothing is in
       flight. A copy with the change passes the 12 bench runs and the 3
       unit runs.
     - none
