# CONTENT-KEYED COPY
# $(call stamped_copy,copy,file) copies the file again only when its content
# changes.
define stamped_copy
$(1).sha: $(2) FORCE
	@$$(STAMP) $$@ $(2)

$(1): $(1).sha
	@mkdir -p $$(@D)/logs $$(@D)/reports
	cp $(2) $$@
endef

# CHANGE ORDER
# The changed revision of the partition is a patch on a copy of the RTL and a
# scripted ECO on the base revision's finished layout, which stays as built.
CHANGE_ORDER_PATCHES := eco/bank_priority.patch
CHANGE_ORDER_DIR := $(BUILD)/change_order
CHANGE_ORDER_RTL := $(CHANGE_ORDER_DIR)/rtl
CHANGE_ORDER_RTL_LIST := $(CHANGE_ORDER_RTL)/files.f
CHANGE_ORDER_BASE ?= $(PARTITION_DIR)
CHANGE_ORDER_PARTITION_DIR := $(CHANGE_ORDER_DIR)/$(PARTITION)

CHANGE_ORDER_ENV = $($(PARTITION)_ENV) RESULTS_DIR=$(CHANGE_ORDER_PARTITION_DIR) \
                   REPORTS_DIR=$(CHANGE_ORDER_PARTITION_DIR)/reports RTL_LIST=$(CHANGE_ORDER_RTL_LIST)

.PHONY: change-order change-order-rtl change-order-designs change-order-synth change-order-layout \
        change-order-abstract change-order-paths change-order-equiv change-order-frozen \
        change-order-top

change-order: change-order-layout change-order-abstract change-order-designs \
              change-order-paths change-order-frozen change-order-equiv change-order-top

# CHANGED RTL
# The copy keeps the tree of rtl/, and its files list names the copies.
change-order-rtl: $(CHANGE_ORDER_RTL_LIST)

$(CHANGE_ORDER_DIR)/rtl.sha: FORCE
	@$(STAMP) $@ $(RTL_LIST) $(rtl_files) $(CHANGE_ORDER_PATCHES)

$(CHANGE_ORDER_RTL_LIST): $(CHANGE_ORDER_DIR)/rtl.sha
	rm -rf $(CHANGE_ORDER_RTL)
	mkdir -p $(CHANGE_ORDER_RTL)
	cp -R rtl/. $(CHANGE_ORDER_RTL)
	for patch in $(CHANGE_ORDER_PATCHES); do \
	  patch --no-backup-if-mismatch -d $(CHANGE_ORDER_DIR) -p1 < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(CHANGE_ORDER_RTL)/|' $(RTL_LIST) > $@.tmp
	mv $@.tmp $@

# Sign-off's design files for both levels, with the RTL of the changed copy.
CHANGE_ORDER_DESIGNS := $(foreach level,$(LEVELS),$(CHANGE_ORDER_DIR)/$(level).json)
change-order-designs: $(CHANGE_ORDER_DESIGNS)

$(CHANGE_ORDER_DIR)/%.json.sha: designs/%.json $(CHANGE_ORDER_RTL_LIST) FORCE
	@$(STAMP) $@ --text "$(CHANGE_ORDER_RTL)" designs/$*.json

$(CHANGE_ORDER_DIR)/%.json: $(CHANGE_ORDER_DIR)/%.json.sha
	sed -e 's|"rtl/|"$(CHANGE_ORDER_RTL)/|' designs/$*.json > $@

# SYNTHESIS
# Same script and settings as the base revision, on the changed copy.
change-order-synth: $(CHANGE_ORDER_PARTITION_DIR)/synth.v

# The copy follows from the RTL and the patches, whose stamp stands for it.
$(CHANGE_ORDER_PARTITION_DIR)/synth.sha: $(CHANGE_ORDER_RTL_LIST) FORCE
	@$(STAMP) $@ --text "$(BLACKBOXES_$(PARTITION))" $(SYNTH_FILES) $(SDC_$(PARTITION)) \
	  $(CHANGE_ORDER_DIR)/rtl.sha

$(CHANGE_ORDER_PARTITION_DIR)/synth.v: $(CHANGE_ORDER_PARTITION_DIR)/synth.sha
	@mkdir -p $(@D)/logs $(@D)/reports
	$(CHANGE_ORDER_ENV) $(call synthesize,$(@D)/logs/synth.log)

