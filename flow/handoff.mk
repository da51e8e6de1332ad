# HAND-OFF VIEWS
# Each corner's parasitics and Liberty come from a session of its own, and
# each mode's constraints from one more at SS on those parasitics.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CLOCKS_tiu_lane_pair := clk
HANDOFF_CLOCKS_atacamite_tiu := clk reg_clk

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
                $(HANDOFF_DIR)/$(1)/pins.csv $(HANDOFF_DIR)/$(1)/pins_summary.txt
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(call handoff_views,$(level)))

# The change order's views stand under build/handoff/change_order/L/.
HANDOFF_CO_DIR := $(HANDOFF_DIR)/change_order
handoff_co_views = $(addprefix $(HANDOFF_CO_DIR)/$(1)/$(1),.gds .lef .v \
                     $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
                   $(HANDOFF_CO_DIR)/$(1)/pins.csv $(HANDOFF_CO_DIR)/$(1)/pins_summary.txt
HANDOFF_VIEWS += $(foreach level,$(LEVELS),$(call handoff_co_views,$(level)))

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF_VIEWS)
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then ls -l $$view; else echo "handoff: missing or empty $$view"; failed=1; fi; \
	done; \
	exit $$failed

# A mode's constraints must stand alone: no file that sources another or
# names a folder of this machine, and every clock of the level defined.
# $(call standalone_sdc,file,clocks)
standalone_sdc = if grep -nE '(^|[;[])[[:space:]]*source([[:space:]]|$$)|/opt/' $(1); then \
                   echo "$(1): sources a file or names a folder of this machine"; exit 1; fi; \
                 for clock in $(2); do \
                   grep -qE "^create_clock -name $$clock " $(1) || { echo "$(1): no clock $$clock"; exit 1; }; \
                 done

define handoff_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib $(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final.odb $$(BLOCK_VIEWS_$(1)) \
    $$(SDC_$(1)) constraints/$(1)/common.sdc flow/scripts/handoff_corner.tcl
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) CORNER=$$* HANDOFF_DIR=$$(@D) \
	  $$(call layout,flow/scripts/handoff_corner.tcl,$$(@D)/logs/corner_$$*.log)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc constraints/$(1)/common.sdc \
    $(HANDOFF_DIR)/$(1)/$(1)_SS.spef $$(BLOCK_VIEWS_$(1)) flow/scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) CORNER=SS HANDOFF_DIR=$$(@D) HANDOFF_MODE_SDC=$$< HANDOFF_SDC_OUT=$$@.new \
	  $$(call layout,flow/scripts/handoff_sdc.tcl,$$(@D)/logs/sdc_$$*.log)
	@$$(call standalone_sdc,$$@.new,$(HANDOFF_CLOCKS_$(1)))
	mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/pins.csv $(HANDOFF_DIR)/$(1)/pins_summary.txt &: $(BUILD)/$(1)/final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $$< --csv $(HANDOFF_DIR)/$(1)/pins.csv \
	  --summary $(HANDOFF_DIR)/$(1)/pins_summary.txt > /dev/null
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# LEF
# The partition hands over the abstract that the top was laid out against.
# The top's is written from its final layout in the same way.
$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).lef: $(PARTITION_DIR)/abstract/$(PARTITION).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/atacamite_tiu/atacamite_tiu.lef: $(BUILD)/atacamite_tiu/final.odb $(BLOCK_VIEWS_atacamite_tiu) \
    flow/scripts/handoff_lef.tcl
	@mkdir -p $(@D)/logs
	$(atacamite_tiu_ENV) HANDOFF_DIR=$(@D) $(call layout,flow/scripts/handoff_lef.tcl,$(@D)/logs/lef.log)

# CHANGE ORDER
# The partition's views come from the ECO's finished database. The top's own
# layout, netlist and LEF are the base revision's (the ECO keeps the
# partition's LEF), so its Liberty, SPEF and SDC are written from the base
# top's database with the changed partition's timing views, and its GDS is
# the one merged with the changed partition.
# $(call handoff_co_rules,level,environment,layout folder,partition views)
define handoff_co_rules
$(HANDOFF_CO_DIR)/$(1)/$(1)_%.lib $(HANDOFF_CO_DIR)/$(1)/$(1)_%.spef: $(3)/final.odb $(4) \
    $$(SDC_$(1)) constraints/$(1)/common.sdc flow/scripts/handoff_corner.tcl
	@mkdir -p $$(@D)/logs
	$(2) CORNER=$$* HANDOFF_DIR=$$(@D) \
	  $$(call layout,flow/scripts/handoff_corner.tcl,$$(@D)/logs/corner_$$*.log)

