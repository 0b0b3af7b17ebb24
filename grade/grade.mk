# ============================================================================
# grade.mk    The 1 GHz grade (release 1.2): sources, layout and checks
# ============================================================================

# The grade's sources are release 1.1's (the frozen RTL and testbench with
# the release 1.1 patches) with the grade's own RTL and testbench patches on
# top. They are patched into build/grade/src by the release 1.1 rules, so
# rtl/, tb/ and both releases' layouts stay as they are.
GRADE_DIR      ?= build/grade
GRADE_SRC      := $(GRADE_DIR)/src
GRADE_PATCHES  := eco/rtl.patch eco/tb.patch $(wildcard grade/rtl.patch grade/tb.patch)
GRADE_FLOW     ?= build/grade_flow
GRADE_RTL      := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

# Synthesis maps to LVT and RVT as the releases do. The layout stages read
# SLVT as well, so that timing repair can choose it on the cones that need
# it (the SLVT share is checked on the result).
# The block's folder and constraints are named, since the parent make
# exports the released ones. The grade's route stage times no shift-mode
# register (README, known weaknesses), so a second hold ECO (5_hold) pads
# the endpoints that a session of its own finds under the hold target on
# the first one's database.
GRADE_VARS = BLOCK=iag_1g BLOCK_DIR=flow/iag_1g FLOW_DIR=$(GRADE_FLOW) RTL_FILES='$(GRADE_RTL)' \
             FUNC_SDC=constraints/iag_1g_func.sdc SHIFT_SDC=constraints/iag_1g_shift.sdc \
             SYNTH_VT_FLAVOURS='LVT RVT' VT_FLAVOURS='LVT RVT SLVT' TREE_VT_FLAVOURS='LVT RVT SLVT' \
             EQ_VT_FLAVOURS='LVT RVT SLVT' BENCH_PERIOD_NS=1.0 FINAL_FROM=5_hold

GRADE_SRC_VARS = ECO_DIR=$(GRADE_DIR) ECO_PATCHES='$(GRADE_PATCHES)' ECO_DESIGN=grade/design.json \
                 ECO_BENCH_PERIOD_NS=1.0

include tools/grade.mk

.PHONY: grade-picture grade-src grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-final \
        grade-views grade-equivalence grade-early grade-check-floorplan grade-bench grade-unit \
        grade-function grade-class-table

grade-src:
	$(MAKE) --no-print-directory eco-src $(GRADE_SRC_VARS)

# Each layout stage is the released flow's rule, run in the grade's folder
# with the grade's block files (flow/iag_1g) and constraints
# (constraints/iag_1g_*.sdc)
grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-final grade-views grade-equivalence: grade-src
	$(MAKE) --no-print-directory $(@:grade-%=%) $(GRADE_VARS)

# Picture of the grade's routed layout. The released picture rules are not
# used here, since they would rebuild the folder with the released files.
grade-picture: grade-route
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(GRADE_FLOW)/5_route.def STAGE=5_route PICTURE_DIR=$(GRADE_FLOW) \
	  openroad -exit flow/lib/picture.tcl > $(GRADE_FLOW)/5_route.picture.log 2>&1

# Early sign-off of the grade's placed layout
grade-early: grade-place
	$(MAKE) --no-print-directory early $(GRADE_VARS) EARLY_DIR=build/signoff_grade_early

grade-check-floorplan: grade-place
	$(MAKE) --no-print-directory check-floorplan $(GRADE_VARS)

# The locked testbench on the grade's sources at the grade's period
grade-bench grade-unit: grade-src
	$(MAKE) --no-print-directory $(@:grade-%=eco-%) $(GRADE_SRC_VARS)

# Lock, design and bench of the grade's configuration, as CI runs them
grade-function: grade-src
	signoff run signoff/iag_1g.toml --only lock,design,bench \
	  --out build/signoff_grade_function -j $(SIGNOFF_JOBS)

# ============================================================================
# Port rate against the write-response latency
# ============================================================================

# The workload with the slave's response held at each latency of
# B_LATENCIES (clk_div2 cycles from both halves of a write to its due
# response), side by side; the table gives the rate that each run prints
B_LATENCIES ?= 14 15 18

.PHONY: grade-b-latency

