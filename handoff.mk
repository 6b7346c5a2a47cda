# ============================================================================
# handoff.mk : hand-off folders of revisions A0 and B0
# ============================================================================

HANDOFF        := $(BUILD)/handoff
HANDOFF_STAMPS := $(BUILD)/handoff_stamps
B0             ?= $(BUILD)/b0
SPARE_MAPS     ?= $(B0)/spare_map

.PHONY: handoff handoff-a0 handoff-b0 pfu_top-views b0-pfu_top-views

handoff: handoff-a0 handoff-b0

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# $(call top_view_rules,REVISION,ROOT,RUN) writes the top's abstract and
# timing models in ROOT/pfu_top from the partitions' views in ROOT, one corner
# per session as for the partitions. RUN is the macro that runs OpenROAD in
# ROOT. The top has a script of its own, because its abstract must leave the
# SoC's M7 bands open.
define top_view_rules
$(1)_TOP_VIEWS   := $(2)/pfu_top/pfu_top.lef $(2)/pfu_top/pfu_top_slow.lib \
                    $(2)/pfu_top/pfu_top_fast.lib $(2)/pfu_top/pfu_top_typ.lib
$(1)_BLOCK_VIEWS := $(foreach block,pfu_lane pfu_center,$(2)/$(block)/$(block).lef \
                    $(foreach corner,slow fast typ,$(2)/$(block)/$(block)_$(corner).lib))

$(2)/pfu_top/views.stamp: $(2)/pfu_top/final.odb $$($(1)_BLOCK_VIEWS) FORCE
	@$(STAMP) $$@ $(2)/pfu_top/final.odb $(2)/pfu_top/final.spef $(SDC_DIR)/pfu_top_func.sdc \
	  $(COMMON) $(FLOW)/pfu_top/settings.tcl $(FLOW)/lib/top_views.tcl $$($(1)_BLOCK_VIEWS)
$(2)/pfu_top/pfu_top.lef: $(2)/pfu_top/views.stamp
	$$(call $(3),pfu_top,views_slow,$(FLOW)/lib/top_views.tcl,CORNER=slow)
$(2)/pfu_top/pfu_top_slow.lib: $(2)/pfu_top/pfu_top.lef
$(2)/pfu_top/pfu_top_fast.lib: $(2)/pfu_top/views.stamp $(2)/pfu_top/pfu_top.lef
	$$(call $(3),pfu_top,views_fast,$(FLOW)/lib/top_views.tcl,CORNER=fast)
$(2)/pfu_top/pfu_top_typ.lib: $(2)/pfu_top/views.stamp $(2)/pfu_top/pfu_top.lef
	$$(call $(3),pfu_top,views_typ,$(FLOW)/lib/top_views.tcl,CORNER=typ)
endef

$(eval $(call top_view_rules,a0,$(BUILD),run_openroad))
$(eval $(call top_view_rules,b0,$(B0),run_b0))

pfu_top-views:    $(a0_TOP_VIEWS)
b0-pfu_top-views: $(b0_TOP_VIEWS)

# ----------------------------------------------------------------------------
# Spare map of the center
# ----------------------------------------------------------------------------

# The center is the same in both revisions, so its one map is A0's
$(SPARE_MAPS)/pfu_center_a0.stamp: $(BUILD)/pfu_center/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/pfu_center/final.odb scripts/spare_map.tcl
$(SPARE_MAPS)/pfu_center_a0.csv: $(SPARE_MAPS)/pfu_center_a0.stamp
	@echo "openroad pfu_center spare map a0"
	@SPARE_DB=$(BUILD)/pfu_center/final.odb SPARE_MAP=$@.tmp $(OPENROAD) -no_init -exit scripts/spare_map.tcl \
	  > $(SPARE_MAPS)/pfu_center_a0.log 2>&1 || { tail -n 20 $(SPARE_MAPS)/pfu_center_a0.log; exit 1; }
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Sources by revision
# ----------------------------------------------------------------------------