$(HANDOFF_CO_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc constraints/$(1)/common.sdc \
    $(HANDOFF_CO_DIR)/$(1)/$(1)_SS.spef $(4) flow/scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)/logs
	$(2) CORNER=SS HANDOFF_DIR=$$(@D) HANDOFF_MODE_SDC=$$< HANDOFF_SDC_OUT=$$@.new \
	  $$(call layout,flow/scripts/handoff_sdc.tcl,$$(@D)/logs/sdc_$$*.log)
	@$$(call standalone_sdc,$$@.new,$(HANDOFF_CLOCKS_$(1)))
	mv $$@.new $$@
endef

HANDOFF_CO_TOP_ENV = $(atacamite_tiu_ENV) \
  BLOCK_LEFS="$(filter %.lef,$(CHANGE_ORDER_ABSTRACT))" \
  BLOCK_LIBS_SS="$(filter %_SS.lib,$(CHANGE_ORDER_ABSTRACT))" \
  BLOCK_LIBS_TT="$(filter %_TT.lib,$(CHANGE_ORDER_ABSTRACT))" \
  BLOCK_LIBS_FF="$(filter %_FF.lib,$(CHANGE_ORDER_ABSTRACT))"
$(eval $(call handoff_co_rules,$(PARTITION),$$(CHANGE_ORDER_ENV),$(CHANGE_ORDER_PARTITION_DIR),))
$(eval $(call handoff_co_rules,atacamite_tiu,$$(HANDOFF_CO_TOP_ENV),$(BUILD)/atacamite_tiu,$(CHANGE_ORDER_ABSTRACT)))

$(HANDOFF_CO_DIR)/$(PARTITION)/$(PARTITION).gds: $(CHANGE_ORDER_PARTITION_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CO_DIR)/$(PARTITION)/$(PARTITION).v: $(CHANGE_ORDER_PARTITION_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CO_DIR)/$(PARTITION)/$(PARTITION).lef: $(CHANGE_ORDER_PARTITION_DIR)/abstract/$(PARTITION).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CO_DIR)/$(PARTITION)/pins.csv $(HANDOFF_CO_DIR)/$(PARTITION)/pins_summary.txt &: \
    $(CHANGE_ORDER_PARTITION_DIR)/final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< --csv $(HANDOFF_CO_DIR)/$(PARTITION)/pins.csv \
	  --summary $(HANDOFF_CO_DIR)/$(PARTITION)/pins_summary.txt > /dev/null

$(HANDOFF_CO_DIR)/atacamite_tiu/atacamite_tiu.gds: $(CHANGE_ORDER_TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CO_DIR)/atacamite_tiu/atacamite_tiu.v: $(BUILD)/atacamite_tiu/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CO_DIR)/atacamite_tiu/atacamite_tiu.lef: $(HANDOFF_DIR)/atacamite_tiu/atacamite_tiu.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CO_DIR)/atacamite_tiu/pins.csv $(HANDOFF_CO_DIR)/atacamite_tiu/pins_summary.txt &: \
    $(CHANGE_ORDER_TOP_DIR)/final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< --csv $(HANDOFF_CO_DIR)/atacamite_tiu/pins.csv \
	  --summary $(HANDOFF_CO_DIR)/atacamite_tiu/pins_summary.txt > /dev/null

# SELF TESTS
SDC_CASES := tests/cases/handoff_sdc

handoff-selftest:
	$(PYTHON) scripts/pin_order.py --selftest
	$(call standalone_sdc,$(SDC_CASES)/good.sdc,clk reg_clk)
	! ( $(call standalone_sdc,$(SDC_CASES)/sources.sdc,clk reg_clk) )
	! ( $(call standalone_sdc,$(SDC_CASES)/machine_path.sdc,clk reg_clk) )
	! ( $(call standalone_sdc,$(SDC_CASES)/no_reg_clk.sdc,clk reg_clk) )
