# PROJECT CHECKS
# The targets that sign-off does not measure. The simulator command comes from
# SIMULATE and the layout session from the layout macro, both set in tools/.

PYTHON ?= python3
CHECKS_DIR = $(BUILD)/checks
SIGNOFF_DIR = $(BUILD)/signoff
CHECK_THREADS ?= 2
CHECK_LEVELS := tiu_lane_pair atacamite_tiu
PAIR_SCAN_OFFSETS := 0 8 16 24 32 40 48 56
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_TOP_RUN := atacamite_tiu_1_1

# The newest layout of a level: its final DEF once the flow writes one, else
# the placed DEF. With neither, the final DEF is named and the check fails.
level_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def $(BUILD)/$(1)/place.def) $(BUILD)/$(1)/final.def)

# Release 1.1 hands over the top after the front-end ECO, and its RTL.
TOP_DEF = $(BUILD)/front_end_eco/atacamite_tiu/final.def
TOP_RTL_LIST = $(BUILD)/front_end_eco/rtl/files.f
check_def = $(if $(filter atacamite_tiu,$(1)),$(TOP_DEF),$(call level_def,$(1)))

.PHONY: check-bands checks check-reset-x check-reset-x-netlist check-vt check-util check-scan check-flat check-selftest \
        $(addprefix check-vt-,$(CHECK_LEVELS)) $(addprefix check-util-,$(CHECK_LEVELS)) \
        $(addprefix check-scan-,$(CHECK_LEVELS))

checks: check-reset-x check-reset-x-netlist check-vt check-util check-scan check-flat check-bands

# FOUR-STATE RESET
# The RTL of both releases, and the netlist of release 1.1.
check-reset-x:
	$(PYTHON) scripts/reset_x_check.py --work $(CHECKS_DIR)/reset_x
	$(MAKE) --no-print-directory $(TOP_RTL_LIST)
	$(PYTHON) scripts/reset_x_check.py --work $(CHECKS_DIR)/reset_x_1_1 \
	  --rtl $$(sed -e 's/[#].*//' -e 's|//.*||' $(TOP_RTL_LIST)) rtl/sim/*.sv

check-reset-x-netlist:
	$(PYTHON) scripts/reset_x_check.py --work $(CHECKS_DIR)/reset_x_netlist \
	  --netlist $(TOP_DEF) $(call level_def,tiu_lane_pair)

# VT MIX
check-vt: $(addprefix check-vt-,$(CHECK_LEVELS))

$(addprefix check-vt-,$(CHECK_LEVELS)): check-vt-%:
	$(PYTHON) scripts/vt_mix.py $(call check_def,$*) --report $(CHECKS_DIR)/vt_mix_$*.txt

# UTILIZATION
UTIL_ARGS_tiu_lane_pair := --settings flow/tiu_lane_pair/config.tcl
UTIL_ARGS_atacamite_tiu = --lef $(BUILD)/tiu_lane_pair/abstract/tiu_lane_pair.lef

check-util: $(addprefix check-util-,$(CHECK_LEVELS))

$(addprefix check-util-,$(CHECK_LEVELS)): check-util-%:
	$(PYTHON) scripts/utilization.py $(call check_def,$*) --lef $(SC_LEF) $(MACRO_LEFS) $(UTIL_ARGS_$*) \
	  --report $(CHECKS_DIR)/utilization_$*.txt

# SCAN SHIFT
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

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

# FLAT TIMING
# One session for each revision, mode and corner, one after the other. Each
# revision pairs a top's sign-off run with its partition's: base is release
# 1.1's top with the released partition, eco the same top with the change
# order's partition.
FLAT_REVISIONS := base eco
FLAT_TOP_RUN_base := $(FLAT_TOP_RUN)
FLAT_PARTITION_RUN_base := tiu_lane_pair
FLAT_TOP_RUN_eco := $(FLAT_TOP_RUN)_eco
FLAT_PARTITION_RUN_eco := tiu_lane_pair_eco
check-flat: THREADS = $(CHECK_THREADS)
check-flat:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	$(foreach revision,$(FLAT_REVISIONS),for run in $(FLAT_RUNS); do \
	  corner=$${run#*_}; \
	  export FLAT_MODE=$${run%_*} FLAT_CORNER=$$corner FLAT_SIGNOFF_DIR=$(SIGNOFF_DIR) \
	         FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/$(FLAT_TOP_RUN_$(revision))/layout/final.v \
	         FLAT_TOP_SPEF=$(SIGNOFF_DIR)/$(FLAT_TOP_RUN_$(revision))/parasitics/$$corner.spef \
	         FLAT_PARTITION_NETLIST=$(SIGNOFF_DIR)/$(FLAT_PARTITION_RUN_$(revision))/layout/final.v \
	         FLAT_PARTITION_SPEF=$(SIGNOFF_DIR)/$(FLAT_PARTITION_RUN_$(revision))/parasitics/$$corner.spef \
	         FLAT_REPORT=$(CHECKS_DIR)/flat/$(revision)_$$run.txt; \
	  echo "FLAT revision $(revision): $$run"; \
	  $(call layout,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat/$(revision)_$$run.log) || failed=1; \
	  grep -h '^FLAT\|^Error' $(CHECKS_DIR)/flat/$(revision)_$$run.log || { echo "FLAT $(revision) $$run: no result"; failed=1; }; \
	done; ) \
	exit $$failed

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

# RESERVED BANDS
# No wire, via or pin of the routed partition on the top's M6 bands, in both
# revisions: the change order's partition is routed again by its ECO. Without
# the change order's layout the second line fails on the missing DEF.
check-bands:
	$(PYTHON) scripts/check_bands.py $(BUILD)/tiu_lane_pair/final.def
	$(PYTHON) scripts/check_bands.py $(BUILD)/change_order/tiu_lane_pair/final.def
