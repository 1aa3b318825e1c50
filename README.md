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

**Status: release 1.3 signed off, and the release bars passed on the
base and on the ECO layout.** Sign-off is the machine's `signoff`
command, and only its SIGNOFF PASS counts. Release 1.3 is the layout of
engineering change A (a refreshed strip carries a budget offset of 0),
made in metal on a base that holds 40 clusters of spare cells. One
`make signoff` run on commit 2f7c2d8, from a clean checkout with an empty
build folder, built the base and the ECO and gave SIGNOFF PASS for both
configurations, with every own check passing on both layouts
([runs/09](runs/09_spares.rst), [runs/10](runs/10_eco_a.rst)). The
pending list [signoff/pending](signoff/pending) is empty.
The release bars (`--release`) on the same build gave `SIGNOFF PASS
sundance_scd_eco: 31 passed; not applicable: antenna, levels, faults`
for the ECO layout, which is the hand-off, and `SIGNOFF PASS
sundance_scd: 30 passed; not applicable: frozen, antenna, rebuilt,
levels` for the base, each with the record check passing 18 of 18.

## Targets and results

The figures of release 1.3 come from the whole sign-off run on commit
2f7c2d8 (Run 09 for the base, Run 10 for the ECO), from the project's own
checks that `make signoff` ran after each configuration on the same
layouts, and from `make clock-report` and the flow's reports on the same
build. Release 1.2 (Run 08, commit 231f2e1) is given for comparison. The
source column names the sign-off command, the own checks, the bench's
sustained run or the flow.

| Target | Limit | Release 1.3 (ECO A) | Base 1.3 | Release 1.2 | Source |
|---|---|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | 4.0 | 4.0 | bench `test=workload` |
| Region interval | at most 128 cycles | 128 | 128 | 128 | bench `test=workload` |
| Strip latency | at most 192 cycles | 168 | 168 | 168 | bench `test=workload` |
| Bench | all runs pass, RTL and netlists | 12 of 12 on the patched RTL; netlists 24 of 24 | 12 of 12; 24 of 24 | the same | sign-off |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | the same | the same | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | the same | the same | sign-off |
| Equivalence | final netlist = RTL | ECO netlist = patched RTL by `make eco-equiv`; sign-off `equiv` and `rtl` pass | `make equiv`; `equiv` and `rtl` pass | the same | own, sign-off |
| Frozen (ECO) | no cell added, removed or moved; base layers, pins, outline, clock tree and M7 to M9 with V6 to V8 kept | 0 added, 0 removed, 0 resized, 0 moved; 4 nets rerouted on M1 to M6 | - | - | sign-off |
| Setup slack, SS | at least +20 ps (release 1.3) | +21.9 ps (func) | +21.9 ps | +27.3 ps | sign-off |
| Hold slack, FF | at least +5 ps (release 1.3) | +5.4 ps | +5.4 ps | +5.1 ps | sign-off |
| Worst slew, SS | at most 256 ps (release 1.3) | 235.2 ps | 235.2 ps | 275.6 ps | sign-off |
| Port skew / clock-pin slew | 37 ps / 60 ps | 18.7 ps (FF) / 44.1 ps | the same | 17.4 / 44.4 ps | sign-off |
| Clock tree cells | at most 1,188 | 1,167, and 60 SRAM launch delay buffers | the same | 1,182 and 86 | `make clock-report` |
| Clock power, TT | below 5.2 mW | 5.18 mW | 5.18 mW | 5.10 mW | sign-off |
| Standard-cell power, TT | - | 20.8 mW | 20.8 mW | 20.8 mW | sign-off |
| Idle power | at most 15% of full load | 7.48% (1.54 against 20.61 mW, TT; clock 1.37 mW while idle) | 7.48% (clock 1.37 mW while idle) | 7.38% (clock 1.32 mW) | own check |
| Static IR drop | 2.5% per rail | VDD 0.85%, VSS 0.62% (estimate) | the same | 1.37%, 0.81% | sign-off |
| DRC, LVS, routing | clean | 0 judged markers in three draws, 0 opens, 0 shorts, 0 router violations | 0 judged markers, the same | the same | sign-off |
| Spare cells | about 1% of the routed cells | 880 in 40 clusters (1.00%), 879 free | 880, all free | none | flow |
| Placed cells | - | 83,605, spares included | 83,605 | 82,751 | flow |
| Routed cells | - | 87,884, spares included | 87,884 | 87,571 | sign-off |
| Synthesized cells | - | 77,750 (patched RTL) | 76,910 | 76,910 | sign-off |
| Buffers and inverters | - | 25,846, 200 spares included | the same | 26,223 | `make buffer-counts` |
| Utilization | 62% within 1 point | 61.47% routed | 61.47% | 61.44% | own check |
| Outline | 1.6:1, die below 112,710 um2, pin edges kept | core 414.720 x 259.200 um (1.600), die 419.040 x 263.520 um (110,425 um2), pins unchanged | the same | the same | sign-off, own check |
| SLVT share | at most 28% | 3.66% | 3.66% | 6.92% | own check |
| Flops behind clock gates | at least 90% | 99.75% (the 40 spare flops count as ungated) | 99.75% | 99.92% | own check |
| Scan shift | every chain | 16 chains of 1,421 to 1,422 flops, 0 of 2,048 bits wrong | the same | the same | own check |
| Control outputs after reset | never unknown | none unknown in 20,000 cycles (patched RTL and netlist) | the same | the same | own check |
| Hand-off views | committed views equal the rebuilt ones | LEF and six Liberty models equal | not compared | equal | sign-off |

