# PROJECT CHECKS
# The targets that sign-off does not measure, on the speed grade and on release
# 1.2. The simulator command comes from SIMULATE and the layout session from
# the layout macro, both set in tools/. This file is read after flow/grade.mk,
# whose level names it takes.

PYTHON ?= python3
CHECKS_DIR = $(BUILD)/checks
SIGNOFF_DIR = $(BUILD)/signoff
CHECK_THREADS ?= 2
PAIR_SCAN_OFFSETS := 0 8 16 24 32 40 48 56
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

# The newest layout of a level: its final DEF once the flow writes one, else
# the placed DEF. With neither, the final DEF is named and the check fails.
level_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def $(BUILD)/$(1)/place.def) $(BUILD)/$(1)/final.def)

# FLAT TIMING
# $(call flat_revision,name,runs,top run,partition run,top constraints,partition
# constraints) times one revision in one session for each mode and corner, one
# after the other, on the netlists and parasitics of the two levels' runs in
# the folder runs, laid out as sign-off lays out its own. It sets failed=1 on a
# miss or on a session that gives no result.
define flat_revision
for run in $(FLAT_RUNS); do \
  corner=$${run#*_}; mode=$${run%_*}; \
  export FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SIGNOFF_DIR=$(2) \
         FLAT_TOP_NETLIST=$(2)/$(3)/layout/final.v \
         FLAT_TOP_SPEF=$(2)/$(3)/parasitics/$$corner.spef \
         FLAT_PARTITION_NETLIST=$(2)/$(4)/layout/final.v \
         FLAT_PARTITION_SPEF=$(2)/$(4)/parasitics/$$corner.spef \
         FLAT_SDC=$(5)/$$mode.sdc FLAT_PARTITION_SDC=$(6)/common.sdc \
         FLAT_REPORT=$(CHECKS_DIR)/flat/$(1)_$$run.txt; \
  echo "FLAT revision $(1): $$run"; \
  $(call layout,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat/$(1)_$$run.log) || failed=1; \
  grep -h '^FLAT\|^Error' $(CHECKS_DIR)/flat/$(1)_$$run.log || { echo "FLAT $(1) $$run: no result"; failed=1; }; \
done;
endef

# SPEED GRADE
# Release 2.1: the grade's partition from its own build folder, and the top
# after the register-port ECO, with the ECO's copy of the RTL and the grade's
# constraints. The ECO keeps the top's scan chains as the layout stitched them.
GRADE_TOP_DIR = $(REG_PORT_GRADE_TOP_DIR)
GRADE_TOP_RTL_LIST = $(REG_PORT_GRADE_RTL_LIST)
GRADE_TOP_RUN := atacamite_tiu_2_1
grade_def = $(if $(filter $(GRADE_TOP),$(1)),$(GRADE_TOP_DIR)/final.def,$(call level_def,$(1)))

.PHONY: checks check-reset-x check-reset-x-netlist check-vt check-util check-scan check-flat check-bands \
        $(addprefix check-vt-,$(GRADE_LEVELS)) $(addprefix check-util-,$(GRADE_LEVELS)) \
        $(addprefix check-scan-,$(GRADE_LEVELS))

checks: check-reset-x check-reset-x-netlist check-vt check-util check-scan check-flat check-bands check-metal

# Metal spacing
# Every gap on M1 to M5 of the whole die, by the edge classes of the kit's
# design rule manual, on each GDS that sign-off reads (scripts/metal_spacing.py).
# $(call metal_spacing,gds,name)
METAL_THREADS ?= 4
metal_spacing = $(KLAYOUT_PYTHON) scripts/metal_spacing.py $(1) --threads $(METAL_THREADS) \
                  --report $(CHECKS_DIR)/metal_spacing_$(2).txt

.PHONY: check-metal check-metal-1.2
check-metal:
	$(call metal_spacing,$(GRADE_PARTITION_DIR)/final.gds,$(GRADE_PARTITION))
	$(call metal_spacing,$(GRADE_TOP_DIR)/final.gds,$(GRADE_TOP_RUN))

# Four-state reset
check-reset-x: $(GRADE_TOP_RTL_LIST)
	$(PYTHON) scripts/reset_x_check.py --work $(CHECKS_DIR)/reset_x_grade \
	  --rtl $$(sed -e 's/[#].*//' -e 's|//.*||' $(GRADE_TOP_RTL_LIST)) rtl/sim/*.sv

check-reset-x-netlist:
	$(PYTHON) scripts/reset_x_check.py --work $(CHECKS_DIR)/reset_x_netlist_grade \
	  --netlist $(call grade_def,$(GRADE_TOP)) $(call level_def,$(GRADE_PARTITION))

# Vt mix
check-vt: $(addprefix check-vt-,$(GRADE_LEVELS))

$(addprefix check-vt-,$(GRADE_LEVELS)): check-vt-%:
	$(PYTHON) scripts/vt_mix.py $(call grade_def,$*) --report $(CHECKS_DIR)/vt_mix_$*.txt

# Utilization
UTIL_ARGS_$(GRADE_PARTITION) := --settings flow/$(GRADE_PARTITION)/config.tcl
UTIL_ARGS_$(GRADE_TOP) = --lef $(BUILD)/$(GRADE_PARTITION)/abstract/tiu_lane_pair.lef

check-util: $(addprefix check-util-,$(GRADE_LEVELS))

$(addprefix check-util-,$(GRADE_LEVELS)): check-util-%:
	$(PYTHON) scripts/utilization.py $(call grade_def,$*) --lef $(SC_LEF) $(MACRO_LEFS) $(UTIL_ARGS_$*) \
	  --report $(CHECKS_DIR)/utilization_$*.txt

# Scan shift
check-scan: $(addprefix check-scan-,$(GRADE_LEVELS))

check-scan-$(GRADE_PARTITION):
	$(PYTHON) scripts/scan_shift.py $(call level_def,$(GRADE_PARTITION)) \
	  --chains $(BUILD)/$(GRADE_PARTITION)/reports/scan_chains.txt \
	  --work $(CHECKS_DIR)/scan_$(GRADE_PARTITION)

check-scan-$(GRADE_TOP):
	$(PYTHON) scripts/scan_shift.py $(call grade_def,$(GRADE_TOP)) \
	  --extra $(call level_def,$(GRADE_PARTITION)) \
	  --chains $(BUILD)/$(GRADE_TOP)/reports/scan_chains.txt \
	  $(foreach offset,$(PAIR_SCAN_OFFSETS),--chains $(BUILD)/$(GRADE_PARTITION)/reports/scan_chains.txt@$(offset)) \
	  --work $(CHECKS_DIR)/scan_$(GRADE_TOP)

# Flat timing
GRADE_TOP_CONSTRAINTS := constraints/$(GRADE_TOP)
GRADE_PARTITION_CONSTRAINTS := constraints/$(GRADE_PARTITION)
check-flat: THREADS = $(CHECK_THREADS)
check-flat:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	$(call flat_revision,grade,$(SIGNOFF_DIR),$(GRADE_TOP_RUN),$(GRADE_PARTITION),$(GRADE_TOP_CONSTRAINTS),$(GRADE_PARTITION_CONSTRAINTS)) \
	exit $$failed

# The same on the flow's final netlists and parasitics, for CI, which makes no
# sign-off run. The flow extracts with the kit's one set of rules, so both
# corners read that one SPEF, and the figures are not sign-off's.
FLOW_VIEWS = $(CHECKS_DIR)/flow_views
.PHONY: check-flat-flow
check-flat-flow: THREADS = $(CHECK_THREADS)
check-flat-flow:
	@for level in $(GRADE_PARTITION):$(GRADE_PARTITION_DIR) $(GRADE_TOP):$(GRADE_TOP_DIR); do \
	  name=$${level%%:*}; folder=$${level#*:}; \
	  mkdir -p $(FLOW_VIEWS)/$$name/layout $(FLOW_VIEWS)/$$name/parasitics; \
	  ln -sf $(CURDIR)/$$folder/final.v $(FLOW_VIEWS)/$$name/layout/final.v; \
	  for corner in SS FF; do \
	    ln -sf $(CURDIR)/$$folder/final.spef $(FLOW_VIEWS)/$$name/parasitics/$$corner.spef; \
	  done; \
	done
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	$(call flat_revision,grade_flow,$(FLOW_VIEWS),$(GRADE_TOP),$(GRADE_PARTITION),$(GRADE_TOP_CONSTRAINTS),$(GRADE_PARTITION_CONSTRAINTS)) \
	exit $$failed

# Reserved bands
check-bands:
	$(PYTHON) scripts/check_bands.py $(BUILD)/$(GRADE_PARTITION)/final.def

# RELEASE 1.2
# The partition in both revisions, and the top after the front-end and
# register-port ECOs with its patched RTL.
CHECK_LEVELS := tiu_lane_pair atacamite_tiu
FLAT_TOP_RUN := atacamite_tiu_1_2
TOP_DEF = $(REG_PORT_TOP_DIR)/final.def
TOP_RTL_LIST = $(REG_PORT_RTL_LIST)
check_def = $(if $(filter atacamite_tiu,$(1)),$(TOP_DEF),$(call level_def,$(1)))

.PHONY: checks-1.2 check-reset-x-1.2 check-reset-x-netlist-1.2 check-vt-1.2 check-util-1.2 check-scan-1.2 \
        check-flat-1.2 check-bands-1.2 $(addprefix check-vt-,$(CHECK_LEVELS)) \
        $(addprefix check-util-,$(CHECK_LEVELS)) $(addprefix check-scan-,$(CHECK_LEVELS))

checks-1.2: check-reset-x-1.2 check-reset-x-netlist-1.2 check-vt-1.2 check-util-1.2 check-scan-1.2 check-flat-1.2 \
            check-bands-1.2 check-metal-1.2

# Metal spacing of the four GDS files of release 1.2.
check-metal-1.2:
	$(call metal_spacing,$(BUILD)/tiu_lane_pair/final.gds,tiu_lane_pair)
	$(call metal_spacing,$(REG_PORT_TOP_DIR)/final.gds,atacamite_tiu_1_2)
	$(call metal_spacing,$(BUILD)/change_order/tiu_lane_pair/final.gds,tiu_lane_pair_eco)
	$(call metal_spacing,$(BUILD)/reg_port_eco/change_order/atacamite_tiu/final.gds,atacamite_tiu_1_2_eco)

# Four-state reset
# The RTL of release 1.0 and of release 1.2, and the netlist of release 1.2.
check-reset-x-1.2:
	$(PYTHON) scripts/reset_x_check.py --work $(CHECKS_DIR)/reset_x
	$(MAKE) --no-print-directory $(TOP_RTL_LIST)
	$(PYTHON) scripts/reset_x_check.py --work $(CHECKS_DIR)/reset_x_1_2 \
	  --rtl $$(sed -e 's/[#].*//' -e 's|//.*||' $(TOP_RTL_LIST)) rtl/sim/*.sv

check-reset-x-netlist-1.2:
	$(PYTHON) scripts/reset_x_check.py --work $(CHECKS_DIR)/reset_x_netlist \
	  --netlist $(TOP_DEF) $(call level_def,tiu_lane_pair)

# Vt mix
check-vt-1.2: $(addprefix check-vt-,$(CHECK_LEVELS))

$(addprefix check-vt-,$(CHECK_LEVELS)): check-vt-%:
	$(PYTHON) scripts/vt_mix.py $(call check_def,$*) --report $(CHECKS_DIR)/vt_mix_$*.txt

# Utilization
UTIL_ARGS_tiu_lane_pair := --settings flow/tiu_lane_pair/config.tcl
UTIL_ARGS_atacamite_tiu = --lef $(BUILD)/tiu_lane_pair/abstract/tiu_lane_pair.lef

check-util-1.2: $(addprefix check-util-,$(CHECK_LEVELS))

$(addprefix check-util-,$(CHECK_LEVELS)): check-util-%:
	$(PYTHON) scripts/utilization.py $(call check_def,$*) --lef $(SC_LEF) $(MACRO_LEFS) $(UTIL_ARGS_$*) \
	  --report $(CHECKS_DIR)/utilization_$*.txt

# Scan shift
check-scan-1.2: $(addprefix check-scan-,$(CHECK_LEVELS))

check-scan-tiu_lane_pair:
	$(PYTHON) scripts/scan_shift.py $(call level_def,tiu_lane_pair) \
	  --chains $(BUILD)/tiu_lane_pair/reports/scan_chains.txt --work $(CHECKS_DIR)/scan_tiu_lane_pair

# Every partition copy carries the partition's chains on its own eight scan
# ports. The ECO keeps the top's chains as the layout stitched them.
check-scan-atacamite_tiu:
	$(PYTHON) scripts/scan_shift.py $(TOP_DEF) --extra $(call level_def,tiu_lane_pair) \
	  --chains $(BUILD)/atacamite_tiu/reports/scan_chains.txt \
	  $(foreach offset,$(PAIR_SCAN_OFFSETS),--chains $(BUILD)/tiu_lane_pair/reports/scan_chains.txt@$(offset)) \
	  --work $(CHECKS_DIR)/scan_atacamite_tiu

# Flat timing
# Each revision pairs a top's sign-off run with its partition's: base is
# release 1.2's top with the released partition, eco the same top with the
# change order's partition.
check-flat-1.2: THREADS = $(CHECK_THREADS)
check-flat-1.2:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	$(call flat_revision,base,$(SIGNOFF_DIR),$(FLAT_TOP_RUN),tiu_lane_pair,constraints/atacamite_tiu,constraints/tiu_lane_pair) \
	$(call flat_revision,eco,$(SIGNOFF_DIR),$(FLAT_TOP_RUN)_eco,tiu_lane_pair_eco,constraints/atacamite_tiu,constraints/tiu_lane_pair) \
	exit $$failed

# Reserved bands
# No wire, via or pin of the routed partition on the top's M6 bands, in both
# revisions: the change order's partition is routed again by its ECO. Without
# the change order's layout the second line fails on the missing DEF.
check-bands-1.2:
	$(PYTHON) scripts/check_bands.py $(BUILD)/tiu_lane_pair/final.def
	$(PYTHON) scripts/check_bands.py $(BUILD)/change_order/tiu_lane_pair/final.def

# SELF TESTS
# Each check is shown to fail on a small bad input under tests/cases/checks.
FLAT_CASES := tests/cases/checks/flat
FLAT_SELFTEST_DIR = $(CHECKS_DIR)/selftest/flat
flat_case = FLAT_TOP_NETLIST=$(FLAT_CASES)/top.v FLAT_PARTITION_NETLIST=$(FLAT_CASES)/$(or $(4),pair.v) \
            FLAT_TOP_SPEF=$(FLAT_CASES)/top.spef FLAT_PARTITION_SPEF=$(FLAT_CASES)/$(2) \
            FLAT_SDC=$(FLAT_CASES)/$(1) FLAT_REPORT=$(FLAT_SELFTEST_DIR)/$(3).txt \
            $(call layout,scripts/flat_timing.tcl,$(FLAT_SELFTEST_DIR)/$(3).log)

check-selftest: THREADS = $(CHECK_THREADS)
check-selftest:
	$(KLAYOUT_PYTHON) scripts/metal_spacing.py --selftest
	$(PYTHON) scripts/utilization.py --selftest
	$(PYTHON) scripts/vt_mix.py --selftest
	$(PYTHON) scripts/scan_shift.py --selftest --work $(CHECKS_DIR)/selftest/scan_shift
	$(PYTHON) scripts/reset_x_check.py --selftest --work $(CHECKS_DIR)/selftest/reset_x
	@mkdir -p $(FLAT_SELFTEST_DIR)
	$(call flat_case,good.sdc,pair.spef,good)
	grep '^FLAT func SS .*: PASS' $(FLAT_SELFTEST_DIR)/good.log
	! $(call flat_case,short_period.sdc,pair.spef,short_period)
	grep '^FLAT func SS setup -.*: FAIL' $(FLAT_SELFTEST_DIR)/short_period.log
	! $(call flat_case,good.sdc,no_such.spef,missing_spef)
	grep 'no partition parasitics' $(FLAT_SELFTEST_DIR)/missing_spef.log
	! $(call flat_case,good.sdc,pair_no_n2.spef,loaded_net)
	grep 'FLAT unchecked: 2 loaded drivers without parasitics' $(FLAT_SELFTEST_DIR)/loaded_net.log
	grep 'FLAT 1 drivers without parasitics have no load' $(FLAT_SELFTEST_DIR)/good.log
	# Partitions clocked three buffers late: the port reference stays on a
	# register of the top.
	$(call flat_case,good.sdc,pair_late.spef,late_partition,pair_late.v)
	grep -E '^FLAT reference clk: (launch|capture)/CLK$$' $(FLAT_SELFTEST_DIR)/late_partition.log
