# ============================================================================
# Makefile    Murphi protocol model checks
# ============================================================================

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD     ?= $(abspath $(MODEL_DIR)/../build/model)

RUMUR     ?= rumur
CC        ?= cc
THREADS   ?= 4
TIMEOUT   ?= 300

RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS)
CFLAGS_MC   := -O2 -mcx16

# ============================================================================
# Runs
# ============================================================================

# Message model sizes: status queue, writes, toggles, power-downs, rst_aon_n.
# Run a covers rst_aon_n and the liveness property. Run b covers two
# power-downs (one on each target) but has 24 million states, too many for
# the liveness pass, so it checks the invariants and stuck states only.
MSG_a      := 2 1 2 1 1
MSG_b      := 2 1 2 2 0
MSG_LIVE_a := yes
MSG_LIVE_b := no

MSG_RUNS  := messages_a messages_b
PIPE_RUNS := status_pipe
RUNS      := $(MSG_RUNS) $(PIPE_RUNS)

MSG_SEEDS  := 1 2 3 4 5
PIPE_SEEDS := 1 2 3 4

.PHONY: model model-seed clean-model
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(RUNS)))
	@echo "model: $(words $(RUNS)) passed, 0 failed"

model-seed: $(foreach s,$(MSG_SEEDS),$(BUILD)/seed_messages_$(s).fail) \
            $(foreach s,$(PIPE_SEEDS),$(BUILD)/seed_status_pipe_$(s).fail)
	@echo "model-seed: $(words $(MSG_SEEDS) $(PIPE_SEEDS)) broken rules caught, 0 missed"

clean-model:
	rm -rf $(BUILD)

# ============================================================================
# Sources for each run
# ============================================================================

define sized
sed -e 's/^  QDEPTH     : [0-9]*;/  QDEPTH     : $(word 1,$(2));/' \
    -e 's/^  MAXWRITE   : [0-9]*;/  MAXWRITE   : $(word 2,$(2));/' \
    -e 's/^  MAXTOGGLE  : [0-9]*;/  MAXTOGGLE  : $(word 3,$(2));/' \
    -e 's/^  MAXOFF     : [0-9]*;/  MAXOFF     : $(word 4,$(2));/' \
    -e 's/^  MAXAONRST  : [0-9]*;/  MAXAONRST  : $(word 5,$(2));/' \
    $(if $(filter no,$(3)),-e '/^liveness "block drains"/d') \
    $(MODEL_DIR)/iag_messages.m > $(1)
endef

$(BUILD)/messages_%.m: $(MODEL_DIR)/iag_messages.m | $(BUILD)
	$(call sized,$@,$(MSG_$*),$(MSG_LIVE_$*))
	grep -q '^  MAXAONRST  : $(word 5,$(MSG_$*));' $@

$(BUILD)/status_pipe.m: $(MODEL_DIR)/iag_status_pipe.m | $(BUILD)
	cp $< $@

# Seeds break one rule each, at the size of run b.
$(BUILD)/seed_messages_%.m: $(MODEL_DIR)/iag_messages.m | $(BUILD)
	$(call sized,$@.tmp,$(MSG_b),no)
	sed 's/^  SEED       : 0;/  SEED       : $*;/' $@.tmp > $@
	rm -f $@.tmp
	grep -q '^  SEED       : $*;' $@

$(BUILD)/seed_status_pipe_%.m: $(MODEL_DIR)/iag_status_pipe.m | $(BUILD)
	sed 's/^  SEED       : 0;/  SEED       : $*;/' $< > $@
	grep -q '^  SEED       : $*;' $@

# ============================================================================
# Generate, compile, run
# ============================================================================

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS_MC) -o $@ $< -lpthread

# A run passes only on exit 0 with the verifier's own "No error found".
# The timeout exits 124, which fails like an error.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	echo "$*: exit $$rc after $$((end - start)) s, $$(grep -m1 -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | tail -1)"; \
	if [ $$rc -eq 124 ]; then echo "$*: FAILED, run past $(TIMEOUT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A2 'error trace for' $(BUILD)/$*.log; echo "$*: FAILED, trace in $(BUILD)/$*.log"; exit 1; fi
	@touch $@

# A seeded run must stop on an error, not on the timeout.
$(BUILD)/%.fail: $(BUILD)/%.bin
	@rm -f $@
	@timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 124 ] || [ $$rc -eq 0 ]; then echo "$*: broken rule NOT caught (exit $$rc)"; exit 1; fi; \
	echo "$*: caught, $$(grep -A2 'error trace for' $(BUILD)/$*.log | sed -n 3p | sed 's/^[[:space:]]*//')"
	@touch $@
