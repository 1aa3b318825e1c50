# =====================================================================
# Makefile : build of sundance_scd from RTL to GDS
# =====================================================================

BUILD       ?= build
THREADS     ?= 8
# Empty takes the RTL's default lane count
INTRA_LANES ?=
FILE_LIST   ?= sim/sim_files.f

SYNTH_DIR   := $(BUILD)/synth
LAYOUT_DIR  := $(BUILD)/layout
STAMPS      := $(BUILD)/stamps
NETLIST     := $(SYNTH_DIR)/sundance_scd.v
# The flow closes the 1.5 GHz grade; both grades are timed on its layout
FUNC_SDC    := constraints/sundance_scd_1500_func.sdc
SHIFT_SDC   := constraints/sundance_scd_scan_shift.sdc
GRADE_SDCS  := constraints/sundance_scd_1500_func.sdc constraints/sundance_scd_func.sdc
SETTINGS    := flow/settings.tcl

include tools/tools.mk

# SRAM views of the layout stages, with a slew limit on their inputs
# that keeps the routed pins inside the views' 227 ps tables
SRAM_SLEW_PS := 200
SRAM_VIEWS   := $(foreach cell,fakeram7_256x256 fakeram_256x128 fakeram7_128x64, \
                  /opt/orfs/flow/platforms/asap7/lib/NLDM/$(cell).lib)
export SRAM_LIB_DIR := $(abspath $(BUILD))/sram_libs
SRAM_LIBS    := $(addprefix $(SRAM_LIB_DIR)/,$(notdir $(SRAM_VIEWS)))

RTL_FILES   := $(filter-out sim/%,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(FILE_LIST)))

.DELETE_ON_ERROR:
.PHONY: all synth unit-sizes floorplan place floorplan-check early image doc-image test FORCE \
        cts route final gds equiv eco views net-slew buffer-counts clock-report clock-gates doc-clock-image \
        path-classes port-timing doc-vt-image
all: place

# ---------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage reruns when the content of an input
# changes and not when a file is merely touched.
# $(1) input files, $(2) settings that are not files
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.inputs
	@echo '$(2)' >> $@.inputs
	@sha256sum < $@.inputs > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
synth: $(NETLIST)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),INTRA_LANES=$(INTRA_LANES))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)/reports
	$(call run_synthesis,$(FILE_LIST),$@,$(SYNTH_DIR)/reports,$(SYNTH_DIR)/synth.log)

# Size by unit
# Each unit is synthesized alone with the block's settings. The sum
# differs a little from the flat netlist, which optimizes across units.
UNITS      := scd_reset scd_intake scd_config scd_decimate scd_intra scd_search \
              scd_strip scd_result
UNIT_DIR   := $(BUILD)/units
# The block's default lane count, unless the build names one
UNIT_LANES := $(or $(INTRA_LANES),2)

unit-sizes: $(foreach unit,$(UNITS),$(UNIT_DIR)/$(unit)/results.txt) $(NETLIST)
	python3 scripts/unit_sizes.py $(UNIT_DIR) $(UNITS) --flat $(SYNTH_DIR)/reports/results.txt

$(UNIT_DIR)/%/results.txt: $(STAMPS)/synth.sha
	$(call run_unit_synthesis,$(FILE_LIST),$*,$(if $(filter scd_intra,$*),$(UNIT_LANES)),$(UNIT_DIR)/$*)

$(STAMPS)/sram_libs.sha: FORCE
	$(call stamp,flow/sram_liberty.py $(SRAM_VIEWS),SRAM_SLEW_PS=$(SRAM_SLEW_PS))

$(SRAM_LIBS) &: $(STAMPS)/sram_libs.sha
	python3 flow/sram_liberty.py $(SRAM_VIEWS) --limit-ps $(SRAM_SLEW_PS) --out $(SRAM_LIB_DIR)

# ---------------------------------------------------------------------
# Floorplan: die, macros, pins, power grid, scan flops
# ---------------------------------------------------------------------
floorplan: $(LAYOUT_DIR)/5_scan_swap.odb

$(STAMPS)/1_floorplan.sha: $(NETLIST) $(SRAM_LIBS) FORCE
	$(call stamp,flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC) $(NETLIST))

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/1_floorplan.sha
	@mkdir -p $(LAYOUT_DIR)
	$(call run_layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(STAMPS)/2_macros.sha: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call stamp,flow/macros.tcl $(SETTINGS) $(LAYOUT_DIR)/1_floorplan.odb)

$(LAYOUT_DIR)/2_macros.odb: $(STAMPS)/2_macros.sha
	$(call run_layout,flow/macros.tcl,$(LAYOUT_DIR)/2_macros.log)

