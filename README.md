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

**Status: signed off, release 1.2.** Sign-off is the machine's `signoff`
command, and only its SIGNOFF PASS counts. The whole run on commit
231f2e1, rebuilt from a clean checkout with an empty build folder,
gave SIGNOFF PASS with every own check passing
([runs/08](runs/08_clock.rst)), and the pending list
[signoff/pending](signoff/pending) is empty. The run with the release
bars (`--release`) on the same build also gave SIGNOFF PASS. Release
1.2 has the function, limits, testbench and RTL of release 1.1 with a
designed clock distribution in place of the stock tree. It misses the
register spread target and the placed and routed cell targets (see
below).

## Targets and results

All figures come from [runs/08](runs/08_clock.rst), the whole
sign-off run on commit 231f2e1 from a clean checkout with an empty
build folder, and from the project's own checks that `make signoff`
ran after it on the same layout. The source column names the sign-off
command, the own checks, the bench's sustained run or the flow.
Release 1.1 (Run 07, commit 99b0b44) is given for comparison.

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | 4.0 | bench `test=workload` |
| Region interval | at most 128 cycles | 128 | 128 | bench `test=workload` |
| Strip latency | at most 192 cycles | 168 | 168 | bench `test=workload` |
| Bench | all runs pass, RTL and netlists | 12 of 12; netlists 24 of 24 | the same | sign-off |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | the same | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | the same | sign-off |
| Equivalence | final netlist = RTL | proved by `make equiv`; sign-off `equiv` and `rtl` pass | the same | `make equiv`, sign-off |
| Setup slack, SS | at least 0 (release 1.2: +20 ps) | +27.3 ps (func) | +8.9 ps | sign-off |
| Hold slack, all corners | at least 0 (release 1.2: +5 ps) | +5.1 ps (FF) | +5.0 ps | sign-off |
| Slew and capacitance | library limits | worst slew 275.6 of 320 ps (SS); `scan_en` tree 182.9 ps | 226.5; 172.6 ps | sign-off, `make net-slew` |
| Port skew / clock-pin slew | 37 ps / 60 ps | 9.2 ps / 44.4 ps | 10.1 / 30.7 ps | sign-off |
| Clock tree cells | at most 1,188 (release 1.2) | 1,182, and 86 SRAM launch delay buffers | 1,672 and 48 | `make clock-report` |
| Mean register arrival, SS | below 337.1 ps (release 1.2) | 325.1 ps (TT 257.5, FF 219.3) | 337.1 ps (259.9, 216.0) | sign-off |
| Register spread without SRAM launch registers | below release 1.1 | 37.9 ps SS, 37.6 TT, 38.6 FF, missed | 33.7, 31.2, 34.9 ps | sign-off arrivals |
| Clock power, TT | below 5.2 mW (release 1.2) | 5.10 mW | 5.85 mW | sign-off |
| Standard-cell power, TT | below 20.9 mW (release 1.2) | 20.8 mW | 21.4 mW | sign-off |
| Idle power | at most 15% of full load | 7.38% (1.52 against 20.64 mW, TT; clock 1.32 mW while idle) | 7.15% (clock 1.34 mW) | own check |
| Static IR drop | 2.5% per rail | VDD 1.37%, VSS 0.81% (estimate) | 0.91%, 0.59% | sign-off |
| DRC, LVS, routing | clean | 0 judged markers, 0 opens, 0 shorts, 0 router violations | the same | sign-off |
| Placed cells | at most 82,000 (recovery target) | 82,751, missed | 82,751 | flow |
| Routed cells | at most 86,000 (recovery target) | 87,571, missed | 87,789 | sign-off |
| Synthesized cells | - | 76,910 | 76,910 | sign-off |
| Buffers and inverters | - | 26,223 | 26,430 | `make buffer-counts` |
| Utilization | 62% within 1 point | 61.44% routed | 61.51% | own check |
| Outline | 1.6:1, die at most 112,710 um2 | core 414.720 x 259.200 um (1.600), die 419.040 x 263.520 um (110,425 um2) | the same | sign-off, own check |
| SLVT share | at most 28% | 6.92% | 6.13% | own check |
| Flops behind clock gates | at least 90% | 99.92% | 99.92% | own check |
| Scan shift | every chain | 16 chains of 1,421 to 1,422 flops, 0 of 2,048 bits wrong | the same | own check |
| Control outputs after reset | never unknown | none unknown in 20,000 cycles (RTL and netlist) | none unknown in 20,000 cycles | own check |
| Hand-off views | committed views equal the rebuilt ones | LEF and six Liberty models equal | the same | sign-off |

Equivalence has three parts. The sign-off command's `equiv` check
proves the final netlist equal to the synthesized one, and its `rtl`
check compares the final netlist with the RTL register by register,
where 16 of 73,173 compare points rest on 20,000 random cycles rather
than a proof. The complete proof that the final netlist equals the RTL
is the project's `make equiv`, run by the equivalence checker with
`scan_en` held low, which `make signoff` runs before the command.

Power of the sustained run (`test=workload`, TT, extracted parasitics):
117.1 mW in all, an estimate. The 20 SRAM macros take 96.3 mW: 23.3 mW
that the macros' Liberty views give with the workload's activity, and
73 mW that the sign-off command adds from the specification's
per-macro estimates. The standard cells take 20.8 mW (clock 5.10 mW,
sequential 11.7 mW, combinational 4.0 mW). The static IR-drop analysis
uses the same power, estimates included.

