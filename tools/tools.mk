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

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------
LAYOUT_TOOL := laypnr

# $(1) stage script, $(2) log; the stage reads its folders from the environment
define run_layout
	LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) THREADS=$(THREADS) \
	  $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# ---------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------
# Four-state event simulator; the testbench's own scripts read this line.
SIM_CMD := poppy sim --threads 4 --timescale 1ns/1ps --top sundance_scd_tb
