include tools/flow.mk
include flow/platform.mk
include scripts/checks.mk

BUILD ?= build
RTL_LIST ?= rtl/files.f
STAMP := python3 flow/scripts/stamp.py
export FLOW_DIR := $(CURDIR)/flow
export THREADS
export SYNTH_EFFORT

LEVELS := tiu_lane_pair atacamite_tiu
PARTITION := tiu_lane_pair
PARTITION_DIR := $(BUILD)/$(PARTITION)

SDC_tiu_lane_pair ?= constraints/tiu_lane_pair/flow.sdc
SDC_atacamite_tiu ?= constraints/atacamite_tiu/flow.sdc
BLACKBOXES_tiu_lane_pair :=
BLACKBOXES_atacamite_tiu := $(PARTITION)

# The top places against the placed partition's abstract.
ABSTRACT_FILES := $(PARTITION_DIR)/abstract/$(PARTITION).lef \
                  $(PARTITION_DIR)/abstract/$(PARTITION)_SS.lib \
                  $(PARTITION_DIR)/abstract/$(PARTITION)_TT.lib \
                  $(PARTITION_DIR)/abstract/$(PARTITION)_FF.lib
BLOCK_VIEWS_tiu_lane_pair :=
BLOCK_VIEWS_atacamite_tiu := $(ABSTRACT_FILES)

rtl_files = $(shell sed -e 's/[#].*//' -e 's|//.*||' $(RTL_LIST) 2>/dev/null | \
              while read f; do [ -z "$$f" ] && continue; \
              if [ -f "$$f" ]; then echo "$$f"; else echo "$(dir $(RTL_LIST))$$f"; fi; done)
SYNTH_FILES := flow/platform.mk tools/flow.mk tools/synth.tcl
LAYOUT_FILES := flow/platform.mk tools/flow.mk flow/scripts/load.tcl

.PHONY: all FORCE $(foreach l,$(LEVELS),synth-$(l) floorplan-$(l) place-$(l)) abstract-$(PARTITION)
all: place-atacamite_tiu

# STAGES OF ONE LEVEL
# Each stage stamps the content of its inputs, and runs again only when that
# stamp changes.
define level_rules
$(1)_ENV := DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports \
            SDC_FILE=$$(SDC_$(1)) RTL_LIST=$(RTL_LIST) \
            SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" CORNER=SS \
            BLOCK_LEFS="$$(filter %.lef,$$(BLOCK_VIEWS_$(1)))" \
            BLOCK_LIBS_SS="$$(filter %_SS.lib,$$(BLOCK_VIEWS_$(1)))" \
            BLOCK_LIBS_TT="$$(filter %_TT.lib,$$(BLOCK_VIEWS_$(1)))" \
            BLOCK_LIBS_FF="$$(filter %_FF.lib,$$(BLOCK_VIEWS_$(1)))"
$(1)_LAYOUT_FILES := $$(LAYOUT_FILES) $$(SDC_$(1)) flow/$(1)/config.tcl

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png

$(BUILD)/$(1)/synth.sha: FORCE
	@$$(STAMP) $$@ --text "$$(BLACKBOXES_$(1))" $$(SYNTH_FILES) $$(SDC_$(1)) $(RTL_LIST) $$(rtl_files)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@mkdir -p $$(@D)/logs $$(@D)/reports
	$$($(1)_ENV) $$(call synthesize,$$(@D)/logs/synth.log)

$(BUILD)/$(1)/floorplan.sha: $(BUILD)/$(1)/synth.v $$(BLOCK_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/synth.v \
	  flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/floorplan.tcl,$$(@D)/logs/floorplan.log)

$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/floorplan.odb FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/floorplan.odb \
	  flow/scripts/place.tcl flow/scripts/scan.tcl flow/scripts/reports.tcl

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/place.tcl,$$(@D)/logs/place.log)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/scripts/image.tcl
	$$($(1)_ENV) $$(call draw,flow/scripts/image.tcl,$$(@D)/logs/image.log)
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# PARTITION ABSTRACT
# LEF and one Liberty view a corner, each corner in a session of its own.
abstract-$(PARTITION): $(ABSTRACT_FILES)

$(PARTITION_DIR)/abstract.sha: $(PARTITION_DIR)/place.odb FORCE
	@$(STAMP) $@ $($(PARTITION)_LAYOUT_FILES) $(PARTITION_DIR)/place.odb \
	  flow/scripts/abstract.tcl

$(ABSTRACT_FILES) &: $(PARTITION_DIR)/abstract.sha
	@mkdir -p $(PARTITION_DIR)/abstract
	$($(PARTITION)_ENV) CORNER=SS $(call layout,flow/scripts/abstract.tcl,$(PARTITION_DIR)/logs/abstract_SS.log)
	$($(PARTITION)_ENV) CORNER=TT $(call layout,flow/scripts/abstract.tcl,$(PARTITION_DIR)/logs/abstract_TT.log)
	$($(PARTITION)_ENV) CORNER=FF $(call layout,flow/scripts/abstract.tcl,$(PARTITION_DIR)/logs/abstract_FF.log)

FORCE:

# CONTINUOUS INTEGRATION
# Sign-off's source checks at both levels, the flow at full size as far as it
# goes, sign-off's early check on each placed layout, and the floorplan and
# scan targets. Each sign-off run has its own output folder.
SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci
CI_SIGNOFF_ONLY ?= lock,design,bench

.PHONY: ci ci-source ci-flow ci-early ci-targets ci-selftest
ci: ci-selftest ci-source ci-flow ci-early ci-targets

ci-selftest:
	$(PYTHON) scripts/check_targets.py --selftest
	$(MAKE) check-selftest

ci-source:
	$(SIGNOFF) run signoff/tiu_lane_pair.toml --only $(CI_SIGNOFF_ONLY) --out $(CI_DIR)/source_tiu_lane_pair
	$(SIGNOFF) run signoff/atacamite_tiu.toml --only $(CI_SIGNOFF_ONLY) --out $(CI_DIR)/source_atacamite_tiu

ci-flow: place-tiu_lane_pair place-atacamite_tiu

ci-early: ci-flow
	$(SIGNOFF) run signoff/tiu_lane_pair.toml --early $(BUILD)/tiu_lane_pair/place.def --out $(CI_DIR)/early_tiu_lane_pair
	$(SIGNOFF) run signoff/atacamite_tiu.toml --early $(BUILD)/atacamite_tiu/place.def --out $(CI_DIR)/early_atacamite_tiu

ci-targets: ci-flow
	$(PYTHON) scripts/check_targets.py tiu_lane_pair
	$(PYTHON) scripts/check_targets.py atacamite_tiu
