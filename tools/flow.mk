GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
THREADS ?= 8

SYNTH_EFFORT ?= medium

# The constraints source the sign-off command's port-budget helper.
export SDC_READ_DIR ?= /opt/signoff

# $(call synthesize,log)
synthesize = $(GATESYN) tools/synth.tcl > $(1) 2>&1

# Settings of the layout tool's own, which the layout scripts source after
# loading a design.
export LAYOUT_TOOL_SETTINGS ?= $(CURDIR)/tools/layout_settings.tcl

# $(call layout,script,log)
layout = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# $(call draw,script,log)
draw = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# Simulator command line for the project's own checks; {top} and {files}
# are filled in by the scripts.
export SIMULATE ?= poppy sim -nospecify --seed 1 --threads 2 --top {top} -f {files}

# Every tool that the build and the checks call must be on the path.
TOOLS_NEEDED := $(GATESYN) $(LAYPNR) $(OPENROAD) poppy eqcheck signoff verilator python3

.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
