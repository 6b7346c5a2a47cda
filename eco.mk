# ============================================================================
# eco.mk : B0 metal-only change on the A0 databases
# ============================================================================

B0          := $(BUILD)/b0
B0_TREE     := $(B0)/tree
B0_FOLDERS  := rtl tb model tests sim constraints designs
ECO_SCRIPTS := $(FLOW)/lib/eco.tcl $(FLOW)/lib/procs.tcl $(FLOW)/lib/corners.tcl
SPARE_MAPS  := $(B0)/spare_map

.PHONY: b0 b0-tree b0-synth b0-spare-maps
.PHONY: b0-pfu_lane b0-pfu_lane-views b0-pfu_lane-gds b0-pfu_top b0-pfu_top-gds

b0: b0-pfu_lane-views b0-pfu_lane-gds b0-pfu_top-gds b0-spare-maps

# $(call run_b0,LEVEL,STAGE,SCRIPT[,VARIABLES]) runs one OpenROAD stage on a
# B0 level. Its partitions' views are read from B0's own folders.
define run_b0
	@mkdir -p $(B0)/$(1)
	@echo "openroad b0 $(1) $(2)"
	@start=$$(date +%s); \
	$(4) LEVEL=$(1) BUILD_DIR=$(B0)/$(1) BUILD_ROOT=$(B0) $(OPENROAD) -no_init -exit $(3) \
	  > $(B0)/$(1)/$(2).log 2>&1 || { tail -n 30 $(B0)/$(1)/$(2).log; exit 1; }; \
	echo "b0-$(1),$(2),$$(( $$(date +%s) - start ))" >> $(BUILD)/times.csv
endef

# ----------------------------------------------------------------------------
# Source tree
# ----------------------------------------------------------------------------

b0-tree: $(B0_TREE)/.eco_applied

