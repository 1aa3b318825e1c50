# =====================================================================
# eco.mk : ECO A on the base's routed layout
# =====================================================================

# The base's sources stay as they are. The patches are applied to a copy
# under the build folder, which is synthesized like the base for the
# equivalence checks. The change itself is a script on the base's
# routed database, with spare cells and metal only.

ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_LAYOUT   := $(ECO_DIR)/layout
ECO_NETLIST  := $(ECO_SYNTH)/sundance_scd.v
ECO_PATCHES  := eco/eco_a_rtl.patch eco/eco_a_bench.patch
ECO_COPIED   := rtl model tb sim tests/cases design.json
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix *//p' $(SETTINGS))
ECO_SOURCES  := $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f -not -name '*.pyc' | sort) design.json

.PHONY: eco-sources eco-synth eco-diff eco-layout eco-cones eco-gds eco-equiv

# ---------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------
eco-sources: $(ECO_SRC)/design.json

$(STAMPS)/eco_sources.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_sources.py)

# The cases are generated again by the patched model
$(ECO_SRC)/design.json: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r $(filter-out tests/cases,$(ECO_COPIED)) $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py > $(CURDIR)/$(ECO_DIR)/cases.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(ECO_DIR)/cases.log; exit 1; }
	python3 scripts/eco_sources.py $(ECO_SRC) --synthesis-list $(ECO_SRC)/synth_files.f \
	  --simulation-list $(ECO_SRC)/sim_files.f

# ---------------------------------------------------------------------
# Synthesis of the patched copy, as for the base
# ---------------------------------------------------------------------
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/design.json $(STAMPS)/synth.sha
	@mkdir -p $(ECO_SYNTH)/reports
	$(call run_synthesis,$(ECO_SRC)/synth_files.f,$@,$(ECO_SYNTH)/reports,$(ECO_SYNTH)/synth.log)

# Registers whose next state differs between the two netlists
eco-diff: $(ECO_DIR)/cone_diff.txt

$(ECO_DIR)/cone_diff.txt: $(NETLIST) $(ECO_NETLIST) scripts/cone_diff.py
	python3 scripts/cone_diff.py $(NETLIST) $(ECO_NETLIST) --output $@

# The net of the routed base that forces those registers to the new
# value, 0 for the offset of a refreshed strip
$(ECO_DIR)/control.txt: $(LAYOUT_DIR)/final.odb $(ECO_DIR)/cone_diff.txt scripts/eco_control.py
	python3 scripts/eco_control.py $(LAYOUT_DIR)/final.v --changed $(ECO_DIR)/cone_diff.txt \
	  --value 0 --hold scan_en=0 --output $@

# ---------------------------------------------------------------------
# The change on the routed base
# ---------------------------------------------------------------------
# The hand-off and check runs below point the flow's own rules at the
# ECO's folder, where these rules are left out.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))
eco-layout: $(ECO_LAYOUT)/final.odb

$(STAMPS)/eco_layout.sha: $(LAYOUT_DIR)/final.odb $(ECO_DIR)/control.txt FORCE
	$(call stamp,eco/eco_a.tcl $(SETTINGS) $(FUNC_SDC) $(LAYOUT_DIR)/final.odb $(ECO_DIR)/cone_diff.txt \
	  $(ECO_DIR)/control.txt $(SYNTH_DIR)/reports/registers.tsv)

$(ECO_LAYOUT)/final.odb: $(STAMPS)/eco_layout.sha
	@mkdir -p $(ECO_LAYOUT)
	BASE_LAYOUT=$(LAYOUT_DIR) ECO_DIFF=$(ECO_DIR)/cone_diff.txt ECO_CONTROL=$(ECO_DIR)/control.txt \
	  ECO_REGISTERS=$(SYNTH_DIR)/reports/registers.tsv \
	  $(call run_layout_in,$(ECO_LAYOUT),eco/eco_a.tcl,$(ECO_LAYOUT)/eco_a.log)
	@cat $(ECO_LAYOUT)/reports/eco_a_summary.txt

# The changed netlist against the patched one, on random words, before
# the proofs: no next state may differ
eco-cones: $(ECO_LAYOUT)/final.odb $(ECO_NETLIST)
	python3 scripts/cone_diff.py $(ECO_LAYOUT)/final.v $(ECO_NETLIST) --hold scan_en=0 \
	  --ignore $(SPARE_PREFIX) --output $(ECO_DIR)/cone_check.txt
	@awk '$$1 == "changed" { bad = 1 } END { exit bad }' $(ECO_DIR)/cone_check.txt \
	  || { echo "eco-cones: the changed layout differs from the patched netlist"; exit 1; }

eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_LAYOUT)/final.def -rd gds_file=$@ \
	  > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
endif

# ---------------------------------------------------------------------
# Equivalence of the changed layout with the patched RTL
# ---------------------------------------------------------------------
eco-equiv: $(ECO_LAYOUT)/final.odb
	$(call run_equivalence_of,$(ECO_LAYOUT)/final.v,$(ECO_DIR)/equiv,$$(cat $(ECO_SRC)/synth_files.f),$(ECO_SYNTH)/stages)

# ---------------------------------------------------------------------
# Hand-off views and own checks of the changed layout
# ---------------------------------------------------------------------
# The base's rules serve, pointed at the ECO's folders. The changed
# layout is made above and is not remade from the flow's stages there.
ECO_MAKE := $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT) STAMPS=$(ECO_DIR)/stamps \
            -o $(ECO_LAYOUT)/final.odb -o $(ECO_LAYOUT)/final.gds

.PHONY: eco-handoff eco-handoff-commit eco-checks eco doc-spare-image

eco: eco-cones eco-gds

eco-handoff: eco-cones eco-gds
	$(ECO_MAKE) handoff HANDOFF_DIR=$(ECO_DIR)/handoff

eco-checks: eco-cones
	$(ECO_MAKE) checks floorplan-routed CHECKS_DIR=$(ECO_DIR)/checks CHECK_FILES=$(ECO_SRC)/sim_files.f \
	  ACTIVITY_BENCH=$(ECO_SRC)/tb/sundance_scd_tb.sv ACTIVITY_CASES=$(ECO_SRC)/tests/cases

# Drawing of the spare clusters and of ECO A's cells and nets
doc-spare-image: $(ECO_LAYOUT)/final.odb
	LAYOUT_DIR=$(ECO_LAYOUT) PICTURE_FILE=$(ECO_LAYOUT)/spares.mvg \
	  $(LAYOUT_TOOL) -exit scripts/spare_picture.tcl > $(ECO_LAYOUT)/spare_picture.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/spare_picture.log; exit 1; }
	magick mvg:$(ECO_LAYOUT)/spares.mvg -resize 900x -colors 64 -strip doc/spares_eco.png

# Views of the changed layout into views/, for the level above
eco-handoff-commit: eco-handoff
	$(ECO_MAKE) handoff-commit HANDOFF_DIR=$(ECO_DIR)/handoff