Equivalence of the ECO has three parts. The sign-off command's `equiv`
check proves the ECO's final netlist equal to the netlist synthesized
from the patched RTL, and its `rtl` check compares it with the patched
RTL register by register. The complete proof that the ECO netlist
equals the patched RTL is the project's `make eco-equiv`, run by the
equivalence checker with `scan_en` held low. Before the proofs, `make
eco-cones` compares the ECO netlist with the patched one on random
words, and the stage stops on any difference. The base is proved equal
to its own RTL by `make equiv` as in release 1.2.

Power of the sustained run (`test=workload`, TT, extracted parasitics) on
the ECO layout: 117.1 mW in all, an estimate. The 20 SRAM macros take
96.3 mW: 23.3 mW that the macros' Liberty views give with the workload's
activity, and 73 mW that the sign-off command adds from the
specification's per-macro estimates. The standard cells take 20.8 mW
(clock 5.18 mW, sequential 11.70 mW, combinational 3.89 mW). The static
IR-drop analysis uses the same power, estimates included.

![Spare cells and ECO A](doc/spares_eco.png)

The spare clusters (yellow frames) over the macros (grey) and the
registers (blue dots), drawn by `make doc-spare-image` from the ECO
layout. The red square is the spare AND2 that ECO A uses, with the nets
on its pins drawn from driver to loads: the control net, the refresh
register's inverted output and the new net to the three moved loads.

![Clock tree](doc/clock_tree.png)

The clock tree of release 1.3, drawn by `make doc-clock-image` on the
ECO layout: the macros in grey, and each clock net as lines from its
driver to its loads, colored by level from the root (white, then red
and orange for the center driver and the taps) down to the leaves
(violet).

Figures that involve the SRAM macros (their timing, power and IR drop
share) rest on typical-only or abstract views and are estimates.

## Closed and open

Closed: specification and interface, reference model, RTL of every
unit, self-checking testbench (both simulators), constraints for both
modes, synthesis, floorplan, power grid, scan, buffer trees, the
designed clock distribution, spare cells, routing, the repair stage on
the routed layout, GDS, equivalence, engineering change A in metal
with its own sign-off configuration, the hand-off views of the ECO
layout with the `scan_en` timing window, and every check of the
sign-off command and of the project's own scripts on both layouts, in
one run from a clean checkout (Runs 09 and 10), and the release bars
on both configurations on the same build.

Open, none of which the sign-off command fails:
- The register spread without the SRAM launch registers is 37.9 ps at
  SS, as in release 1.2, against 33.7 ps in release 1.1, a target of
  release 1.2 that was missed there and not worked on here.
- The placed and routed targets of release 1.1 (82,000 and 86,000) are
  missed without the spares too (82,725 and 87,004).
- The clock power is 5.18 mW against the 5.2 mW target, with 0.02 mW in
  hand.
- Port margins shrank against release 1.2 in the hand-off reports of
  the ECO layout: the pixel inputs' hold at FF from +24.4 to +8.5 ps,
  the result outputs' setup at SS from +48.9 to +28.9 ps and the hold
  of `rst_n` from +26.7 to +15.0 ps. The paths of the base layout give
  the causes ([runs/09](runs/09_spares.rst), section 7): the pixel port
  gate's delayed clock; a slower output register driving the port
  inverter directly, on a path that no repair reaches at 30 ps; a later
  reset register clock with shorter hold padding. They are kept.
- A spare flop has no clock; a change that uses one must put it on a
  leaf of the tree, which its frozen comparison cannot then keep
  (design review DR-23, open).
- The ECO configuration runs none of the project's fault patches, which
  are written against the base's sources; the base's run passes them.
- The SRAM inputs have no slew limit in the constraints and reach about
  332 ps at SS on the flow's extraction; the `scan_out` ports, which
  have no limit either, reach about 814 ps. Neither was compared with
  the macros' own figures or a level above.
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
- The DRC deck judges 227 of the die's 1,134 windows in a draw. The ECO
  layout also ran with two further draws, both clean, so at most 681
  windows were judged. LVS is a trace of metal and vias to the cells'
  pins, because the kit has no LVS deck, and the SRAMs are taken as
  their LEF pins.