$(STAMPS)/3_pins.sha: $(LAYOUT_DIR)/2_macros.odb FORCE
	$(call stamp,flow/pins.tcl flow/pin_plan.txt $(SETTINGS) $(LAYOUT_DIR)/2_macros.odb)

$(LAYOUT_DIR)/3_pins.odb: $(STAMPS)/3_pins.sha
	$(call run_layout,flow/pins.tcl,$(LAYOUT_DIR)/3_pins.log)

$(STAMPS)/4_pdn.sha: $(LAYOUT_DIR)/3_pins.odb FORCE
	$(call stamp,flow/pdn.tcl $(SETTINGS) $(LAYOUT_DIR)/3_pins.odb)

$(LAYOUT_DIR)/4_pdn.odb: $(STAMPS)/4_pdn.sha
	$(call run_layout,flow/pdn.tcl,$(LAYOUT_DIR)/4_pdn.log)

$(STAMPS)/5_scan_swap.sha: $(LAYOUT_DIR)/4_pdn.odb FORCE
	$(call stamp,flow/scan_swap.tcl $(SETTINGS) $(LAYOUT_DIR)/4_pdn.odb)

$(LAYOUT_DIR)/5_scan_swap.odb: $(STAMPS)/5_scan_swap.sha
	$(call run_layout,flow/scan_swap.tcl,$(LAYOUT_DIR)/5_scan_swap.log)

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
place: $(LAYOUT_DIR)/6_place.odb image floorplan-check

$(STAMPS)/6_place.sha: $(LAYOUT_DIR)/5_scan_swap.odb FORCE
	$(call stamp,flow/place.tcl flow/port_cells.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_report.tcl \
	  flow/floorplan_query.tcl flow/fanout_trees.tcl flow/tree_builder.tcl \
	  $(SETTINGS) $(FUNC_SDC) $(SRAM_LIBS) $(LAYOUT_DIR)/5_scan_swap.odb)

$(LAYOUT_DIR)/6_place.odb: $(STAMPS)/6_place.sha
	$(call run_layout,flow/place.tcl,$(LAYOUT_DIR)/6_place.log)
	@cat $(LAYOUT_DIR)/reports/place_wns.txt $(LAYOUT_DIR)/reports/place_tns.txt

image: $(LAYOUT_DIR)/layout_placed.png

$(STAMPS)/image.sha: $(LAYOUT_DIR)/6_place.odb FORCE
	$(call stamp,flow/image.tcl $(SETTINGS) $(LAYOUT_DIR)/6_place.def)

$(LAYOUT_DIR)/layout_placed.png: $(STAMPS)/image.sha
	LAYOUT_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(LAYOUT_DIR)/image.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/image.log; exit 1; }

# The small picture is kept in the documents
doc-image: $(LAYOUT_DIR)/layout_placed.png
	magick $(LAYOUT_DIR)/layout_placed.png -resize 640x -colors 32 -strip doc/layout_placed.png

floorplan-check: $(LAYOUT_DIR)/6_place.odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/6_place.def --settings $(SETTINGS) \
	  --stage placed --chains

# Constraints and taps of the placed design, before routing
early: $(LAYOUT_DIR)/6_place.odb
	signoff run signoff/sundance_scd_1500.toml --early $(LAYOUT_DIR)/6_place.def \
	  --out $(BUILD)/signoff/early_1500
	signoff run signoff/sundance_scd.toml --early $(LAYOUT_DIR)/6_place.def \
	  --out $(BUILD)/signoff/early_1350

# ---------------------------------------------------------------------
# Clock tree and repair on it
# ---------------------------------------------------------------------
LOADER := flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SRAM_LIBS) $(LAYOUT_HOOKS)

cts: $(LAYOUT_DIR)/8_cts_repair.odb

$(STAMPS)/7_cts.sha: $(LAYOUT_DIR)/6_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/clock_trunk.tcl flow/floorplan_query.tcl flow/tree_builder.tcl \
	  flow/scan_reorder.tcl flow/macro_clock_delay.tcl \
	  $(LOADER) $(LAYOUT_DIR)/6_place.odb)

$(LAYOUT_DIR)/7_cts.odb: $(STAMPS)/7_cts.sha
	$(call run_layout,flow/cts.tcl,$(LAYOUT_DIR)/7_cts.log)

$(STAMPS)/8_cts_repair.sha: $(LAYOUT_DIR)/7_cts.odb FORCE
	$(call stamp,flow/cts_repair.tcl flow/vt_swap.tcl $(LOADER) $(SHIFT_SDC) $(LAYOUT_DIR)/7_cts.odb)

