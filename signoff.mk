# ============================================================================
# signoff.mk : whole sign-off of every level and the own checks
# ============================================================================

BUILD        ?= build
SIGNOFF      ?= signoff
OPENROAD     ?= openroad
PYTHON       ?= python3
SIGNOFF_JOBS ?= 4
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

# Every item of the whole sign-off has a rule of its own, so that 'make -j 4
# signoff' runs items side by side while the levels they need are built. Each
# item writes one verdict line, and the table reads the items named below.
# $(call item_rule,ITEM,PREREQUISITES,COMMAND)
define item_rule
$(VERDICT_DIR)/$(1).verdict: $(2) FORCE
	@mkdir -p $(VERDICT_DIR)
	@echo "$(1) started"
	@if $(3) > $(VERDICT_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$(1): $$$$(tail -n 1 $(VERDICT_DIR)/$(1).log)"; \
	  echo "$(1) $$$$verdict $(VERDICT_DIR)/$(1).log" > $$@
endef

# $(call level_rule,ITEM,CONFIG,OUT,PREREQUISITES[,FLAGS]) runs the sign-off
# command on one whole level into $(SIGNOFF_RUNS)/OUT and records the verdict
# of its last line (PASS, OPEN, FAIL or ERROR)
define level_rule
$(VERDICT_DIR)/$(1).verdict: $(4) FORCE
	@mkdir -p $(VERDICT_DIR)
	@echo "$(1) started"
	@$(SIGNOFF) run signoff/$(2).toml $(5) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$(3) \
	  > $(VERDICT_DIR)/$(1).log 2>&1; \
	  verdict=$$$$(grep -E "^SIGNOFF [A-Z]+" $(VERDICT_DIR)/$(1).log | tail -n 1 | cut -d " " -f 2); \
	  echo "$(1): SIGNOFF $$$${verdict:-ERROR}"; \
	  echo "$(1) $$$${verdict:-ERROR} $(VERDICT_DIR)/$(1).log" > $$@
endef

# $(call table_rule,TARGET,ITEMS[,PREREQUISITES]) prints the verdicts of the items,
# after the build chains, which come first so that they start first. Anything
# but PASS fails, because the design is signed off only when every level
# passes whole and every own check passes.
define table_rule
$(1): $(BUILD_CHAINS) $(3) $(foreach item,$(2),$(VERDICT_DIR)/$(item).verdict)
	@cat $(foreach item,$(2),$(VERDICT_DIR)/$(item).verdict) > $(VERDICT_DIR)/$(1).txt
	@echo
	@{ echo "item verdict log"; cat $(VERDICT_DIR)/$(1).txt; } | column -t
	@total=$$$$(wc -l < $(VERDICT_DIR)/$(1).txt); failed=$$$$(awk '$$$$2 != "PASS"' $(VERDICT_DIR)/$(1).txt | wc -l); \
	  if [ $$$$failed -eq 0 ]; then echo "ALL $$$$total ITEMS PASS"; \
	  else echo "$$$$failed OF $$$$total ITEMS NOT PASSED"; exit 1; fi
endef

A0_RUNS        = $(foreach level,pfu_lane pfu_center pfu_top,$(VERDICT_DIR)/signoff-$(level).verdict)
B0_RUNS        = $(VERDICT_DIR)/signoff-pfu_lane_b0.verdict $(VERDICT_DIR)/signoff-pfu_center.verdict \
                 $(VERDICT_DIR)/signoff-pfu_top_b0.verdict

# ----------------------------------------------------------------------------
# Build chains
# ----------------------------------------------------------------------------

# The builds run in three jobs, each a make of its own on the shared job
# slots: the lane in both revisions, the center, and the top with B0's top
# ECO, which is the longest chain. A job keeps its slot from its first stage
# to its last, so that no sign-off run takes the slot between two stages. The
# top's job starts beside the partitions' jobs and waits in its slot until
# both have written their state for this make, so that the top starts the
# moment the center's views are done. The items read the chains' markers and
# never a build target, so that no build runs twice at once. The goals list
# the chains first, which starts all three at once from 3 slots on; serially,
# the partitions go first and the top does not wait.
CHAIN_DIR     := $(BUILD)/chains
CHAIN_RUN     := $(shell date +%s.%N)
CHAIN_WAIT    ?= 21600
CHAIN_LANE    := $(CHAIN_DIR)/lane.done
CHAIN_CENTER  := $(CHAIN_DIR)/center.done
CHAIN_TOP     := $(CHAIN_DIR)/top.done
BUILD_CHAINS  := $(CHAIN_LANE) $(CHAIN_CENTER) $(CHAIN_TOP)

GOALS_lane    := pfu_lane-views pfu_lane-gds b0-pfu_lane-views b0-pfu_lane-gds
GOALS_center  := pfu_center-views pfu_center-gds

# $(call chain_rule,NAME) builds the chain's goals and writes its state, built
# or failed, with the run's stamp
define chain_rule
$(CHAIN_$(1)): FORCE
	@mkdir -p $(CHAIN_DIR)
	@rm -f $$@
	@echo "chain $(2) started"
	@if $$(MAKE) --no-print-directory $(GOALS_$(2)); then \
	  echo "$(CHAIN_RUN) built" > $(CHAIN_DIR)/$(2).state; touch $$@; echo "chain $(2) built"; \
	else echo "$(CHAIN_RUN) failed" > $(CHAIN_DIR)/$(2).state; exit 1; fi
endef
$(eval $(call chain_rule,LANE,lane))
$(eval $(call chain_rule,CENTER,center))

# $(call chain_state,NAME) is true once the chain has built in this make, and
# fails the top's job once it has failed
chain_state = { state=$$(cat $(CHAIN_DIR)/$(1).state 2> /dev/null); \
                if [ "$$state" = "$(CHAIN_RUN) failed" ]; then echo "chain top: the $(1) chain failed"; exit 1; fi; \
                [ "$$state" = "$(CHAIN_RUN) built" ]; }

$(CHAIN_TOP): FORCE
	@mkdir -p $(CHAIN_DIR)
	@rm -f $@
	@echo "chain top waits for the partitions"
	@waited=0; until $(call chain_state,lane) && $(call chain_state,center); do \
	  if [ $$waited -ge $(CHAIN_WAIT) ]; then echo "chain top: no partitions after $$waited s"; exit 1; fi; \
	  sleep 10; waited=$$((waited + 10)); \
	done
	@echo "chain top started"
	@$(MAKE) --no-print-directory pfu_top-gds
	@$(MAKE) --no-print-directory b0-pfu_top-gds
	@touch $@
	@echo "chain top built"

# The top's check of levels reads the partitions' whole runs, so they go first.
# B0's top reads B0's lane and A0's center.
LEVEL_INPUTS_pfu_lane    = $(CHAIN_LANE)
LEVEL_INPUTS_pfu_center  = $(CHAIN_CENTER)
LEVEL_INPUTS_pfu_top     = $(CHAIN_TOP) $(VERDICT_DIR)/signoff-pfu_lane.verdict $(VERDICT_DIR)/signoff-pfu_center.verdict
LEVEL_INPUTS_pfu_lane_b0 = $(CHAIN_LANE)
LEVEL_INPUTS_pfu_top_b0  = $(CHAIN_TOP) $(VERDICT_DIR)/signoff-pfu_lane_b0.verdict $(VERDICT_DIR)/signoff-pfu_center.verdict
SIGNOFF_LEVELS           = pfu_lane pfu_center pfu_top pfu_lane_b0 pfu_top_b0
CHAIN_pfu_lane           = $(CHAIN_LANE)
CHAIN_pfu_center         = $(CHAIN_CENTER)
CHAIN_pfu_top            = $(CHAIN_TOP)

$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call level_rule,signoff-$(level),$(level),$(level)-full,$(LEVEL_INPUTS_$(level)))))

