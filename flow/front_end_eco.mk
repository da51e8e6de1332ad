# FRONT-END ECO (RELEASE 1.1)
# Release 1.1 changes the front end's RTL by a patch and takes the change into
# the routed top of release 1.0 by a scripted ECO, in the way of the change
# order on the partition: the partitions and their views, the macros, pins,
# power grid and clock tree stay as released. Every step is keyed on the
# content of its inputs, as the layout stages are.
FRONT_END_PATCHES ?= eco/front_end.patch
FRONT_END_DIR := $(BUILD)/front_end_eco
FRONT_END_BASE ?= $(BUILD)/atacamite_tiu
FRONT_END_TOP_DIR := $(FRONT_END_DIR)/atacamite_tiu

# The top with the change order's partitions: both patches' RTL, the same top
# layout (the change order keeps the partition's LEF), and a GDS merged with
# the change order's partition.
FRONT_END_CO_DIR := $(FRONT_END_DIR)/change_order
FRONT_END_CO_TOP_DIR := $(FRONT_END_CO_DIR)/atacamite_tiu

.PHONY: front-end-eco front-end-eco-rtl front-end-eco-designs front-end-eco-synth front-end-eco-layout \
        front-end-eco-timing front-end-eco-equiv front-end-eco-frozen front-end-eco-change-order

front-end-eco: front-end-eco-layout front-end-eco-designs front-end-eco-timing front-end-eco-frozen \
               front-end-eco-equiv front-end-eco-change-order

# PATCHED RTL
# A copy of rtl/ with the patches applied in order, and a files list that
# names the copies. $(call patched_rtl_rules,folder,patches)
define patched_rtl_rules
$(1)/rtl.sha: FORCE
	@$$(STAMP) $$@ $$(RTL_LIST) $$(rtl_files) $(2)

$(1)/rtl/files.f: $(1)/rtl.sha
	rm -rf $(1)/rtl
	mkdir -p $(1)/rtl
	cp -R rtl/. $(1)/rtl
	for patch in $(2); do \
	  patch --no-backup-if-mismatch -d $(1) -p1 < $$$$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(1)/rtl/|' $$(RTL_LIST) > $$@.tmp
	mv $$@.tmp $$@

# Sign-off's design file of the top, with the copy's RTL.
$(1)/atacamite_tiu.json.sha: $(1)/rtl/files.f FORCE
	@$$(STAMP) $$@ --text "$(1)" designs/atacamite_tiu.json

$(1)/atacamite_tiu.json: $(1)/atacamite_tiu.json.sha
	sed -e 's|"rtl/|"$(1)/rtl/|' designs/atacamite_tiu.json > $$@
endef
$(eval $(call patched_rtl_rules,$(FRONT_END_DIR),$(FRONT_END_PATCHES)))
$(eval $(call patched_rtl_rules,$(FRONT_END_CO_DIR),$(CHANGE_ORDER_PATCHES) $(FRONT_END_PATCHES)))

FRONT_END_RTL_LIST := $(FRONT_END_DIR)/rtl/files.f
FRONT_END_ENV = $(atacamite_tiu_ENV) RESULTS_DIR=$(FRONT_END_TOP_DIR) \
                REPORTS_DIR=$(FRONT_END_TOP_DIR)/reports RTL_LIST=$(FRONT_END_RTL_LIST)

front-end-eco-rtl: $(FRONT_END_RTL_LIST) $(FRONT_END_CO_DIR)/rtl/files.f
front-end-eco-designs: $(FRONT_END_DIR)/atacamite_tiu.json $(FRONT_END_CO_DIR)/atacamite_tiu.json

# SYNTHESIS
# Same script and settings as release 1.0, on the patched copy.
front-end-eco-synth: $(FRONT_END_TOP_DIR)/synth.v

$(FRONT_END_TOP_DIR)/synth.sha: $(FRONT_END_RTL_LIST) FORCE
	@$(STAMP) $@ --text "$(BLACKBOXES_atacamite_tiu)" $(SYNTH_FILES) $(SDC_atacamite_tiu) \
	  $(FRONT_END_DIR)/rtl.sha

$(FRONT_END_TOP_DIR)/synth.v: $(FRONT_END_TOP_DIR)/synth.sha
	@mkdir -p $(@D)/logs $(@D)/reports
	$(FRONT_END_ENV) $(call synthesize,$(@D)/logs/synth.log)

# BASE LAYOUT
# The ECO starts from a copy of release 1.0's finished top.
FRONT_END_LAYOUT_FILES := $(atacamite_tiu_LAYOUT_FILES) $(BLOCK_VIEWS_atacamite_tiu)

$(eval $(call stamped_copy,$(FRONT_END_TOP_DIR)/base.odb,$(FRONT_END_BASE)/final.odb))
$(eval $(call stamped_copy,$(FRONT_END_TOP_DIR)/base.spef,$(FRONT_END_BASE)/final.spef))

