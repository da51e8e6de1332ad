# SPEED GRADE 1.2 GHZ (RELEASE 2.0)
# A new implementation of both levels at 0.833 ns on the newest function:
# release 1.1's front end and the change order's bank priority in every
# partition, with the grade's own RTL changes on top. The grade's RTL is a
# patched copy of rtl/, so that releases 1.0 and 1.1 keep theirs; its levels
# keep their designs' names and have scripts and settings of their own in
# flow/<level>, constraints in constraints/<level> and build folders
# build/<level>. Every stage is keyed on the content of its inputs, as the
# stages of the other levels are.
GRADE_PATCHES ?= $(CHANGE_ORDER_PATCHES) $(FRONT_END_PATCHES) $(wildcard eco/speed_grade.patch)
GRADE_DIR := $(BUILD)/grade
GRADE_RTL_LIST := $(GRADE_DIR)/rtl/files.f
GRADE_PARTITION := tiu_lane_pair_1g2
GRADE_TOP := atacamite_tiu_1g2
GRADE_LEVELS := $(GRADE_PARTITION) $(GRADE_TOP)
GRADE_PERIOD_NS := 0.833
DESIGN_$(GRADE_PARTITION) := tiu_lane_pair
DESIGN_$(GRADE_TOP) := atacamite_tiu
GRADE_PARTITION_DIR := $(BUILD)/$(GRADE_PARTITION)
# The layout tool's timer settings for the final report on sign-off's
# extraction.
GRADE_FINAL_TIMING_SETTINGS := tools/final_timing_settings.tcl

SDC_$(GRADE_PARTITION) ?= constraints/$(GRADE_PARTITION)/flow.sdc
SDC_$(GRADE_TOP) ?= constraints/$(GRADE_TOP)/flow.sdc
BLACKBOXES_$(GRADE_PARTITION) :=
BLACKBOXES_$(GRADE_TOP) := tiu_lane_pair

GRADE_ABSTRACT_STAGE ?= final
GRADE_ABSTRACT_FILES := $(GRADE_PARTITION_DIR)/abstract/tiu_lane_pair.lef \
                        $(GRADE_PARTITION_DIR)/abstract/tiu_lane_pair_SS.lib \
                        $(GRADE_PARTITION_DIR)/abstract/tiu_lane_pair_TT.lib \
                        $(GRADE_PARTITION_DIR)/abstract/tiu_lane_pair_FF.lib
BLOCK_VIEWS_$(GRADE_PARTITION) :=
BLOCK_VIEWS_$(GRADE_TOP) := $(GRADE_ABSTRACT_FILES)
GDS_BLOCKS_$(GRADE_PARTITION) :=
GDS_BLOCKS_$(GRADE_TOP) := $(GRADE_PARTITION_DIR)/final.gds

.PHONY: grade grade-rtl grade-designs abstract-$(GRADE_PARTITION) \
        $(foreach l,$(GRADE_LEVELS),$(foreach stage,$(STAGE_TARGETS),$(stage)-$(l)))
grade: final-$(GRADE_PARTITION) final-$(GRADE_TOP) grade-designs

# THE GRADE'S RTL
# A copy of rtl/ with the patches applied in order, and a files list that
# names the copies.
grade-rtl: $(GRADE_RTL_LIST)

$(GRADE_DIR)/rtl.sha: FORCE
	@$(STAMP) $@ $(RTL_LIST) $(rtl_files) $(GRADE_PATCHES)

$(GRADE_RTL_LIST): $(GRADE_DIR)/rtl.sha
	rm -rf $(GRADE_DIR)/rtl
	mkdir -p $(GRADE_DIR)/rtl
	cp -R rtl/. $(GRADE_DIR)/rtl
	for patch in $(GRADE_PATCHES); do \
	  patch --no-backup-if-mismatch -d $(GRADE_DIR) -p1 < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(GRADE_DIR)/rtl/|' $(RTL_LIST) > $@.tmp
	mv $@.tmp $@

# Sign-off's design files: the copy's RTL, the grade's period, and the level's
# flow settings and constraints.
GRADE_DESIGNS := $(foreach level,$(GRADE_LEVELS),$(GRADE_DIR)/$(level).json)
grade-designs: $(GRADE_DESIGNS)
.SECONDARY: $(GRADE_DESIGNS:=.sha)

$(GRADE_DIR)/%.json.sha: $(GRADE_RTL_LIST) FORCE
	@$(STAMP) $@ --text "$(GRADE_DIR) $(GRADE_PERIOD_NS)" designs/$(DESIGN_$*).json flow/grade.mk

$(GRADE_DIR)/%.json: $(GRADE_DIR)/%.json.sha
	sed -e 's|"rtl/|"$(GRADE_DIR)/rtl/|' \
	    -e 's|"period_ns": 0.909|"period_ns": $(GRADE_PERIOD_NS)|' \
	    -e 's|"target_ns": 0.909|"target_ns": $(GRADE_PERIOD_NS)|' \
	    -e 's|"flow/$(DESIGN_$*)/|"flow/$*/|' \
	    -e 's|"constraints/$(DESIGN_$*)/|"constraints/$*/|' \
	    designs/$(DESIGN_$*).json > $@.tmp
	grep -q '"period_ns": $(GRADE_PERIOD_NS)' $@.tmp
	mv $@.tmp $@

