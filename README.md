# Sundance-SCD

Sundance-SCD is the pre-encode scene-change and complexity analyzer of one
encoder pipe. It receives each luma frame as 8x8 blocks on a 64-bit
AXI4-Stream, four samples a cycle, and for every 64-line strip it sends
rate control one record per 64x64 region (best motion offset in the
previous frame over -32..31 by -8..8, and the region's HEVC intra cost)
and one strip record (intra and inter sums, refresh flag, budget offset).
It is one flat ASAP7 block with 20 SRAM macros: 17 ring banks holding
289 decimated rows of both frames, two line-store macros and one
half-sum macro. Release 2.0 closes one layout at 1.5 GHz and signs it
off as a 1.5 GHz and a 1.35 GHz grade; release 1.3 is the signed-off
1.35 GHz block.

![Routed layout](doc/layout_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, packet and records are in [doc/interface.rst](doc/interface.rst),
the review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

**Status: release 2.0 is signed off at both grades on one layout in
release 1.3's outline (commit 3465610, Run 11), and the release bars
of both configurations passed on it.** Sign-off is the machine's `signoff` command, and
only its SIGNOFF PASS counts. Release 2.0 folds engineering change A (a
refreshed strip carries a budget offset of 0) into the RTL, model and
testbench, and closes one layout at 1.5 GHz (666 ps) with physical
changes only: port registers, drivers and port clock gates placed by
rule at their pins, scan chain ends at their ports, a slew limit on the
SRAM inputs, a bound on the SRAM launch delay and SLVT cells chosen from
the failing paths ([runs/11](runs/11_grade_1500.rst)).

- One `make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --record"` run from a
  clean checkout of commit 3465610 (trial T7), with an empty build
  folder, gave `SIGNOFF PASS sundance_scd_1500: 29 passed; not
  applicable: frozen, antenna, levels, faults, record` and `SIGNOFF
  PASS sundance_scd: 30 passed; not applicable: frozen, antenna,
  levels, record`, with every own check passing at both grades
  (214 minutes). runs/signoff.csv holds its figures.
- The release bars (`--release`, each with its own output folder) on
  the same build gave `SIGNOFF PASS sundance_scd_1500: 30 passed; not applicable: frozen, antenna, levels, faults` (78 minutes) and `SIGNOFF PASS sundance_scd: 31 passed; not applicable: frozen, antenna, levels` (83
  minutes), the record check passing 18 of 18 figures in each.
- The drc check on the same GDS with `--seed 1` and `--seed 2`, each
  with its own output folder, passed with 0 judged markers (227 of
  1,134 windows in each draw).
- The layout keeps release 1.3's core, die, macros and every pin, and
  its LEF abstract equals release 1.3's. The pending list
  [signoff/pending](signoff/pending) is empty.

Release 1.3 (commit 2f7c2d8) stays signed off: one `make signoff` run
gave SIGNOFF PASS for its base and its ECO layout
([runs/09](runs/09_spares.rst), [runs/10](runs/10_eco_a.rst)), and the
release bars passed on both.

## Targets and results

The 2.0 columns come from the whole sign-off run of commit 3465610
(trial T7, Run 11) and its own checks at each grade, and the cell and
tree counts from the flow and `make clock-report` on the same layout.
The columns of release 1.3 come from the whole sign-off run of commit
2f7c2d8 (Runs 09 and 10).

| Target | Limit | 2.0 at 1.5 GHz | 2.0 at 1.35 GHz | Release 1.3 | Source |
|---|---|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | the same | 4.0 | bench `test=workload` |
| Region interval | at most 128 cycles | 128 | the same | 128 | bench `test=workload` |
| Strip latency | at most 192 cycles | 168 | the same | 168 | bench `test=workload` |
| Bench | all runs pass, RTL and netlists | 12 of 12 on the RTL with change A; netlists 24 of 24 | the same | 12 of 12; 24 of 24 | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.8%, 99.8%; 26 of 30, 16 of 20, the survivors of 1.3 | the same | 99.8%, 99.8%; 26 of 30, 16 of 20 | sign-off |
| Equivalence | final netlist = RTL | sign-off `equiv` and `rtl` pass; `make equiv` in CI | the same | pass | sign-off, own |
| Setup slack, SS | at least 0 ps at 1.5 GHz | +18.3 ps | +92.3 ps | +21.9 ps | sign-off |
| Hold slack, FF | at least +5 ps | +5.7 ps | the same | +5.4 ps | sign-off |
| Worst slew, SS | at most 256 ps | 231.2 ps | the same | 235.2 ps | sign-off |
| SRAM input slew | at most 227 ps, every corner and mode | 89.2 ps at SS, 59.3 at TT, 45.8 at FF | the same | 341.3 ps at SS | own check |
| Output port slew | at most 320 ps | 52.0 ps at SS (`res_tdata[57]`) | the same | 666.2 ps (`scan_out[6]`) at SS | own check |
| Port skew / clock-pin slew | 33.3 ps at 1.5 GHz, 37 ps / 60 ps | 17.7 ps / 43.6 ps | the same (limit 37 ps) | 18.7 ps / 44.1 ps | sign-off |
| Standard-cell power, TT, sustained run | at most 25 mW at 1.5 GHz | 23.64 mW: clock 5.88, sequential 12.88, combinational 4.65, leakage LVT 0.12 and SLVT 0.10 | 21.30 mW, no limit: clock 5.30, sequential 11.59, combinational 4.18, leakage as at 1.5 GHz | 20.61 mW | own check |
| The same, sign-off power check | - | 23.71 mW (130.55 mW with the macros' estimates) | 21.36 mW (117.67 mW) | 20.77 mW (117.08 mW) | sign-off |
| Idle power, gated flops | at most 15%, at least 90% | 7.39%, 99.75% | 7.49%, 99.75% | 7.48%, 99.75% | own check |
| Static IR drop | 2.5% per rail | VDD 0.98%, VSS 0.76% | VDD 0.88%, VSS 0.68% | VDD 0.85%, VSS 0.62% | sign-off |
| DRC, LVS, routing | clean | pass; drc draws `--seed 1` and `--seed 2` pass | the same | pass | sign-off |
| SLVT share | at most 28% | 8.2% (7,777 of 94,798 cells) | the same layout | 3.66% | own check |
| Clock tree cells | - | 1,319 and 151 SRAM launch delay buffers | the same | 1,167 and 60 | `make clock-report` |
| Synthesized cells | - | 79,534 by sign-off's count (79,554 by synthesis) | the same | 77,750 (patched RTL) | sign-off, synthesis |
| Placed cells | - | 89,998 | the same | 83,605 | flow |
| Routed cells | - | 94,798 | the same | 87,884 | sign-off, flow |
| Utilization | 62% within 1 point | 61.94% | the same | 61.47% | sign-off, own check |
| Outline | core 414.720 x 259.200 um, die 110,425 um2, pins and macros of 1.3 | as release 1.3: die 419.040 x 263.520 um, 171 pins as planned | the same | - | sign-off, floorplan check |

Figures that involve the SRAM macros rest on typical-only or abstract
views and are estimates.

![Clock tree](doc/clock_tree.png)

The clock tree of the 2.0 layout (trial T7), drawn by `make
doc-clock-image`: the macros in grey, and each clock net as lines from
its driver to its loads, colored by level from the root (white, then
red and orange for the center driver and the taps) down to the leaves
(violet). The layout picture at the top is the same layout.

![SLVT cells](doc/vt_cells.png)

The SLVT cells of the same layout in red, the other cells in grey, and
the port cells held at the west and east edges in yellow, drawn by
`make doc-vt-image`.


## Closed and open

Closed for release 2.0: engineering change A in the RTL, model, bench
and cases; the 1.5 GHz configuration and functional constraints beside
the 1.35 GHz ones; a 320 ps slew limit on every output port in both
modes; the grade plan with its figures and its review (specification,
section 14; design review DR-27 to DR-40); the flow at 666 ps through
the routed repair on release 1.3's outline and pin plan, held by the
floorplan check; the SRAM input slew held under 227 ps and measured by
an own check at every corner and mode; port registers, port drivers and
port clock gates chosen and placed by a scripted rule; SLVT cells chosen
from the failing paths; the full-load power split and its 25 mW limit
in the idle power check; hand-off views of both grades; CI at 1.5 GHz
with the bench and early checks of both configurations; the whole
sign-off run of both configurations with every own check on the kept
outline; the release bars of both configurations; the two further drc
draws.

Open for release 2.0:
- The clock tree has 1,319 cells and 151 SRAM launch delay buffers
  against 1,167 and 60 in release 1.3, and its register spread at SS
  is 49.4 ps against 37.9 ps. The growth lies under the clock gates:
  the tree stage cut the registers into more leaf clusters (1,207
  buffers at level 6 and below, against 997 on trial T6), and the
  registers that feed the SRAMs fell on more leaf nets, each with its
  own launch delay. Which placement difference made the finer
  clustering was not traced ([runs/11](runs/11_grade_1500.rst),
  section 8).
- The pixel inputs' hold at FF is +18.7 ps against +24.4 ps in release
  1.2, because their registers now stand by their pins and only the
  repair's padding delays them ([runs/11](runs/11_grade_1500.rst),
  sections 6 and 8); the result outputs' setup at 1.35 GHz rose from
  +48.9 to +135.4 ps.
- The hold slack at FF is +5.7 ps, 0.7 ps over its target.

Open from release 1.3 and earlier, unchanged here: the placed and routed
cell targets of release 1.1 were missed; a spare flop has no clock
(DR-23); four mutants over all modules and four in control logic
survive, the same as in release 1.3; the region interval is exactly 128
cycles; the IR drop feeds every M9 strap as an ideal supply; the DRC
deck judges a draw of windows, and LVS is a trace of metal to the
cells' pins.

## Releases

| Release | Commit | Sign-off run | What changed |
|---|---|---|---|
| 2.0 | 3465610 | [Run 11](runs/11_grade_1500.rst) (trials T1 to T7; whole run of T7) | change A in the RTL; one layout for a 1.5 GHz and a 1.35 GHz grade, in the outline, pins and macro places of 1.3; port cells by rule, SRAM input slew limit, SLVT by path; signed off at both grades |
| 1.3 | 2f7c2d8 | [Run 09](runs/09_spares.rst), [Run 10](runs/10_eco_a.rst) | 40 clusters of spare cells in the base layers; routed repair holds the slew to 256 ps and the setup to 20 ps at SS, and the scan chain heads get hold margin before routing; engineering change A in metal with one spare AND2 and 4 rerouted nets, signed off with its own configuration and a frozen table; hand-off views of the ECO layout |
| 1.2 | 231f2e1 | [Run 08](runs/08_clock.rst) | designed clock distribution: root at the pin, center driver and five taps from the floorplan on M6 and M7, gates moved to their groups and hung on the nearest tap, the ring gate above the taps, delayed clocks for port-enabled gates; 1,182 tree cells against 1,672; clock report and clock tree drawing |
| 1.1 | 99b0b44 | [Run 07](runs/07_recovery.rst) | same function, limits and testbench in 87,789 routed cells against 93,236: placement keeps no early repair buffers, SRAM hold bought with later launch clocks, hold repair only on missed ends with a 5 ps floor on the routed layout, registers may store their complement in synthesis and in the RTL's shift and macro registers, `scan_en` window in the hand-off |
| 1.0 | 876ec10 | [Run 06](runs/06_release.rst) | first release |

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
| `make test-long` | the longer cases (1920x1088, 1280x720, 7680x128) |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases/` |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.
