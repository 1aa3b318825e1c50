# =====================================================================
# checks.mk : the project's own sign-off scripts
# =====================================================================

BUILD           ?= build
LAYOUT_DIR      ?= $(BUILD)/layout
CHECKS_DIR      ?= $(BUILD)/checks
CHECK_THREADS   ?= 4

# Layout under check, the routed one unless another is named. A placed
# layout is checked with CHECK_SPEF empty, and its wires are estimated.
CHECK_DEF       ?= $(LAYOUT_DIR)/final.def
CHECK_SPEF      ?= $(LAYOUT_DIR)/final.spef
CHECK_NETLIST   ?= $(CHECKS_DIR)/layout.v

# Sources of the four-state run and the bench of the load activity, the
# base's unless a patched copy is named
CHECK_FILES     ?= sim/sim_files.f
ACTIVITY_BENCH  ?= tb/sundance_scd_tb.sv
ACTIVITY_CASES  ?= tests/cases

# Grade of the clock-dependent checks: 1500 or 1350
GRADE           ?= 1500
CLOCK_PERIOD_NS := $(if $(filter 1350,$(GRADE)),0.74,0.666)
GRADE_SDC       := $(if $(filter 1350,$(GRADE)),constraints/sundance_scd_func.sdc,constraints/sundance_scd_1500_func.sdc)
SRAM_MODELS     := sim/fakeram7_256x256.sv sim/fakeram_256x128.sv sim/fakeram7_128x64.sv
IDLE_ACTIVITY   ?= $(CHECKS_DIR)/activity/idle.vcd
LOAD_ACTIVITY   ?= $(CHECKS_DIR)/activity/load.vcd

CHECK_TESTS     := tests/test_scan_shift.py tests/test_control_x.py tests/test_clock_gating.py \
                   tests/test_vt_mix.py tests/test_idle_power.py tests/test_write_activity.py \
                   tests/test_pin_slew.py tests/test_check_models.py

.PHONY: checks grade-checks check-models check-models-bad check-pin-slew check-scan-shift check-control-x check-control-x-netlist check-gated-flops check-slvt \
        check-idle-power check-activity test-checks

checks: check-scan-shift check-control-x check-control-x-netlist check-gated-flops check-slvt \
        grade-checks

# The checks that depend on the clock, run once for each grade
grade-checks: check-idle-power check-pin-slew check-models

# ---------------------------------------------------------------------
# Netlist of the layout
# ---------------------------------------------------------------------
$(CHECKS_DIR)/layout.v: $(CHECK_DEF)
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ openroad -no_init -threads $(CHECK_THREADS) -exit \
	  scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# ---------------------------------------------------------------------
# Scan, clock gating and threshold voltage mix
# ---------------------------------------------------------------------
check-scan-shift: $(CHECK_NETLIST)
	python3 scripts/check_scan_shift.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/scan_shift \
	  --threads $(CHECK_THREADS) $(addprefix --model ,$(SRAM_MODELS))

check-gated-flops: $(CHECK_NETLIST)
	python3 scripts/check_clock_gating.py $(CHECK_NETLIST)

check-slvt: $(CHECK_DEF)
	python3 scripts/check_vt_mix.py $(CHECK_DEF) --settings flow/settings.tcl

# ---------------------------------------------------------------------
# Four-state runs of the RTL and the netlist
# ---------------------------------------------------------------------
check-control-x:
	python3 scripts/check_control_x.py --simulator "$(SIM_CMD)" --files $(CHECK_FILES) \
	  --log $(CHECKS_DIR)/control_x/rtl.log

check-control-x-netlist: $(CHECK_NETLIST)
	python3 scripts/check_control_x.py --simulator "$(SIM_CMD)" --netlist $(CHECK_NETLIST) \
	  $(addprefix --model ,$(SRAM_MODELS)) --log $(CHECKS_DIR)/control_x/netlist.log

# ---------------------------------------------------------------------
# Idle power
# ---------------------------------------------------------------------
check-activity: $(IDLE_ACTIVITY) $(LOAD_ACTIVITY)

$(IDLE_ACTIVITY): $(CHECK_NETLIST) tests/idle_tb.sv
	python3 scripts/write_activity.py $(CHECK_NETLIST) --simulator "$(SIM_CMD)" \
	  --top idle_tb --bench tests/idle_tb.sv $(addprefix --model ,$(SRAM_MODELS)) \
	  --plusarg period_ns=$(CLOCK_PERIOD_NS) --dump $@ --expect "IDLE WINDOW"

$(LOAD_ACTIVITY): $(CHECK_NETLIST) $(ACTIVITY_BENCH) tests/load_dump.sv
	python3 scripts/write_activity.py $(CHECK_NETLIST) --simulator "$(SIM_CMD)" \
	  --top load_dump --bench $(ACTIVITY_BENCH) --bench tests/load_dump.sv \
	  $(addprefix --model ,$(SRAM_MODELS)) --plusarg test=workload \
	  $(if $(filter-out tests/cases,$(ACTIVITY_CASES)),--plusarg cases=$(ACTIVITY_CASES)) \
	  --plusarg period_ns=$(CLOCK_PERIOD_NS) --dump $@ --expect "BENCH PASS"

