# HAND-OFF VIEWS
# Release 1.2 hands over four levels, each in a folder named after its
# sign-off configuration: the partition in both revisions, and the top after
# the front-end and register-port ECOs with the base or the change order's
# partitions. Every
# view is keyed on the content of its inputs, as the layout stages are. Stamps,
# logs and the check's results stay under work/, apart from the views.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVELS := tiu_lane_pair tiu_lane_pair_eco atacamite_tiu_1_2 atacamite_tiu_1_2_eco
HANDOFF_PARTITIONS := tiu_lane_pair tiu_lane_pair_eco
HANDOFF_TOPS := atacamite_tiu_1_2 atacamite_tiu_1_2_eco
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Release 2.1, the speed grade's partition and its top after the register-port
# ECO, has views of the same kinds, built by handoff-grade and checked by
# handoff-check-grade, in folders named after their sign-off configurations.
# The grade's and the ECO's rules come later in the Makefile, so their folders
# are spelled out here.
HANDOFF_GRADE_LEVELS := tiu_lane_pair_1g2 atacamite_tiu_2_1
HANDOFF_GRADE_PARTITIONS := tiu_lane_pair_1g2
HANDOFF_GRADE_TOPS := atacamite_tiu_2_1
HANDOFF_FLOW_LEVEL_tiu_lane_pair_1g2 := tiu_lane_pair_1g2
HANDOFF_FLOW_LEVEL_atacamite_tiu_2_1 := atacamite_tiu_1g2
HANDOFF_ECO_DIR := $(BUILD)/reg_port_eco

# LAYOUTS
# For each level: the design, the folder of its final database, netlist and
# parasitics, its DEF and GDS, and for a top the partition level whose views
# it is timed with. The top with the change order's partitions is the same
# layout as the top of release 1.2, so only its DEF copy, its merged GDS and
# its partition views differ.
HANDOFF_DESIGN_tiu_lane_pair := $(PARTITION)
HANDOFF_LAYOUT_tiu_lane_pair := $(PARTITION_DIR)
HANDOFF_DEF_tiu_lane_pair := $(PARTITION_DIR)/final.def
HANDOFF_GDS_tiu_lane_pair := $(PARTITION_DIR)/final.gds
HANDOFF_ENV_tiu_lane_pair = $($(PARTITION)_ENV)

HANDOFF_DESIGN_tiu_lane_pair_eco := $(PARTITION)
HANDOFF_LAYOUT_tiu_lane_pair_eco := $(CHANGE_ORDER_PARTITION_DIR)
HANDOFF_DEF_tiu_lane_pair_eco := $(CHANGE_ORDER_PARTITION_DIR)/final.def
HANDOFF_GDS_tiu_lane_pair_eco := $(CHANGE_ORDER_PARTITION_DIR)/final.gds
HANDOFF_ENV_tiu_lane_pair_eco = $(CHANGE_ORDER_ENV)

HANDOFF_DESIGN_atacamite_tiu_1_2 := atacamite_tiu
HANDOFF_LAYOUT_atacamite_tiu_1_2 := $(HANDOFF_ECO_DIR)/atacamite_tiu
HANDOFF_DEF_atacamite_tiu_1_2 := $(HANDOFF_ECO_DIR)/atacamite_tiu/final.def
HANDOFF_GDS_atacamite_tiu_1_2 := $(HANDOFF_ECO_DIR)/atacamite_tiu/final.gds
HANDOFF_PARTITION_atacamite_tiu_1_2 := tiu_lane_pair

HANDOFF_DESIGN_atacamite_tiu_1_2_eco := atacamite_tiu
HANDOFF_LAYOUT_atacamite_tiu_1_2_eco := $(HANDOFF_ECO_DIR)/atacamite_tiu
HANDOFF_DEF_atacamite_tiu_1_2_eco := $(HANDOFF_ECO_DIR)/change_order/atacamite_tiu/final.def
HANDOFF_GDS_atacamite_tiu_1_2_eco := $(HANDOFF_ECO_DIR)/change_order/atacamite_tiu/final.gds
HANDOFF_PARTITION_atacamite_tiu_1_2_eco := tiu_lane_pair_eco

