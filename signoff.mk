# ============================================================================
# signoff.mk : whole sign-off of every level and the own checks
# ============================================================================

BUILD        ?= build
SIGNOFF      ?= signoff
OPENROAD     ?= openroad
PYTHON       ?= python3
SIGNOFF_JOBS ?= 8
SIGNOFF_RUNS := $(BUILD)/signoff
VERDICT_DIR  := $(SIGNOFF_RUNS)/verdicts
VERDICTS     := $(VERDICT_DIR)/verdicts.txt
FLAT_OUT     := $(BUILD)/flat
IR_RUNS      := --lane $(SIGNOFF_RUNS)/pfu_lane-full --center $(SIGNOFF_RUNS)/pfu_center-full \
                --top $(SIGNOFF_RUNS)/pfu_top-full

.PHONY: signoff signoff-scripts ir-split ir-split-bad flat-timing flat-timing-bad

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# $(call run_item,ITEM,COMMAND) runs one item to its log and records PASS or
# FAIL, so that a failing item never stops the items after it
define run_item
	@mkdir -p $(VERDICT_DIR)
	@echo "$(1)"
	@if $(2) > $(VERDICT_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  tail -n 1 $(VERDICT_DIR)/$(1).log; \
	  echo "$(1) $$verdict $(VERDICT_DIR)/$(1).log" >> $(VERDICTS)
endef

# $(call run_level,LEVEL) runs sign-off on the whole level and records the
# verdict of its last line (PASS, OPEN, FAIL or ERROR)
define run_level
	@mkdir -p $(VERDICT_DIR)
	@echo "signoff run $(1)"
	@$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$(1)-full \
	  > $(VERDICT_DIR)/signoff-$(1).log 2>&1; \
	  verdict=$$(grep -E "^SIGNOFF [A-Z]+" $(VERDICT_DIR)/signoff-$(1).log | tail -n 1 | cut -d " " -f 2); \
	  grep -E "^SIGNOFF [A-Z]+" $(VERDICT_DIR)/signoff-$(1).log | tail -n 1; \
	  echo "signoff-$(1) $${verdict:-ERROR} $(VERDICT_DIR)/signoff-$(1).log" >> $(VERDICTS)
endef

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

floorplan_check = CHECK_DB=$(BUILD)/$(1)/final.odb LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) \
                  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
shift_check     = SCAN_DB=$(BUILD)/$(1)/final.odb scripts/scan_shift.sh $(1)
flat_check      = FLAT_RUNS=$(SIGNOFF_RUNS) FLAT_OUT=$(FLAT_OUT) scripts/flat_timing.sh $(1)

define own_checks
	$(call run_item,check-reset,$(MAKE) --no-print-directory check-reset)
	$(call run_item,floorplan-pfu_lane,$(call floorplan_check,pfu_lane))
	$(call run_item,floorplan-pfu_center,$(call floorplan_check,pfu_center))
	$(call run_item,floorplan-pfu_top,$(call floorplan_check,pfu_top))
	$(call run_item,scan-shift-pfu_lane,$(call shift_check,pfu_lane))
	$(call run_item,scan-shift-pfu_center,$(call shift_check,pfu_center))
	$(call run_item,scan-shift-pfu_top,$(call shift_check,pfu_top))
	$(call run_item,ir-split,$(PYTHON) scripts/ir_split.py $(IR_RUNS))
	$(call run_item,flat-timing-func,$(call flat_check,func))
	$(call run_item,flat-timing-shift,$(call flat_check,shift))
endef

# Anything but PASS fails, because the design is signed off only when every
# level passes whole and every own check passes
define verdict_table
	@test -s $(VERDICTS) || { echo "no verdicts in $(VERDICTS)"; exit 1; }
	@echo
	@{ echo "item verdict log"; cat $(VERDICTS); } | column -t
	@total=$$(wc -l < $(VERDICTS)); failed=$$(awk '$$2 != "PASS"' $(VERDICTS) | wc -l); \
	  if [ $$failed -eq 0 ]; then echo "ALL $$total ITEMS PASS"; \
	  else echo "$$failed OF $$total ITEMS NOT PASSED"; exit 1; fi
endef