# BASE LAYOUT
# The ECO starts from a copy of the base revision's finished database.
CHANGE_ORDER_LAYOUT_FILES := $($(PARTITION)_LAYOUT_FILES) $(BLOCK_VIEWS_$(PARTITION))

$(eval $(call stamped_copy,$(CHANGE_ORDER_PARTITION_DIR)/base.odb,$(CHANGE_ORDER_BASE)/final.odb))

$(CHANGE_ORDER_PARTITION_DIR)/base_scan.sha: $(CHANGE_ORDER_PARTITION_DIR)/base.odb FORCE
	@$(STAMP) $@ $(CHANGE_ORDER_PARTITION_DIR)/base.odb flow/scripts/change_order_base.tcl $(CHANGE_ORDER_LAYOUT_FILES)

$(CHANGE_ORDER_PARTITION_DIR)/base_scan.txt: $(CHANGE_ORDER_PARTITION_DIR)/base_scan.sha
	@mkdir -p $(@D)/logs $(@D)/reports
	$(CHANGE_ORDER_ENV) $(call layout,flow/scripts/change_order_base.tcl,$(@D)/logs/base_scan.log)

# The changed netlist with the base layout's scan flops and chains.
$(CHANGE_ORDER_PARTITION_DIR)/target.sha: $(CHANGE_ORDER_PARTITION_DIR)/synth.v \
    $(CHANGE_ORDER_PARTITION_DIR)/base_scan.txt FORCE
	@$(STAMP) $@ $(CHANGE_ORDER_PARTITION_DIR)/synth.v $(CHANGE_ORDER_PARTITION_DIR)/base_scan.txt \
	  flow/scripts/change_order_netlist.tcl flow/scripts/scan.tcl $(CHANGE_ORDER_LAYOUT_FILES)

$(CHANGE_ORDER_PARTITION_DIR)/target.v: $(CHANGE_ORDER_PARTITION_DIR)/target.sha
	$(CHANGE_ORDER_ENV) $(call layout,flow/scripts/change_order_netlist.tcl,$(@D)/logs/target.log)

# ECO
# The patch, the placement of the changed cells with every other cell locked,
# routing of the changed nets, a repair round on extracted wires, fill, and
# the ECO revision's database, DEF, netlist and parasitics.
export CHANGE_ORDER_TOOL_SETTINGS ?= $(CURDIR)/tools/change_order.tcl
change-order-layout: $(CHANGE_ORDER_PARTITION_DIR)/final.gds

$(CHANGE_ORDER_PARTITION_DIR)/final.sha: $(CHANGE_ORDER_PARTITION_DIR)/base.odb \
    $(CHANGE_ORDER_PARTITION_DIR)/target.v FORCE
	@$(STAMP) $@ $(CHANGE_ORDER_PARTITION_DIR)/base.odb $(CHANGE_ORDER_PARTITION_DIR)/target.v \
	  flow/scripts/change_order.tcl $(CHANGE_ORDER_TOOL_SETTINGS) flow/scripts/final_checks.tcl \
	  $(REPORT_FILES) $(CHANGE_ORDER_LAYOUT_FILES)

$(CHANGE_ORDER_PARTITION_DIR)/final.odb $(CHANGE_ORDER_PARTITION_DIR)/final.def \
$(CHANGE_ORDER_PARTITION_DIR)/final.v $(CHANGE_ORDER_PARTITION_DIR)/final.spef &: \
    $(CHANGE_ORDER_PARTITION_DIR)/final.sha
	$(CHANGE_ORDER_ENV) $(call layout,flow/scripts/change_order.tcl,$(CHANGE_ORDER_PARTITION_DIR)/logs/change_order.log)

$(CHANGE_ORDER_PARTITION_DIR)/gds.sha: $(CHANGE_ORDER_PARTITION_DIR)/final.def FORCE
	@$(STAMP) $@ $(CHANGE_ORDER_PARTITION_DIR)/final.def flow/scripts/stream.py

