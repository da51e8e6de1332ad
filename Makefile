include tools/flow.mk
include flow/platform.mk
include model/murphi/model.mk

.DEFAULT_GOAL := all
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

# The top is laid out against the finished partition's abstract. With
# ABSTRACT_STAGE=place it can start from the placed partition instead, whose
# views have ideal clocks and estimated wires.
ABSTRACT_STAGE ?= final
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
LAYOUT_FILES := flow/platform.mk tools/flow.mk tools/layout_settings.tcl flow/scripts/load.tcl \
                flow/scripts/router_tech_lef.py $(BUILD)/platform/asap7_tech_1x_201209.lef
REPORT_FILES := flow/scripts/reports.tcl flow/scripts/clock_report.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

GDS_BLOCKS_tiu_lane_pair :=
GDS_BLOCKS_atacamite_tiu := $(PARTITION_DIR)/final.gds

STAGE_TARGETS := synth floorplan place cts route eco final
.PHONY: all layout FORCE abstract-$(PARTITION) \
        $(foreach l,$(LEVELS),$(foreach stage,$(STAGE_TARGETS),$(stage)-$(l)))
all: layout
layout: final-tiu_lane_pair final-atacamite_tiu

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
$(1)_LAYOUT_FILES := $$(LAYOUT_FILES) $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))common.sdc) \
                      flow/$(1)/config.tcl

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png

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
	$$($(1)_ENV) IMAGE_STAGE=place $$(call draw,flow/scripts/image.tcl,$$(@D)/logs/image.log)

$(BUILD)/$(1)/cts.sha: $(BUILD)/$(1)/place.odb FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/place.odb \
	  flow/scripts/cts.tcl flow/scripts/scan.tcl $$(wildcard flow/$(1)/clock_tree.tcl) $(REPORT_FILES)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/cts.tcl,$$(@D)/logs/cts.log)

$(BUILD)/$(1)/route.sha: $(BUILD)/$(1)/cts.odb FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/cts.odb \
	  flow/scripts/route.tcl $(REPORT_FILES)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/route.tcl,$$(@D)/logs/route.log)

# ECO
# Repair rounds on the routed database, until timing is met.
$(BUILD)/$(1)/eco.sha: $(BUILD)/$(1)/route.odb FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/route.odb \
	  flow/scripts/eco.tcl $(REPORT_FILES)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/eco.tcl,$$(@D)/logs/eco.log)