HANDOFF_DESIGN_tiu_lane_pair_1g2 := $(PARTITION)
HANDOFF_LAYOUT_tiu_lane_pair_1g2 := $(BUILD)/tiu_lane_pair_1g2
HANDOFF_DEF_tiu_lane_pair_1g2 := $(BUILD)/tiu_lane_pair_1g2/final.def
HANDOFF_GDS_tiu_lane_pair_1g2 := $(BUILD)/tiu_lane_pair_1g2/final.gds
HANDOFF_ENV_tiu_lane_pair_1g2 = $(tiu_lane_pair_1g2_ENV)

HANDOFF_DESIGN_atacamite_tiu_2_1 := atacamite_tiu
HANDOFF_LAYOUT_atacamite_tiu_2_1 := $(HANDOFF_ECO_DIR)/grade/atacamite_tiu_1g2
HANDOFF_DEF_atacamite_tiu_2_1 := $(HANDOFF_ECO_DIR)/grade/atacamite_tiu_1g2/final.def
HANDOFF_GDS_atacamite_tiu_2_1 := $(HANDOFF_ECO_DIR)/grade/atacamite_tiu_1g2/final.gds
HANDOFF_PARTITION_atacamite_tiu_2_1 := tiu_lane_pair_1g2

# Constraints and layout settings: by design in release 1.2, by level of the
# grade's flow in release 2.1.
$(foreach level,$(HANDOFF_LEVELS), \
  $(eval HANDOFF_CONSTRAINTS_$(level) := constraints/$(HANDOFF_DESIGN_$(level))) \
  $(eval HANDOFF_LAYOUT_FILES_$(level) = $$($(HANDOFF_DESIGN_$(level))_LAYOUT_FILES)))
$(foreach level,$(HANDOFF_GRADE_LEVELS), \
  $(eval HANDOFF_CONSTRAINTS_$(level) := constraints/$(HANDOFF_FLOW_LEVEL_$(level))) \
  $(eval HANDOFF_LAYOUT_FILES_$(level) = $$($(HANDOFF_FLOW_LEVEL_$(level))_LAYOUT_FILES)))

# A top is timed with its partition level's handed-off LEF and Liberty.
handoff_block_lef = $(HANDOFF_DIR)/$(HANDOFF_PARTITION_$(1))/$(PARTITION).lef
handoff_block_lib = $(HANDOFF_DIR)/$(HANDOFF_PARTITION_$(1))/$(PARTITION)_$(2).lib
# $(call handoff_blocks,level,corner) is empty at a partition.
handoff_blocks = $(if $(HANDOFF_PARTITION_$(1)),$(call handoff_block_lef,$(1)) $(call handoff_block_lib,$(1),$(2)))
$(foreach top,$(HANDOFF_TOPS),$(eval HANDOFF_ENV_$(top) = $$(REG_PORT_ENV) \
  BLOCK_LEFS="$$(call handoff_block_lef,$(top))" \
  BLOCK_LIBS_SS="$$(call handoff_block_lib,$(top),SS)" \
  BLOCK_LIBS_TT="$$(call handoff_block_lib,$(top),TT)" \
  BLOCK_LIBS_FF="$$(call handoff_block_lib,$(top),FF)"))
$(foreach top,$(HANDOFF_GRADE_TOPS),$(eval HANDOFF_ENV_$(top) = $$(REG_PORT_GRADE_ENV) \
  BLOCK_LEFS="$$(call handoff_block_lef,$(top))" \
  BLOCK_LIBS_SS="$$(call handoff_block_lib,$(top),SS)" \
  BLOCK_LIBS_TT="$$(call handoff_block_lib,$(top),TT)" \
  BLOCK_LIBS_FF="$$(call handoff_block_lib,$(top),FF)"))

# VIEWS
# $(call handoff_views,level)
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/, \
                  $(addprefix $(HANDOFF_DESIGN_$(1)),.gds .lef .v \
                    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
                  pins.csv pins_summary.txt)

