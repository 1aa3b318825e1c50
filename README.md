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

![Placed layout](doc/layout_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, packet and records are in [doc/interface.rst](doc/interface.rst),
and the review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from commit eae23b5 unless a row says otherwise. Sign-off is
the machine's `signoff` command; only its SIGNOFF PASS counts as signed
off, and the block is **not signed off** yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | bench `test=workload` |
| Strip latency | at most 192 cycles | 167 | bench `test=workload` |
| Bench runs | all pass | 10 of 10 | `signoff --only lock,design,bench` |
| Placed cells | about 80,000 | 87,923 (INTRA_LANES = 2) | [runs/01](runs/01_lanes.rst) |
| Placed WNS at SS | within 5% of 740 ps (-37 ps) | +31.0 ps, ideal clocks | [runs/01](runs/01_lanes.rst) |
| Utilization | 62% within 1 point | 60.2% placed, 61.5% projected | [runs/01](runs/01_lanes.rst) |
| Outline | 1.6:1 | 419.04 x 261.90 um core | [runs/01](runs/01_lanes.rst) |
| Constraints before routing | `signoff --early` | sdc, constrained, exceptions, taps pass | placed DEF of run 01 |

## Closed and open

Closed: specification and interface, reference model, RTL of every unit,
self-checking testbench (both simulators), constraints for both modes,
synthesis, floorplan, scan flop swap and stitch, placement with setup
repair, and the floorplan check.

Open: clock tree, routing, GDS and the full sign-off run, equivalence,
coverage and mutants, gate-level simulation, power and IR drop, and the
project's own scan, power and Vt-mix scripts. The block places about 10%
above the 80,000-cell target even at the smallest lane count.

## Building and testing

The tools are named only in [tools/](tools/README.rst), which gives their
versions and which one runs each step. The project needs the `signoff`
command, Verilator, Python 3 with numpy and pytest, OpenROAD and the
ASAP7 platform of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model and script tests, lint, cases current, bench, unit tests, flow to placement, early sign-off |
| `make synth` / `make place` | synthesis, then floorplan, scan swap and placement under `build/` |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases/` |
| `bash tb/run_verilator.sh` | the ten bench runs in Verilator |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.
