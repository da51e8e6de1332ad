# REGISTER-PORT ECO (RELEASES 1.2 AND 2.1)
# The register port's handshake is changed by a patch on the RTL of each
# delivered top and taken into its routed layout by the change order's script:
# release 1.2 is release 1.1's top with it, and release 2.1 the speed grade's
# top with it. The partitions, macros, pins, power grid and clock tree stay as
# released. Every step is keyed on the content of its inputs.
REG_PORT_PATCHES ?= eco/reg_port.patch
REG_PORT_DIR := $(BUILD)/reg_port_eco
REG_PORT_RTL_LIST := $(REG_PORT_DIR)/rtl/files.f
REG_PORT_TOP_DIR := $(REG_PORT_DIR)/atacamite_tiu
REG_PORT_CO_DIR := $(REG_PORT_DIR)/change_order
REG_PORT_CO_TOP_DIR := $(REG_PORT_CO_DIR)/atacamite_tiu
REG_PORT_GRADE_DIR := $(REG_PORT_DIR)/grade
REG_PORT_GRADE_RTL_LIST := $(REG_PORT_GRADE_DIR)/rtl/files.f
REG_PORT_GRADE_TOP_DIR := $(REG_PORT_GRADE_DIR)/$(GRADE_TOP)

# Both tops were signed off with setup slack to spare but under the flow's
# 10 ps margin at places (the grade's top at +10.0 ps), so the ECO repairs
# setup only where the patch makes it negative, and moves no base cell for
# the rest. The same holds for hold: the grade's top reads +3.9 ps at FF on
# the ECO's extraction, under the flow's 5 ps, and at that margin the round
# resized and moved ten of its hold buffers, which the frozen check refuses.
REG_PORT_SETUP_MARGIN := 0.0
REG_PORT_HOLD_MARGIN := 0.0

.PHONY: reg-port-eco reg-port-eco-rtl reg-port-eco-designs reg-port-eco-1.2 reg-port-eco-2.1 \
        reg-port-eco-equiv-1.2 reg-port-eco-equiv-2.1 reg-port-eco-timing

reg-port-eco: reg-port-eco-1.2 reg-port-eco-2.1

# PATCHED RTL
# Release 1.2 with either partition, and release 2.1 on the grade's RTL.
$(eval $(call patched_rtl_rules,$(REG_PORT_DIR),$(FRONT_END_PATCHES) $(REG_PORT_PATCHES)))
$(eval $(call patched_rtl_rules,$(REG_PORT_CO_DIR),$(CHANGE_ORDER_PATCHES) $(FRONT_END_PATCHES) $(REG_PORT_PATCHES)))
$(eval $(call patched_rtl_rules,$(REG_PORT_GRADE_DIR),$(GRADE_PATCHES) $(REG_PORT_PATCHES)))

reg-port-eco-rtl: $(REG_PORT_RTL_LIST) $(REG_PORT_CO_DIR)/rtl/files.f $(REG_PORT_GRADE_RTL_LIST)

# The grade's design file takes the grade's period, settings and constraints,
# as in flow/grade.mk.
$(REG_PORT_GRADE_DIR)/$(GRADE_TOP).json.sha: $(REG_PORT_GRADE_RTL_LIST) FORCE
	@$(STAMP) $@ --text "$(REG_PORT_GRADE_DIR) $(GRADE_PERIOD_NS)" designs/atacamite_tiu.json flow/reg_port_eco.mk

$(REG_PORT_GRADE_DIR)/$(GRADE_TOP).json: $(REG_PORT_GRADE_DIR)/$(GRADE_TOP).json.sha
	sed -e 's|"rtl/|"$(REG_PORT_GRADE_DIR)/rtl/|' \
	    -e 's|"period_ns": 0.909|"period_ns": $(GRADE_PERIOD_NS)|' \
	    -e 's|"target_ns": 0.909|"target_ns": $(GRADE_PERIOD_NS)|' \
	    -e 's|"flow/atacamite_tiu/|"flow/$(GRADE_TOP)/|' \
	    -e 's|"constraints/atacamite_tiu/|"constraints/$(GRADE_TOP)/|' \
	    designs/atacamite_tiu.json > $@.tmp
	grep -q '"period_ns": $(GRADE_PERIOD_NS)' $@.tmp
	mv $@.tmp $@