.PHONY: handoff handoff-check handoff-selftest handoff-grade handoff-check-grade \
        $(addprefix handoff-,$(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS)) \
        $(addprefix handoff-check-,$(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff-grade: $(addprefix handoff-,$(HANDOFF_GRADE_LEVELS))

$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS),$(eval handoff-$(level): $$(call handoff_views,$(level))))
$(addprefix handoff-,$(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS)):
	@failed=0; \
	for view in $^; do \
	  if [ -s $$view ]; then ls -l $$view; else echo "handoff: missing or empty $$view"; failed=1; fi; \
	done; \
	exit $$failed

# COPIES
# $(call handoff_copy,level,view,source)
define handoff_copy
$(HANDOFF_WORK)/$(1)/$(2).sha: $(3) FORCE
	@$$(STAMP) $$@ $(3)

$(HANDOFF_DIR)/$(1)/$(2): $(HANDOFF_WORK)/$(1)/$(2).sha
	@mkdir -p $$(@D)
	cp $(3) $$@
endef

# The GDS and netlist are the layout's own. The flow extracts the final
# layout with the kit's one set of rules, so every corner gets that SPEF. At
# the grade's levels that extraction is sign-off's own.
$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS), \
  $(eval $(call handoff_copy,$(level),$(HANDOFF_DESIGN_$(level)).gds,$(HANDOFF_GDS_$(level)))) \
  $(eval $(call handoff_copy,$(level),$(HANDOFF_DESIGN_$(level)).v,$(HANDOFF_LAYOUT_$(level))/final.v)) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(level),$(HANDOFF_DESIGN_$(level))_$(corner).spef,$(HANDOFF_LAYOUT_$(level))/final.spef))))

# A partition hands over its abstract, the LEF and the Liberty of each
# corner, which the top's sign-off of the same revision reads.
$(foreach level,$(HANDOFF_PARTITIONS) $(HANDOFF_GRADE_PARTITIONS), \
  $(eval $(call handoff_copy,$(level),$(PARTITION).lef,$(HANDOFF_LAYOUT_$(level))/abstract/$(PARTITION).lef)) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(level),$(PARTITION)_$(corner).lib,$(HANDOFF_LAYOUT_$(level))/abstract/$(PARTITION)_$(corner).lib))))

# TOP LEF
# Written from the final layout as the partition's abstract is, with no band.
# The change order keeps the partition's LEF, so both tops share it.
TOP_LEF := $(HANDOFF_DIR)/atacamite_tiu_1_2/atacamite_tiu.lef

$(HANDOFF_WORK)/atacamite_tiu_1_2/lef.sha: $(HANDOFF_LAYOUT_atacamite_tiu_1_2)/final.odb \
    $(call handoff_block_lef,atacamite_tiu_1_2) FORCE
	@$(STAMP) $@ $(HANDOFF_LAYOUT_atacamite_tiu_1_2)/final.odb $(call handoff_block_lef,atacamite_tiu_1_2) \
	  flow/scripts/handoff_lef.tcl $(atacamite_tiu_LAYOUT_FILES)

$(TOP_LEF): $(HANDOFF_WORK)/atacamite_tiu_1_2/lef.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)/atacamite_tiu_1_2
	$(HANDOFF_ENV_atacamite_tiu_1_2) HANDOFF_LEF_OUT=$@ \
	  $(call layout,flow/scripts/handoff_lef.tcl,$(HANDOFF_WORK)/atacamite_tiu_1_2/lef.log)

$(eval $(call handoff_copy,atacamite_tiu_1_2_eco,atacamite_tiu.lef,$(TOP_LEF)))

# The grade's top has a layout of its own, and so a LEF of its own.
GRADE_TOP_LEF := $(HANDOFF_DIR)/atacamite_tiu_2_1/atacamite_tiu.lef

$(HANDOFF_WORK)/atacamite_tiu_2_1/lef.sha: $(HANDOFF_LAYOUT_atacamite_tiu_2_1)/final.odb \
    $(call handoff_block_lef,atacamite_tiu_2_1) FORCE
	@$(STAMP) $@ $(HANDOFF_LAYOUT_atacamite_tiu_2_1)/final.odb $(call handoff_block_lef,atacamite_tiu_2_1) \
	  flow/scripts/handoff_lef.tcl $(HANDOFF_LAYOUT_FILES_atacamite_tiu_2_1)