The clock has designed upper levels: a root at the `clk` pin, a center
driver and five taps in the center band, one at each pair of facing
macro channels, on M6 and M7 at double spacing. The clock gates stand
with their registers and hang on the nearest tap, and the tree builder
balances the trees below the taps (specification, section 12.4). The
1.1 tree had grown because the tree builder made smaller leaves under
the tighter setup of the 1.1 placement ([runs/08](runs/08_clock.rst),
section 1).

Figures that involve the SRAM macros (their timing, power and IR drop
share) rest on typical-only or abstract views and are estimates.

![Clock tree](doc/clock_tree.png)

The clock tree of release 1.2, drawn by `make doc-clock-image`: the
macros in grey, and each clock net as lines from its driver to its
loads, colored by level from the root (white, then red and orange for
the center driver and the taps) down to the leaves (violet). Larger
dots are the upper levels and the clock gates.

## Closed and open

Closed: specification and interface, reference model, RTL of every
unit, self-checking testbench (both simulators), constraints for both
modes, synthesis, floorplan, power grid, scan, buffer trees, the
designed clock distribution, routing, the repair stage on the routed
layout, GDS, equivalence, the hand-off views with the `scan_en` timing
window, and every check of the sign-off command and of the project's
own scripts, in one run from a clean checkout (Run 08).

Open, none of which the sign-off command fails:
- The register spread without the SRAM launch registers is 37.9 ps at
  SS against 33.7 ps in release 1.1, a target missed after the attempts
  of Run 08 (section 3). A few small groups form the tails: the ring
  gate's group and the decimation's beat sums at the early end, a
  window's registers at the late end.
- The recovery targets are still missed: 82,751 placed cells against
  82,000 and 87,571 routed against 86,000. The tree saved 490 cells, but
  the SRAM hold cells rose by 424, since the SRAM clocks, on the ring
  gate's own edge, arrive later against the registers. The inverter
  behind each register that keeps its own value and the ring's 256-bit
  write data to all 17 banks limit the count as in release 1.1.
- The clock-pin slew at TT rose from 30.7 to 44.4 ps of the 60 ps
  limit, because the leaves aim at 60 ps at SS, and the worst slew at
  SS from 226.5 to 275.6 of 320 ps, on a repaired data net of the
  clamp's top bus (Run 08, section 6).
- Four mutants over all modules and four in control logic survive.
  The four of the first draw are explained in the design review
  (section 3); two mark a few gates that serve no function on legal
  inputs and are kept.
- The region interval of the sustained run is exactly the 128-cycle
  limit. Each input gap, refused result or configuration beat inside a
  strip adds a cycle (129 in `test=config_swap`), as the specification
  states (section 9.2).
- The IR drop feeds every M9 strap as an ideal supply, and the drop
  with the SoC's real feed points is not known.
- The DRC deck judges 227 of the die's 1,134 windows in a draw. On the
  release build it also ran with two further draws, both clean, so at
  most 681 windows were judged (Run 08). LVS is a trace of metal and
  vias to the cells' pins, because the kit has no LVS deck, and the
  SRAMs are taken as their LEF pins.
- The hand-off timing models were not used in timing at the level
  above, and the scan-shift models have no user yet.

## Releases

| Release | Commit | Sign-off run | What changed |
|---|---|---|---|
| 1.2 | 231f2e1 | [Run 08](runs/08_clock.rst) | designed clock distribution: root at the pin, center driver and five taps from the floorplan on M6 and M7, gates moved to their groups and hung on the nearest tap, the ring gate above the taps, delayed clocks for port-enabled gates; 1,182 tree cells against 1,672; clock report and clock tree drawing |
| 1.1 | 99b0b44 | [Run 07](runs/07_recovery.rst) | same function, limits and testbench in 87,789 routed cells against 93,236: placement keeps no early repair buffers, SRAM hold bought with later launch clocks, hold repair only on missed ends with a 5 ps floor on the routed layout, registers may store their complement in synthesis and in the RTL's shift and macro registers, `scan_en` window in the hand-off |
| 1.0 | 876ec10 | [Run 06](runs/06_release.rst) | first release |

Release 1.2 is the design of commit 231f2e1, signed off by Run 08. It
contains the RTL and its testbench, the constraints of both modes, the
synthesis, floorplan, power grid, scan, placement, buffer-tree, clock
distribution, routing and repair scripts, the sign-off configuration,
the committed LEF abstract and the six Liberty models in
[views/](views/), and the documents. `make handoff` rebuilds every
hand-off view from that commit into `build/handoff/`: the merged GDS,
the LEF abstract, the Liberty models of both modes at SS, TT and FF,
the routed and LVS netlists, SPEF and SDC of each corner and mode, the
`scan_en` timing window at SS and FF, and the routed database. Later
commits add records, documents and the tool notes only. Run 08 gave
`SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen, antenna,
levels, record`, and the release bars on the same build `SIGNOFF PASS
sundance_scd: 31 passed; not applicable: frozen, antenna, levels`.

Release 1.1 stays buildable from commit 99b0b44, which Run 07 signed
off with `SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen,
antenna, levels, record`, and `SIGNOFF PASS sundance_scd: 31 passed;
not applicable: frozen, antenna, levels` with the release bars. Release
1.0 stays buildable from commit 876ec10, signed off by Run 06 with the
same two verdicts.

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
| `make clock-report`, `make doc-clock-image` | clock arrival, spread and tree cells at SS, TT and FF; the clock tree drawing in `doc/` |
| `make test-long` | the longer cases (1920x1088, 1280x720, 7680x128) |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases/` |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.
