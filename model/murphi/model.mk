# PROTOCOL MODELS
# Run outside CI. rumur is the Debian package of that name.
MODEL_DIR := model/murphi
MODEL_BUILD ?= $(or $(BUILD),build)/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 900
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread
RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck

# RUNS
MODEL_RUNS := group_w1 group_w2 split pipeline
group_w1_MODEL := lockstep_messages
group_w1_CONSTANTS := LANE1_GROUP=0 GROUP1_TRAFFIC=true WINDOW=1 DEPTH=2
group_w2_MODEL := lockstep_messages
group_w2_CONSTANTS := LANE1_GROUP=0 GROUP1_TRAFFIC=false WINDOW=2 DEPTH=3
split_MODEL := lockstep_messages
split_CONSTANTS := LANE1_GROUP=1 GROUP1_TRAFFIC=true WINDOW=1 DEPTH=1
pipeline_MODEL := tracker_pipeline
pipeline_CONSTANTS := WINDOW_WRITE=0 DEPTH=2

.PHONY: model model-mutants model-tool
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).c $(MODEL_BUILD)/$(run).verifier)

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }

define MODEL_SOURCE
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$($(1)_MODEL).m $(MODEL_DIR)/models.py | model-tool
	@mkdir -p $$(@D)
	python3 $(MODEL_DIR)/models.py variant $$< $$@ $($(1)_CONSTANTS)
endef
$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_SOURCE,$(run))))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# The verifier exits 1 on a failed property, an unreached cover or a deadlock.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || \
	  { grep -v "^	 thread" $@.part | tail -60; echo "model: $* failed, see $@.part" >&2; exit 1; }
	@mv $@.part $@
	@grep -E "states, |not hit" $@

# One thread, so that every run stops at the same first error
model-mutants: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m) | model-tool
	python3 $(MODEL_DIR)/models.py mutants --build $(MODEL_BUILD) --timeout $(MODEL_TIMEOUT) \
	  --rumur "$(RUMUR) --threads 1 --deadlock-detection stuck" --cc "$(MODEL_CC) $(MODEL_CFLAGS)"
