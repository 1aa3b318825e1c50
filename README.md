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

**Status: signed off, release 1.0.** Sign-off is the machine's `signoff`
command, and only its SIGNOFF PASS counts. The whole run on commit
876ec10, rebuilt from a clean checkout with an empty build folder,
gave SIGNOFF PASS with every own check passing
([runs/06](runs/06_release.rst)), and the pending list
[signoff/pending](signoff/pending) is empty. The run with the release
bars (`--release`) on the same build also gave SIGNOFF PASS.

## Targets and results

All figures come from [runs/06](runs/06_release.rst), the whole
sign-off run on commit 876ec10 from a clean checkout with an empty
build folder, and from the project's own checks that `make signoff`
ran after it on the same layout. The source column names the sign-off
command, the own checks, the bench's sustained run or the flow.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | bench `test=workload` |
| Region interval | at most 128 cycles | 128 | bench `test=workload` |
| Strip latency | at most 192 cycles | 168 | bench `test=workload` |
| Bench | all runs pass, RTL and netlists | 12 of 12; netlists 24 of 24 from three random starts and all ones | sign-off |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | sign-off |
| Equivalence | final netlist = RTL | proved (scan held off) | sign-off, `make equiv` |
| Setup slack, SS | at least 0 | +25.7 ps (func) | sign-off |
| Hold slack, all corners | at least 0 | +9.6 ps (FF) | sign-off |
| Slew and capacitance | library limits | worst slew 249.7 of 320 ps (SS); `scan_en` tree 197.7 ps | sign-off, `make net-slew` |
| Port skew / clock-pin slew | 37 ps / 60 ps | 12.4 ps / 32.3 ps | sign-off |
| Static IR drop | 2.5% per rail | VDD 0.53%, VSS 0.82% (estimate) | sign-off |
| DRC, LVS, routing | clean | 0 judged markers, 0 opens, 0 shorts, 0 router violations | sign-off |
| Size | about 89,000 placed cells (specification, section 12.5) | 88,188 placed, 93,236 routed, 80,965 synthesized | flow, sign-off |
| Utilization | 62% within 1 point | 61.56% routed | own check |
| Outline | 1.6:1, die at most 112,710 um2 | core 415.584 x 259.740 um (1.600), die 419.904 x 264.060 um (110,880 um2) | sign-off, own check |
| SLVT share | at most 28% | 4.54% | own check |
| Idle power | at most 15% of full load | 6.76% (1.42 against 20.99 mW, TT) | own check |
| Flops behind clock gates | at least 90% | 99.92% | own check |
| Scan shift | every chain | 16 chains of 1,421 to 1,422 flops, 0 of 2,048 bits wrong | own check |
| Control outputs after reset | never unknown | none unknown in 20,000 cycles (RTL and netlist) | own check |
| Hand-off views | committed views equal the rebuilt ones | LEF and six Liberty models equal | sign-off |

Power of the sustained run (`test=workload`, TT, extracted parasitics):
117.2 mW in all, an estimate. The 20 SRAM macros take 96.3 mW: 23.3 mW
that the macros' Liberty views give with the workload's activity, and
73 mW that the sign-off command adds from the specification's
per-macro estimates (4 mW for each 256x256 macro, 2 mW for each
256x128 macro and 1 mW for the 128x64 macro). The standard cells take
20.9 mW (clock 5.2 mW, sequential 11.6 mW, combinational 4.1 mW). The
part computed from Liberty (44.2 mW) splits into 34.5 mW internal,
6.9 mW switching and 2.76 mW leakage. The static IR-drop analysis uses
the same power, estimates included.

Figures that involve the SRAM macros (their timing, power and IR drop
share) rest on typical-only or abstract views and are estimates.

## Closed and open

Closed: specification and interface, reference model, RTL of every
unit, self-checking testbench (both simulators), constraints for both
modes, synthesis, floorplan, power grid, scan, buffer trees, clock tree,
routing, the repair stage on the routed layout, GDS, equivalence, the
hand-off views, and every check of the sign-off command and of the
project's own scripts, in one run from a clean checkout (Run 06).

Open, none of which the sign-off command fails:
- Four mutants over all modules and four in control logic survive.
  The four of the first draw are explained in the design review
  (section 3); two mark a few gates that serve no function on legal
  inputs and are kept.
- The region interval of the sustained run is exactly the 128-cycle
  limit. Each input gap, refused result or configuration beat inside a
  strip adds a cycle (129 in `test=config_swap`), as the specification
  states (section 9.2).
- Hold buffers on functional paths rose by about 600 with the new
  trees and scan order (Run 05). The cause was not found.
- The IR drop feeds every M9 strap as an ideal supply. Part of the
  gain of the new grid comes from the doubled number of straps, and
  the drop with the SoC's real feed points is not known.
- The DRC deck ran on 227 of the die's 1,134 windows, the command's
  default draw. LVS is a trace of metal and vias to the cells' pins,
  because the kit has no LVS deck, and the SRAMs are taken as their
  LEF pins.
- The hand-off timing models were not used in timing at the level
  above, and the scan-shift models have no user yet.

## Release 1.0

Release 1.0 is the design of commit 876ec10, signed off by Run 06. It
contains the RTL and its testbench, the constraints of both modes, the
synthesis, floorplan, power grid, scan, placement, buffer-tree, clock
tree, routing and repair scripts, the sign-off configuration, the
committed LEF abstract and the six Liberty models in
[views/](views/), and the documents. `make handoff` rebuilds every
hand-off view from that commit into `build/handoff/`: the merged GDS,
the LEF abstract, the Liberty models of both modes at SS, TT and FF,
the routed and LVS netlists, SPEF and SDC of each corner and mode, and
the routed database. Later commits add records and documents only.
Run 06 gave `SIGNOFF PASS sundance_scd: 30 passed; not applicable:
frozen, antenna, levels, record`, and the release bars on the same
build `SIGNOFF PASS sundance_scd: 31 passed; not applicable: frozen,
antenna, levels`.

## Building and testing

The tools are named only in [tools/](tools/README.rst), which gives their
versions and which one runs each step. The project needs the `signoff`
command, Verilator, KLayout, ImageMagick, Python 3 with numpy and pytest,
OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, one verdict line each |
| `make gds equiv` | synthesis to GDS, with the repair stage on the routed layout, and equivalence under `build/` |
| `make handoff` | every hand-off view of the routed layout in `build/handoff/` |
| `make handoff-commit` | copies the LEF and Liberty views into `views/` |
| `make signoff` | rebuild to GDS, the hand-off views, the whole sign-off run and the own checks (`THREADS=8 SIGNOFF_FLAGS="-j 14 --record"` for a recorded run) |
| `make checks` | the own checks on the routed layout |
| `make unit-sizes` | cells and registers of each unit, synthesized alone |
| `make net-slew`, `make buffer-counts` | worst slew of the wide nets, buffers by cause |
| `make test-long` | the longer cases (1920x1088, 1280x720, 7680x128) |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases/` |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.