$(LAYOUT_DIR)/8_cts_repair.odb: $(STAMPS)/8_cts_repair.sha
	$(call run_layout,flow/cts_repair.tcl,$(LAYOUT_DIR)/8_cts_repair.log)
	@cat $(LAYOUT_DIR)/reports/cts_setup.txt

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
route: $(LAYOUT_DIR)/10_droute.odb
	@cat $(LAYOUT_DIR)/reports/route_summary.txt
	@grep -q "^router_violations 0$$" $(LAYOUT_DIR)/reports/route_summary.txt \
	  || { echo "route: the router left violations, see reports/route_drc.rpt"; exit 1; }

$(STAMPS)/9_groute.sha: $(LAYOUT_DIR)/8_cts_repair.odb FORCE
	$(call stamp,flow/global_route.tcl flow/vt_swap.tcl $(LOADER) $(LAYOUT_DIR)/8_cts_repair.odb)

$(LAYOUT_DIR)/9_groute.odb: $(STAMPS)/9_groute.sha
	$(call run_layout,flow/global_route.tcl,$(LAYOUT_DIR)/9_groute.log)
	@cat $(LAYOUT_DIR)/reports/groute_setup.txt

$(STAMPS)/10_droute.sha: $(LAYOUT_DIR)/9_groute.odb FORCE
	$(call stamp,flow/detail_route.tcl $(LOADER) $(LAYOUT_DIR)/9_groute.odb)

$(LAYOUT_DIR)/10_droute.odb: $(STAMPS)/10_droute.sha
	$(call run_layout,flow/detail_route.tcl,$(LAYOUT_DIR)/10_droute.log)

# ---------------------------------------------------------------------
# ECO on the routed layout
# ---------------------------------------------------------------------
# The stage gives the SLVT cells that timing spares their LVT twins,
# repairs what routing left, on extracted wires, and reroutes only the
# nets that a repair touched. ECO_SCRIPT may name hand edits, made in
# its first round.
ECO_SCRIPT ?=

eco: $(LAYOUT_DIR)/11_eco.odb

$(STAMPS)/11_eco.sha: $(LAYOUT_DIR)/10_droute.odb FORCE
	$(call stamp,flow/eco.tcl flow/tree_builder.tcl flow/vt_recover.tcl $(LOADER) $(SHIFT_SDC) \
	  $(LAYOUT_DIR)/10_droute.odb \
	  $(ECO_SCRIPT),ECO_SCRIPT=$(ECO_SCRIPT))

$(LAYOUT_DIR)/11_eco.odb: $(STAMPS)/11_eco.sha
	ECO_SCRIPT=$(ECO_SCRIPT) $(call run_layout,flow/eco.tcl,$(LAYOUT_DIR)/11_eco.log)
	@cat $(LAYOUT_DIR)/reports/eco_summary.txt

# ---------------------------------------------------------------------
# Final views and GDS
# ---------------------------------------------------------------------
final: $(LAYOUT_DIR)/final.odb

$(STAMPS)/final.sha: $(LAYOUT_DIR)/11_eco.odb FORCE
	$(call stamp,flow/finish.tcl flow/spare_report.tcl $(LOADER) $(LAYOUT_DIR)/11_eco.odb)

$(LAYOUT_DIR)/final.odb: $(STAMPS)/final.sha
	$(call run_layout,flow/finish.tcl,$(LAYOUT_DIR)/final.log)
	@cat $(LAYOUT_DIR)/reports/final_summary.txt

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

# ---------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# ---------------------------------------------------------------------
EQUIV_DIR := $(BUILD)/equiv

equiv: $(LAYOUT_DIR)/final.odb
	$(call run_equivalence,$(LAYOUT_DIR)/final.v,$(EQUIV_DIR))

# ---------------------------------------------------------------------
# Records of the wide nets and of the buffers
# ---------------------------------------------------------------------
# Worst slew of each wide net group at SS; NET_SLEW_SPEF gives extracted
# parasitics, else the wires are estimated.
NET_SLEW_SPEF ?=

net-slew: $(LAYOUT_DIR)/final.odb
	NET_SLEW_SPEF=$(NET_SLEW_SPEF) $(call run_layout,scripts/report_net_slew.tcl,$(LAYOUT_DIR)/net_slew.log)
	@cat $(LAYOUT_DIR)/reports/net_slew.txt

