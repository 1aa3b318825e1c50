# Sundance-SCD

Sundance-SCD is the pre-encode scene-change and complexity analyzer of one
encoder pipe. It receives each luma frame as 8x8 blocks on a 64-bit
AXI4-Stream, four samples a cycle, and for every 64-line strip it sends
rate control one record per 64x64 region (best motion offset in the
previous frame over -32..31 by -8..8, and the region's HEVC intra cost)
and one strip record (intra and inter sums, refresh flag, budget offset).
It is one flat ASAP7 block with 20 SRAM macros: 17 ring banks holding
289 decimated rows of both frames, two line-store macros and one
half-sum macro. Release 2.2 closes one layout at 1.5 GHz and judges it
as a 1.5 GHz and a 1.35 GHz grade, with its idle power held under 15%
of full load at SS, TT and FF and `scan_en` timed in the scan shift
mode.

![Routed layout](doc/layout_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, packet and records are in [doc/interface.rst](doc/interface.rst),
the review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

**Status: release 2.2 (commit 20beceb, Run 13) is signed off at both
grades with the release bars by one whole `make signoff` run of that
commit.** Sign-off is the machine's `signoff` command, and only its
SIGNOFF PASS counts. Release 2.2 keeps the function, RTL, outline, pin
plan, macro places, placement, clock tree and LEF abstract of release
2.1. The idle share
is now judged at SS, TT and FF; at SS release 2.1's layout was over the
limit (15.95% at 1.35 GHz), because an SLVT cell leaks about six times
as much as its LVT twin there. The routed repair stage now gives the
SLVT cells that the routed timing can spare their LVT twins (7,758 SLVT
cells down to 2,603), and the scan shift constraints time `scan_en`, so
that the hand-off views carry its setup and hold
([runs/13](runs/13_idle_corners.rst)).

- `make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --release"` ran from a
  clean checkout of commit 20beceb with an empty build folder, and
  nothing in the checkout changed while it ran. It took 206 minutes and
  ended `1500: signoff 0, checks 0; 1350: signoff 0, checks 0`:
  - `SIGNOFF PASS sundance_scd_1500: 30 passed; not applicable: frozen, antenna, levels, faults`
  - `SIGNOFF PASS sundance_scd: 31 passed; not applicable: frozen, antenna, levels`
  - every own check passed at both grades, and the floorplan checks on
    the routed layout passed.
- The commits after 20beceb change only this README, the integration
  notes, the run record and the runs table.
- The layout keeps release 2.1's core, die, macros and every pin, and
  its LEF abstract equals release 2.1's, 2.0's and 1.3's byte for byte.
  The pending list [signoff/pending](signoff/pending) is empty.
- The idle share at SS is 14.94% at 1.35 GHz, 0.06 points under the
  limit; the 1.5 GHz grade has 14.22%.

Releases before 2.2 were judged with the idle share at TT alone.
Release 2.1 (commit f1c6064, [runs/12](runs/12_clock_tree.rst)) was
signed off at both grades by its whole sign-off run and stays buildable
from its commit, but it misses the idle target at SS: 15.95% at
1.35 GHz by the check of Run 13. Releases 2.0 (commit 3465610,
[runs/11](runs/11_grade_1500.rst)) and 1.3 (commit 2f7c2d8,
[runs/09](runs/09_spares.rst), [runs/10](runs/10_eco_a.rst)) were
signed off in the same way and stay buildable, and were not measured at
SS, so they are not shown to meet that target. Release 2.2 is the
release that meets every target of the requirements, the idle share at
SS included, and the one for the slot. The metal-change scripts and
patches of release 1.3 stand in [eco/](eco/README.rst) as they were at
commit 2f7c2d8, where they run; neither make nor CI runs them here.

## Targets and results

The 2.2 columns come from the whole sign-off run of commit 20beceb
(Run 13) and its own checks, and the cell and tree counts from the flow,
`make clock-report`, `make clock-gates` and `make port-timing` on the
same layout, which the clean build gave byte for byte. The 2.1 column
gives release 2.1 at 1.5 GHz from the whole sign-off run of commit
f1c6064 (Run 12).

| Target | Limit | 2.2 at 1.5 GHz | 2.2 at 1.35 GHz | 2.1 at 1.5 GHz | Source |
|---|---|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | the same | 4.0 | bench `test=workload` |
| Region interval | at most 128 cycles | 128 | the same | 128 | bench `test=workload` |
| Strip latency | at most 192 cycles | 168 | the same | 168 | bench `test=workload` |
| Bench | all runs pass, RTL and netlists | 12 of 12 on the RTL; netlists 24 of 24 | the same | 12 of 12; 24 of 24 | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.8%, 99.8%; 26 of 30, 16 of 20, the survivors of 1.3 | the same | 99.8%, 99.8%; 26 of 30, 16 of 20 | sign-off |
| Equivalence | final netlist = RTL | sign-off `equiv` and `rtl` pass; `make equiv` in CI | the same | pass | sign-off, own |
| Setup slack, SS | at least 0 ps; release target +15 ps at 1.5 GHz | +19.8 ps | +93.8 ps | +23.7 ps | sign-off |
| Hold slack, FF | at least +5 ps | +8.5 ps | the same | +8.5 ps | sign-off |
| Pixel input hold, FF | release target +18 ps | +22.5 ps | the same | +22.5 ps | `make port-timing` |
| `scan_en`, scan shift | timed at SS and FF | setup +3,172.9 ps at SS, hold +171.7 ps at FF; views carry its arcs | the same | not timed | views, model check |
| Worst slew, SS | at most 256 ps | 235.2 ps | the same | 235.2 ps | sign-off |
| SRAM input slew | at most 227 ps, every corner and mode | 91.0 ps at SS, 60.1 at TT, 43.6 at FF | the same | 88.1 ps at SS | own check |
| Output port slew | at most 320 ps | 51.2 ps at SS (`res_tdata[8]`) | the same | 51.2 ps at SS | own check |
| Port skew / clock-pin slew | 33.3 ps at 1.5 GHz, 37 ps / 60 ps | 14.3 ps at FF (scan shift 96.3 ps, limit 500 ps) / 44.0 ps | the same (limit 37 ps) | 20.6 ps / 44.1 ps | sign-off |
| Clock tree cells | release 2.1 target: at most 1,167 and 67 launch delay buffers | 1,090 and 46 | the same | 1,090 and 46 | `make clock-report` |
| Register clock spread, SS | release 2.1 target: at most 38 ps | 36.7 ps (306.6 to 343.3 ps) | the same | 36.7 ps | `make clock-report` |
| Leaf nets, half perimeter | - | 887 nets, 13,127 um | the same | 887 nets, 13,127 um | `make clock-gates` |
| Clock power, TT, sustained run | release 2.1 target: at most 5.65 mW at 1.5 GHz | 5.650 mW | 5.085 mW | 5.650 mW | own check |
| Standard-cell power, TT, sustained run | at most 25 mW at 1.5 GHz | 23.37 mW | 21.05 mW | 23.45 mW | own check |
| The same, sign-off power check | - | 23.52 mW (130.35 mW with the macros' estimates) | 21.18 mW (117.49 mW) | 23.61 mW (130.44 mW) | sign-off |
| Idle power, share of full load | at most 15% at SS, TT and FF | SS 14.22%, TT 7.59%, FF 7.22% | SS 14.94%, TT 7.67%, FF 7.26% | TT 7.73%; SS 15.95% at 1.35 GHz, over the limit (measured in Run 13) | own check |
| Idle power at SS | - | 2.925 mW (leakage 1.536 mW) | 2.788 mW | not measured | own check |
| Gated flops | at least 90% | 99.75% | the same | 99.75% | own check |
| Static IR drop | 2.5% per rail | VDD 0.92%, VSS 0.85% | VDD 0.83%, VSS 0.76% | VDD 0.92%, VSS 0.85% | sign-off |
| Timing models against the layout | every port within 5 ps, 12 views | 6 of 6 views within 1.4 ps at each grade (worst -1.4 ps, `scan_out[13]`, shift mode at SS), `scan_en` included in the shift views | the same | 6 of 6 views within 0.9 ps at each grade | own check |
| DRC, LVS, routing | clean | pass | the same | pass; drc draws pass | sign-off |
| SLVT share | at most 28%; release target 10% | 2.78% | the same layout | 8.27% | own check |
| Synthesized cells | - | 79,534 by sign-off's count (79,554 by synthesis) | the same | 79,534 | sign-off, synthesis |
| Placed cells | - | 90,076 | the same | 90,076 | flow |
| Routed cells | - | 93,797 | the same | 93,798 | sign-off, flow |
| Utilization | 62% within 1 point | 61.89% | the same | 61.89% | sign-off, own check |
| Outline | core 414.720 x 259.200 um, die 110,425 um2, pins and macros of 1.3 | as release 1.3: die 419.040 x 263.520 um, 171 pins as planned, LEF byte-identical | the same | as release 1.3 | sign-off, floorplan check |

Figures that involve the SRAM macros rest on typical-only or abstract
views and are estimates.

![Clock tree](doc/clock_tree.png)

The clock tree of the 2.2 layout, drawn by `make doc-clock-image`; it
is release 2.1's tree. The macros are in grey, and each clock net is
drawn as lines from its driver to its loads, colored by level from the
root (white, then red and orange for the center driver and the taps)
down to the leaves (violet). The layout picture at the top is the same
layout.

![SLVT cells](doc/vt_cells.png)

The SLVT cells of the same layout in red, the other cells in grey, and
the port cells held at the west and east edges in yellow, drawn by
`make doc-vt-image`.


## Closed and open

Closed for release 2.2: the idle check at SS, TT and FF at both grades,
seen failing at SS on release 2.1's layout and on the check's own bad
cases; the SLVT cells that the routed timing spares back to LVT, which
takes the idle share at SS under 15%; `scan_en` timed in the scan shift
mode at every corner, with its setup and hold arcs in the hand-off
views and compared by the model check; the `scan_en` window report
that stood in for this removed; the metal-change scripts of release 1.3
back in the tree outside the build and CI; the whole sign-off run of
commit 20beceb, SIGNOFF PASS at both grades with the release bars and
every own check passing; CI (`.ci/run`) on a clean checkout of commit
20beceb, passed in 21.9 minutes.

Open for release 2.2:
- The idle share at SS at 1.35 GHz is 14.94%, 0.06 points under the
  limit. The SLVT cells left are on the setup-critical paths and in the
  clock tree (691 cells, 0.15 mW of leakage at SS); a tree of LVT
  buffers alone missed release 2.1's spread and launch delay targets,
  and nothing else was tried.
- Setup at SS at 1.5 GHz fell from +23.7 to +19.8 ps with the LVT
  twins, over the +15 ps release target.
- The full-load limit of 25 mW is judged at TT only; at FF the standard
  cells take 30.13 mW at 1.5 GHz in the sustained run.
- The clock power at 1.5 GHz is 5.650 mW (5.6503 mW at full precision)
  against release 2.1's target of at most 5.65 mW, as in release 2.1.
- The search window gates and the ring control gate still carry the
  longest clock leaves, where a few registers of a wide group stand
  apart; no fix for those was tried.
- The model check compares the models with the flat block without
  the reconvergence credit that the flat port budgets take, since a
  level above cannot have it; a model written with FF parasitics at SS
  was not caught and was not traced.
- The drc check was not drawn again with other seeds on this GDS.

Open from release 2.1 and earlier, unchanged here: the placed and routed
cell targets of release 1.1 were missed; a spare flop has no clock
(DR-23); four mutants over all modules and four in control logic
survive, the same as in release 1.3; the region interval is exactly 128
cycles; the IR drop feeds every M9 strap as an ideal supply; the DRC
deck judges a draw of windows, and LVS is a trace of metal to the
cells' pins.

## Releases

| Release | Commit | Sign-off run | What changed |
|---|---|---|---|
| 2.2 | 20beceb (layout of a1fdd11) | [Run 13](runs/13_idle_corners.rst) | same netlist, placement, clock tree, outline, pins and LEF as 2.1; idle share judged at SS, TT and FF; SLVT cells that the routed timing spares back to LVT (2,603 SLVT cells against 7,758); `scan_en` timed in the scan shift mode, with arcs in the views; signed off at both grades with the release bars by one whole run of commit 20beceb |
| 2.1 | f1c6064 | [Run 12](runs/12_clock_tree.rst) | same netlist, outline, pins and LEF as 2.0; registers of each clock gate kept together in placement, SRAM launch delay shared above gates, padding out at the edge port registers, pixel input hold margin; 1,090 tree cells and 46 launch buffers against 1,319 and 151; own check of the timing models against the layout; signed off at both grades with the idle share judged at TT alone; misses the idle target at SS (15.95% at 1.35 GHz, Run 13); release bars not run |
| 2.0 | 3465610 | [Run 11](runs/11_grade_1500.rst) (trials T1 to T7; whole run of T7) | change A in the RTL; one layout for a 1.5 GHz and a 1.35 GHz grade, in the outline, pins and macro places of 1.3; port cells by rule, SRAM input slew limit, SLVT by path; signed off at both grades with the idle share judged at TT alone; not measured at SS |
| 1.3 | 2f7c2d8 | [Run 09](runs/09_spares.rst), [Run 10](runs/10_eco_a.rst) | 40 clusters of spare cells in the base layers; routed repair holds the slew to 256 ps and the setup to 20 ps at SS, and the scan chain heads get hold margin before routing; engineering change A in metal with one spare AND2 and 4 rerouted nets, signed off with its own configuration and a frozen table; hand-off views of the ECO layout; idle share judged at TT alone, not measured at SS |
| 1.2 | 231f2e1 | [Run 08](runs/08_clock.rst) | designed clock distribution: root at the pin, center driver and five taps from the floorplan on M6 and M7, gates moved to their groups and hung on the nearest tap, the ring gate above the taps, delayed clocks for port-enabled gates; 1,182 tree cells against 1,672; clock report and clock tree drawing |
| 1.1 | 99b0b44 | [Run 07](runs/07_recovery.rst) | same function, limits and testbench in 87,789 routed cells against 93,236: placement keeps no early repair buffers, SRAM hold bought with later launch clocks, hold repair only on missed ends with a 5 ps floor on the routed layout, registers may store their complement in synthesis and in the RTL's shift and macro registers, `scan_en` window in the hand-off |
| 1.0 | 876ec10 | [Run 06](runs/06_release.rst) | first release |

The verdicts below are those of each release's own time, with the
idle share judged at TT alone; releases 1.2, 1.1 and 1.0, like 2.0 and
1.3, were not measured at SS.

Release 2.1 stays buildable from commit f1c6064, which Run 12 signed off
with `SIGNOFF PASS sundance_scd_1500: 29 passed; not applicable: frozen,
antenna, levels, faults, record` and `SIGNOFF PASS sundance_scd: 30
passed; not applicable: frozen, antenna, levels, record`; the drc draws
with `--seed 1` and `--seed 2` passed on its GDS.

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
| `make checks`, `make grade-checks GRADE=1350` | the own checks; the clock-dependent ones (idle power at SS, TT and FF, SRAM input and output port slew, the model check) at the named grade |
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
