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

**Status: signed off, release 1.1.** Sign-off is the machine's `signoff`
command, and only its SIGNOFF PASS counts. The whole run on commit
99b0b44, rebuilt from a clean checkout with an empty build folder,
gave SIGNOFF PASS with every own check passing
([runs/07](runs/07_recovery.rst)), and the pending list
[signoff/pending](signoff/pending) is empty. The run with the release
bars (`--release`) on the same build also gave SIGNOFF PASS. Release
1.1 has the function, limits and testbench of release 1.0 in fewer
cells, but it misses the placed and routed cell targets of the
recovery and its standard-cell power did not fall (see below).

## Targets and results

All figures come from [runs/07](runs/07_recovery.rst), the whole
sign-off run on commit 99b0b44 from a clean checkout with an empty
build folder, and from the project's own checks that `make signoff`
ran after it on the same layout. The source column names the sign-off
command, the own checks, the bench's sustained run or the flow. Release
1.0 (Run 06, commit 876ec10) is given for comparison.

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | 4.0 | bench `test=workload` |
| Region interval | at most 128 cycles | 128 | 128 | bench `test=workload` |
| Strip latency | at most 192 cycles | 168 | 168 | bench `test=workload` |
| Bench | all runs pass, RTL and netlists | 12 of 12; netlists 24 of 24 | the same | sign-off |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | the same | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | the same | sign-off |
| Equivalence | final netlist = RTL | proved by `make equiv`; sign-off `equiv` and `rtl` pass | the same | `make equiv`, sign-off |
| Setup slack, SS | at least 0 | +8.9 ps (func) | +25.7 ps | sign-off |
| Hold slack, all corners | at least 0 | +5.0 ps (FF) | +9.6 ps | sign-off |
| Slew and capacitance | library limits | worst slew 226.5 of 320 ps (SS); `scan_en` tree 172.6 ps | 249.7; 197.7 ps | sign-off, `make net-slew` |
| Port skew / clock-pin slew | 37 ps / 60 ps | 10.1 ps / 30.7 ps | 12.4 / 32.3 ps | sign-off |
| Static IR drop | 2.5% per rail | VDD 0.91%, VSS 0.59% (estimate) | 0.53%, 0.82% | sign-off |
| DRC, LVS, routing | clean | 0 judged markers, 0 opens, 0 shorts, 0 router violations | the same | sign-off |
| Placed cells | at most 82,000 (recovery target) | 82,751, missed | 88,188 | flow |
| Routed cells | at most 86,000 (recovery target) | 87,789, missed | 93,236 | sign-off |
| Synthesized cells | - | 76,910 | 80,965 | sign-off |
| Buffers and inverters | - | 26,430 | 30,890 | `make buffer-counts` |
| Utilization | 62% within 1 point | 61.51% routed | 61.56% | own check |
| Outline | 1.6:1, die at most 112,710 um2 | core 414.720 x 259.200 um (1.600), die 419.040 x 263.520 um (110,425 um2) | 110,880 um2 | sign-off, own check |
| SLVT share | at most 28% | 6.13% | 4.54% | own check |
| Standard-cell power, TT | lower than 1.0 in proportion to the cells | 21.4 mW, missed | 20.9 mW | sign-off |
| Idle power | at most 15% of full load | 7.15% (1.54 against 21.49 mW, TT) | 6.76% | own check |
| Flops behind clock gates | at least 90% | 99.92% | 99.92% | own check |
| Scan shift | every chain | 16 chains of 1,421 to 1,422 flops, 0 of 2,048 bits wrong | the same | own check |
| Control outputs after reset | never unknown | none unknown in 20,000 cycles (RTL and netlist) | the same | own check |
| Hand-off views | committed views equal the rebuilt ones | LEF and six Liberty models equal | the same | sign-off |

Equivalence has three parts. The sign-off command's `equiv` check
proves the final netlist equal to the synthesized one, and its `rtl`
check compares the final netlist with the RTL register by register,
where 16 of 73,173 compare points rest on 20,000 random cycles rather
than a proof. The complete proof that the final netlist equals the RTL
is the project's `make equiv`, run by the equivalence checker with
`scan_en` held low, which `make signoff` runs before the command.