REG_PORT_DESIGNS := $(REG_PORT_DIR)/atacamite_tiu.json $(REG_PORT_CO_DIR)/atacamite_tiu.json \
                    $(REG_PORT_GRADE_DIR)/$(GRADE_TOP).json
reg-port-eco-designs: $(REG_PORT_DESIGNS)

# ECO OF ONE TOP
# $(call reg_port_eco_rules,folder,environment,base folder,RTL folder,layout files,
#        constraints folder,partition GDS,partition LEF)
# Synthesis of the patched copy with the base layout's script and settings,
# the changed netlist with the base layout's scan flops and chains, the change
# order's ECO script on a copy of the finished base, the GDS, the timing of
# the base and of the ECO by mode and corner, and the supply wiring against
# the base.
define reg_port_eco_rules
$(1)/synth.sha: $(4)/rtl/files.f FORCE
	@$$(STAMP) $$@ --text "tiu_lane_pair" $$(SYNTH_FILES) $(6)/flow.sdc $$(wildcard $(6)/common.sdc) \
	  $(4)/rtl.sha

$(1)/synth.v: $(1)/synth.sha
	@mkdir -p $$(@D)/logs $$(@D)/reports
	$$($(2)) $$(call synthesize,$$(@D)/logs/synth.log)

$(eval $(call stamped_copy,$(1)/base.odb,$(3)/final.odb))
$(eval $(call stamped_copy,$(1)/base.spef,$(3)/final.spef))

$(1)/base_scan.sha: $(1)/base.odb FORCE
	@$$(STAMP) $$@ $(1)/base.odb flow/scripts/change_order_base.tcl $$($(5))

$(1)/base_scan.txt: $(1)/base_scan.sha
	$$($(2)) $$(call layout,flow/scripts/change_order_base.tcl,$$(@D)/logs/base_scan.log)

$(1)/target.sha: $(1)/synth.v $(1)/base_scan.txt FORCE
	@$$(STAMP) $$@ $(1)/synth.v $(1)/base_scan.txt \
	  flow/scripts/change_order_netlist.tcl flow/scripts/scan.tcl $$($(5))

$(1)/target.v: $(1)/target.sha
	$$($(2)) $$(call layout,flow/scripts/change_order_netlist.tcl,$$(@D)/logs/target.log)

$(1)/final.sha: $(1)/base.odb $(1)/target.v FORCE
	@$$(STAMP) $$@ --text "$$(REG_PORT_SETUP_MARGIN) $$(REG_PORT_HOLD_MARGIN)" $(1)/base.odb $(1)/target.v \
	  flow/scripts/change_order.tcl $$(CHANGE_ORDER_TOOL_SETTINGS) flow/scripts/final_checks.tcl \
	  flow/scripts/signoff_parasitics.tcl $$(GRADE_FINAL_TIMING_SETTINGS) $$(REPORT_FILES) $$($(5))

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(1)/final.sha
	$$($(2)) ECO_SETUP_MARGIN=$$(REG_PORT_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(REG_PORT_HOLD_MARGIN) \
	  $$(call layout,flow/scripts/change_order.tcl,$(1)/logs/change_order.log)

$(1)/gds.sha: $(1)/final.def $(7) FORCE
	@$$(STAMP) $$@ $(1)/final.def flow/scripts/stream.py $(7) $(8)

$(1)/final.gds: $(1)/gds.sha
	$$(KLAYOUT_PYTHON) flow/scripts/stream.py --def $(1)/final.def --top atacamite_tiu \
	  --tech $$(LAYER_MAP_TECH) --lef $$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS) $(8) \
	  --gds $$(SC_GDS) $(7) --allow-empty '$$(GDS_ALLOW_EMPTY)' \
	  --out $$@ > $(1)/logs/stream.log 2>&1