$(GRADE_TOP_LEF): $(HANDOFF_WORK)/atacamite_tiu_2_1/lef.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)/atacamite_tiu_2_1
	$(HANDOFF_ENV_atacamite_tiu_2_1) HANDOFF_LEF_OUT=$@ \
	  $(call layout,flow/scripts/handoff_lef.tcl,$(HANDOFF_WORK)/atacamite_tiu_2_1/lef.log)

# TOP LIBERTY
# One session a corner, on the flow's constraints and the handed-off SPEF.
# $(call handoff_liberty,level,corner)
define handoff_liberty
$(HANDOFF_WORK)/$(1)/lib_$(2).sha: $(HANDOFF_LAYOUT_$(1))/final.odb \
    $(HANDOFF_DIR)/$(1)/atacamite_tiu_$(2).spef $(call handoff_blocks,$(1),$(2)) FORCE
	@$$(STAMP) $$@ $(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_DIR)/$(1)/atacamite_tiu_$(2).spef \
	  $(call handoff_blocks,$(1),$(2)) \
	  flow/scripts/handoff_liberty.tcl $$(HANDOFF_LAYOUT_FILES_$(1))

$(HANDOFF_DIR)/$(1)/atacamite_tiu_$(2).lib: $(HANDOFF_WORK)/$(1)/lib_$(2).sha
	$$(HANDOFF_ENV_$(1)) CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/atacamite_tiu_$(2).spef \
	  HANDOFF_LIB_OUT=$$@ $$(call layout,flow/scripts/handoff_liberty.tcl,$(HANDOFF_WORK)/$(1)/lib_$(2).log)
endef
$(foreach level,$(HANDOFF_TOPS) $(HANDOFF_GRADE_TOPS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_liberty,$(level),$(corner)))))

# CONSTRAINTS
# Each mode's constraints read at SS on the handed-off SPEF and written back,
# so that they stand alone: no file that sources another or names a folder of
# this machine, and every clock of the level defined.
HANDOFF_CLOCKS_tiu_lane_pair := clk
HANDOFF_CLOCKS_atacamite_tiu := clk reg_clk

# $(call standalone_sdc,file,clocks)
standalone_sdc = if grep -nE '(^|[;[])[[:space:]]*source([[:space:]]|$$)|/opt/' $(1); then \
                   echo "$(1): sources a file or names a folder of this machine"; exit 1; fi; \
                 for clock in $(2); do \
                   grep -qE "^create_clock -name $$clock " $(1) || { echo "$(1): no clock $$clock"; exit 1; }; \
                 done

# $(call handoff_sdc,level,mode)
define handoff_sdc
$(HANDOFF_WORK)/$(1)/sdc_$(2).sha: $(HANDOFF_LAYOUT_$(1))/final.odb \
    $(HANDOFF_DIR)/$(1)/$(HANDOFF_DESIGN_$(1))_SS.spef $(call handoff_blocks,$(1),SS) FORCE
	@$$(STAMP) $$@ $(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_DIR)/$(1)/$(HANDOFF_DESIGN_$(1))_SS.spef \
	  $(call handoff_blocks,$(1),SS) \
	  $(HANDOFF_CONSTRAINTS_$(1))/$(2).sdc flow/scripts/handoff_sdc.tcl $$(HANDOFF_LAYOUT_FILES_$(1))

$(HANDOFF_DIR)/$(1)/$(HANDOFF_DESIGN_$(1))_$(2).sdc: $(HANDOFF_WORK)/$(1)/sdc_$(2).sha
	$$(HANDOFF_ENV_$(1)) CORNER=SS HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_DESIGN_$(1))_SS.spef \
	  HANDOFF_MODE_SDC=$(HANDOFF_CONSTRAINTS_$(1))/$(2).sdc HANDOFF_SDC_OUT=$$@.new \
	  $$(call layout,flow/scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc_$(2).log)
	@$$(call standalone_sdc,$$@.new,$(HANDOFF_CLOCKS_$(HANDOFF_DESIGN_$(1))))
	mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_sdc,$(level),$(mode)))))