# Own checks of A0
$(eval $(call item_rule,check-reset,,$(MAKE) --no-print-directory check-reset))
$(foreach level,pfu_lane pfu_center pfu_top,$(eval $(call item_rule,floorplan-$(level),$(CHAIN_$(level)),$(call floorplan_check,$(level)))))
$(foreach level,pfu_lane pfu_center pfu_top,$(eval $(call item_rule,scan-shift-$(level),$(CHAIN_$(level)),$(call shift_check,$(level)))))
$(eval $(call item_rule,ir-split,$(A0_RUNS),$(PYTHON) scripts/ir_split.py $(IR_RUNS)))
$(eval $(call item_rule,flat-timing-func,$(A0_RUNS),$(call flat_check,func)))
$(eval $(call item_rule,flat-timing-shift,$(A0_RUNS) $(VERDICT_DIR)/flat-timing-func.verdict,$(call flat_check,shift)))

# Own checks of B0: scan shift through B0's chains, and flat timing over B0's
# whole runs, gathered under A0's folder names in a folder of links
FLAT_B0_RUNS := $(BUILD)/flat-b0-runs
FLAT_B0_OUT  := $(BUILD)/flat-b0
b0_shift_check = BUILD_ROOT=$(B0) SCAN_DB=$(B0)/$(1)/final.odb scripts/scan_shift.sh $(1)
b0_flat_check  = { rm -rf $(FLAT_B0_RUNS) && mkdir -p $(FLAT_B0_RUNS) \
                   && ln -s ../signoff/pfu_lane_b0-full $(FLAT_B0_RUNS)/pfu_lane-full \
                   && ln -s ../signoff/pfu_center-full $(FLAT_B0_RUNS)/pfu_center-full \
                   && ln -s ../signoff/pfu_top_b0-full $(FLAT_B0_RUNS)/pfu_top-full \
                   && FLAT_RUNS=$(FLAT_B0_RUNS) FLAT_OUT=$(FLAT_B0_OUT) scripts/flat_timing.sh func shift; }
