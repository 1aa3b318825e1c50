# =====================================================================
# handoff.mk : hand-off views of the routed block
# =====================================================================

HANDOFF_DIR  := $(BUILD)/handoff
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func scan_shift
VIEW_SCRIPTS := flow/extract.tcl flow/views.tcl flow/abstract.tcl flow/scan_en_window.tcl

HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/sundance_scd_$(corner).spef)
HANDOFF_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                  $(HANDOFF_DIR)/sundance_scd_$(mode)_$(corner).lib))
HANDOFF_LEF  := $(HANDOFF_DIR)/sundance_scd.lef
HANDOFF_SCAN := $(foreach corner,SS FF,$(HANDOFF_DIR)/scan_en_window_$(corner).txt)
HANDOFF_COPY := $(addprefix $(HANDOFF_DIR)/sundance_scd.,gds odb def v)
HANDOFF_ALL  := $(HANDOFF_COPY) $(HANDOFF_LEF) $(HANDOFF_DIR)/sundance_scd_lvs.v \
                $(HANDOFF_SPEF) $(HANDOFF_LIBS) $(HANDOFF_LIBS:.lib=.sdc) $(HANDOFF_SCAN)

.PHONY: handoff handoff-commit

handoff: $(HANDOFF_DIR)/sundance_scd.sha256
views: handoff

# ---------------------------------------------------------------------
# Stamp of the routed database and the view scripts
# ---------------------------------------------------------------------
$(STAMPS)/handoff.sha: $(LAYOUT_DIR)/final.odb FORCE
	$(call stamp,$(VIEW_SCRIPTS) $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_DIR)/final.odb)

# ---------------------------------------------------------------------
# Layout, netlist and database as routed
# ---------------------------------------------------------------------
# The DEF and the netlist are written with the database.
$(addprefix $(HANDOFF_DIR)/sundance_scd.,odb def v) &: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/sundance_scd.odb
	cp $(LAYOUT_DIR)/final.def $(HANDOFF_DIR)/sundance_scd.def
	cp $(LAYOUT_DIR)/final.v   $(HANDOFF_DIR)/sundance_scd.v

$(HANDOFF_DIR)/sundance_scd.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ---------------------------------------------------------------------
# LEF abstract and LVS netlist
# ---------------------------------------------------------------------
$(HANDOFF_LEF) $(HANDOFF_DIR)/sundance_scd_lvs.v &: $(STAMPS)/handoff.sha
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call run_layout,flow/abstract.tcl,$(HANDOFF_DIR)/logs/abstract.log)

# ---------------------------------------------------------------------
# Parasitics, one session a corner
# ---------------------------------------------------------------------
$(HANDOFF_DIR)/sundance_scd_%.spef: $(STAMPS)/handoff.sha
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$* \
	  $(call run_layout,flow/extract.tcl,$(HANDOFF_DIR)/logs/extract_$*.log)

# ---------------------------------------------------------------------
# Timing models and constraints, one session a mode and corner
# ---------------------------------------------------------------------
# $(1) mode, $(2) corner
define view_rule
$(HANDOFF_DIR)/sundance_scd_$(1)_$(2).lib $(HANDOFF_DIR)/sundance_scd_$(1)_$(2).sdc &: \
    $(STAMPS)/handoff.sha $(HANDOFF_DIR)/sundance_scd_$(2).spef
	HANDOFF_DIR=$(HANDOFF_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  $$(call run_layout,flow/views.tcl,$(HANDOFF_DIR)/logs/views_$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_rule,$(mode),$(corner)))))

# ---------------------------------------------------------------------
# Timing window of scan_en, one session a corner
# ---------------------------------------------------------------------
$(HANDOFF_SCAN): $(HANDOFF_DIR)/scan_en_window_%.txt: \
    $(STAMPS)/handoff.sha $(HANDOFF_DIR)/sundance_scd_%.spef
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$* \
	  $(call run_layout,flow/scan_en_window.tcl,$(HANDOFF_DIR)/logs/scan_en_window_$*.log)

# ---------------------------------------------------------------------
# Checksums of the whole set
# ---------------------------------------------------------------------
$(HANDOFF_DIR)/sundance_scd.sha256: $(HANDOFF_ALL)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > $(notdir $@)
	@echo "handoff: $(words $^) views in $(HANDOFF_DIR)"

# ---------------------------------------------------------------------
# Committed copies
# ---------------------------------------------------------------------
# The LEF and Liberty views are kept under views/ for the level above,
# and sign-off compares them with the ones just built.
handoff-commit: $(HANDOFF_LEF) $(HANDOFF_LIBS)
	@mkdir -p views
	cp $^ views/
