# =====================================================================
# handoff.mk : hand-off views of the routed block
# =====================================================================

HANDOFF_DIR  := $(BUILD)/handoff
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func scan_shift
# The 1.35 GHz grade keeps the view names of the earlier releases
VIEW_GRADES  := 1500 1350
view_name     = sundance_scd_$(if $(filter 1350,$(1)),,$(1)_)$(2)_$(3)
VIEW_SCRIPTS := flow/extract.tcl flow/views.tcl flow/abstract.tcl

HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/sundance_scd_$(corner).spef)
HANDOFF_LIBS := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                  $(HANDOFF_DIR)/$(call view_name,$(grade),$(mode),$(corner)).lib)))
HANDOFF_LEF  := $(HANDOFF_DIR)/sundance_scd.lef
HANDOFF_COPY := $(addprefix $(HANDOFF_DIR)/sundance_scd.,gds odb def v)
HANDOFF_ALL  := $(HANDOFF_COPY) $(HANDOFF_LEF) $(HANDOFF_DIR)/sundance_scd_lvs.v \
                $(HANDOFF_SPEF) $(HANDOFF_LIBS) $(HANDOFF_LIBS:.lib=.sdc)

.PHONY: handoff handoff-commit

handoff: $(HANDOFF_DIR)/sundance_scd.sha256
views: handoff

# ---------------------------------------------------------------------
# Stamp of the routed database and the view scripts
# ---------------------------------------------------------------------
$(STAMPS)/handoff.sha: $(LAYOUT_DIR)/final.odb FORCE
	$(call stamp,$(VIEW_SCRIPTS) $(SETTINGS) $(GRADE_SDCS) $(SHIFT_SDC) $(LAYOUT_DIR)/final.odb)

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
# Timing models and constraints, one session a grade, mode and corner
# ---------------------------------------------------------------------
# $(1) grade, $(2) mode, $(3) corner
define view_rule
$(HANDOFF_DIR)/$(call view_name,$(1),$(2),$(3)).lib $(HANDOFF_DIR)/$(call view_name,$(1),$(2),$(3)).sdc &: \
    $(STAMPS)/handoff.sha $(HANDOFF_DIR)/sundance_scd_$(3).spef
	HANDOFF_DIR=$(HANDOFF_DIR) VIEW_GRADE=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
	  $$(call run_layout,flow/views.tcl,$(HANDOFF_DIR)/logs/views_$(1)_$(2)_$(3).log)
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_rule,$(grade),$(mode),$(corner))))))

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