# PIN ORDER
# $(call handoff_pins,level)
define handoff_pins
$(HANDOFF_WORK)/$(1)/pins.sha: $(HANDOFF_DEF_$(1)) FORCE
	@$$(STAMP) $$@ $(HANDOFF_DEF_$(1)) scripts/pin_order.py

$(HANDOFF_DIR)/$(1)/pins.csv $(HANDOFF_DIR)/$(1)/pins_summary.txt &: $(HANDOFF_WORK)/$(1)/pins.sha
	$$(PYTHON) scripts/pin_order.py $(HANDOFF_DEF_$(1)) --csv $(HANDOFF_DIR)/$(1)/pins.csv \
	  --summary $(HANDOFF_DIR)/$(1)/pins_summary.txt > /dev/null
endef
$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS),$(eval $(call handoff_pins,$(level))))

# HAND-OFF CHECK
# Each level's views read as an integrator reads them: the handed-off
# netlist with the kit's Liberty (and at a top the partition level's
# handed-off LEF and Liberty), its SPEF and its stand-alone SDC, timed by the
# layout tool in one session a mode and corner. scripts/check_handoff.py then
# holds the worst slacks to sign-off's report of the same layout, the LEF's
# pins to the final DEF's, and the pin order to the LEF.
HANDOFF_SIGNOFF_DIR ?= $(BUILD)/signoff
$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS), \
  $(eval HANDOFF_REPORT_$(level) ?= $(HANDOFF_SIGNOFF_DIR)/$(level)/report.json))
HANDOFF_CHECK_THREADS ?= 4

# The grade's SPEF is sign-off's own extraction, so only the two timers
# differ. On the grade's partition the worst paths agreed within 0.1 ps for
# hold and 3.8 ps for setup at SS. The setup gap comes from gates with two
# inputs on one net, which the layout tool times as switching together and
# sign-off's timer one input at a time. Over the 991 register ends within
# 150 ps of the worst at SS it reached 14.3 ps, on a path of 614 ps (2.3%),
# and with each input timed alone every one agreed within 0.3 ps. So the
# grade is held to 2% of the path and 3 ps, 15.9 ps on the partition's worst
# path, in place of release 1.2's 4% and 3 ps (28.9 ps there).
$(foreach level,$(HANDOFF_GRADE_LEVELS),$(eval HANDOFF_AGREEMENT_$(level) := --share 0.02 --floor-ps 3))

handoff_corner_libs = $(if $(filter SS,$(1)),$(SLOW_LIB_FILES),$(if $(filter TT,$(1)),$(TYPICAL_LIB_FILES),$(FAST_LIB_FILES)))
handoff_timing_results = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                           $(HANDOFF_WORK)/$(1)/timing_$(mode)_$(corner).txt))

# $(call handoff_timing,level,mode,corner)
define handoff_timing
HANDOFF_TIMING_VIEWS_$(1)_$(2)_$(3) := $(addprefix $(HANDOFF_DIR)/$(1)/$(HANDOFF_DESIGN_$(1)), \
                                         .v _$(3).spef _$(2).sdc) $(call handoff_blocks,$(1),$(3))

$(HANDOFF_WORK)/$(1)/timing_$(2)_$(3).sha: $$(HANDOFF_TIMING_VIEWS_$(1)_$(2)_$(3)) FORCE
	@$$(STAMP) $$@ --text "$$(call handoff_corner_libs,$(3))" $$(HANDOFF_TIMING_VIEWS_$(1)_$(2)_$(3)) \
	  scripts/handoff_timing.tcl

