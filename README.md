# Sundance-SCD

Sundance-SCD is the pre-encode scene-change and complexity analyzer of one
encoder pipe. It receives each luma frame as 8x8 blocks on a 64-bit
AXI4-Stream, four samples a cycle, and for every 64-line strip it sends
rate control one record per 64x64 region (best motion offset in the
previous frame over -32..31 by -8..8, and the region's HEVC intra cost)
and one strip record (intra and inter sums, refresh flag, budget offset).
It is one flat ASAP7 block clocked at 1.35 GHz, with 20 SRAM macros: 17
ring banks holding 289 decimated rows of both frames, two line-store
macros and one half-sum macro.

![Routed layout](doc/layout_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, packet and records are in [doc/interface.rst](doc/interface.rst),
the review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

**Status: not signed off.** Sign-off is the machine's `signoff` command,
and only its SIGNOFF PASS counts. The whole run on the current layout
([runs/04](runs/04_signoff.rst)) ended in SIGNOFF FAIL, with only the 0.2 ps slew miss failing and mutants open. Its open items are
in [signoff/pending](signoff/pending) and under "Open" below.

## Targets and results

The RTL figures come from commit 04383e5 (RTL freeze). Layout figures
come from the whole sign-off run of [runs/04](runs/04_signoff.rst) on
the layout of commit 2e5becc unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | bench `test=workload` |
| Strip latency | at most 192 cycles | 168 | bench `test=workload` |
| Bench | all runs pass, RTL and netlists | 12 of 12; gatesim 24 of 24 | runs/04 |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | runs/04 |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (open), 16 of 20 | runs/04 |
| Equivalence | final netlist = RTL | proved (scan held off) | runs/04 |
| Setup slack, SS, func | at least 0 | +23.0 ps | runs/04 |
| Hold slack, all corners | at least 0 | +6.6 ps (FF) | runs/04 |
| Clock skew / clock-pin slew | sign-off limits | 27.3 ps / 30.7 ps | runs/04 |
| Static IR drop | 2.5% per rail | VDD 2.49%, VSS 1.29% | runs/04 |
| Placed cells | about 80,000 | 88,613 placed, 101,006 routed (INTRA_LANES = 2) | [runs/01](runs/01_lanes.rst), runs/04 |
| Utilization | 62% within 1 point | 61.30% routed | runs/04 |
| Outline | 1.6:1 | core 419.04 x 261.90 um (109,746.6 um2), die 423.36 x 266.22 um (112,706.9 um2) | runs/04 |
| SLVT share | at most 28% | 5.43% | own check, runs/04 layout |
| Idle power | at most 15% of full load | 7.48% (1.63 against 21.84 mW, TT) | own check, runs/04 layout |
| Flops behind clock gates | at least 90% | 99.90% | own check, runs/04 layout |
| Scan shift | every chain | 16 chains of 1433 to 1434 flops, 0 of 2048 bits wrong | own check |
| Control outputs after reset | never unknown | none unknown in 20,000 cycles (RTL and netlist) | own check |

Power of the sustained run (`test=workload`, TT, extracted parasitics):
118.0 mW in all, of which 96.3 mW are the SRAM macros at the
specification's estimates, and 21.7 mW the standard cells (clock 5.8 mW,
sequential 11.6 mW, combinational 4.4 mW). Over the whole block that is
35.2 mW internal, 7.1 mW switching and 2.78 mW leakage.

The block is flat, so there is no hierarchy to time flat. The SDC sets no
`set_max_transition -clock_path`, so no clock-pin slew script is needed
beyond the sign-off command's clock check. Figures that involve the SRAM
macros (their timing, power and IR drop share) rest on typical-only or
abstract views and are estimates.

## RTL freeze

The RTL is frozen at commit 04383e5. Later RTL changes need a reason
from a report, a review or a failing test. The die outline of the routed
layout above (die 423.36 x 266.22 um, core 419.04 x 261.90 um, 61.3%
utilization) is the one to lock.

## Closed and open

Closed: specification and interface, reference model, RTL of every unit,
self-checking testbench (both simulators), constraints for both modes,
synthesis, floorplan, scan, clock tree, routing with no router violation,
GDS, equivalence, coverage, and the project's own scan, four-state,
gating, Vt-mix, idle power and floorplan checks.

Open:
- Mutants: 25 of 30 caught over all modules against a bar of 26. The five
  survivors change nothing that a legal input reaches (signoff/pending).
- Slew: one pin of the scan_en buffer tree reads 320.2 ps against its
  320 ps limit at SS in both modes; an ECO on the routed database is to
  upsize that branch's driver.
- IR drop: VDD reads 2.49% against 2.5% since the SRAM supply stacks
  were narrowed (1.78% in runs/03), so the grid has almost no margin.
- Size: the block places at 88,613 cells even at the smallest lane count,
  about 10% above the 80,000-cell plan (runs/01).

## Building and testing

The tools are named only in [tools/](tools/README.rst), which gives their
versions and which one runs each step. The project needs the `signoff`
command, Verilator, KLayout, ImageMagick, Python 3 with numpy and pytest,
OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, one verdict line each |
| `make gds equiv` | synthesis to GDS and equivalence under `build/` |
| `make signoff` | rebuild to GDS, the whole sign-off run and the own checks |
| `make checks` | the own checks on the routed layout |
| `make test-long` | the longer cases (1920x1088, 1280x720, 7680x128) |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases/` |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.