# Standard-cell power limit at full load, at TT, none at the 1350 grade
LOAD_POWER_MW   := $(if $(filter 1350,$(GRADE)),,25)
# The idle share is judged at each corner, with the same activity and
# the layout's extraction, in six sessions of about 2 GB side by side
IDLE_CORNERS    ?= SS TT FF
IDLE_JOBS       ?= 6

check-idle-power: $(IDLE_ACTIVITY) $(LOAD_ACTIVITY)
	python3 scripts/check_idle_power.py $(CHECK_DEF) --idle $(IDLE_ACTIVITY) --load $(LOAD_ACTIVITY) \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --sdc $(GRADE_SDC) $(addprefix --corner ,$(IDLE_CORNERS)) \
	  $(if $(LOAD_POWER_MW),--load-maximum-mw $(LOAD_POWER_MW) --load-corner TT) --jobs $(IDLE_JOBS) \
	  --work $(CHECKS_DIR)/idle_power

# ---------------------------------------------------------------------
# Slew at the SRAM inputs and output ports
# ---------------------------------------------------------------------
check-pin-slew: $(CHECK_DEF)
	python3 scripts/check_pin_slew.py $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF),--estimate) \
	  --mode func=$(GRADE_SDC) --mode scan_shift=constraints/sundance_scd_scan_shift.sdc \
	  --work $(CHECKS_DIR)/pin_slew --threads $(CHECK_THREADS)

# ---------------------------------------------------------------------
# Timing models against the flat block
# ---------------------------------------------------------------------
# Each view of the grade is timed at a top of one model instance and
# compared port by port with the flat block's report of the same view.
MODEL_HANDOFF   ?= $(BUILD)/handoff
MODEL_VIEWS      = $(foreach mode,func scan_shift,$(foreach corner,SS TT FF, \
                     --view $(mode),$(corner),$(call view_name,$(GRADE),$(mode),$(corner))))
MODEL_CHECK      = python3 scripts/check_models.py --handoff $(MODEL_HANDOFF) \
                     --mode func=$(GRADE_SDC) --mode scan_shift=constraints/sundance_scd_scan_shift.sdc \
                     --tool $(LAYOUT_TOOL) --threads $(CHECK_THREADS)

check-models:
	$(MODEL_CHECK) $(MODEL_VIEWS) --work $(CHECKS_DIR)/models

# The grade's SS func view written from the scan-shift constraints and
# checked in place of the good one. The target passes only when the
# check fails on ports, so that a model of the wrong mode is seen to be
# caught. A model written with the driving cell kept is no bad model
# with the layout tool, whose model writer leaves the driver out.
BAD_MODEL_VIEW   = $(call view_name,$(GRADE),func,SS)
BAD_MODEL_DIR    = $(CHECKS_DIR)/models_bad
BAD_MODEL        = $(BAD_MODEL_DIR)/$(BAD_MODEL_VIEW).lib

check-models-bad:
	@mkdir -p $(BAD_MODEL_DIR)
	MODEL_DB=$(LAYOUT_DIR)/final.odb MODEL_SPEF=$(MODEL_HANDOFF)/sundance_scd_SS.spef \
	  MODEL_SDC=constraints/sundance_scd_scan_shift.sdc MODEL_NAME=$(BAD_MODEL_VIEW) MODEL_LIB=$(BAD_MODEL) \
	  THREADS=$(CHECK_THREADS) $(LAYOUT_TOOL) -exit scripts/wrong_mode_model.tcl > $(BAD_MODEL_DIR)/write.log 2>&1 \
	  || { tail -20 $(BAD_MODEL_DIR)/write.log; exit 1; }
	$(MODEL_CHECK) --view func,SS,$(BAD_MODEL_VIEW) --model $(BAD_MODEL_VIEW)=$(BAD_MODEL) \
	  --work $(BAD_MODEL_DIR) > $(BAD_MODEL_DIR)/check.txt; status=$$?; cat $(BAD_MODEL_DIR)/check.txt; \
	  if [ $$status -ne 0 ] && grep -qE "^FAIL  models  $(BAD_MODEL_VIEW) +\S+ (setup|hold): " $(BAD_MODEL_DIR)/check.txt; then \
	    echo "PASS  models-bad  the check failed the model of the wrong mode on its ports"; \
	  else \
	    echo "FAIL  models-bad  the check did not fail the model of the wrong mode on its ports"; exit 1; \
	  fi

# ---------------------------------------------------------------------
# Tests of the scripts
# ---------------------------------------------------------------------
test-checks:
	python3 -m pytest -q $(CHECK_TESTS)
