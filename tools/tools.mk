# =====================================================================
# tools.mk : command lines of synthesis, layout and checks
# =====================================================================

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
SYNTH_TOOL := gatesyn

# $(1) file list, $(2) netlist, $(3) report folder, $(4) log
define run_synthesis
	$(SYNTH_TOOL) --run-record $(3)/run.json tools/synth.tcl \
	  $(1) $(2) $(3) $(THREADS) $(INTRA_LANES) > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(4)
endef

# One unit alone, for the size breakdown
# $(1) file list, $(2) unit, $(3) lane parameter or empty, $(4) folder
define run_unit_synthesis
	@mkdir -p $(4)
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(4)/$(2).v $(4) $(THREADS) "$(3)" $(2) \
	  > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
endef

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------
LAYOUT_TOOL  := laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(1) stage script, $(2) log; the stage reads its folders from the environment
define run_layout
	LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# The same in another layout folder: $(1) folder, $(2) script, $(3) log
define run_layout_in
	LAYOUT_DIR=$(1) NETLIST=$(NETLIST) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
endef

# ---------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------
# Four-state event simulator; the testbench's own scripts read this line.
SIM_CMD := poppy sim --threads 4 --timescale 1ns/1ps --top sundance_scd_tb

# ---------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------
# The checker refuses symbolic links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. Only exit
# 0 passes.
ASAP7_NLDM  := /opt/orfs/flow/platforms/asap7/lib/NLDM
REF_LIBS    := $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
               $(ASAP7_NLDM)/fakeram7_256x256.lib $(ASAP7_NLDM)/fakeram_256x128.lib \
               $(ASAP7_NLDM)/fakeram7_128x64.lib

# $(1) netlist, $(2) working folder
define run_equivalence
	$(call run_equivalence_of,$(1),$(2),$(RTL_FILES),$(SYNTH_DIR)/stages)
endef

# $(1) netlist, $(2) working folder, $(3) RTL files, $(4) synthesis stages
define run_equivalence_of
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top sundance_scd $(addprefix --lib ,$(REF_LIBS)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt --threads $(THREADS) -o $(2)/in/ref.v $(3) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	python3 flow/remove_ports.py $(1) $(2)/in/net.v --top sundance_scd --port scan_out
	cp -r $(4) $(2)/in/stages
	cp tools/equiv.yaml $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "equivalence: exit $$status"; exit $$status
endef

# Two-state run from a random start state; SEED is given by the caller
SIM_RANDOM_START_CMD = $(SIM_CMD) --two-state=random:$(SEED) --two-state-module sundance_scd