$(HANDOFF_WORK)/$(1)/timing_$(2)_$(3).txt: $(HANDOFF_WORK)/$(1)/timing_$(2)_$(3).sha
	@echo "handoff timing $(1) $(2) $(3)"
	@HANDOFF_DESIGN=$(HANDOFF_DESIGN_$(1)) HANDOFF_RESULT=$$@ \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(HANDOFF_DESIGN_$(1)).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_DESIGN_$(1))_$(3).spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(HANDOFF_DESIGN_$(1))_$(2).sdc \
	  HANDOFF_LEFS="$$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS) $(if $(HANDOFF_PARTITION_$(1)),$(call handoff_block_lef,$(1)))" \
	  HANDOFF_LIBERTY="$$(call handoff_corner_libs,$(3)) $(if $(HANDOFF_PARTITION_$(1)),$(call handoff_block_lib,$(1),$(3)))" \
	  $$(call layout,scripts/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/timing_$(2)_$(3).log)
endef
$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS), \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# Every level is checked, and the check fails if any level fails. A session
# that fails leaves its result missing, which the script reports.
handoff-check:
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-check-$$level || failed=1; \
	done; \
	exit $$failed

handoff-check-grade:
	@failed=0; \
	for level in $(HANDOFF_GRADE_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-check-$$level || failed=1; \
	done; \
	exit $$failed

$(addprefix handoff-check-,$(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS)): handoff-check-%:
	@$(MAKE) --no-print-directory -k THREADS=$(HANDOFF_CHECK_THREADS) $(call handoff_timing_results,$*); \
	  sessions=$$?; \
	  $(PYTHON) scripts/check_handoff.py $* --design $(HANDOFF_DESIGN_$*) --views $(HANDOFF_DIR)/$* \
	    --def $(HANDOFF_DEF_$*) --report $(HANDOFF_REPORT_$*) --timing $(HANDOFF_WORK)/$* \
	    $(HANDOFF_AGREEMENT_$*) --summary $(HANDOFF_WORK)/$*/check.txt; \
	  checked=$$?; \
	  [ $$sessions -eq 0 ] && [ $$checked -eq 0 ]

# SELF TESTS
# The check on a small level of three flops, first as it should be and then
# with one bad input at a time, each of which must fail with its own message.
SDC_CASES := tests/cases/handoff_sdc
HANDOFF_CASES := tests/cases/handoff_check
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

# $(call handoff_case_timing,mode,corner,spef,folder)
handoff_case_timing = HANDOFF_DESIGN=block HANDOFF_RESULT=$(4)/timing_$(1)_$(2).txt \
                        HANDOFF_NETLIST=$(HANDOFF_CASES)/block.v HANDOFF_SPEF=$(HANDOFF_CASES)/$(3) \
                        HANDOFF_SDC=$(HANDOFF_CASES)/block_$(1).sdc HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF)" \
                        HANDOFF_LIBERTY="$(call handoff_corner_libs,$(2))" \
                        $(call layout,scripts/handoff_timing.tcl,$(4)/timing_$(1)_$(2).log)

handoff-selftest: THREADS = 1
handoff-selftest:
	$(PYTHON) scripts/pin_order.py --selftest
	$(call standalone_sdc,$(SDC_CASES)/good.sdc,clk reg_clk)
	! ( $(call standalone_sdc,$(SDC_CASES)/sources.sdc,clk reg_clk) )
	! ( $(call standalone_sdc,$(SDC_CASES)/machine_path.sdc,clk reg_clk) )
	! ( $(call standalone_sdc,$(SDC_CASES)/no_reg_clk.sdc,clk reg_clk) )
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)/timing $(HANDOFF_SELFTEST)/unannotated
	@echo "handoff timing of the selftest level, with and without one net's parasitics"
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_case_timing,$(mode),$(corner),block.spef,$(HANDOFF_SELFTEST)/timing) && \
	  $(call handoff_case_timing,$(mode),$(corner),block_no_net.spef,$(HANDOFF_SELFTEST)/unannotated) &&)) true
	$(PYTHON) scripts/check_handoff.py --selftest --cases $(HANDOFF_CASES) --timing $(HANDOFF_SELFTEST)/timing \
	  --unannotated $(HANDOFF_SELFTEST)/unannotated --work $(HANDOFF_SELFTEST)/levels