Power of the sustained run (`test=workload`, TT, extracted parasitics):
117.7 mW in all, an estimate. The 20 SRAM macros take 96.3 mW: 23.3 mW
that the macros' Liberty views give with the workload's activity, and
73 mW that the sign-off command adds from the specification's
per-macro estimates. The standard cells take 21.4 mW (clock 5.9 mW,
sequential 11.6 mW, combinational 3.9 mW). Sequential and
combinational power fell a little, but the clock tree has 1,672
buffers against 1,188 in release 1.0 and its power rose from 5.2 to
5.9 mW. The cause of the larger tree was not found. The static IR-drop
analysis uses the same power, estimates included.

Figures that involve the SRAM macros (their timing, power and IR drop
share) rest on typical-only or abstract views and are estimates.

## Closed and open

Closed: specification and interface, reference model, RTL of every
unit, self-checking testbench (both simulators), constraints for both
modes, synthesis, floorplan, power grid, scan, buffer trees, clock tree,
routing, the repair stage on the routed layout, GDS, equivalence, the
hand-off views with the `scan_en` timing window, and every check of
the sign-off command and of the project's own scripts, in one run from
a clean checkout (Run 07).

Open, none of which the sign-off command fails:
- The recovery targets were missed after three attempts (Run 07): the
  layout places 82,751 cells against 82,000 and routes 87,789 against
  86,000, and the standard-cell power rose by 0.5 mW through a larger
  clock tree. What limits the count is the inverter behind each
  register that keeps its own value, since the scan flops have only an
  inverted output, and the ring's 256-bit write data to all 17 banks,
  which takes about 2,400 repair buffers. A synthesis that settles
  registers freely reached 78,562 placed and 83,585 routed cells, but
  the sign-off RTL check could not pair 1,405 of its registers.
- The setup margin fell from 25.7 to 8.9 ps, on the path from the
  `res_tready` port to the result queue's clock-gate enable, and the
  hold margin from 9.6 to 5.0 ps, since hold repair no longer pads ends
  that already meet its margin (Run 07, section 2).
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
  most 681 windows were judged (Run 07). LVS is a
  trace of metal and vias to the cells' pins, because the kit has no
  LVS deck, and the SRAMs are taken as their LEF pins.
- The hand-off timing models were not used in timing at the level
  above, and the scan-shift models have no user yet.

## Releases

| Release | Commit | Sign-off run | What changed |
|---|---|---|---|
| 1.1 | 99b0b44 | [Run 07](runs/07_recovery.rst) | same function, limits and testbench in 87,789 routed cells against 93,236: placement keeps no early repair buffers, SRAM hold bought with later launch clocks, hold repair only on missed ends with a 5 ps floor on the routed layout, registers may store their complement in synthesis and in the RTL's shift and macro registers, `scan_en` window in the hand-off |
| 1.0 | 876ec10 | [Run 06](runs/06_release.rst) | first release |

Release 1.1 is the design of commit 99b0b44, signed off by Run 07. It
contains the RTL and its testbench, the constraints of both modes, the
synthesis, floorplan, power grid, scan, placement, buffer-tree, clock
tree, routing and repair scripts, the sign-off configuration, the
committed LEF abstract and the six Liberty models in
[views/](views/), and the documents. `make handoff` rebuilds every
hand-off view from that commit into `build/handoff/`: the merged GDS,
the LEF abstract, the Liberty models of both modes at SS, TT and FF,
the routed and LVS netlists, SPEF and SDC of each corner and mode, the
`scan_en` timing window at SS and FF, and the routed database. Later
commits add records and documents only. Run 07 gave `SIGNOFF PASS
sundance_scd: 30 passed; not applicable: frozen, antenna, levels,
record`, and the release bars on the same build `SIGNOFF PASS sundance_scd: 31
passed; not applicable: frozen, antenna, levels`.

Release 1.0 stays buildable from commit 876ec10, which Run 06 signed
off with `SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen,
antenna, levels, record`, and `SIGNOFF PASS sundance_scd: 31 passed;
not applicable: frozen, antenna, levels` with the release bars.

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