$(B0)/tree.stamp: FORCE
	@$(STAMP) $@ eco/apply.sh $(sort $(wildcard eco/*.patch)) \
	  $(sort $(shell find $(B0_FOLDERS) -type f))

$(B0_TREE)/.eco_applied: $(B0)/tree.stamp
	eco/apply.sh $(B0_TREE)
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The project's own synthesis on the patched RTL. Its stamps decide whether
# anything reruns.
b0-synth: $(B0)/pfu_lane/synth.v $(B0)/pfu_top/synth.v

$(B0)/pfu_lane/synth.v $(B0)/pfu_top/synth.v: $(B0_TREE)/.eco_applied FORCE
	@$(MAKE) --no-print-directory $@ RTL_DIR=$(B0_TREE)/rtl BUILD=$(B0)

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

b0-pfu_lane: $(B0)/pfu_lane/final.odb

$(B0)/pfu_lane/eco.stamp: $(BUILD)/pfu_lane/final.odb $(B0)/pfu_lane/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/pfu_lane/final.odb $(BUILD)/pfu_lane/final.spef $(B0)/pfu_lane/synth.v \
	  $(SDC_DIR)/pfu_lane_func.sdc \
	  $(pfu_lane_ROUTING) $(ECO_SCRIPTS) $(FLOW)/pfu_lane/eco.tcl
$(B0)/pfu_lane/final.odb: $(B0)/pfu_lane/eco.stamp
	$(call run_b0,pfu_lane,eco,$(FLOW)/pfu_lane/eco.tcl,ECO_A0_DIR=$(BUILD)/pfu_lane YOSYS=$(YOSYS))

# The lane's patch with one gate changed must fail its proof
.PHONY: b0-eco-bad
b0-eco-bad: $(BUILD)/pfu_lane/final.odb $(B0)/pfu_lane/synth.v
	@mkdir -p $(B0)/eco-bad/pfu_lane
	@cp $(B0)/pfu_lane/synth.v $(B0)/eco-bad/pfu_lane/
	@if ECO_BREAK=gate ECO_A0_DIR=$(BUILD)/pfu_lane YOSYS=$(YOSYS) LEVEL=pfu_lane BUILD_DIR=$(B0)/eco-bad/pfu_lane \
	    BUILD_ROOT=$(B0) $(OPENROAD) -no_init -exit $(FLOW)/pfu_lane/eco.tcl > $(B0)/eco-bad/eco.log 2>&1; then \
	  echo "b0-eco-bad: the proof passed a broken patch"; exit 1; \
	fi
	@grep -h "does not match the new netlist" $(B0)/eco-bad/eco.log \
	  || { tail -n 20 $(B0)/eco-bad/eco.log; echo "b0-eco-bad: the run did not fail on the proof"; exit 1; }
	@echo "b0-eco-bad: failed as it must"

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The center is A0's, copied beside the B0 lane so that the top reads both
# from one folder
B0_CENTER_FILES := pfu_center.lef pfu_center_slow.lib pfu_center_fast.lib pfu_center_typ.lib final.gds

$(B0)/pfu_center.stamp: $(foreach file,$(B0_CENTER_FILES),$(BUILD)/pfu_center/$(file)) FORCE
	@$(STAMP) $@ $(foreach file,$(B0_CENTER_FILES),$(BUILD)/pfu_center/$(file))
$(B0)/pfu_center/pfu_center.lef: $(B0)/pfu_center.stamp
	@mkdir -p $(B0)/pfu_center
	cp $(foreach file,$(B0_CENTER_FILES),$(BUILD)/pfu_center/$(file)) $(B0)/pfu_center/
$(foreach file,$(filter-out pfu_center.lef,$(B0_CENTER_FILES)),$(B0)/pfu_center/$(file)): \
  $(B0)/pfu_center/pfu_center.lef

B0_TOP_VIEWS := $(foreach file,$(pfu_lane_VIEW_FILES),$(B0)/pfu_lane/$(notdir $(file))) \
                $(foreach file,$(B0_CENTER_FILES),$(B0)/pfu_center/$(file))

b0-pfu_top: $(B0)/pfu_top/final.odb

$(B0)/pfu_top/eco.stamp: $(BUILD)/pfu_top/final.odb $(B0)/pfu_top/synth.v $(B0_TOP_VIEWS) FORCE
	@$(STAMP) $@ $(BUILD)/pfu_top/final.odb $(BUILD)/pfu_top/final.spef $(B0)/pfu_top/synth.v \
	  $(B0_TOP_VIEWS) $(SDC_DIR)/pfu_top_func.sdc $(pfu_top_ROUTING) $(ECO_SCRIPTS) $(FLOW)/pfu_top/eco.tcl
$(B0)/pfu_top/final.odb: $(B0)/pfu_top/eco.stamp
	$(call run_b0,pfu_top,eco,$(FLOW)/pfu_top/eco.tcl,ECO_A0_DIR=$(BUILD)/pfu_top YOSYS=$(YOSYS))

# ----------------------------------------------------------------------------
# GDS and views
# ----------------------------------------------------------------------------

# The ECO stage writes the hand-off files itself, because A0's last stages
# would change cells
define b0_final_rules
$(B0)/$(1)/final.def $(B0)/$(1)/final.v $(B0)/$(1)/final.spef: $(B0)/$(1)/final.odb

.PHONY: b0-$(1)-gds
b0-$(1)-gds: $(B0)/$(1)/final.gds

$(B0)/$(1)/gds.stamp: $(B0)/$(1)/final.odb $(foreach block,$($(1)_BLOCKS),$(B0)/$(block)/final.gds) FORCE
	@$(STAMP) $$@ $(B0)/$(1)/final.def $(FLOW)/lib/gds.py \
	  $(foreach block,$($(1)_BLOCKS),$(B0)/$(block)/final.gds $(B0)/$(block)/$(block).lef)
$(B0)/$(1)/final.gds: $(B0)/$(1)/gds.stamp
	@echo "klayout b0 $(1) gds"
	@GDS_BLOCKS="$($(1)_BLOCKS)" GDS_LEF_FILES="$(KIT_LEFS) $(foreach memory,$($(1)_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) \
	  $(foreach block,$($(1)_BLOCKS),$(B0)/$(block)/$(block).lef)" \
	  GDS_CELL_FILES="$(KIT_GDS) $(foreach block,$($(1)_BLOCKS),$(B0)/$(block)/final.gds)" \
	  $(PYTHON_EXE) $(FLOW)/lib/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(B0)/$(1)/final.def $(1) $(B0)/$(1)/final.tmp.gds \
	  > $(B0)/$(1)/gds.log 2>&1 || { tail -n 20 $(B0)/$(1)/gds.log; exit 1; }
	@mv $(B0)/$(1)/final.tmp.gds $$@
endef

$(foreach level,pfu_lane pfu_top,$(eval $(call b0_final_rules,$(level))))

# One corner per session, as for A0
B0_LANE_VIEWS := $(B0)/pfu_lane/pfu_lane.lef $(B0)/pfu_lane/pfu_lane_slow.lib \
                 $(B0)/pfu_lane/pfu_lane_fast.lib $(B0)/pfu_lane/pfu_lane_typ.lib

b0-pfu_lane-views: $(B0_LANE_VIEWS)

$(B0)/pfu_lane/views.stamp: $(B0)/pfu_lane/final.odb FORCE
	@$(STAMP) $@ $(B0)/pfu_lane/final.odb $(B0)/pfu_lane/final.spef $(SDC_DIR)/pfu_lane_func.sdc \
	  $(COMMON) $(FLOW)/lib/views.tcl
$(B0)/pfu_lane/pfu_lane.lef: $(B0)/pfu_lane/views.stamp
	$(call run_b0,pfu_lane,views_slow,$(FLOW)/lib/views.tcl,CORNER=slow)
$(B0)/pfu_lane/pfu_lane_slow.lib: $(B0)/pfu_lane/pfu_lane.lef
$(B0)/pfu_lane/pfu_lane_fast.lib: $(B0)/pfu_lane/views.stamp $(B0)/pfu_lane/pfu_lane.lef
	$(call run_b0,pfu_lane,views_fast,$(FLOW)/lib/views.tcl,CORNER=fast)
$(B0)/pfu_lane/pfu_lane_typ.lib: $(B0)/pfu_lane/views.stamp $(B0)/pfu_lane/pfu_lane.lef
	$(call run_b0,pfu_lane,views_typ,$(FLOW)/lib/views.tcl,CORNER=typ)

# ----------------------------------------------------------------------------
# Spare maps
# ----------------------------------------------------------------------------

# Every spare of each level with its use, in A0 and in B0
b0-spare-maps: $(foreach level,pfu_lane pfu_top,$(SPARE_MAPS)/$(level)_a0.csv $(SPARE_MAPS)/$(level)_b0.csv)

define spare_map_rules
$(SPARE_MAPS)/$(1)_$(2).stamp: $(3) FORCE
	@$(STAMP) $$@ $(3) scripts/spare_map.tcl
$(SPARE_MAPS)/$(1)_$(2).csv: $(SPARE_MAPS)/$(1)_$(2).stamp
	@echo "openroad $(1) spare map $(2)"
	@SPARE_DB=$(3) SPARE_MAP=$$@.tmp $(OPENROAD) -no_init -exit scripts/spare_map.tcl \
	  > $(SPARE_MAPS)/$(1)_$(2).log 2>&1 || { tail -n 20 $(SPARE_MAPS)/$(1)_$(2).log; exit 1; }
	@mv $$@.tmp $$@
endef

$(foreach level,pfu_lane pfu_top,$(eval $(call spare_map_rules,$(level),a0,$(BUILD)/$(level)/final.odb)))
$(foreach level,pfu_lane pfu_top,$(eval $(call spare_map_rules,$(level),b0,$(B0)/$(level)/final.odb)))