$(FRONT_END_TOP_DIR)/base_scan.sha: $(FRONT_END_TOP_DIR)/base.odb FORCE
	@$(STAMP) $@ $(FRONT_END_TOP_DIR)/base.odb flow/scripts/change_order_base.tcl $(FRONT_END_LAYOUT_FILES)

$(FRONT_END_TOP_DIR)/base_scan.txt: $(FRONT_END_TOP_DIR)/base_scan.sha
	$(FRONT_END_ENV) $(call layout,flow/scripts/change_order_base.tcl,$(@D)/logs/base_scan.log)

# The changed netlist with the base layout's scan flops and chains.
$(FRONT_END_TOP_DIR)/target.sha: $(FRONT_END_TOP_DIR)/synth.v $(FRONT_END_TOP_DIR)/base_scan.txt FORCE
	@$(STAMP) $@ $(FRONT_END_TOP_DIR)/synth.v $(FRONT_END_TOP_DIR)/base_scan.txt \
	  flow/scripts/change_order_netlist.tcl flow/scripts/scan.tcl $(FRONT_END_LAYOUT_FILES)

$(FRONT_END_TOP_DIR)/target.v: $(FRONT_END_TOP_DIR)/target.sha
	$(FRONT_END_ENV) $(call layout,flow/scripts/change_order_netlist.tcl,$(@D)/logs/target.log)

# ECO
# The change order's script: the patch, the placement of the changed cells
# with every other cell locked, routing of the changed nets, a repair round on
# extracted wires, fill, and the database, DEF, netlist and parasitics.
front-end-eco-layout: $(FRONT_END_TOP_DIR)/final.gds

$(FRONT_END_TOP_DIR)/final.sha: $(FRONT_END_TOP_DIR)/base.odb $(FRONT_END_TOP_DIR)/target.v FORCE
	@$(STAMP) $@ $(FRONT_END_TOP_DIR)/base.odb $(FRONT_END_TOP_DIR)/target.v \
	  flow/scripts/change_order.tcl $(CHANGE_ORDER_TOOL_SETTINGS) flow/scripts/final_checks.tcl \
	  $(REPORT_FILES) $(FRONT_END_LAYOUT_FILES)

$(FRONT_END_TOP_DIR)/final.odb $(FRONT_END_TOP_DIR)/final.def \
$(FRONT_END_TOP_DIR)/final.v $(FRONT_END_TOP_DIR)/final.spef &: $(FRONT_END_TOP_DIR)/final.sha
	$(FRONT_END_ENV) $(call layout,flow/scripts/change_order.tcl,$(FRONT_END_TOP_DIR)/logs/change_order.log)

$(FRONT_END_TOP_DIR)/gds.sha: $(FRONT_END_TOP_DIR)/final.def $(PARTITION_DIR)/final.gds FORCE
	@$(STAMP) $@ $(FRONT_END_TOP_DIR)/final.def flow/scripts/stream.py $(PARTITION_DIR)/final.gds \
	  $(filter %.lef,$(BLOCK_VIEWS_atacamite_tiu))

$(FRONT_END_TOP_DIR)/final.gds: $(FRONT_END_TOP_DIR)/gds.sha
	$(KLAYOUT_PYTHON) flow/scripts/stream.py --def $(FRONT_END_TOP_DIR)/final.def --top atacamite_tiu \
	  --tech $(LAYER_MAP_TECH) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(filter %.lef,$(BLOCK_VIEWS_atacamite_tiu)) \
	  --gds $(SC_GDS) $(PARTITION_DIR)/final.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(FRONT_END_TOP_DIR)/logs/stream.log 2>&1

# TIMING BEFORE AND AFTER
# Setup, hold and the clock figures of the start and of the ECO, by mode and
# corner, each in a session of its own.
FRONT_END_TIMING_RUNS := $(foreach stage,base final,$(foreach mode,func shift,$(foreach corner,SS FF,$(stage)_$(mode)_$(corner))))
FRONT_END_TIMING_REPORTS := $(foreach run,$(FRONT_END_TIMING_RUNS),$(FRONT_END_TOP_DIR)/reports/eco_timing_$(run).txt)
front-end-eco-timing: $(FRONT_END_TOP_DIR)/reports/eco_timing.txt

$(FRONT_END_TOP_DIR)/reports/eco_timing_%.sha: $(FRONT_END_TOP_DIR)/base.odb $(FRONT_END_TOP_DIR)/base.spef \
    $(FRONT_END_TOP_DIR)/final.odb $(FRONT_END_TOP_DIR)/final.spef FORCE
	@$(STAMP) $@ --text "$*" flow/scripts/eco_timing.tcl $(REPORT_FILES) \
	  constraints/atacamite_tiu/$(word 2,$(subst _, ,$*)).sdc constraints/atacamite_tiu/common.sdc \
	  $(FRONT_END_TOP_DIR)/$(word 1,$(subst _, ,$*)).odb $(FRONT_END_TOP_DIR)/$(word 1,$(subst _, ,$*)).spef \
	  $(FRONT_END_LAYOUT_FILES)