# Partitions go first, because the top's check of levels reads their runs
signoff: pfu_lane-gds pfu_center-gds pfu_top-gds pfu_lane-views pfu_center-views
	@rm -rf $(VERDICT_DIR)
	$(call run_level,pfu_lane)
	$(call run_level,pfu_center)
	$(call run_level,pfu_top)
	$(own_checks)
	$(verdict_table)

# Own checks alone, on what is already built
signoff-scripts:
	@rm -rf $(VERDICT_DIR)
	$(own_checks)
	$(verdict_table)

# ----------------------------------------------------------------------------
# Static IR drop across the levels
# ----------------------------------------------------------------------------

ir-split:
	$(PYTHON) scripts/ir_split.py $(IR_RUNS)

# The same check with u_lane0's VDD pins lowered by the whole budget must fail
# on that instance
ir-split-bad:
	@mkdir -p $(BUILD)/scripts
	@if IR_SPLIT_BREAK=1 $(PYTHON) scripts/ir_split.py $(IR_RUNS) > $(BUILD)/scripts/ir_split_bad.log 2>&1; then \
	  echo "ir-split-bad: the check passed a broken supply"; exit 1; \
	fi
	@grep -E "^u_lane0 +VDD .* FAIL " $(BUILD)/scripts/ir_split_bad.log \
	  || { cat $(BUILD)/scripts/ir_split_bad.log; echo "ir-split-bad: the check did not fail on u_lane0"; exit 1; }
	@echo "ir-split-bad: failed as it must"

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

flat-timing:
	$(call flat_check,func shift)

# The functional mode with clk tightened to 0.6 ns must fail on setup, and not
# on reading or linking. With the lane's list_done net cut out of its SPEF, the
# four lane instances leave that boundary net half annotated, and the same mode
# must fail on unannotated drivers.
FLAT_CUT := $(FLAT_OUT)/cut

flat-timing-bad:
	@mkdir -p $(FLAT_OUT)/break
	@if FLAT_TIMING_BREAK=1 FLAT_RUNS=$(SIGNOFF_RUNS) FLAT_OUT=$(FLAT_OUT)/break \
	    scripts/flat_timing.sh func > $(FLAT_OUT)/break/flat_timing_bad.log 2>&1; then \
	  echo "flat-timing-bad: the check passed a 0.6 ns clock"; exit 1; \
	fi
	@! grep -q "^FAIL read" $(FLAT_OUT)/break/flat_timing_bad.log \
	  && grep -E "^func +slow +-[0-9.]+ " $(FLAT_OUT)/break/flat_timing_bad.log \
	  || { cat $(FLAT_OUT)/break/flat_timing_bad.log; echo "flat-timing-bad: the check did not fail on setup"; exit 1; }
	@rm -rf $(FLAT_CUT) && mkdir -p $(FLAT_CUT)/runs/pfu_lane-full/parasitics
	@for level in pfu_center pfu_top; do ln -s $(abspath $(SIGNOFF_RUNS))/$$level-full $(FLAT_CUT)/runs/; done
	@ln -s $(abspath $(SIGNOFF_RUNS))/pfu_lane-full/layout $(FLAT_CUT)/runs/pfu_lane-full/
	@for tag in SS FF; do \
	  awk '$$2 == "list_done" && !id {id = $$1} $$1 == "*D_NET" {cut = ($$2 == id)} !cut; $$1 == "*END" {cut = 0}' \
	    $(SIGNOFF_RUNS)/pfu_lane-full/parasitics/$$tag.spef > $(FLAT_CUT)/runs/pfu_lane-full/parasitics/$$tag.spef; \
	done
	@if FLAT_RUNS=$(FLAT_CUT)/runs FLAT_OUT=$(FLAT_CUT) \
	    scripts/flat_timing.sh func > $(FLAT_CUT)/flat_timing_cut.log 2>&1; then \
	  echo "flat-timing-bad: the check passed a lane SPEF without list_done"; exit 1; \
	fi
	@! grep -q "^FAIL read" $(FLAT_CUT)/flat_timing_cut.log \
	  && grep -E "^func +(slow|fast) +([^ ]+ +){7}[1-9][0-9]* +FAIL$$" $(FLAT_CUT)/flat_timing_cut.log \
	  || { cat $(FLAT_CUT)/flat_timing_cut.log; echo "flat-timing-bad: the check did not fail on unannotated drivers"; exit 1; }
	@echo "flat-timing-bad: failed as it must"
