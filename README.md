# Sundance-SCD

Sundance-SCD is the pre-encode scene-change and complexity analyzer of one
encoder pipe. It receives each luma frame as 8x8 blocks on a 64-bit
AXI4-Stream, four samples a cycle, and for every 64-line strip it sends
rate control one record per 64x64 region (best motion offset in the
previous frame over -32..31 by -8..8, and the region's HEVC intra cost)
and one strip record (intra and inter sums, refresh flag, budget offset).
It is one flat ASAP7 block with 20 SRAM macros: 17 ring banks holding
289 decimated rows of both frames, two line-store macros and one
half-sum macro. Release 2.1 closes one layout at 1.5 GHz and signs it
off as a 1.5 GHz and a 1.35 GHz grade, with a smaller clock tree than
release 2.0 and an own check of its timing models against the layout;
release 1.3 is the signed-off 1.35 GHz block.

![Routed layout](doc/layout_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, packet and records are in [doc/interface.rst](doc/interface.rst),
the review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

**Status: release 2.1 is signed off at both grades on commit f1c6064
(Run 12). The release bars of both configurations are still to be run
on it, and release 2.0 (commit 3465610) stays signed off with its
release bars.** Sign-off is the machine's `signoff` command, and only
its SIGNOFF PASS counts. Release 2.1 keeps the function, RTL, outline,
pin plan, macro places and LEF abstract of release 2.0 and changes the
layout flow at the cause of 2.0's clock tree growth: the registers of a
clock gate are kept together in global placement, the SRAM launch
delay is shared above gates whose registers all feed SRAMs, and padding
that made the edge port registers late comes out
([runs/12](runs/12_clock_tree.rst)).

- One `make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --record"` run from a
  clean checkout of commit f1c6064, with an empty build folder, gave
  `SIGNOFF PASS sundance_scd_1500: 29 passed; not applicable: frozen,
  antenna, levels, faults, record` and `SIGNOFF PASS sundance_scd: 30
  passed; not applicable: frozen, antenna, levels, record`, with every own check passing at both grades and the floorplan checks
  passing (208 minutes, ending `1500: signoff 0, checks 0; 1350:
  signoff 0, checks 0`). runs/signoff.csv holds its figures.
- The drc check on the same GDS with `--seed 1` and `--seed 2`, each
  with its own output folder, passed with 0 judged markers (227 of
  1,134 windows in each draw).
- The layout keeps release 2.0's core, die, macros and every pin, and
  its LEF abstract equals release 2.0's and 1.3's byte for byte. The
  pending list [signoff/pending](signoff/pending) is empty.
- The clock tree, launch delay and spread targets are met; the clock
  power is 5.650 mW against at most 5.65 mW, 0.0003 mW over at full
  precision.

Release 2.0 (commit 3465610, [runs/11](runs/11_grade_1500.rst)) stays
signed off at both grades and buildable from its commit; its release
bars passed.

Release 1.3 (commit 2f7c2d8) stays signed off: one `make signoff` run
gave SIGNOFF PASS for its base and its ECO layout
([runs/09](runs/09_spares.rst), [runs/10](runs/10_eco_a.rst)), and the
release bars passed on both.

## Targets and results

The 2.1 columns come from the whole sign-off run of commit f1c6064
(Run 12) and its own checks, and the cell and tree counts from the flow,
`make clock-report` and `make clock-gates` on the same layout. The 1.35 GHz grade's own checks were also run alone on the same build
while the run was busy, with the same figures. The
2.0 column gives release 2.0 at 1.5 GHz from the whole sign-off run of
commit 3465610 (Run 11).

| Target | Limit | 2.1 at 1.5 GHz | 2.1 at 1.35 GHz | 2.0 at 1.5 GHz | Source |
|---|---|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | the same | 4.0 | bench `test=workload` |
| Region interval | at most 128 cycles | 128 | the same | 128 | bench `test=workload` |
| Strip latency | at most 192 cycles | 168 | the same | 168 | bench `test=workload` |
| Bench | all runs pass, RTL and netlists | 12 of 12 on the RTL; netlists 24 of 24 | the same | 12 of 12; 24 of 24 | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.8%, 99.8%; 26 of 30, 16 of 20, the survivors of 1.3 | the same | 99.8%, 99.8%; 26 of 30, 16 of 20 | sign-off |
| Equivalence | final netlist = RTL | sign-off `equiv` and `rtl` pass; `make equiv` in CI | the same | pass | sign-off, own |
| Setup slack, SS | at least 0 ps; release target +15 ps at 1.5 GHz | +23.7 ps | +97.7 ps | +18.3 ps | sign-off |
| Hold slack, FF | at least +5 ps | +8.5 ps | the same | +5.7 ps | sign-off |
| Pixel input hold, FF | release target +18 ps | +22.5 ps | the same | +18.7 ps | `make port-timing` |
| Worst slew, SS | at most 256 ps | 235.2 ps | the same | 231.2 ps | sign-off |
| SRAM input slew | at most 227 ps, every corner and mode | 88.1 ps at SS, 58.6 at TT, 43.4 at FF | the same | 89.2 ps at SS | own check |
| Output port slew | at most 320 ps | 51.2 ps at SS (`res_tdata[8]`) | the same | 52.0 ps at SS | own check |
| Port skew / clock-pin slew | 33.3 ps at 1.5 GHz, 37 ps / 60 ps | 20.6 ps / 44.1 ps | the same (limit 37 ps) | 17.7 ps / 43.6 ps | sign-off |
| Clock tree cells | release target: at most 1,167 and 67 launch delay buffers | 1,090 and 46 | the same | 1,319 and 151 | `make clock-report` |
| Register clock spread, SS | release target: at most 38 ps | 36.7 ps (306.6 to 343.3 ps) | the same | 49.4 ps | `make clock-report` |
| Leaf nets, half perimeter | - | 887 nets, 13,127 um | the same | 1,078 nets, 16,294 um | `make clock-gates` |
| Clock power, TT, sustained run | release target: at most 5.65 mW at 1.5 GHz | 5.650 mW | 5.085 mW | 5.88 mW | own check |
| Standard-cell power, TT, sustained run | at most 25 mW at 1.5 GHz; release target 23.64 mW | 23.45 mW | 21.12 mW | 23.64 mW | own check |
| The same, sign-off power check | - | 23.61 mW (130.44 mW with the macros' estimates) | 21.27 mW (117.57 mW) | 23.71 mW (130.55 mW) | sign-off |
| Idle power, gated flops | at most 15%, at least 90% | 7.73%, 99.75% | 7.83%, 99.75% | 7.39%, 99.75% | own check |
| Static IR drop | 2.5% per rail | VDD 0.92%, VSS 0.85% | VDD 0.83%, VSS 0.76% | VDD 0.98%, VSS 0.76% | sign-off |
| Timing models against the layout | every port within 5 ps, 12 views | 6 of 6 views within 0.9 ps at each grade (worst -0.9 ps, `scan_out[5]`, shift mode at SS) | the same | not checked | own check |
| DRC, LVS, routing | clean | pass; drc draws `--seed 1` and `--seed 2` pass | the same | pass; drc draws pass | sign-off |
| SLVT share | at most 28%; release target 10% | 8.27% (7,758 of 93,798 cells) | the same layout | 8.2% | own check |
| Synthesized cells | - | 79,534 by sign-off's count (79,554 by synthesis) | the same | 79,534 | sign-off, synthesis |
| Placed cells | - | 90,076 | the same | 89,998 | flow |
| Routed cells | - | 93,798 | the same | 94,798 | sign-off, flow |
| Utilization | 62% within 1 point | 61.89% | the same | 61.94% | sign-off, own check |
| Outline | core 414.720 x 259.200 um, die 110,425 um2, pins and macros of 1.3 | as release 1.3: die 419.040 x 263.520 um, 171 pins as planned, LEF byte-identical | the same | as release 1.3 | sign-off, floorplan check |

Figures that involve the SRAM macros rest on typical-only or abstract
views and are estimates.

![Clock tree](doc/clock_tree.png)

The clock tree of the 2.1 layout, drawn by `make doc-clock-image`:
the macros in grey, and each clock net as lines from
its driver to its loads, colored by level from the root (white, then
red and orange for the center driver and the taps) down to the leaves
(violet). The layout picture at the top is the same layout.

![SLVT cells](doc/vt_cells.png)

The SLVT cells of the same layout in red, the other cells in grey, and
the port cells held at the west and east edges in yellow, drawn by
`make doc-vt-image`.


## Closed and open

Closed for release 2.1: the trace of release 2.0's clock tree growth to
its cause (the registers of the ring lane gates split between the lane
logic and the bank pins in placement) and the fix there, with the tree
cells, launch delay buffers and register spread under their targets;
the pixel input hold back over 18 ps; an own check of the twelve
hand-off timing models against the flat layout at both grades, with
the views publishing the budget reference arrival and the port slacks
without reconvergence credit; the integration notes corrected on how
the level above derates the models; the metal-change scripts removed,
with release 1.3's commit keeping them; the whole sign-off run of both configurations with every own check; the two further drc draws.

Open for release 2.1:
- The release bars (`--release`) of both configurations on this
  layout.
- The clock group's power at 1.5 GHz is 5.650 mW (5.6503 mW) against
  a target of at most 5.65 mW ([runs/12](runs/12_clock_tree.rst),
  section 6).
- The search window gates and the ring control gate still carry the
  longest clock leaves, where a few registers of a wide group stand
  apart; no fix for those was tried.
- The model check compares the models with the flat block without
  the reconvergence credit that the flat port budgets take (up to
  46.8 ps on `scan_out[6]` in the shift mode), since a level above
  cannot have it; a model written with FF parasitics at SS was not
  caught and was not traced.
- CI took 33.1 minutes beside the sign-off run, over the 30-minute aim.

Open from release 2.0 and earlier, unchanged here: the placed and routed
cell targets of release 1.1 were missed; a spare flop has no clock
(DR-23); four mutants over all modules and four in control logic
survive, the same as in release 1.3; the region interval is exactly 128
cycles; the IR drop feeds every M9 strap as an ideal supply; the DRC
deck judges a draw of windows, and LVS is a trace of metal to the
cells' pins.

## Releases

| Release | Commit | Sign-off run | What changed |
|---|---|---|---|
| 2.1 | f1c6064 | [Run 12](runs/12_clock_tree.rst) | same netlist, outline, pins and LEF as 2.0; registers of each clock gate kept together in placement, SRAM launch delay shared above gates, padding out at the edge port registers, pixel input hold margin; 1,090 tree cells and 46 launch buffers against 1,319 and 151; own check of the timing models against the layout; signed off at both grades; release bars to come |
| 2.0 | 3465610 | [Run 11](runs/11_grade_1500.rst) (trials T1 to T7; whole run of T7) | change A in the RTL; one layout for a 1.5 GHz and a 1.35 GHz grade, in the outline, pins and macro places of 1.3; port cells by rule, SRAM input slew limit, SLVT by path; signed off at both grades |
| 1.3 | 2f7c2d8 | [Run 09](runs/09_spares.rst), [Run 10](runs/10_eco_a.rst) | 40 clusters of spare cells in the base layers; routed repair holds the slew to 256 ps and the setup to 20 ps at SS, and the scan chain heads get hold margin before routing; engineering change A in metal with one spare AND2 and 4 rerouted nets, signed off with its own configuration and a frozen table; hand-off views of the ECO layout |
| 1.2 | 231f2e1 | [Run 08](runs/08_clock.rst) | designed clock distribution: root at the pin, center driver and five taps from the floorplan on M6 and M7, gates moved to their groups and hung on the nearest tap, the ring gate above the taps, delayed clocks for port-enabled gates; 1,182 tree cells against 1,672; clock report and clock tree drawing |
| 1.1 | 99b0b44 | [Run 07](runs/07_recovery.rst) | same function, limits and testbench in 87,789 routed cells against 93,236: placement keeps no early repair buffers, SRAM hold bought with later launch clocks, hold repair only on missed ends with a 5 ps floor on the routed layout, registers may store their complement in synthesis and in the RTL's shift and macro registers, `scan_en` window in the hand-off |
| 1.0 | 876ec10 | [Run 06](runs/06_release.rst) | first release |

Release 2.0 stays buildable from commit 3465610, which Run 11 signed off
with `SIGNOFF PASS sundance_scd_1500: 29 passed; not applicable: frozen,
antenna, levels, faults, record` and `SIGNOFF PASS sundance_scd: 30
passed; not applicable: frozen, antenna, levels, record`, and with the
release bars `SIGNOFF PASS sundance_scd_1500: 30 passed; not applicable:
frozen, antenna, levels, faults` and `SIGNOFF PASS sundance_scd: 31
passed; not applicable: frozen, antenna, levels`; the drc draws with
`--seed 1` and `--seed 2` passed on its GDS.

Release 1.3 is the layout of engineering change A at commit 2f7c2d8,
signed off by Runs 09 and 10, and stays buildable from that commit.
There, `make eco-handoff` rebuilds every hand-off view of the ECO layout
into `build/eco/handoff/`. Run 09 gave `SIGNOFF PASS sundance_scd: 29
passed; not applicable: frozen, antenna, rebuilt, levels, record` for
the base, and Run 10 `SIGNOFF PASS sundance_scd_eco: 30 passed; not
applicable: antenna, levels, faults, record` for the ECO. The release
bars on the same build gave `SIGNOFF PASS sundance_scd_eco: 31 passed;
not applicable: antenna, levels, faults` for the ECO and `SIGNOFF PASS
sundance_scd: 30 passed; not applicable: frozen, antenna, rebuilt,
levels` for the base. The drc check on the ECO's GDS with `--seed 1`
and `--seed 2` passed with 0 judged markers.

Release 1.2 stays buildable from commit 231f2e1, which Run 08 signed
off with `SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen,
antenna, levels, record`, and with the release bars `SIGNOFF PASS
sundance_scd: 31 passed; not applicable: frozen, antenna, levels`.
Release 1.1 stays buildable from commit 99b0b44 (Run 07) and release
1.0 from commit 876ec10 (Run 06), each signed off with the same two
verdicts.

## Building and testing

The tools are named only in [tools/](tools/README.rst), which gives their
versions and which one runs each step. The project needs the `signoff`
command, Verilator, KLayout, ImageMagick, Python 3 with numpy and pytest,
OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, one verdict line each |
| `make gds equiv` | synthesis to GDS at the 1.5 GHz constraints, with the repair stage on the routed layout, and equivalence under `build/` |
| `make handoff`, `make handoff-commit` | every hand-off view in `build/handoff/`, with Liberty models and SDC of both grades and modes at SS, TT and FF; the LEF and Liberty views into `views/` |
| `make signoff` | the layout rebuilt to GDS with its hand-off views, both sign-off configurations, and the own checks, those that depend on the clock at each grade (`THREADS=8 SIGNOFF_FLAGS="-j 14 --record"` for a recorded run) |
| `make checks`, `make grade-checks GRADE=1350` | the own checks; the clock-dependent ones (idle power, SRAM input and output port slew) at the named grade |
| `make early` | the early checks of both configurations on the placed layout |
| `make path-classes` | failing setup endpoints of a saved stage by path class |
| `make unit-sizes` | cells and registers of each unit, synthesized alone |
| `make net-slew`, `make buffer-counts` | worst slew of the wide nets, buffers by cause |
| `make clock-report`, `make doc-clock-image` | clock arrival, spread and tree cells at SS, TT and FF; the clock tree drawing in `doc/` |
| `make clock-gates` | registers, spread, tree cells and launch delays under each clock gate, and the longest leaf nets |
| `make check-models`, `make check-models-bad` | the hand-off timing models against the flat block at a grade; the same check shown failing on a model of the wrong mode |
| `make test-long` | the longer cases (1920x1088, 1280x720, 7680x128) |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases/` |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.