grade-b-latency: grade-src
	$(MAKE) --no-print-directory $(GRADE_DIR)/bench/files.f $(GRADE_SRC_VARS)
	mkdir -p $(GRADE_DIR)/b_latency
	printf '%s\n' $(B_LATENCIES) | xargs -P 4 -I LATENCY sh -c \
	  '$(call B_LATENCY_RUN,LATENCY) > $(GRADE_DIR)/b_latency/LATENCY.log 2>&1'
	status=0; for latency in $(B_LATENCIES); do \
	  log=$(GRADE_DIR)/b_latency/$$latency.log; \
	  grep -q '^BENCH PASS' $$log || { echo "latency $$latency: no pass line"; status=1; }; \
	  echo "latency $$latency: $$(grep '^WINDOW' $$log) $$(grep '^FIGURE axi_msgs_per_kcycle' $$log); $$(grep '^AW to B' $$log)"; \
	done; exit $$status

# ============================================================================
# Failing path classes of a layout at the grade's period
# ============================================================================

# Times a final database with the grade's func constraints at SS and sorts
# the endpoints under CLASS_BOUND_PS into path classes. CLASS_ODB and
# CLASS_SPEF name the layout and its parasitics; CLASS_OUT the table.
CLASS_ODB      ?= $(GRADE_FLOW)/6_final.odb
CLASS_SPEF     ?= $(GRADE_FLOW)/views/$(DESIGN_TOP).spef
CLASS_OUT      ?= $(GRADE_FLOW)/class_table.txt
CLASS_BOUND_PS ?= 0

grade-class-table:
	env CLASS_ODB=$(CLASS_ODB) CLASS_SDC=constraints/iag_1g_func.sdc CLASS_SPEF=$(CLASS_SPEF) \
	  CLASS_CORNER=SS CLASS_OUT=$(CLASS_OUT) CLASS_BOUND_PS=$(CLASS_BOUND_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CLASS_TABLE_RUN)
	cat $(CLASS_OUT)

# ============================================================================
# Floorplan and scan targets on every layout stage
# ============================================================================

# The grade's memories stay where the floorplan put them, so the check runs
# on the placed, routed and final layouts alike, each with its chain order
# It names no prerequisite, so that it never rebuilds a layout; a missing
# file fails it
check-floorplan-stages:
	status=0; \
	for stage in 3_place:scan_chains.txt 5_route:4_cts.scan_chains.txt 6_final:4_cts.scan_chains.txt; do \
	  echo "== $${stage%%:*}"; \
	  python3 scripts/check_floorplan.py --def $(FLOW_DIR)/$${stage%%:*}.def \
	    --chains $(FLOW_DIR)/$${stage##*:} --setup $(BLOCK_DIR)/setup.tcl || status=1; \
	done; \
	python3 scripts/check_floorplan.py --self-test tests/cases || status=1; \
	exit $$status

# ============================================================================
# Sign-off of release 1.2
# ============================================================================

GRADE_SIGNOFF      ?= build/signoff_grade
GRADE_RUN          ?= r17
GRADE_FINAL_CHECKS  = own-checks check-floorplan-stages check-views check-handoff-sdc worst-paths clock-pair-report
GRADE_CHECK_VARS    = $(GRADE_VARS) CHECK_DIR=build/grade_checks VIEWS_PERIOD_PS=1000.0 RUN=$(GRADE_RUN) \
                      WORST_PATHS_ODB=$(GRADE_FLOW)/6_final.odb WORST_PATHS_DIR=build/grade_checks/worst_paths

.PHONY: signoff-1.2 release-1.2 check-floorplan-stages grade-own-checks

# The grade's own checks on its final layout, on their own; the worst-path
# comparison reads the sign-off folder GRADE_SIGNOFF
grade-own-checks:
	$(MAKE) --no-print-directory -k $(GRADE_FINAL_CHECKS) $(GRADE_CHECK_VARS) WORST_PATHS_SIGNOFF=$(GRADE_SIGNOFF)

# Release 1.1's final layout is the start of the [frozen] comparison, so
# it is built too
signoff-1.2: grade-final grade-views eco-layout
	@$(call SIGNOFF_AND_CHECKS,signoff/iag_1g.toml,--out $(GRADE_SIGNOFF) --record,build/signoff_grade.log,$(GRADE_FINAL_CHECKS) $(GRADE_CHECK_VARS) WORST_PATHS_SIGNOFF=$(GRADE_SIGNOFF))

release-1.2: grade-final grade-views eco-layout
	@$(call SIGNOFF_AND_CHECKS,signoff/iag_1g.toml,--out build/signoff_grade_release --release,build/signoff_grade_release.log,$(GRADE_FINAL_CHECKS) $(GRADE_CHECK_VARS) WORST_PATHS_SIGNOFF=build/signoff_grade_release)