$(FRONT_END_TOP_DIR)/reports/eco_timing_%.txt: $(FRONT_END_TOP_DIR)/reports/eco_timing_%.sha
	$(FRONT_END_ENV) PATH_STAGE=$(word 1,$(subst _, ,$*)) CORNER=$(word 3,$(subst _, ,$*)) \
	  MODE_SDC=constraints/atacamite_tiu/$(word 2,$(subst _, ,$*)).sdc PATH_REPORT=$@ \
	  CLOCK_REPORT=$(FRONT_END_TOP_DIR)/reports/eco_clock_$*.txt \
	  $(call layout,flow/scripts/eco_timing.tcl,$(FRONT_END_TOP_DIR)/logs/eco_timing_$*.log)

$(FRONT_END_TOP_DIR)/reports/eco_timing.txt: $(FRONT_END_TIMING_REPORTS)
	for run in $(FRONT_END_TIMING_RUNS); do \
	  echo "== $$run"; head -n 4 $(FRONT_END_TOP_DIR)/reports/eco_timing_$$run.txt; \
	  cat $(FRONT_END_TOP_DIR)/reports/eco_clock_$$run.txt; \
	done > $@

# EQUIVALENCE
# The ECO netlist against the patched RTL, by the level's proof with the
# copy's files list and synthesis stages. The patch keeps the arbiter's queue
# reads within their entries, so an x of the RTL must be matched by every
# value of the netlist here, as at the partition.
front-end-eco-equiv: $(FRONT_END_TOP_DIR)/final.v $(FRONT_END_TOP_DIR)/synth.v
	$(MAKE) equiv-atacamite_tiu BUILD=$(FRONT_END_DIR) RTL_LIST=$(FRONT_END_RTL_LIST) \
	  EQUIV_NETLIST=$(FRONT_END_TOP_DIR)/final.v EQUIV_GOLDEN_X_atacamite_tiu=free

# SUPPLY WIRING
front-end-eco-frozen: $(FRONT_END_TOP_DIR)/final.def
	$(PYTHON) scripts/check_frozen.py $(FRONT_END_BASE)/final.def $< \
	  > $(FRONT_END_TOP_DIR)/reports/frozen_supply.txt; status=$$?; \
	  cat $(FRONT_END_TOP_DIR)/reports/frozen_supply.txt; exit $$status

# WITH THE CHANGE ORDER'S PARTITIONS
front-end-eco-change-order: $(FRONT_END_CO_TOP_DIR)/final.gds $(FRONT_END_CO_TOP_DIR)/synth.v \
                            $(FRONT_END_CO_DIR)/atacamite_tiu.json

$(FRONT_END_CO_TOP_DIR)/final.def.sha: $(FRONT_END_TOP_DIR)/final.def $(CHANGE_ORDER_ABSTRACT) FORCE
	@$(STAMP) $@ $(FRONT_END_TOP_DIR)/final.def $(PARTITION_DIR)/abstract/$(PARTITION).lef \
	  $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef

$(FRONT_END_CO_TOP_DIR)/final.def: $(FRONT_END_CO_TOP_DIR)/final.def.sha
	cmp $(PARTITION_DIR)/abstract/$(PARTITION).lef $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef
	@mkdir -p $(@D)/logs
	cp $(FRONT_END_TOP_DIR)/final.def $@

$(eval $(call stamped_copy,$(FRONT_END_CO_TOP_DIR)/synth.v,$(FRONT_END_TOP_DIR)/synth.v))

$(FRONT_END_CO_TOP_DIR)/gds.sha: $(FRONT_END_CO_TOP_DIR)/final.def $(CHANGE_ORDER_PARTITION_DIR)/final.gds FORCE
	@$(STAMP) $@ $(FRONT_END_CO_TOP_DIR)/final.def flow/scripts/stream.py \
	  $(CHANGE_ORDER_PARTITION_DIR)/final.gds $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef

$(FRONT_END_CO_TOP_DIR)/final.gds: $(FRONT_END_CO_TOP_DIR)/gds.sha
	$(KLAYOUT_PYTHON) flow/scripts/stream.py --def $(FRONT_END_CO_TOP_DIR)/final.def --top atacamite_tiu \
	  --tech $(LAYER_MAP_TECH) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef \
	  --gds $(SC_GDS) $(CHANGE_ORDER_PARTITION_DIR)/final.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(@D)/logs/stream.log 2>&1
