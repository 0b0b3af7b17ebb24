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

# Hand-back model sizes: lines, lines on target 0, IDs, FIFO entries, wake.
# Runs a and b hold the cycle at 2 IDs and 2 FIFO entries with one line a
# target. Run b never wakes target 0, so target 1 must keep the port alone.
# Run c has two lines on target 0 for the order within a router and the
# sweep, and is too large for the liveness pass.
HB_a      := 2 1 2 2 1
HB_b      := 2 1 2 2 0
HB_c      := 3 2 1 1 1
HB_LIVE_a := yes
HB_LIVE_b := yes
HB_LIVE_c := no

MSG_RUNS  := messages_a messages_b
PIPE_RUNS := status_pipe
HB_RUNS   := handback_a handback_b handback_c
RUNS      := $(MSG_RUNS) $(PIPE_RUNS) $(HB_RUNS)

MSG_SEEDS  := 1 2 3 4 5
PIPE_SEEDS := 1 2 3 4
HB_SEEDS   := 1 2 3 4 5 6
ALL_SEEDS  := $(MSG_SEEDS) $(PIPE_SEEDS) $(HB_SEEDS)

# Any request may take the last free entry. Outside CI and the model target.
OLD_RUNS  := old_handback_a old_handback_c

.PHONY: model model-seed model-old-handback clean-model
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(RUNS)))
	@echo "model: $(words $(RUNS)) passed, 0 failed"

model-seed: $(foreach s,$(MSG_SEEDS),$(BUILD)/seed_messages_$(s).fail) \
            $(foreach s,$(PIPE_SEEDS),$(BUILD)/seed_status_pipe_$(s).fail) \
            $(foreach s,$(HB_SEEDS),$(BUILD)/seed_handback_$(s).fail)
	@echo "model-seed: $(words $(ALL_SEEDS)) broken rules caught, 0 missed"

model-old-handback: $(addprefix $(BUILD)/,$(addsuffix .deadlock,$(OLD_RUNS)))
	@echo "model-old-handback: $(words $(OLD_RUNS)) deadlocks found, 0 missed"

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

define hb_sized
sed -e 's/^  NLINE      : [0-9]*;/  NLINE      : $(word 1,$(2));/' \
    -e 's/^  NLINE0     : [0-9]*;/  NLINE0     : $(word 2,$(2));/' \
    -e 's/^  NID        : [0-9]*;/  NID        : $(word 3,$(2));/' \
    -e 's/^  NFIFO      : [0-9]*;/  NFIFO      : $(word 4,$(2));/' \
    -e 's/^  WAKE       : [0-9]*;/  WAKE       : $(word 5,$(2));/' \
    -e 's/^  RESERVE    : [0-9]*;/  RESERVE    : $(4);/' \
    -e 's/^  SEED       : [0-9]*;/  SEED       : $(5);/' \
    $(if $(filter no,$(3)),-e '/^liveness "block drains"/d') \
    $(MODEL_DIR)/iag_handback.m > $(1)
grep -q '^  RESERVE    : $(4);' $(1)
grep -q '^  SEED       : $(5);' $(1)
grep -q '^  NFIFO      : $(word 4,$(2));' $(1)
endef

$(BUILD)/handback_%.m: $(MODEL_DIR)/iag_handback.m | $(BUILD)
	$(call hb_sized,$@,$(HB_$*),$(HB_LIVE_$*),1,0)

$(BUILD)/old_handback_%.m: $(MODEL_DIR)/iag_handback.m | $(BUILD)
	$(call hb_sized,$@,$(HB_$*),no,0,0)

# Hand-back seeds run at the size of run c, where every check can fail.
$(BUILD)/seed_handback_%.m: $(MODEL_DIR)/iag_handback.m | $(BUILD)
	$(call hb_sized,$@,$(HB_c),no,1,$*)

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

# A run under the old hand-back rule must stop on a deadlock, and on
# nothing else.
$(BUILD)/%.deadlock: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	found=$$(grep -A2 'error trace for' $(BUILD)/$*.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	echo "$*: exit $$rc after $$((end - start)) s, $$(grep -m1 -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | tail -1), $${found:-no error}"; \
	if [ $$rc -eq 124 ]; then echo "$*: FAILED, run past $(TIMEOUT) s"; exit 1; fi; \
	if [ $$rc -eq 0 ] || [ "$$found" != "deadlock" ]; then \
	  echo "$*: FAILED, no deadlock reported (log in $(BUILD)/$*.log)"; exit 1; fi
	@touch $@