# STAGES OF ONE LEVEL OF THE GRADE
# $(call grade_level_rules,level): as the other levels' stages, with the
# grade's RTL and the level's own folder of settings.
define grade_level_rules
$(1)_ENV := DESIGN_NAME=$(DESIGN_$(1)) LEVEL_DIR=$(CURDIR)/flow/$(1) \
            FINAL_TIMING_TOOL_SETTINGS=$(GRADE_FINAL_TIMING_SETTINGS) \
            RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports \
            SDC_FILE=$$(SDC_$(1)) RTL_LIST=$(GRADE_RTL_LIST) \
            SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" CORNER=SS \
            BLOCK_LEFS="$$(filter %.lef,$$(BLOCK_VIEWS_$(1)))" \
            BLOCK_LIBS_SS="$$(filter %_SS.lib,$$(BLOCK_VIEWS_$(1)))" \
            BLOCK_LIBS_TT="$$(filter %_TT.lib,$$(BLOCK_VIEWS_$(1)))" \
            BLOCK_LIBS_FF="$$(filter %_FF.lib,$$(BLOCK_VIEWS_$(1)))"
$(1)_LAYOUT_FILES := $$(LAYOUT_FILES) $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))common.sdc) \
                      $$(wildcard flow/$(1)/*.tcl)

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png

$(BUILD)/$(1)/synth.sha: $(GRADE_RTL_LIST) FORCE
	@$$(STAMP) $$@ --text "$$(BLACKBOXES_$(1))" $$(SYNTH_FILES) $$(SDC_$(1)) \
	  $$(wildcard $$(dir $$(SDC_$(1)))common.sdc) $(GRADE_DIR)/rtl.sha

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@mkdir -p $$(@D)/logs $$(@D)/reports
	$$($(1)_ENV) $$(call synthesize,$$(@D)/logs/synth.log)

$(BUILD)/$(1)/floorplan.sha: $(BUILD)/$(1)/synth.v $$(BLOCK_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/synth.v \
	  flow/scripts/floorplan.tcl flow/scripts/scan.tcl

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/floorplan.tcl,$$(@D)/logs/floorplan.log)

$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/floorplan.odb FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/floorplan.odb \
	  flow/scripts/place.tcl flow/scripts/scan.tcl flow/scripts/reports.tcl

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/place.tcl,$$(@D)/logs/place.log)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/scripts/image.tcl
	$$($(1)_ENV) IMAGE_STAGE=place $$(call draw,flow/scripts/image.tcl,$$(@D)/logs/image.log)

$(BUILD)/$(1)/cts.sha: $(BUILD)/$(1)/place.odb FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/place.odb \
	  flow/scripts/cts.tcl flow/scripts/scan.tcl $(REPORT_FILES)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/cts.tcl,$$(@D)/logs/cts.log)

$(BUILD)/$(1)/route.sha: $(BUILD)/$(1)/cts.odb FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/cts.odb \
	  flow/scripts/route.tcl $(REPORT_FILES)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/route.tcl,$$(@D)/logs/route.log)

$(BUILD)/$(1)/eco.sha: $(BUILD)/$(1)/route.odb FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/route.odb \
	  flow/scripts/eco.tcl $(REPORT_FILES)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/eco.tcl,$$(@D)/logs/eco.log)

$(BUILD)/$(1)/final.sha: $(BUILD)/$(1)/eco.odb FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/eco.odb \
	  flow/scripts/final.tcl flow/scripts/final_checks.tcl flow/scripts/signoff_parasitics.tcl \
	  $(GRADE_FINAL_TIMING_SETTINGS)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: \
    $(BUILD)/$(1)/final.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/final.tcl,$$(@D)/logs/final.log)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/scripts/stream.py $$(GDS_BLOCKS_$(1))
	$(KLAYOUT_PYTHON) flow/scripts/stream.py --def $$< --top $(DESIGN_$(1)) --tech $(LAYER_MAP_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $$(filter %.lef,$$(BLOCK_VIEWS_$(1))) \
	  --gds $(SC_GDS) $$(GDS_BLOCKS_$(1)) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ > $$(@D)/logs/stream.log 2>&1

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/scripts/image.tcl
	$$($(1)_ENV) IMAGE_STAGE=final $$(call draw,flow/scripts/image.tcl,$$(@D)/logs/final_image.log)
endef
$(foreach l,$(GRADE_LEVELS),$(eval $(call grade_level_rules,$(l))))

# THE GRADE'S PARTITION ABSTRACT
# LEF and one Liberty view a corner, each corner in a session of its own.
abstract-$(GRADE_PARTITION): $(GRADE_ABSTRACT_FILES)
final-$(GRADE_PARTITION): $(GRADE_ABSTRACT_FILES)

GRADE_ABSTRACT_SOURCE := $(GRADE_PARTITION_DIR)/$(GRADE_ABSTRACT_STAGE).odb \
                         $(if $(filter final,$(GRADE_ABSTRACT_STAGE)),$(GRADE_PARTITION_DIR)/final.spef \
                           $(GRADE_PARTITION_DIR)/final.gds)

$(GRADE_PARTITION_DIR)/abstract.sha: $(GRADE_ABSTRACT_SOURCE) FORCE
	@$(STAMP) $@ --text "$(GRADE_ABSTRACT_STAGE)" $($(GRADE_PARTITION)_LAYOUT_FILES) $(GRADE_ABSTRACT_SOURCE) \
	  flow/scripts/abstract.tcl flow/scripts/abstract_overhang.py

$(GRADE_ABSTRACT_FILES) &: $(GRADE_PARTITION_DIR)/abstract.sha
	@mkdir -p $(GRADE_PARTITION_DIR)/abstract
	$(foreach corner,SS TT FF,$($(GRADE_PARTITION)_ENV) ABSTRACT_STAGE=$(GRADE_ABSTRACT_STAGE) CORNER=$(corner) \
	  $(call layout,flow/scripts/abstract.tcl,$(GRADE_PARTITION_DIR)/logs/abstract_$(corner).log) &&) true
	$(call abstract_lef,$(GRADE_PARTITION_DIR),$(GRADE_ABSTRACT_STAGE))
