# ============================================================================
# repairs.mk    Simulator command lines of the repair tests
# ============================================================================

# The rules are in grade/repairs.mk. $(1) is the folder of one target count,
# which holds files.f, $(2) a run's plusargs and $(3) the core period in ns.
# REPAIR_SIM=verilator builds the bench once a folder, as the sign-off's
# bench does, and runs the binary.
REPAIR_SIM ?= poppy

ifeq ($(REPAIR_SIM),verilator)
REPAIR_BUILD   = sed -e '/^--timescale/d' -e 's/^-I /-I/' $(1)/files.f > $(1)/verilator.f && \
                 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   --top-module iag_tb -f $(1)/verilator.f -Mdir $(1)/obj -j 2 > $(1)/build.log 2>&1
REPAIR_SIM_RUN = $(1)/obj/Viag_tb $(2) +period_ns=$(3)
else
REPAIR_BUILD   = true
REPAIR_SIM_RUN = poppy sim -f $(1)/files.f --top iag_tb --seed 1 --threads 1 $(2) +period_ns=$(3)
endif
