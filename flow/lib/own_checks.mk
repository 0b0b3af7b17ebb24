# ============================================================================
# own_checks.mk    Clock, cell-share, reset and scan checks of the block
# ============================================================================

CHECK_DIR        ?= build/checks
CHECK_THREADS    ?= $(THREADS)
CHECK_TIME_LIMIT ?= 900
PYTHON3          ?= python3
STA_TOOL         ?= openroad -exit -no_splash -threads $(CHECK_THREADS)

CLOCK_ODB        ?= $(FLOW_DIR)/6_final.odb
SHARE_DEF        ?= $(lastword $(wildcard $(addprefix $(FLOW_DIR)/,3_place.def 4_cts.def 5_route.def 6_final.def)))
RESET_NETLIST    ?= $(FLOW_DIR)/1_synth.v
# The scan check reads the final netlist once it exists, with the chain order
# that the clock-tree stage gave it; before that, placement's netlist and order
SCAN_NETLIST     ?= $(lastword $(wildcard $(FLOW_DIR)/3_place.v $(FLOW_DIR)/6_final.v))
SCAN_CHAINS      ?= $(if $(filter %/3_place.v,$(SCAN_NETLIST)),$(FLOW_DIR)/scan_chains.txt,$(FLOW_DIR)/4_cts.scan_chains.txt)

.PHONY: own-checks clock-report cell-share reset-x scan-shift own-checks-cases

own-checks: cell-share clock-report reset-x scan-shift

# ============================================================================
# Clock insertion and skew
# ============================================================================

# $(call CLOCK_RUN,mode,corner,log,extra environment)
CLOCK_RUN = mkdir -p $(CHECK_DIR)/clock && status=0 && \
            env CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) \
            CLOCK_SDC=constraints/$(BLOCK)_$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
            timeout $(CHECK_TIME_LIMIT) $(STA_TOOL) scripts/clock_report.tcl > $(3) 2>&1 || status=$$?; \
            grep -v '^\[\(INFO\|WARNING\)' $(3) | sed -n '/^Clock report/,$$p'; \
            grep -q '^CLOCK_REPORT PASS' $(3) && [ $$status -eq 0 ]

# One session a mode and corner, run side by side
CLOCK_VIEWS = func-ss func-ff shift-ss shift-ff

clock-report: $(addprefix clock-report-,$(CLOCK_VIEWS))

clock-report-%:
	$(call CLOCK_RUN,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CHECK_DIR)/clock/$*.log)

# ============================================================================
# Threshold-voltage share and utilization
# ============================================================================

cell-share:
	$(PYTHON3) scripts/cell_share.py --def $(SHARE_DEF) --setup $(BLOCK_DIR)/setup.tcl \
	  --lef-dir $(PLATFORM_DIR)/lef --judge share
	$(PYTHON3) scripts/cell_share.py --def $(FLOW_DIR)/2_floorplan.def --setup $(BLOCK_DIR)/setup.tcl \
	  --lef-dir $(PLATFORM_DIR)/lef --judge utilization --tolerance 1.0

# ============================================================================
# Kit cell models
# ============================================================================

