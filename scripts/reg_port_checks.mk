# REGISTER PORT
# The unit bench of the register port and the core's register block, from
# leftover states of power-up or scan through both resets. check-reg-port runs
# it on the RTL copies of releases 1.2 and 2.1 (REG_PORT_BENCH_LISTS). Its self
# test runs it on rtl/, where it must fail. The simulator command comes from
# SIMULATE, set in tools/. This file is read after flow/reg_port_eco.mk, whose
# copies it takes.

REG_PORT_BENCH_DIR := $(BUILD)/checks/reg_port
REG_PORT_BENCH_LISTS ?= $(REG_PORT_RTL_LIST) $(REG_PORT_GRADE_RTL_LIST)
REG_PORT_BENCH := tests/unit/reg_port/tb_reg_port.sv
REG_PORT_MODULES := tiu_pkg tiu_sync tiu_reset_tree tiu_reg_port tiu_csr
REG_PORT_TIMEOUT ?= 600
REG_PORT_ARGS ?=

# $(call reg_port_bench,RTL files list,work folder) writes the bench's files
# list from the RTL list's copies of the five modules, runs the bench and
# leaves its exit status in status.
define reg_port_bench
mkdir -p $(2); \
for module in $(REG_PORT_MODULES); do \
  file=$$(sed -e 's/[#].*//' -e 's|//.*||' $(1) | tr -s ' \t' '\n\n' | grep -E "(^|/)$$module\.sv$$" | head -n 1); \
  [ -n "$$file" ] || { echo "reg_port: cannot run: no $$module.sv in $(1)" >&2; exit 1; }; \
  [ -f "$$file" ] || file=$(dir $(1))$$file; \
  [ -f "$$file" ] || { echo "reg_port: cannot run: no file $$file" >&2; exit 1; }; \
  echo "$$file"; \
done > $(2)/files.f || exit 1; \
echo $(REG_PORT_BENCH) >> $(2)/files.f; \
[ -n "$(SIMULATE)" ] || { echo "reg_port: cannot run: no simulator command (SIMULATE)"; exit 1; }; \
echo "reg_port: $(1), log $(2)/bench.log"; \
status=0; \
timeout $(REG_PORT_TIMEOUT) $(subst {files},$(2)/files.f,$(subst {top},tb_reg_port,$(SIMULATE))) $(REG_PORT_ARGS) \
  > $(2)/bench.log 2>&1 || status=$$?; \
grep -E '^(EXAMPLE|SET|MISS|REG_PORT) ' $(2)/bench.log
endef

.PHONY: check-reg-port check-reg-port-selftest

check-reg-port: $(REG_PORT_BENCH_LISTS)
	@failed=0; \
	$(foreach list,$(REG_PORT_BENCH_LISTS),( \
	  $(call reg_port_bench,$(list),$(REG_PORT_BENCH_DIR)/$(subst /,_,$(dir $(list)))); \
	  log=$(REG_PORT_BENCH_DIR)/$(subst /,_,$(dir $(list)))/bench.log; \
	  if [ $$status -eq 0 ] && grep -q '^REG_PORT PASS' $$log && ! grep -q '^REG_PORT FAIL' $$log; then \
	    echo "reg_port: $(list): PASS"; \
	  else \
	    echo "reg_port: $(list): FAIL (simulator exit $$status)"; exit 1; \
	  fi ) || failed=1; ) \
	exit $$failed

# The present RTL keeps the retry without the host's request, so the bench
# must end on its FAIL line there.
check-reg-port-selftest:
	@$(call reg_port_bench,$(RTL_LIST),$(BUILD)/checks/selftest/reg_port); \
	if [ $$status -ne 0 ] && grep -q '^REG_PORT FAIL' $(BUILD)/checks/selftest/reg_port/bench.log; then \
	  echo "reg_port self test: PASS (the bench fails on rtl/, simulator exit $$status)"; \
	else \
	  echo "reg_port self test: FAIL (simulator exit $$status, no REG_PORT FAIL line)"; exit 1; \
	fi