$(foreach level,pfu_lane pfu_top,$(eval $(call item_rule,scan-shift-$(level)_b0,$(CHAIN_$(level)),$(call b0_shift_check,$(level)))))
$(eval $(call item_rule,flat-timing-b0,$(B0_RUNS),$(b0_flat_check)))

# The release bars on every level and revision. A run with --release reads
# what the whole run of its level reads, so both can run side by side.
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call level_rule,release-$(level),$(level),$(level)-release,$(LEVEL_INPUTS_$(level)),--release)))

SIGNOFF_ITEMS := signoff-pfu_lane signoff-pfu_center signoff-pfu_top \
                 check-reset floorplan-pfu_lane floorplan-pfu_center floorplan-pfu_top \
                 scan-shift-pfu_lane scan-shift-pfu_center scan-shift-pfu_top \
                 ir-split flat-timing-func flat-timing-shift \
                 signoff-pfu_lane_b0 signoff-pfu_top_b0 \
                 scan-shift-pfu_lane_b0 scan-shift-pfu_top_b0 flat-timing-b0
RELEASE_ITEMS := $(SIGNOFF_ITEMS) release-pfu_lane release-pfu_center release-pfu_top \
                 release-pfu_lane_b0 release-pfu_top_b0

.PHONY: release

# The release also gathers the hand-off folder of both revisions, once every
# chain is built
.PHONY: release-handoff
release-handoff: $(BUILD_CHAINS)
	@$(MAKE) --no-print-directory handoff
$(eval $(call table_rule,signoff,$(SIGNOFF_ITEMS)))
$(eval $(call table_rule,release,$(RELEASE_ITEMS),release-handoff))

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