KIT_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_CELLS     = $(CHECK_DIR)/cells/kit_cells.v
OWN_MODELS    = $(sort $(wildcard rtl/models/*.sv))

$(KIT_CELLS): tests/reset_x/kit_cells.py
	$(PYTHON3) $< --out $@ --models $(addprefix $(KIT_MODEL_DIR)/asap7sc7p5t_, \
	  SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
	  SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)

# Width of aon_wake_req in a netlist, which follows N_TARGET
targets_of = $$(( $$(sed -n 's/^ *output \[\([0-9]*\):0\] aon_wake_req;/\1/p' $(1)) + 1 ))

# Filler and tap cells of a final netlist carry no logic and have no model,
# so the simulations read a copy without them.
# $(call STRIP_FILL,netlist,copy)
STRIP_FILL = mkdir -p $(dir $(2)) && grep -vE '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* ' $(1) > $(2)

# ============================================================================
# Reset from X
# ============================================================================

# $(call RESET_RUN,netlist,log,extra files)
RESET_RUN = mkdir -p $(CHECK_DIR)/reset_x && status=0 && \
            $(call CHECK_SIM_RUN,reset_x_tb,-G TARGETS=$(call targets_of,$(1)) $(KIT_CELLS) \
              $(OWN_MODELS) $(1) tests/reset_x/reset_x_tb.sv $(3),$(2)) || status=$$?; \
            sed -n '/^output /,$$p' $(2); \
            grep -q '^RESET_X PASS' $(2) && [ $$status -eq 0 ]

reset-x: $(KIT_CELLS)
	$(call STRIP_FILL,$(RESET_NETLIST),$(CHECK_DIR)/reset_x/netlist.v)
	$(call RESET_RUN,$(CHECK_DIR)/reset_x/netlist.v,$(CHECK_DIR)/reset_x/$(basename $(notdir $(RESET_NETLIST))).log)

# ============================================================================
# Scan shift
# ============================================================================

# $(call SCAN_RUN,netlist,chain file,log)
SCAN_RUN = mkdir -p $(CHECK_DIR)/scan_shift && status=0 && \
           $(PYTHON3) tests/scan_shift/chain_plan.py --chains $(2) --netlist $(1) \
             --out $(CHECK_DIR)/scan_shift/$(basename $(notdir $(3)))/chain_plan.svh && \
           $(call CHECK_SIM_RUN,scan_shift_tb,-G TARGETS=$(call targets_of,$(1)) \
             -I $(CHECK_DIR)/scan_shift/$(basename $(notdir $(3))) $(KIT_CELLS) $(OWN_MODELS) $(1) \
             tests/scan_shift/scan_shift_tb.sv,$(3)) || status=$$?; \
           sed -n '/^chain /,$$p' $(3); \
           grep -q '^SCAN_SHIFT PASS' $(3) && [ $$status -eq 0 ]

scan-shift: $(KIT_CELLS)
	$(call STRIP_FILL,$(SCAN_NETLIST),$(CHECK_DIR)/scan_shift/netlist.v)
	$(call SCAN_RUN,$(CHECK_DIR)/scan_shift/netlist.v,$(SCAN_CHAINS),$(CHECK_DIR)/scan_shift/$(basename $(notdir $(SCAN_NETLIST))).log)

# ============================================================================
# Bad inputs
# ============================================================================

# Each check must fail on its bad input; the target fails if one passes
CASES = tests/cases
BAD   = $(CHECK_DIR)/cases

own-checks-cases: $(KIT_CELLS)
	mkdir -p $(BAD)
	! $(PYTHON3) scripts/cell_share.py --def $(CASES)/cell_share_slvt_heavy.def \
	    --setup $(BLOCK_DIR)/setup.tcl --lef-dir $(PLATFORM_DIR)/lef
	! ( $(call CLOCK_RUN,func,ss,$(BAD)/clock_tight.log,CLOCK_TARGETS=$(CASES)/clock_report_tight_targets.tcl) )
	! ( $(call RESET_RUN,$(RESET_NETLIST),$(BAD)/reset_x_force.log,-f $(CASES)/reset_x_force_awvalid.args) )
	sed -f $(CASES)/scan_chains_moved_flop.sed $(SCAN_CHAINS) > $(BAD)/scan_chains_moved_flop.txt
	! ( $(call SCAN_RUN,$(SCAN_NETLIST),$(BAD)/scan_chains_moved_flop.txt,$(BAD)/scan_moved_flop.log) )
	sed -f $(CASES)/scan_cut_si.sed $(SCAN_NETLIST) > $(BAD)/scan_cut_si.v
	! ( $(call SCAN_RUN,$(BAD)/scan_cut_si.v,$(SCAN_CHAINS),$(BAD)/scan_cut_si.log) )
	@echo "own-checks-cases: every check failed on its bad input"