# Clock arrival, spread and tree cells of the routed layout, one corner
# a session. The kit has one set of extraction rules, so the flow's SPEF
# serves every corner.
clock-report: $(LAYOUT_DIR)/final.odb
	@for corner in SS TT FF; do \
	  CLOCK_STAGE=final CLOCK_CORNER=$$corner CLOCK_SPEF=$(LAYOUT_DIR)/final.spef \
	    LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) \
	    $(LAYOUT_TOOL) -exit scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_report_$$corner.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/clock_report_$$corner.log; exit 1; }; \
	done
	@cat $(addprefix $(LAYOUT_DIR)/reports/clock_report_final_,$(addsuffix .txt,SS TT FF))

# Tree under each clock gate and the longest leaf nets of a saved stage
GATE_STAGE ?= final

clock-gates: $(LAYOUT_DIR)/$(GATE_STAGE).odb
	GATE_STAGE=$(GATE_STAGE) $(call run_layout,scripts/clock_gates.tcl,$(LAYOUT_DIR)/clock_gates_$(GATE_STAGE).log)
	@cat $(LAYOUT_DIR)/reports/clock_gates_$(GATE_STAGE).txt

# Drawing of the clock tree for the documents
doc-clock-image: $(LAYOUT_DIR)/final.odb
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_FILE=$(LAYOUT_DIR)/clock_tree.mvg \
	  $(LAYOUT_TOOL) -exit scripts/clock_picture.tcl > $(LAYOUT_DIR)/clock_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/clock_picture.log; exit 1; }
	magick mvg:$(LAYOUT_DIR)/clock_tree.mvg -resize 900x -colors 64 -strip doc/clock_tree.png

# Failing setup endpoints of a saved stage by path class, at SS; a
# placed stage takes PATH_WIRES=placement PATH_CLOCK=ideal
PATH_STAGE ?= 9_groute
PATH_WIRES ?= global_routing
PATH_CLOCK ?= propagated
PATH_SLACK ?= 0

path-classes: $(LAYOUT_DIR)/$(PATH_STAGE).odb
	PATH_STAGE=$(PATH_STAGE) PATH_WIRES=$(PATH_WIRES) PATH_CLOCK=$(PATH_CLOCK) PATH_SLACK=$(PATH_SLACK) \
	  $(call run_layout,scripts/path_classes.tcl,$(LAYOUT_DIR)/path_classes_$(PATH_STAGE).log)
	@cat $(LAYOUT_DIR)/reports/path_classes_$(PATH_STAGE).txt

# Setup at SS and hold at FF of each port group, at both grades
port-timing: $(LAYOUT_DIR)/final.odb
	@for grade in 1500 1350; do for corner in SS FF; do \
	  PORT_GRADE=$$grade PORT_CORNER=$$corner LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) \
	    $(LAYOUT_TOOL) -exit scripts/port_timing.tcl > $(LAYOUT_DIR)/port_timing_$${grade}_$$corner.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/port_timing_$${grade}_$$corner.log; exit 1; }; \
	done; done
	@cat $(foreach grade,1500 1350,$(foreach corner,SS FF,$(LAYOUT_DIR)/reports/port_timing_$(grade)_$(corner).txt))

# Drawing of the SLVT and port cells for the documents
doc-vt-image: $(LAYOUT_DIR)/final.odb
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_FILE=$(LAYOUT_DIR)/vt_cells.mvg \
	  $(LAYOUT_TOOL) -exit scripts/vt_picture.tcl > $(LAYOUT_DIR)/vt_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/vt_picture.log; exit 1; }
	magick mvg:$(LAYOUT_DIR)/vt_cells.mvg -resize 900x -colors 64 -strip doc/vt_cells.png

# Buffers and inverters by cause, and those new in each stage
BUFFER_STAGES := 5_scan_swap 6_place 7_cts 8_cts_repair 9_groute 11_eco final
BUFFER_OUT    ?= $(LAYOUT_DIR)/reports

buffer-counts: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(BUFFER_OUT)
	@before=; for stage in $(BUFFER_STAGES); do \
	  BUFFER_STAGE=$$stage BUFFER_BEFORE=$$before BUFFER_OUT=$(BUFFER_OUT) LAYOUT_DIR=$(LAYOUT_DIR) \
	    $(LAYOUT_TOOL) -exit scripts/count_buffers.tcl > $(BUFFER_OUT)/buffers_$$stage.log 2>&1 \
	    || { tail -20 $(BUFFER_OUT)/buffers_$$stage.log; exit 1; }; \
	  before=$(BUFFER_OUT)/buffers_$$stage.txt; \
	done
	@cat $(addprefix $(BUFFER_OUT)/buffers_,$(addsuffix _summary.txt,$(BUFFER_STAGES)))

test:
	python3 -m pytest -q tests/test_check_floorplan.py

include ci.mk
include scripts/checks.mk
include handoff.mk