$(1)/reports/eco_timing_%.sha: $(1)/base.odb $(1)/base.spef $(1)/final.odb $(1)/final.spef FORCE
	@$$(STAMP) $$@ --text "$$*" flow/scripts/eco_timing.tcl $$(REPORT_FILES) \
	  $(6)/$$(word 2,$$(subst _, ,$$*)).sdc $(6)/common.sdc \
	  $(1)/$$(word 1,$$(subst _, ,$$*)).odb $(1)/$$(word 1,$$(subst _, ,$$*)).spef $$($(5))

$(1)/reports/eco_timing_%.txt: $(1)/reports/eco_timing_%.sha
	$$($(2)) PATH_STAGE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 3,$$(subst _, ,$$*)) \
	  MODE_SDC=$(6)/$$(word 2,$$(subst _, ,$$*)).sdc PATH_REPORT=$$@ \
	  CLOCK_REPORT=$(1)/reports/eco_clock_$$*.txt \
	  $$(call layout,flow/scripts/eco_timing.tcl,$(1)/logs/eco_timing_$$*.log)

$(1)/reports/eco_timing.txt: $(foreach run,$(FRONT_END_TIMING_RUNS),$(1)/reports/eco_timing_$(run).txt)
	for run in $(FRONT_END_TIMING_RUNS); do \
	  echo "== $$$$run"; head -n 4 $(1)/reports/eco_timing_$$$$run.txt; \
	  cat $(1)/reports/eco_clock_$$$$run.txt; \
	done > $$@

$(1)/reports/frozen_supply.txt: $(1)/final.def
	$$(PYTHON) scripts/check_frozen.py $(3)/final.def $$< > $$@.tmp; status=$$$$?; \
	  cat $$@.tmp; [ $$$$status -eq 0 ] && mv $$@.tmp $$@
endef

# RELEASE 1.2
# Release 1.1's top after the front-end ECO, with the base revision's
# partitions; the same layout carries the change order's partitions, with
# their GDS merged in.
REG_PORT_ENV = $(atacamite_tiu_ENV) RESULTS_DIR=$(REG_PORT_TOP_DIR) \
               REPORTS_DIR=$(REG_PORT_TOP_DIR)/reports RTL_LIST=$(REG_PORT_RTL_LIST)
REG_PORT_LAYOUT_FILES = $(FRONT_END_LAYOUT_FILES)
$(eval $(call reg_port_eco_rules,$(REG_PORT_TOP_DIR),REG_PORT_ENV,$(FRONT_END_TOP_DIR),$(REG_PORT_DIR), \
  REG_PORT_LAYOUT_FILES,constraints/atacamite_tiu,$(PARTITION_DIR)/final.gds, \
  $(PARTITION_DIR)/abstract/$(PARTITION).lef))

reg-port-eco-1.2: $(REG_PORT_TOP_DIR)/final.gds $(REG_PORT_TOP_DIR)/reports/frozen_supply.txt \
                  $(REG_PORT_CO_TOP_DIR)/final.gds $(REG_PORT_CO_TOP_DIR)/synth.v \
                  $(REG_PORT_DIR)/atacamite_tiu.json $(REG_PORT_CO_DIR)/atacamite_tiu.json

$(REG_PORT_CO_TOP_DIR)/final.def.sha: $(REG_PORT_TOP_DIR)/final.def $(CHANGE_ORDER_ABSTRACT) FORCE
	@$(STAMP) $@ $(REG_PORT_TOP_DIR)/final.def $(PARTITION_DIR)/abstract/$(PARTITION).lef \
	  $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef

