# ============================================================================
# eco.mk    Simulator command lines of the release 1.1 bench
# ============================================================================

# The file list is written by eco/bench.mk into ECO_BENCH_OUT, so the same
# lines run the patched sources and the bad-input copies.

# One bench run; RUN is the run's plusargs with commas for spaces, at the
# core period of the design file
ECO_BENCH_PERIOD_NS ?= 1.17647
ECO_BENCH_SIM_RUN = poppy sim -f $(ECO_BENCH_OUT)/files.f --top iag_tb --seed 1 --threads 1 \
                    $$(echo RUN | tr , " ") +period_ns=$(ECO_BENCH_PERIOD_NS)

# One unit bench: $(call ECO_UNIT_SIM_RUN,top,file,log)
ECO_UNIT_SIM_RUN = poppy sim -f $(ECO_BENCH_OUT)/files.f $(2) --top $(1) --seed 1 --threads 1 > $(3) 2>&1
