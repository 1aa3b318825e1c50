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

**Status: release 2.0 is closed at 1.5 GHz on release 1.3's outline and
awaits its whole sign-off run there; release 1.3 is the signed-off
hand-off.** Sign-off is the machine's `signoff` command, and only its
SIGNOFF PASS counts. Release 2.0 folds engineering change A (a refreshed
strip carries a budget offset of 0) into the RTL, model and testbench,
and closes one layout at 1.5 GHz (666 ps) with physical changes only:
port registers, drivers and port clock gates placed by rule at their
pins, scan chain ends at their ports, a slew limit on the SRAM inputs,
a bound on the SRAM launch delay and SLVT cells chosen from the failing
paths ([runs/11](runs/11_grade_1500.rst)).

- One `make signoff` run from a clean checkout of commit 4a1047b, with
  an empty build folder, gave `SIGNOFF PASS sundance_scd_1500: 29
  passed; not applicable: frozen, antenna, levels, faults, record` and
  `SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen, antenna, levels, record`, with every own check passing at both grades (156 minutes). That layout (trial T6) had
  a die of 110,880 um2 and its pins placed anew, so it does not drop
  into release 1.3's slot, which release 2.0 requires.
- The layout of the current commit (trial T7) keeps release 1.3's core,
  die, macros and every pin, and its LEF abstract equals release 1.3's.
  The slack and electrical checks of both configurations and the
  clocks check of the 1.5 GHz one passed on it
  (setup +18.3 ps at SS at 1.5 GHz and +92.3 ps at 1.35 GHz, hold
  +5.7 ps at FF). Its whole sign-off run, the release bars and the
  further drc draws have not been run, so release 2.0 is not signed
  off. The pending list [signoff/pending](signoff/pending) is empty.

Release 1.3 (commit 2f7c2d8) stays signed off: one `make signoff` run
gave SIGNOFF PASS for its base and its ECO layout
([runs/09](runs/09_spares.rst), [runs/10](runs/10_eco_a.rst)), and the
release bars passed on both.

## Targets and results

