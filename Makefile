# =====================================================================
# Makefile : synthesis, floorplan and placement of sundance_scd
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
FUNC_SDC    := constraints/sundance_scd_func.sdc
SETTINGS    := flow/settings.tcl

include tools/tools.mk

RTL_FILES   := $(filter-out sim/%,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(FILE_LIST)))

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place floorplan-check early image doc-image test FORCE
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

# ---------------------------------------------------------------------
# Floorplan: die, macros, pins, power grid, scan flops
# ---------------------------------------------------------------------
floorplan: $(LAYOUT_DIR)/5_scan_swap.odb

$(STAMPS)/1_floorplan.sha: $(NETLIST) FORCE
	$(call stamp,flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC) $(NETLIST))

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/1_floorplan.sha
	@mkdir -p $(LAYOUT_DIR)
	$(call run_layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(STAMPS)/2_macros.sha: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call stamp,flow/macros.tcl $(SETTINGS) $(LAYOUT_DIR)/1_floorplan.odb)

$(LAYOUT_DIR)/2_macros.odb: $(STAMPS)/2_macros.sha
	$(call run_layout,flow/macros.tcl,$(LAYOUT_DIR)/2_macros.log)

$(STAMPS)/3_pins.sha: $(LAYOUT_DIR)/2_macros.odb FORCE
	$(call stamp,flow/pins.tcl $(SETTINGS) $(LAYOUT_DIR)/2_macros.odb)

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
	$(call stamp,flow/place.tcl $(SETTINGS) $(FUNC_SDC) $(LAYOUT_DIR)/5_scan_swap.odb)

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
	signoff run signoff/sundance_scd.toml --early $(LAYOUT_DIR)/6_place.def

test:
	python3 -m pytest -q tests/test_check_floorplan.py