$(CHANGE_ORDER_PARTITION_DIR)/final.gds: $(CHANGE_ORDER_PARTITION_DIR)/gds.sha
	$(KLAYOUT_PYTHON) flow/scripts/stream.py --def $(CHANGE_ORDER_PARTITION_DIR)/final.def --top $(PARTITION) --tech $(LAYER_MAP_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(SC_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/logs/stream.log 2>&1

# PARTITION ABSTRACT
# LEF and one Liberty view a corner, each corner in a session of its own.
CHANGE_ORDER_ABSTRACT := $(addprefix $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION), .lef _SS.lib _TT.lib _FF.lib)
change-order-abstract: $(CHANGE_ORDER_ABSTRACT)

$(CHANGE_ORDER_PARTITION_DIR)/abstract.sha: $(CHANGE_ORDER_PARTITION_DIR)/final.odb \
    $(CHANGE_ORDER_PARTITION_DIR)/final.spef $(CHANGE_ORDER_PARTITION_DIR)/final.gds FORCE
	@$(STAMP) $@ $(CHANGE_ORDER_PARTITION_DIR)/final.odb $(CHANGE_ORDER_PARTITION_DIR)/final.spef \
	  $(CHANGE_ORDER_PARTITION_DIR)/final.gds flow/scripts/abstract.tcl flow/scripts/abstract_overhang.py \
	  $(CHANGE_ORDER_LAYOUT_FILES)

$(CHANGE_ORDER_ABSTRACT) &: $(CHANGE_ORDER_PARTITION_DIR)/abstract.sha
	@mkdir -p $(CHANGE_ORDER_PARTITION_DIR)/abstract
	$(CHANGE_ORDER_ENV) ABSTRACT_STAGE=final CORNER=SS $(call layout,flow/scripts/abstract.tcl,$(CHANGE_ORDER_PARTITION_DIR)/logs/abstract_SS.log)
	$(CHANGE_ORDER_ENV) ABSTRACT_STAGE=final CORNER=TT $(call layout,flow/scripts/abstract.tcl,$(CHANGE_ORDER_PARTITION_DIR)/logs/abstract_TT.log)
	$(CHANGE_ORDER_ENV) ABSTRACT_STAGE=final CORNER=FF $(call layout,flow/scripts/abstract.tcl,$(CHANGE_ORDER_PARTITION_DIR)/logs/abstract_FF.log)
	$(call abstract_lef,$(CHANGE_ORDER_PARTITION_DIR),final)

# BANK PATHS
# Slack into the bank SRAMs' address and enable pins, before and after, by
# mode and corner, each in a session of its own.
CHANGE_ORDER_PATH_RUNS := $(foreach revision,base final,$(foreach mode,func shift,$(foreach corner,SS FF,$(revision)_$(mode)_$(corner))))
CHANGE_ORDER_PATH_REPORTS := $(foreach run,$(CHANGE_ORDER_PATH_RUNS),$(CHANGE_ORDER_PARTITION_DIR)/reports/bank_paths_$(run).txt)
change-order-paths: $(CHANGE_ORDER_PARTITION_DIR)/reports/bank_paths.txt

$(eval $(call stamped_copy,$(CHANGE_ORDER_PARTITION_DIR)/base.spef,$(CHANGE_ORDER_BASE)/final.spef))

$(CHANGE_ORDER_PARTITION_DIR)/reports/bank_paths_%.sha: $(CHANGE_ORDER_PARTITION_DIR)/base.odb \
    $(CHANGE_ORDER_PARTITION_DIR)/base.spef $(CHANGE_ORDER_PARTITION_DIR)/final.odb \
    $(CHANGE_ORDER_PARTITION_DIR)/final.spef FORCE
	@$(STAMP) $@ --text "$*" flow/scripts/change_order_paths.tcl constraints/$(PARTITION)/$(word 2,$(subst _, ,$*)).sdc \
	  $(CHANGE_ORDER_PARTITION_DIR)/base.odb $(CHANGE_ORDER_PARTITION_DIR)/base.spef \
	  $(CHANGE_ORDER_PARTITION_DIR)/final.odb $(CHANGE_ORDER_PARTITION_DIR)/final.spef $(CHANGE_ORDER_LAYOUT_FILES)

$(CHANGE_ORDER_PARTITION_DIR)/reports/bank_paths_%.txt: $(CHANGE_ORDER_PARTITION_DIR)/reports/bank_paths_%.sha
	$(CHANGE_ORDER_ENV) PATH_STAGE=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	  CORNER=$(word 3,$(subst _, ,$*)) REVISION=$(if $(filter base_%,$*),base,eco) \
	  MODE_SDC=constraints/$(PARTITION)/$(word 2,$(subst _, ,$*)).sdc PATH_REPORT=$@ \
	  $(call layout,flow/scripts/change_order_paths.tcl,$(CHANGE_ORDER_PARTITION_DIR)/logs/bank_paths_$*.log)

$(CHANGE_ORDER_PARTITION_DIR)/reports/bank_paths.txt: $(CHANGE_ORDER_PATH_REPORTS)
	cat $^ > $@

# EQUIVALENCE
# The ECO netlist against the changed RTL, by the base revision's proof with
# the changed copy's files list and synthesis stages.
change-order-equiv: $(CHANGE_ORDER_PARTITION_DIR)/final.v $(CHANGE_ORDER_PARTITION_DIR)/synth.v
	$(MAKE) equiv-$(PARTITION) BUILD=$(CHANGE_ORDER_DIR) RTL_LIST=$(CHANGE_ORDER_RTL_LIST) \
	  EQUIV_NETLIST=$(CHANGE_ORDER_PARTITION_DIR)/final.v

# SUPPLY WIRING
# The power grid shares its layers with signal wires, which the ECO changes,
# so its wiring is compared with the start apart from sign-off's frozen check.
change-order-frozen: $(CHANGE_ORDER_PARTITION_DIR)/final.def
	$(PYTHON) scripts/check_frozen.py $(CHANGE_ORDER_BASE)/final.def $< \
	  > $(CHANGE_ORDER_PARTITION_DIR)/reports/frozen_supply.txt; status=$$?; \
	  cat $(CHANGE_ORDER_PARTITION_DIR)/reports/frozen_supply.txt; exit $$status

# TOP
# The ECO leaves the partition's LEF as it was, so the top's own layout and
# netlist stay the base revision's, and only its GDS is merged again with the
# changed partition. The partition's changed timing views are read by the
# top's sign-off configuration of this revision.
CHANGE_ORDER_TOP_DIR := $(CHANGE_ORDER_DIR)/atacamite_tiu
change-order-top: $(CHANGE_ORDER_TOP_DIR)/final.gds $(CHANGE_ORDER_TOP_DIR)/synth.v

$(CHANGE_ORDER_TOP_DIR)/final.def.sha: $(BUILD)/atacamite_tiu/final.def $(CHANGE_ORDER_ABSTRACT) FORCE
	@$(STAMP) $@ $(BUILD)/atacamite_tiu/final.def $(PARTITION_DIR)/abstract/$(PARTITION).lef \
	  $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef

$(CHANGE_ORDER_TOP_DIR)/final.def: $(CHANGE_ORDER_TOP_DIR)/final.def.sha
	cmp $(PARTITION_DIR)/abstract/$(PARTITION).lef $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef
	@mkdir -p $(@D)/logs
	cp $(BUILD)/atacamite_tiu/final.def $@

$(eval $(call stamped_copy,$(CHANGE_ORDER_TOP_DIR)/synth.v,$(BUILD)/atacamite_tiu/synth.v))

$(CHANGE_ORDER_TOP_DIR)/gds.sha: $(CHANGE_ORDER_TOP_DIR)/final.def $(CHANGE_ORDER_PARTITION_DIR)/final.gds FORCE
	@$(STAMP) $@ $(CHANGE_ORDER_TOP_DIR)/final.def flow/scripts/stream.py $(CHANGE_ORDER_PARTITION_DIR)/final.gds \
	  $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef

$(CHANGE_ORDER_TOP_DIR)/final.gds: $(CHANGE_ORDER_TOP_DIR)/gds.sha
	@mkdir -p $(@D)/logs
	$(KLAYOUT_PYTHON) flow/scripts/stream.py --def $(CHANGE_ORDER_TOP_DIR)/final.def --top atacamite_tiu --tech $(LAYER_MAP_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef \
	  --gds $(SC_GDS) $(CHANGE_ORDER_PARTITION_DIR)/final.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(@D)/logs/stream.log 2>&1