$(REG_PORT_CO_TOP_DIR)/final.def: $(REG_PORT_CO_TOP_DIR)/final.def.sha
	cmp $(PARTITION_DIR)/abstract/$(PARTITION).lef $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef
	@mkdir -p $(@D)/logs
	cp $(REG_PORT_TOP_DIR)/final.def $@

$(eval $(call stamped_copy,$(REG_PORT_CO_TOP_DIR)/synth.v,$(REG_PORT_TOP_DIR)/synth.v))

$(REG_PORT_CO_TOP_DIR)/gds.sha: $(REG_PORT_CO_TOP_DIR)/final.def $(CHANGE_ORDER_PARTITION_DIR)/final.gds FORCE
	@$(STAMP) $@ $(REG_PORT_CO_TOP_DIR)/final.def flow/scripts/stream.py \
	  $(CHANGE_ORDER_PARTITION_DIR)/final.gds $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef

$(REG_PORT_CO_TOP_DIR)/final.gds: $(REG_PORT_CO_TOP_DIR)/gds.sha
	$(KLAYOUT_PYTHON) flow/scripts/stream.py --def $(REG_PORT_CO_TOP_DIR)/final.def --top atacamite_tiu \
	  --tech $(LAYER_MAP_TECH) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef \
	  --gds $(SC_GDS) $(CHANGE_ORDER_PARTITION_DIR)/final.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(@D)/logs/stream.log 2>&1

# The ECO netlist against the patched RTL, by the level's proof.
reg-port-eco-equiv-1.2: $(REG_PORT_TOP_DIR)/final.v $(REG_PORT_TOP_DIR)/synth.v
	$(MAKE) equiv-atacamite_tiu BUILD=$(REG_PORT_DIR) RTL_LIST=$(REG_PORT_RTL_LIST) \
	  EQUIV_NETLIST=$(REG_PORT_TOP_DIR)/final.v EQUIV_GOLDEN_X_atacamite_tiu=free

# RELEASE 2.1
# The speed grade's top, with the grade's partition.
REG_PORT_GRADE_ENV = $($(GRADE_TOP)_ENV) RESULTS_DIR=$(REG_PORT_GRADE_TOP_DIR) \
                     REPORTS_DIR=$(REG_PORT_GRADE_TOP_DIR)/reports RTL_LIST=$(REG_PORT_GRADE_RTL_LIST)
REG_PORT_GRADE_LAYOUT_FILES = $($(GRADE_TOP)_LAYOUT_FILES) $(BLOCK_VIEWS_$(GRADE_TOP))
$(eval $(call reg_port_eco_rules,$(REG_PORT_GRADE_TOP_DIR),REG_PORT_GRADE_ENV,$(BUILD)/$(GRADE_TOP), \
  $(REG_PORT_GRADE_DIR),REG_PORT_GRADE_LAYOUT_FILES,constraints/$(GRADE_TOP),$(GRADE_PARTITION_DIR)/final.gds, \
  $(GRADE_PARTITION_DIR)/abstract/$(PARTITION).lef))

reg-port-eco-2.1: $(REG_PORT_GRADE_TOP_DIR)/final.gds $(REG_PORT_GRADE_TOP_DIR)/reports/frozen_supply.txt \
                  $(REG_PORT_GRADE_DIR)/$(GRADE_TOP).json

reg-port-eco-equiv-2.1: $(REG_PORT_GRADE_TOP_DIR)/final.v $(REG_PORT_GRADE_TOP_DIR)/synth.v
	$(MAKE) equiv-$(GRADE_TOP) BUILD=$(REG_PORT_GRADE_DIR) RTL_LIST=$(REG_PORT_GRADE_RTL_LIST) \
	  GRADE_RTL_LIST=$(REG_PORT_GRADE_RTL_LIST) EQUIV_NETLIST=$(REG_PORT_GRADE_TOP_DIR)/final.v

reg-port-eco-timing: $(REG_PORT_TOP_DIR)/reports/eco_timing.txt $(REG_PORT_GRADE_TOP_DIR)/reports/eco_timing.txt