The 2.0 columns give trial T7 (the current commit's layout) where it was
measured: the flow's reports, the slack and electrical checks of both
configurations, the clock report and the floorplan check. Figures
marked T6 come from the whole sign-off run of commit 4a1047b and its own
checks, on the layout before the outline was kept. The columns of
release 1.3 come from the whole sign-off run of commit 2f7c2d8 (Runs 09
and 10).

| Target | Limit | 2.0 at 1.5 GHz | 2.0 at 1.35 GHz | Release 1.3 | Source |
|---|---|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 (T6) | the same | 4.0 | bench `test=workload` |
| Region interval | at most 128 cycles | 128 (T6) | the same | 128 | bench `test=workload` |
| Strip latency | at most 192 cycles | 168 (T6) | the same | 168 | bench `test=workload` |
| Bench | all runs pass, RTL and netlists | 12 of 12 on the RTL with change A; netlists 24 of 24 (T6) | the same | 12 of 12; 24 of 24 | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.8%, 99.8%; 26 of 30, 16 of 20, the survivors of 1.3 (T6) | the same | 99.8%, 99.8%; 26 of 30, 16 of 20 | sign-off |
| Equivalence | final netlist = RTL | sign-off `equiv` and `rtl` pass (T6); `make equiv` in CI | the same | pass | sign-off, own |
| Setup slack, SS | at least 0 ps at 1.5 GHz | +18.3 ps (T7); +22.9 ps (T6) | +92.3 ps (T7); +96.9 ps (T6) | +21.9 ps | sign-off |
| Hold slack, FF | at least +5 ps | +5.7 ps (T7); +6.7 ps (T6) | the same | +5.4 ps | sign-off |
| Worst slew, SS | at most 256 ps | 231.2 ps (T7) | the same | 235.2 ps | sign-off |
| SRAM input slew | at most 227 ps, every corner and mode | 91.9 ps at SS (T6) | the same | 341.3 ps at SS | own check |
| Output port slew | at most 320 ps | 49.6 ps at SS (T6) | the same | 666.2 ps (`scan_out[6]`) at SS | own check |
| Port skew / clock-pin slew | 33.3 ps at 1.5 GHz, 37 ps / 60 ps | 17.7 ps / 43.6 ps (T7); 32.1 ps / 43.5 ps (T6) | the same | 18.7 ps / 44.1 ps | sign-off |
| Standard-cell power, TT | at most 25 mW at 1.5 GHz | 23.51 mW (T6): clock 5.64, sequential 12.88, combinational 4.74, leakage LVT 0.12 and SLVT 0.13 | 21.18 mW (T6), no limit: clock 5.08, sequential 11.59, combinational 4.27 | 20.8 mW | own check |
| Idle power, gated flops | at most 15%, at least 90% | 7.15%, 99.75% (T6) | 7.26%, 99.75% (T6) | 7.48%, 99.75% | own check |
| Static IR drop | 2.5% per rail | VDD 0.95%, VSS 0.71% (T6) | the same | VDD 0.85%, VSS 0.62% | sign-off |
| DRC, LVS, routing | clean | pass (T6); router violations 0 (T7) | the same | pass | sign-off, flow |
| SLVT share | at most 28% | 8.2% (T7); 12.0% (T6) | the same layout | 3.66% | flow, own check |
| Clock tree cells | - | 1,319 and 151 SRAM launch delay buffers (T7) | the same | 1,167 and 60 | `make clock-report` |
| Synthesized cells | - | 79,554 | the same | 77,750 (patched RTL) | synthesis |
| Placed cells | - | 89,998 (T7) | the same | 83,605 | flow |
| Routed cells | - | 94,798 (T7) | the same | 87,884 | flow |
| Utilization | 62% within 1 point | 61.94% (T7) | the same | 61.47% | flow |
| Outline | core 414.720 x 259.200 um, die 110,425 um2, pins and macros of 1.3 | as release 1.3 (T7); T6 had a die of 110,880 um2 | the same | - | floorplan check |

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

![Spare cells and ECO A](doc/spares_eco.png)

The spare clusters of release 1.3 (yellow frames) over the macros
(grey) and the registers (blue dots), with the spare AND2 that ECO A
used in metal (red). Release 2.0 keeps the clusters in the base layers.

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
with the bench and early checks of both configurations; one whole
sign-off run of both configurations with every own check (on T6).

Open for release 2.0:
- The whole sign-off run of the current layout (T7), on release 1.3's
  outline, has not been made, nor the release bars or the further drc
  draws. Only its slack and electrical checks ran. runs/signoff.csv
  holds the figures of the T6 run.
- The port skew was 32.1 ps on T6, 1.2 ps inside the 33.3 ps (5% of
  666 ps) that sign-off allows at 1.5 GHz. On T7 the clocks check
  passed with 17.7 ps (15.4 ps in the functional mode at SS), against
  18.7 ps in release 1.3.
- The clock tree of T7 has 1,319 cells and 151 SRAM launch delay
  buffers against 1,167 and 60 in release 1.3, and its register spread
  at SS is 49.4 ps against 37.9 ps. The cause was not traced.
- The pixel inputs' hold at FF is +18.7 ps on T7 against +24.4 ps in
  release 1.2, because their registers now stand by their pins and only
  the repair's padding delays them ([runs/11](runs/11_grade_1500.rst),
  sections 6 and 8); the result outputs' setup at 1.35 GHz rose from
  +48.9 to +135.4 ps.
- The scripts of the metal-change method (`scripts/cone_diff.py`,
  `scripts/eco_control.py`, `scripts/eco_sources.py`,
  `scripts/spare_picture.tcl`) are kept for later changes but no make
  target runs them now.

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
| 2.0 | not released | [Run 11](runs/11_grade_1500.rst) (trials; whole run of T6 at 4a1047b) | change A in the RTL; one layout for a 1.5 GHz and a 1.35 GHz grade, in the outline, pins and macro places of 1.3; port cells by rule, SRAM input slew limit, SLVT by path; not signed off on the kept outline |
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