- The hand-off timing models were not used in timing at the level
  above, and the scan-shift models have no user yet.

## Releases

| Release | Commit | Sign-off run | What changed |
|---|---|---|---|
| 1.3 | 2f7c2d8 | [Run 09](runs/09_spares.rst), [Run 10](runs/10_eco_a.rst) | 40 clusters of spare cells in the base layers; routed repair holds the slew to 256 ps and the setup to 20 ps at SS, and the scan chain heads get hold margin before routing; engineering change A (a refreshed strip carries an offset of 0) in metal on that base with one spare AND2 and 4 rerouted nets, signed off with its own configuration and a frozen table; hand-off views of the ECO layout |
| 1.2 | 231f2e1 | [Run 08](runs/08_clock.rst) | designed clock distribution: root at the pin, center driver and five taps from the floorplan on M6 and M7, gates moved to their groups and hung on the nearest tap, the ring gate above the taps, delayed clocks for port-enabled gates; 1,182 tree cells against 1,672; clock report and clock tree drawing |
| 1.1 | 99b0b44 | [Run 07](runs/07_recovery.rst) | same function, limits and testbench in 87,789 routed cells against 93,236: placement keeps no early repair buffers, SRAM hold bought with later launch clocks, hold repair only on missed ends with a 5 ps floor on the routed layout, registers may store their complement in synthesis and in the RTL's shift and macro registers, `scan_en` window in the hand-off |
| 1.0 | 876ec10 | [Run 06](runs/06_release.rst) | first release |

Release 1.3 is the layout of engineering change A at commit 2f7c2d8,
signed off by Runs 09 and 10. The commit holds the RTL, model and
testbench of the base, the patches of ECO A in [eco/](eco/) with the
script that makes the change on the base's routed database, the
constraints of both modes, the synthesis, floorplan, power grid, scan,
spare-cell, placement, buffer-tree, clock, routing and repair scripts,
both sign-off configurations, the committed LEF abstract and the six
Liberty models of the ECO layout in [views/](views/), and the
documents. `make eco-handoff` rebuilds every hand-off view of the ECO
layout from that commit into `build/eco/handoff/`: the merged GDS, the
LEF abstract, the Liberty models of both modes at SS, TT and FF, the
routed and LVS netlists, SPEF and SDC of each corner and mode, the
`scan_en` timing window at SS and FF, and the routed database; `make
handoff` writes the same views of the base. Later commits change
records, documents, the tool notes and the lines of the spare report
(the layout is unchanged). Run 09 gave `SIGNOFF PASS sundance_scd: 29
passed; not applicable: frozen, antenna, rebuilt, levels, record` for
the base, and Run 10 `SIGNOFF PASS sundance_scd_eco: 30 passed; not
applicable: antenna, levels, faults, record` for the ECO.
The release bars on the same build gave `SIGNOFF PASS sundance_scd_eco:
31 passed; not applicable: antenna, levels, faults` for the ECO and
`SIGNOFF PASS sundance_scd: 30 passed; not applicable: frozen, antenna,
rebuilt, levels` for the base. The drc
check on the ECO's GDS with two further draws of windows (`--seed 1`
and `--seed 2`, each with its own output folder) passed with 0 judged
markers on the partial-run verdict line.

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
| `make gds equiv` | synthesis to GDS of the base, with the repair stage on the routed layout, and equivalence under `build/` |
| `make eco eco-equiv` | ECO A on the base's routed layout under `build/eco/`: patched sources and cases, their synthesis, the changed registers and control point, the change in metal, the comparison with the patched netlist, GDS, and the proof against the patched RTL |
| `make eco-handoff`, `make eco-handoff-commit` | every hand-off view of the ECO layout in `build/eco/handoff/`; the LEF and Liberty views into `views/` |
| `make handoff` | the same views of the base in `build/handoff/`, for comparison |
| `make signoff` | the base and the ECO rebuilt to GDS with their hand-off views, both sign-off configurations and the own checks on each layout (`THREADS=8 SIGNOFF_FLAGS="-j 14 --record"` for a recorded run) |
| `make checks`, `make eco-checks` | the own checks on the base or the ECO layout |
| `make unit-sizes` | cells and registers of each unit, synthesized alone |
| `make net-slew`, `make buffer-counts` | worst slew of the wide nets, buffers by cause |
| `make clock-report`, `make doc-clock-image` | clock arrival, spread and tree cells at SS, TT and FF; the clock tree drawing in `doc/` |
| `make doc-spare-image` | the drawing of the spare clusters and of ECO A's cell and nets |
| `make test-long` | the longer cases (1920x1088, 1280x720, 7680x128) |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases/` |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.