# B0 is a metal-only respin of the lane and the top, and its center is A0's
a0_pfu_lane_SOURCE   := $(BUILD)/pfu_lane
a0_pfu_center_SOURCE := $(BUILD)/pfu_center
a0_pfu_top_SOURCE    := $(BUILD)/pfu_top
b0_pfu_lane_SOURCE   := $(B0)/pfu_lane
b0_pfu_center_SOURCE := $(BUILD)/pfu_center
b0_pfu_top_SOURCE    := $(B0)/pfu_top

a0_pfu_lane_SPARES   := $(SPARE_MAPS)/pfu_lane_a0.csv
a0_pfu_center_SPARES := $(SPARE_MAPS)/pfu_center_a0.csv
a0_pfu_top_SPARES    := $(SPARE_MAPS)/pfu_top_a0.csv
b0_pfu_lane_SPARES   := $(SPARE_MAPS)/pfu_lane_b0.csv
b0_pfu_center_SPARES := $(SPARE_MAPS)/pfu_center_a0.csv
b0_pfu_top_SPARES    := $(SPARE_MAPS)/pfu_top_b0.csv

# ----------------------------------------------------------------------------
# Gathering
# ----------------------------------------------------------------------------

# $(call handoff_level,REVISION,LEVEL) copies one level's files into
# handoff/REVISION/LEVEL. A file is copied only when its content differs, and
# the level's stamp moves only then, so the manifest follows content.
define handoff_level
$(1)_$(2)_SOURCES := $($(1)_$(2)_SOURCE)/final.odb $($(1)_$(2)_SOURCE)/final.gds \
                     $($(1)_$(2)_SOURCE)/$(2).lef $($(1)_$(2)_SOURCE)/$(2)_slow.lib \
                     $($(1)_$(2)_SOURCE)/$(2)_typ.lib $($(1)_$(2)_SOURCE)/$(2)_fast.lib \
                     $($(1)_$(2)_SOURCE)/final.v $($(1)_$(2)_SOURCE)/final.spef \
                     $(SDC_DIR)/$(2)_func.sdc $(SDC_DIR)/$(2)_shift.sdc $($(1)_$(2)_SPARES)
$(1)_$(2)_NAMES   := $(2).odb $(2).gds $(2).lef $(2)_slow.lib $(2)_typ.lib $(2)_fast.lib \
                     $(2).v $(2).spef $(2)_func.sdc $(2)_shift.sdc $(2)_spares.csv

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(HANDOFF_STAMPS)/$(1)_$(2).stamp

$(HANDOFF_STAMPS)/$(1)_$(2).stamp: $$($(1)_$(2)_SOURCES) FORCE
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	@set -- $$($(1)_$(2)_NAMES); \
	for source in $$($(1)_$(2)_SOURCES); do \
	  name=$$$$1; shift; \
	  target=$(HANDOFF)/$(1)/$(2)/$$$$name; \
	  if [ ! -s $$$$source ]; then echo "handoff $(1) $(2): $$$$source is missing or empty"; exit 1; fi; \
	  if ! cmp -s $$$$source $$$$target; then \
	    cp $$$$source $$$$target.tmp && mv $$$$target.tmp $$$$target || exit 1; \
	    echo "handoff $(1) $(2): $$$$name from $$$$source"; \
	  fi; \
	done
	@$(STAMP) $$@ $$(addprefix $(HANDOFF)/$(1)/$(2)/,$$($(1)_$(2)_NAMES))
endef

# $(call handoff_revision,REVISION) writes the manifest of one revision, a
# SHA-256 line for every file, which sha256sum -c reads
define handoff_revision
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(1),$(level))))

handoff-$(1): $(HANDOFF)/$(1)/manifest.sha256

$(HANDOFF)/$(1)/manifest.sha256: $(foreach level,$(LEVELS),$(HANDOFF_STAMPS)/$(1)_$(level).stamp)
	@cd $(HANDOFF)/$(1) && sha256sum $(foreach level,$(LEVELS),$(addprefix $(level)/,$($(1)_$(level)_NAMES))) \
	  > manifest.sha256.tmp || { rm -f manifest.sha256.tmp; exit 1; }
	@mv $(HANDOFF)/$(1)/manifest.sha256.tmp $$@
	@echo "handoff $(1): $$$$(wc -l < $$@) files in $$@"
endef

$(foreach revision,a0 b0,$(eval $(call handoff_revision,$(revision))))
