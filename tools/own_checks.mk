# ============================================================================
# own_checks.mk    Simulator command lines of the own checks
# ============================================================================

POPPY ?= poppy

# $(call CHECK_SIM_RUN,top,files and options,log)
# The kit's models carry zero-delay specify blocks that only slow a
# functional run, so they are switched off.
CHECK_SIM_RUN = timeout $(CHECK_TIME_LIMIT) $(POPPY) sim -nospecify --threads $(CHECK_THREADS) \
                --top $(1) $(2) > $(3) 2>&1

# The clock report runs in the router's timer: the open timer's report
# commands write past with_output_to_variable, so it read no arrivals.
STA_TOOL ?= laypnr -exit -no_splash -threads $(CHECK_THREADS)