# FINISH
# Fill, the final database, DEF, netlist and parasitics, then the GDS with
# the cells' and blocks' layouts, and a picture.
$(BUILD)/$(1)/final.sha: $(BUILD)/$(1)/eco.odb FORCE
	@$$(STAMP) $$@ $$($(1)_LAYOUT_FILES) $$(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/eco.odb \
	  flow/scripts/final.tcl flow/scripts/final_checks.tcl

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: \
    $(BUILD)/$(1)/final.sha
	$$($(1)_ENV) $$(call layout,flow/scripts/final.tcl,$$(@D)/logs/final.log)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/scripts/stream.py $$(GDS_BLOCKS_$(1))
	$(KLAYOUT_PYTHON) flow/scripts/stream.py --def $$< --top $(1) --tech $(LAYER_MAP_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $$(filter %.lef,$$(BLOCK_VIEWS_$(1))) \
	  --gds $(SC_GDS) $$(GDS_BLOCKS_$(1)) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ > $$(@D)/logs/stream.log 2>&1

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/scripts/image.tcl
	$$($(1)_ENV) IMAGE_STAGE=final $$(call draw,flow/scripts/image.tcl,$$(@D)/logs/final_image.log)
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# PARTITION ABSTRACT
# LEF and one Liberty view a corner, each corner in a session of its own.
# $(call abstract_lef,folder,stage): the LEF's obstructions end at the
# outline; from a finished partition its GDS adds the rails and power vias
# that reach beyond it. A placed partition has neither, and its LEF stays.
define abstract_lef
$(if $(filter final,$(2)),\
  $(KLAYOUT_PYTHON) flow/scripts/abstract_overhang.py --lef $(1)/abstract/$(PARTITION)_outline.lef \
    --gds $(1)/final.gds --cell $(PARTITION) --out $(1)/abstract/$(PARTITION).lef > $(1)/logs/abstract_overhang.log 2>&1,\
  cp $(1)/abstract/$(PARTITION)_outline.lef $(1)/abstract/$(PARTITION).lef)
endef
abstract-$(PARTITION): $(ABSTRACT_FILES)
final-$(PARTITION): $(ABSTRACT_FILES)

ABSTRACT_SOURCE := $(PARTITION_DIR)/$(ABSTRACT_STAGE).odb \
                   $(if $(filter final,$(ABSTRACT_STAGE)),$(PARTITION_DIR)/final.spef $(PARTITION_DIR)/final.gds)

$(PARTITION_DIR)/abstract.sha: $(ABSTRACT_SOURCE) FORCE
	@$(STAMP) $@ --text "$(ABSTRACT_STAGE)" $($(PARTITION)_LAYOUT_FILES) $(ABSTRACT_SOURCE) \
	  flow/scripts/abstract.tcl flow/scripts/abstract_overhang.py

$(ABSTRACT_FILES) &: $(PARTITION_DIR)/abstract.sha
	@mkdir -p $(PARTITION_DIR)/abstract
	$($(PARTITION)_ENV) ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNER=SS $(call layout,flow/scripts/abstract.tcl,$(PARTITION_DIR)/logs/abstract_SS.log)
	$($(PARTITION)_ENV) ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNER=TT $(call layout,flow/scripts/abstract.tcl,$(PARTITION_DIR)/logs/abstract_TT.log)
	$($(PARTITION)_ENV) ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNER=FF $(call layout,flow/scripts/abstract.tcl,$(PARTITION_DIR)/logs/abstract_FF.log)
	$(call abstract_lef,$(PARTITION_DIR),$(ABSTRACT_STAGE))

FORCE:

# CONTINUOUS INTEGRATION
# Release 2.1: sign-off's source checks (lock, design, bench, mutants,
# coverage) on the grade's partition and on the ECO top, the whole flow of
# both grade levels at full size to GDS and the register-port ECO on the top,
# sign-off's early check on each placed layout, the gate on the final reports
# (of the ECO at the top), the floorplan and scan targets, the reserved bands,
# the equivalence proofs, the register port's unit bench, and the own checks,
# with flat timing on the flow's own extraction, since CI makes no sign-off
# run. Each sign-off run has its own output folder.
#
# Releases 1.0, 1.1, 1.2 and 2.0 are frozen, and 'make signoff-1.0', 'make
# signoff-1.1' and 'make signoff-1.2' rebuild and sign them off. CI does not
# build their layouts, the change order or the front-end ECO: those took 21
# minutes of each CI run, and beside the grade's flow they would double the
# layout work. The grade and its ECO are built from the same RTL, patches and
# flow scripts, so a landing that breaks one of those fails here. Of the
# other releases CI keeps sign-off's lock, design and bench checks on their
# nine configurations.
SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci
CI_SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage
CI_RELEASED_ONLY ?= lock,design,bench
CI_RELEASED_CONFIGS := tiu_lane_pair atacamite_tiu tiu_lane_pair_eco atacamite_tiu_eco \
                       atacamite_tiu_1_1 atacamite_tiu_1_1_eco atacamite_tiu_1_2 atacamite_tiu_1_2_eco \
                       atacamite_tiu_1g2
CI_GRADE_TOP_CONFIG := atacamite_tiu_2_1
CI_JOBS ?= 6

# The source checks need no layout, so they run beside the flow: six jobs
# beside the flow's eight threads keep the fifteen cores busy. Each step
# prints its time, and a step that fails stops CI after the other ends.
ci_step = start=$$(date +%s); $(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
          echo "ci step $(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
          [ $$status -eq 0 ] || tail -n 40 $(CI_DIR)/$(1).log; exit $$status

.PHONY: ci ci-designs ci-source ci-flow ci-early ci-targets ci-selftest ci-equiv ci-gate ci-checks \
        ci-checks-after-flow
ci:
	@mkdir -p $(CI_DIR)
	@( $(call ci_step,ci-selftest) )
	@( $(call ci_step,ci-designs) )
	@( $(call ci_step,ci-source) ) & source=$$!; \
	  ( $(call ci_step,ci-flow) ) && ( $(call ci_step,ci-checks-after-flow) ); flow=$$?; \
	  wait $$source; source=$$?; \
	  grep -h '^ci step' $(CI_DIR)/ci-checks-after-flow.log 2>/dev/null | sed 's/^/  /'; \
	  [ $$flow -eq 0 ] && [ $$source -eq 0 ]

# The patched RTL copies and sign-off's design files are made before the
# source checks and the flow fork, so that the two never write them at once.
ci-designs: grade-designs change-order-designs front-end-eco-designs reg-port-eco-designs

ci-selftest:
	$(PYTHON) scripts/check_targets.py --selftest
	$(PYTHON) scripts/check_bands.py --selftest
	$(PYTHON) scripts/check_flow.py --selftest
	$(PYTHON) scripts/check_frozen.py --selftest
	$(MAKE) check-selftest
	$(MAKE) handoff-selftest
	$(MAKE) check-reg-port-selftest

ci-source: ci-designs
	$(SIGNOFF) run signoff/$(GRADE_PARTITION).toml --only $(CI_SIGNOFF_ONLY) -j $(CI_JOBS) \
	  --out $(CI_DIR)/source_$(GRADE_PARTITION)
	$(SIGNOFF) run signoff/$(CI_GRADE_TOP_CONFIG).toml --only $(CI_SIGNOFF_ONLY) -j $(CI_JOBS) \
	  --out $(CI_DIR)/source_$(CI_GRADE_TOP_CONFIG)
	$(foreach config,$(CI_RELEASED_CONFIGS),$(SIGNOFF) run signoff/$(config).toml --only $(CI_RELEASED_ONLY) \
	  -j $(CI_JOBS) --out $(CI_DIR)/source_$(config) &&) true

ci-flow: grade reg-port-eco-2.1

# Gate, targets and equivalence read only the finished layouts; the two
# early checks and the own checks run beside them.
ci-checks-after-flow:
	@( $(call ci_step,ci-early) ) & early=$$!; \
	  ( $(call ci_step,ci-checks) ) & checks=$$!; \
	  ( $(call ci_step,ci-gate) ) && ( $(call ci_step,ci-targets) ) && ( $(call ci_step,ci-equiv) ); rest=$$?; \
	  wait $$early; early=$$?; wait $$checks; checks=$$?; \
	  [ $$rest -eq 0 ] && [ $$early -eq 0 ] && [ $$checks -eq 0 ]

# Router DRC, slack, wiring, supplies and macros of each level's last layout.
ci-gate: ci-flow
	$(PYTHON) scripts/check_flow.py $(GRADE_PARTITION) --build $(BUILD)
	$(PYTHON) scripts/check_flow.py $(GRADE_TOP) --build $(REG_PORT_GRADE_DIR) --stage change_order

ci-early: ci-flow
	$(foreach level,$(GRADE_LEVELS),$(SIGNOFF) run signoff/$(level).toml --early $(BUILD)/$(level)/place.def \
	  --out $(CI_DIR)/early_$(level) &&) true

ci-targets: ci-flow
	$(foreach level,$(GRADE_LEVELS),$(PYTHON) scripts/check_targets.py $(level) &&) true
	$(PYTHON) scripts/check_bands.py $(BUILD)/$(GRADE_PARTITION)/final.def

# The last netlist of the flow against its RTL, at each level: the grade's
# partition, and the ECO top against the ECO's copy of the RTL.
ci-equiv: ci-flow
	$(MAKE) grade-rtl
	$(MAKE) equiv-tiu_lane_pair_1g2
	$(MAKE) reg-port-eco-equiv-2.1

ci-checks: ci-flow
	$(MAKE) check-reset-x check-reset-x-netlist check-vt check-util check-scan check-flat-flow check-reg-port check-metal

# FEED POINTS
# The static drop analysis of each level is fed where the plan says: the
# partition at the top's M7 crossings of its M6 pins, the top under the bump
# pads on its M9 straps. The points are read from both final layouts and
# committed, so rerun this after a change to either power grid.
.PHONY: power-sources
power-sources: $(BUILD)/tiu_lane_pair/final.def $(BUILD)/atacamite_tiu/final.def
	$(PYTHON) flow/scripts/power_sources.py --partition-def $(BUILD)/tiu_lane_pair/final.def \
	  --top-def $(BUILD)/atacamite_tiu/final.def \
	  --partition-out signoff/tiu_lane_pair.power.toml --top-out signoff/atacamite_tiu.power.toml

# SIGN-OFF
# Release 2.1 from the RTL to GDS: the speed grade's partition, its top (release
# 2.0) and the register-port ECO on that top. The partition's sign-off run
# comes first, then the ECO top's, which rests on it and on release 2.0's top,
# whose layout it keeps. Then the own checks, the equivalence proofs of the
# partition and of the ECO top, and the hand-off views with their check, one
# after the other, so that no check runs beside a sign-off run or reads its
# folder before it ends. 'make release' is the same with sign-off's release
# bars at every level: nothing may be open, and each level's figures must
# match runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff release signoff-tiu_lane_pair_1g2 signoff-atacamite_tiu_2_1 signoff-atacamite_tiu_1g2
signoff: signoff-tiu_lane_pair_1g2 signoff-atacamite_tiu_2_1
	$(MAKE) checks
	$(MAKE) grade-rtl
	$(MAKE) equiv-tiu_lane_pair_1g2
	$(MAKE) reg-port-eco-equiv-2.1
	$(MAKE) handoff-grade
	$(MAKE) handoff-check-grade

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

signoff-tiu_lane_pair_1g2: final-tiu_lane_pair_1g2 grade-designs
	$(SIGNOFF) run signoff/tiu_lane_pair_1g2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-atacamite_tiu_2_1: reg-port-eco-2.1 signoff-tiu_lane_pair_1g2
	$(SIGNOFF) run signoff/atacamite_tiu_2_1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 2.0's top, before the register-port ECO, on request.
signoff-atacamite_tiu_1g2: final-atacamite_tiu_1g2 grade-designs front-end-eco-layout signoff-tiu_lane_pair_1g2
	$(SIGNOFF) run signoff/atacamite_tiu_1g2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# RELEASE 1.2
# The four levels of release 1.2 one after another (partition, top, change
# order's partition, its top), each sign-off run after the partition's that it
# rests on, its own checks, and its hand-off views with their check.
.PHONY: signoff-1.2 release-1.2 signoff-tiu_lane_pair signoff-atacamite_tiu_1_2 signoff-tiu_lane_pair_eco \
        signoff-atacamite_tiu_1_2_eco
signoff-1.2: signoff-tiu_lane_pair signoff-atacamite_tiu_1_2 signoff-tiu_lane_pair_eco signoff-atacamite_tiu_1_2_eco \
             checks-1.2 handoff
	$(MAKE) handoff-check

release-1.2:
	$(MAKE) signoff-1.2 SIGNOFF_FLAGS=--release

signoff-atacamite_tiu_1_2: reg-port-eco-1.2 signoff-tiu_lane_pair
	$(SIGNOFF) run signoff/atacamite_tiu_1_2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Its frozen check starts from release 1.1's top with the change order's
# partitions, which only front-end-eco-change-order copies into place.
signoff-atacamite_tiu_1_2_eco: reg-port-eco-1.2 front-end-eco-change-order signoff-tiu_lane_pair_eco
	$(SIGNOFF) run signoff/atacamite_tiu_1_2_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# RELEASE 1.1
# The tops of release 1.1, before the register-port ECO, on request.
.PHONY: signoff-1.1 signoff-atacamite_tiu_1_1 signoff-atacamite_tiu_1_1_eco
signoff-1.1: signoff-tiu_lane_pair signoff-atacamite_tiu_1_1 signoff-tiu_lane_pair_eco signoff-atacamite_tiu_1_1_eco

signoff-tiu_lane_pair: final-tiu_lane_pair
	$(SIGNOFF) run signoff/tiu_lane_pair.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-atacamite_tiu_1_1: front-end-eco signoff-tiu_lane_pair
	$(SIGNOFF) run signoff/atacamite_tiu_1_1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-tiu_lane_pair_eco: change-order
	$(SIGNOFF) run signoff/tiu_lane_pair_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-atacamite_tiu_1_1_eco: front-end-eco signoff-tiu_lane_pair_eco
	$(SIGNOFF) run signoff/atacamite_tiu_1_1_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# RELEASE 1.0
# The tops of release 1.0, before the front-end ECO, are signed off on request.
.PHONY: signoff-1.0 signoff-atacamite_tiu signoff-atacamite_tiu_eco
signoff-1.0: signoff-tiu_lane_pair signoff-atacamite_tiu signoff-tiu_lane_pair_eco signoff-atacamite_tiu_eco

signoff-atacamite_tiu: final-atacamite_tiu signoff-tiu_lane_pair
	$(SIGNOFF) run signoff/atacamite_tiu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-atacamite_tiu_eco: change-order-top signoff-tiu_lane_pair_eco
	$(SIGNOFF) run signoff/atacamite_tiu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

include tools/equiv.mk
include flow/change_order.mk
include flow/front_end_eco.mk
include flow/handoff.mk
include flow/pictures.mk
include flow/grade.mk
include scripts/checks.mk
include flow/reg_port_eco.mk
include scripts/reg_port_checks.mk
