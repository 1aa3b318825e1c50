# =====================================================================
# ci.mk : lint, case and unit-test targets of the landing checks
# =====================================================================

.PHONY: ci lint cases-check unit test-long slack-check signoff floorplan-routed

ci:
	bash .ci/steps

# ---------------------------------------------------------------------
# RTL lint
# ---------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  --top-module sundance_scd -f $(FILE_LIST)

# ---------------------------------------------------------------------
# Bench cases are current
# ---------------------------------------------------------------------
# The committed cases must equal what the model writes today.
cases-check:
	rm -rf $(BUILD)/cases_now
	python3 model/gen_cases.py --out $(BUILD)/cases_now
	@cd $(BUILD)/cases_now && for name in *; do \
	  cmp -s "$$name" "$(CURDIR)/tests/cases/$$name" || { echo "differs from the model: $$name"; exit 1; }; \
	done; echo "cases current: $$(ls | wc -l) files"

# ---------------------------------------------------------------------
# Unit tests
# ---------------------------------------------------------------------
unit:
	@for runner in tests/unit/run_*.sh; do \
	  [ -e "$$runner" ] || { echo "no unit test runner"; exit 1; }; \
	  bash "$$runner" $(BUILD)/unit || exit 1; \
	done

# ---------------------------------------------------------------------
# Longer cases: 1920x1088, 1280x720 and 7680x128
# ---------------------------------------------------------------------
# The bench runs them from the project root, so the case name climbs
# out of tests/cases into the build folder.
LONG_CASES := long_1920x1088 long_1280x720 long_7680x128

test-long:
	python3 model/gen_cases.py --long $(BUILD)/long
	bash tb/run_verilator.sh $(BUILD)/tb_verilator
	@for name in $(LONG_CASES); do \
	  $(BUILD)/tb_verilator/obj/sundance_scd_tb +test=../../$(BUILD)/long/$$name \
	    +period_ns=0.666 > $(BUILD)/long/$$name.log 2>&1; \
	  grep -q "^BENCH PASS" $(BUILD)/long/$$name.log \
	    && ! grep -q "BENCH FAIL" $(BUILD)/long/$$name.log \
	    && echo "PASS  $$name" || { echo "FAIL  $$name"; tail -n 20 $(BUILD)/long/$$name.log; exit 1; }; \
	done

# ---------------------------------------------------------------------
# Routed slack against the pending list
# ---------------------------------------------------------------------
# The flow's own extracted figures; a miss passes only while the pending
# list names the sign-off slack item.
slack-check:
	@cat $(LAYOUT_DIR)/reports/final_summary.txt
	@awk '$$1 ~ /_wns_ps$$/ && $$2 < 0 { bad = 1 } END { exit bad }' \
	  $(LAYOUT_DIR)/reports/final_summary.txt \
	  || grep -q '^sundance_scd_1500:slack' signoff/pending

# ---------------------------------------------------------------------
# Full sign-off: rebuild to GDS, the sign-off command and own checks
# ---------------------------------------------------------------------
SIGNOFF_1500_OUT ?= $(BUILD)/signoff/sundance_scd_1500
SIGNOFF_1350_OUT ?= $(BUILD)/signoff/sundance_scd
# Parallel jobs and --record, for example
SIGNOFF_FLAGS    ?=

# One layout, judged as the 1.5 GHz and as the 1.35 GHz grade. The
# checks that depend on the clock run at each grade in a folder of
# their own.
signoff:
	$(MAKE) gds equiv handoff
	signoff run signoff/sundance_scd_1500.toml -D build=$(BUILD) --out $(SIGNOFF_1500_OUT) $(SIGNOFF_FLAGS); \
	  fast=$$?; $(MAKE) checks floorplan-routed GRADE=1500; fast_checks=$$?; \
	  signoff run signoff/sundance_scd.toml -D build=$(BUILD) --out $(SIGNOFF_1350_OUT) $(SIGNOFF_FLAGS); \
	  slow=$$?; $(MAKE) grade-checks GRADE=1350 CHECKS_DIR=$(BUILD)/checks_1350; slow_checks=$$?; \
	  echo "1500: signoff $$fast, checks $$fast_checks; 1350: signoff $$slow, checks $$slow_checks"; \
	  [ $$fast -eq 0 ] && [ $$fast_checks -eq 0 ] && [ $$slow -eq 0 ] && [ $$slow_checks -eq 0 ]

# ---------------------------------------------------------------------
# Floorplan targets on the routed layout (DR-9)
# ---------------------------------------------------------------------
floorplan-routed:
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/final.def --settings $(SETTINGS) \
	  --stage routed --chains

# ---------------------------------------------------------------------
# Picture of the routed layout for the documents
# ---------------------------------------------------------------------
doc-image-routed: $(LAYOUT_DIR)/final.def
	LAYOUT_DIR=$(LAYOUT_DIR) IMAGE_STAGE=final IMAGE_FILE=$(LAYOUT_DIR)/layout_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(LAYOUT_DIR)/image_routed.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/image_routed.log; exit 1; }
	magick $(LAYOUT_DIR)/layout_routed.png -resize 640x -colors 64 -strip doc/layout_routed.png
