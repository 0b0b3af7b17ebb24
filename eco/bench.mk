# ============================================================================
# bench.mk    Release 1.1 testbench and unit benches
# ============================================================================

ifndef ECO_SRC
$(error eco/bench.mk must be included after eco/eco.mk sets ECO_SRC)
endif

include tools/eco.mk

# The design file that names the sources and runs; the 1 GHz grade runs the
# same rules on its own (grade/grade.mk)
ECO_DESIGN ?= eco/design.json

.PHONY: eco-bench eco-unit

ECO_BENCH_SRC    ?= $(ECO_SRC)
ECO_BENCH_OUT    ?= $(ECO_DIR)/bench
ECO_BENCH_RUNS   ?= $(shell python3 -c 'import json; [print(p.replace(" ", ",")) for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]]')
ECO_UNIT_BENCHES ?= $(sort $(wildcard tests/unit/*_tb.sv))

# ============================================================================
# File list
# ============================================================================

# The design file names the patched copy in its source folder. A bad input is a
# copy of it elsewhere (ECO_BENCH_SRC), run through the same list.
$(ECO_BENCH_OUT)/files.f: $(ECO_DESIGN) $(ECO_SRC)/patched FORCE
	mkdir -p $(@D)
	python3 -c 'import json, glob, sys; d = json.load(open("$(ECO_DESIGN)")); b = d["bench"]; \
	  old, new = sys.argv[1], sys.argv[2]; \
	  move = lambda path: new + path[len(old):] if path.startswith(old + "/") else path; \
	  print("\n".join(["-I " + move(i) for i in b["inc"]] + ["--timescale 1ns/1ps"] + [move(f) for f in d["files"]] + \
	    sorted(glob.glob(new + "/rtl/models/*.sv")) + [move(f) for f in b["files"]]))' \
	  $(ECO_SRC) $(ECO_BENCH_SRC) > $@
	printf '%s\n' $(KIT_MODELS) >> $@

# ============================================================================
# Bench runs, four at a time
# ============================================================================

eco-bench: $(ECO_BENCH_OUT)/files.f
	rm -rf $(ECO_BENCH_OUT)/runs && mkdir -p $(ECO_BENCH_OUT)/runs
	printf '%s\n' $(ECO_BENCH_RUNS) | xargs -P 4 -I RUN bash -c \
	  'start=$$(date +%s%N); $(ECO_BENCH_SIM_RUN) > $(ECO_BENCH_OUT)/runs/RUN.log 2>&1; \
	   tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	   echo "RUN: $$(tail -1 $(ECO_BENCH_OUT)/runs/RUN.log) ($$((tenths / 10)).$$((tenths % 10)) s)"'
	status=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  grep -q "^BENCH PASS" $(ECO_BENCH_OUT)/runs/$$run.log || { echo "$$run: no pass line"; status=1; }; \
	done; \
	exit $$status

# ============================================================================
# Unit benches
# ============================================================================

eco-unit: $(ECO_BENCH_OUT)/files.f
	mkdir -p $(ECO_BENCH_OUT)/unit
	status=0; \
	for file in $(ECO_UNIT_BENCHES); do \
	  top=$$(basename $$file .sv); \
	  $(call ECO_UNIT_SIM_RUN,$$top,$$file,$(ECO_BENCH_OUT)/unit/$$top.log) || status=1; \
	  echo "$$top: $$(tail -1 $(ECO_BENCH_OUT)/unit/$$top.log)"; \
	  grep -q "^BENCH PASS" $(ECO_BENCH_OUT)/unit/$$top.log || status=1; \
	done; \
	exit $$status
