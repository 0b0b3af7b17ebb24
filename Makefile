# ============================================================================
# Makefile    Synthesis, layout and check targets of the block
# ============================================================================

BLOCK        ?= iag
THREADS      ?= 8
FLOW_DIR     ?= build/flow
BLOCK_DIR    ?= flow/$(BLOCK)
FLOW_LIB     ?= flow/lib
VT_FLAVOURS  ?= LVT RVT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

design = $(shell python3 -c 'import json; v = json.load(open("design.json"))["$(1)"]; print(v if isinstance(v, str) else " ".join(v))')

DESIGN_TOP   := $(call design,top)
MACROS       := $(call design,macros)
RTL_FILES    ?= $(call design,files)
FUNC_SDC     ?= constraints/$(BLOCK)_func.sdc
SHIFT_SDC    ?= constraints/$(BLOCK)_shift.sdc
EARLY_DIR    ?= build/signoff_early

export THREADS FLOW_DIR BLOCK_DIR VT_FLAVOURS PLATFORM_DIR FUNC_SDC SHIFT_SDC

SHELL        := bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/own_checks.mk flow/lib/own_checks.mk

.PHONY: synth floorplan place cts route eco final views equivalence early FORCE

synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
route:     $(FLOW_DIR)/5_route.odb
eco:       $(FLOW_DIR)/5_eco.odb
final:     $(FLOW_DIR)/6_final.gds
equivalence: $(FLOW_DIR)/equivalence/passed
early:     $(EARLY_DIR)/passed

$(FLOW_DIR):
	mkdir -p $@

# ============================================================================
# Stamps
# ============================================================================

# Each stage has a stamp holding the hash of its inputs and command line. The
# stamp is rewritten only when that hash changes, so file dates alone never
# redo a stage.
quote = '$(subst ','\'',$(1))'

# $(call update_stamp,stamp,input files,command text)
define update_stamp
new=$$({ sha256sum $(2) | cut -c1-64; printf '%s\n' $(call quote,$(3)); } | sha256sum | cut -c1-64); \
if [ "$$new" != "$$(cat $(1) 2>/dev/null)" ]; then \
  echo "$$new" > $(1); echo "$(notdir $(1)): inputs changed, stage will run"; \
fi
endef

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS = design.json $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SYNTH_LIBS) $(MACRO_LIBS)

$(FLOW_DIR)/1_synth.stamp: FORCE | $(FLOW_DIR)
	@$(call update_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_RUN))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	$(SYNTH_RUN)

# ============================================================================
# Floorplan
# ============================================================================

# A level's block scripts source the base block's script of the same name,
# and some scripts source others, so every one of them counts among a
# stage's inputs.
BASE_BLOCK_DIR = flow/iag
block_files = $(addprefix $(BLOCK_DIR)/,$(1)) \
              $(if $(filter $(BASE_BLOCK_DIR),$(BLOCK_DIR)),,$(wildcard $(addprefix $(BASE_BLOCK_DIR)/,$(1))))
sourced_files = $(sort $(wildcard $(addprefix $(BLOCK_DIR)/,$(1)) $(addprefix $(BASE_BLOCK_DIR)/,$(1))))

FLOORPLAN_INPUTS = $(FLOW_DIR)/1_synth.v $(FUNC_SDC) \
                   $(FLOW_LIB)/common.tcl $(FLOW_LIB)/floorplan_stage.tcl \
                   $(call block_files,setup.tcl floorplan.tcl scan_swap.tcl pdn.tcl) \
                   $(call sourced_files,pins.tcl macros.tcl memory_grid.tcl)

$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	@$(call update_stamp,$@,$(FLOORPLAN_INPUTS),$(call PNR_RUN,floorplan_stage,2_floorplan))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(call PNR_RUN,floorplan_stage,2_floorplan)

# ============================================================================
# Placement
# ============================================================================

PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) \
               $(FLOW_LIB)/common.tcl $(FLOW_LIB)/place_stage.tcl $(FLOW_LIB)/report_timing.tcl \
               $(call block_files,setup.tcl scan_stitch.tcl) $(call sourced_files,port_nets.tcl)

$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(call update_stamp,$@,$(PLACE_INPUTS),$(call PNR_RUN,place_stage,3_place))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	$(call PNR_RUN,place_stage,3_place)

# Written by the same run, after the database
$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb ;

# ============================================================================
# Clock trees
# ============================================================================

# From the trees on, the divided clocks' first cells are SLVT, so every later
# stage reads that flavour too. Repairs are kept off it.
TREE_VT_FLAVOURS ?= $(VT_FLAVOURS) SLVT

CTS_INPUTS = $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/scan_chains.txt $(FUNC_SDC) $(SHIFT_SDC) \
             $(FLOW_LIB)/common.tcl $(FLOW_LIB)/cts_stage.tcl $(FLOW_LIB)/report_timing.tcl \
             $(call block_files,setup.tcl clock.tcl scan_order.tcl) $(call sourced_files,port_nets.tcl)

$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(call update_stamp,$@,$(CTS_INPUTS),$(call PNR_TREE_RUN,cts_stage,4_cts))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	$(call PNR_TREE_RUN,cts_stage,4_cts)

# The chains in their order by clock leaf, written by the same run
$(FLOW_DIR)/4_cts.scan_chains.txt: $(FLOW_DIR)/4_cts.odb ;

# ============================================================================
# Routing
# ============================================================================

ROUTE_INPUTS = $(FLOW_DIR)/4_cts.odb $(FUNC_SDC) $(SHIFT_SDC) \
               $(FLOW_LIB)/common.tcl $(FLOW_LIB)/route_stage.tcl $(FLOW_LIB)/report_timing.tcl \
               $(call block_files,setup.tcl clock.tcl route.tcl) $(call sourced_files,port_nets.tcl)

$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	@$(call update_stamp,$@,$(ROUTE_INPUTS),$(call PNR_TREE_RUN,route_stage,5_route))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp
	$(call PNR_TREE_RUN,route_stage,5_route)

# Written by the same run, after the database
$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/5_route.odb ;

# ============================================================================
# Hold ECO on the routed database
# ============================================================================

ECO_INPUTS = $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.hold.txt $(FUNC_SDC) $(SHIFT_SDC) \
             $(FLOW_LIB)/common.tcl $(FLOW_LIB)/eco_stage.tcl $(FLOW_LIB)/report_timing.tcl \
             $(call block_files,setup.tcl clock.tcl route.tcl) $(call sourced_files,port_nets.tcl)

$(FLOW_DIR)/5_route.hold.txt: $(FLOW_DIR)/5_route.odb ;

$(FLOW_DIR)/5_eco.stamp: $(FLOW_DIR)/5_route.odb FORCE
	@$(call update_stamp,$@,$(ECO_INPUTS),$(call PNR_TREE_RUN,eco_stage,5_eco))

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_eco.stamp
	$(call PNR_TREE_RUN,eco_stage,5_eco)

# ============================================================================
# Final layout and GDS
# ============================================================================

# A level may add a second hold ECO (FINAL_FROM names its result): its list
# comes from a session of its own on the hold ECO's database, which times
# both modes with extracted parasitics (hold_list_stage.tcl), and the
# final stage reads its result. The releases keep FINAL_FROM at 5_eco.
FINAL_FROM ?= 5_eco

ifneq ($(FINAL_FROM),5_eco)
HOLD_LIST_INPUTS = $(FLOW_DIR)/5_eco.odb $(FUNC_SDC) $(SHIFT_SDC) \
                   $(FLOW_LIB)/common.tcl $(FLOW_LIB)/hold_list_stage.tcl $(FLOW_LIB)/report_timing.tcl \
                   $(call block_files,setup.tcl clock.tcl route.tcl) $(call sourced_files,port_nets.tcl)

$(FLOW_DIR)/5_eco.hold.stamp: $(FLOW_DIR)/5_eco.odb FORCE
	@$(call update_stamp,$@,$(HOLD_LIST_INPUTS),$(call PNR_TREE_RUN,hold_list_stage,5_eco.hold))

$(FLOW_DIR)/5_eco.hold.txt: $(FLOW_DIR)/5_eco.hold.stamp
	$(call PNR_TREE_RUN,hold_list_stage,5_eco.hold)

SECOND_ECO_RUN    = ECO_SOURCE=5_eco ECO_RESULT=$(FINAL_FROM) $(call PNR_TREE_RUN,eco_stage,$(FINAL_FROM))
SECOND_ECO_INPUTS = $(FLOW_DIR)/5_eco.odb $(FLOW_DIR)/5_eco.hold.txt $(FUNC_SDC) $(SHIFT_SDC) \
                    $(FLOW_LIB)/common.tcl $(FLOW_LIB)/eco_stage.tcl $(FLOW_LIB)/report_timing.tcl \
                    $(call block_files,setup.tcl clock.tcl route.tcl) $(call sourced_files,port_nets.tcl)

$(FLOW_DIR)/$(FINAL_FROM).stamp: $(FLOW_DIR)/5_eco.hold.txt FORCE
	@$(call update_stamp,$@,$(SECOND_ECO_INPUTS),$(SECOND_ECO_RUN))

$(FLOW_DIR)/$(FINAL_FROM).odb: $(FLOW_DIR)/$(FINAL_FROM).stamp
	$(SECOND_ECO_RUN)
endif

FINAL_RUN    = $(if $(filter-out 5_eco,$(FINAL_FROM)),FINAL_SOURCE=$(FINAL_FROM) )$(call PNR_TREE_RUN,final_stage,6_final)
FINAL_INPUTS = $(FLOW_DIR)/$(FINAL_FROM).odb $(FUNC_SDC) $(SHIFT_SDC) \
               $(FLOW_LIB)/common.tcl $(FLOW_LIB)/final_stage.tcl $(FLOW_LIB)/report_timing.tcl \
               $(call block_files,setup.tcl clock.tcl) $(call sourced_files,port_nets.tcl)

$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/$(FINAL_FROM).odb FORCE
	@$(call update_stamp,$@,$(FINAL_INPUTS),$(FINAL_RUN))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	$(FINAL_RUN)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb ;

# The fake memories ship no layout and keep their LEF abstracts
PYTHON_EXE      ?= python3
GDS_ALLOW_EMPTY ?= fake.*
TREE_TAGS        = $(foreach vt,$(TREE_VT_FLAVOURS),$(vt:VT=))
GDS_LEFS         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach tag,$(TREE_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                   $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
GDS_CELLS        = $(foreach tag,$(TREE_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

GDS_RUN = $(PYTHON_EXE) flow/lib/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
            --def $(FLOW_DIR)/6_final.def --top $(DESIGN_TOP) --lef $(GDS_LEFS) \
            --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(FLOW_DIR)/6_final.gds \
            2>&1 | tee $(FLOW_DIR)/6_final.gds.log

$(FLOW_DIR)/6_final.gds.stamp: $(FLOW_DIR)/6_final.def FORCE
	@$(call update_stamp,$@,$(FLOW_DIR)/6_final.def flow/lib/merge_gds.py $(GDS_LEFS) $(GDS_CELLS),$(GDS_RUN))

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.gds.stamp
	$(GDS_RUN)

# ============================================================================
# Hand-off views
# ============================================================================

# LEF abstract, Liberty at SS and FF, SPEF, netlist and SDC of both modes
VIEWS_INPUTS = $(FLOW_DIR)/6_final.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/6_final.func.sdc $(FLOW_DIR)/6_final.shift.sdc \
               $(FLOW_LIB)/common.tcl $(FLOW_LIB)/views_stage.tcl $(FLOW_LIB)/views_sdc_stage.tcl $(call block_files,setup.tcl)

$(FLOW_DIR)/views.stamp: $(FLOW_DIR)/6_final.odb FORCE
	@$(call update_stamp,$@,$(VIEWS_INPUTS),$(VIEWS_RUN))

$(FLOW_DIR)/views/$(DESIGN_TOP)_ff.lib: $(FLOW_DIR)/views.stamp
	$(VIEWS_RUN)

views: $(FLOW_DIR)/views/$(DESIGN_TOP)_ff.lib $(FLOW_DIR)/6_final.gds

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_INPUTS = design.json $(RTL_FILES) $(EQ_NETLIST) $(EQ_JOB) $(EQ_HOOKS)

$(FLOW_DIR)/equivalence.stamp: $(EQ_NETLIST) FORCE
	@$(call update_stamp,$@,$(EQUIV_INPUTS),$(EQ_REF_RUN) $(EQ_RUN))

$(FLOW_DIR)/equivalence/passed: $(FLOW_DIR)/equivalence.stamp
	rm -f $@ && mkdir -p $(EQ_DIR)/in
	$(EQ_REF_RUN)
	$(EQ_RUN)
	touch $@

# ============================================================================
# Early sign-off
# ============================================================================

# Every configuration includes the one locked limits file
EARLY_INPUTS = signoff/$(BLOCK).toml signoff/iag.limits.toml $(FLOW_DIR)/3_place.def $(FUNC_SDC) $(SHIFT_SDC)

$(FLOW_DIR)/early.stamp: $(FLOW_DIR)/3_place.def FORCE
	@$(call update_stamp,$@,$(EARLY_INPUTS),$(EARLY_RUN))

$(EARLY_DIR)/passed: $(FLOW_DIR)/early.stamp
	rm -f $@
	$(EARLY_RUN)
	touch $@

# ============================================================================
# Function: sign-off's bench and mutants, own simulator runs, models
# ============================================================================

.PHONY: function signoff release bench unit model picture check-floorplan ci

SIGNOFF_JOBS ?= 8
WHOLE_JOBS   ?= 6

# The whole sign-off of the three releases: each configuration on its own
# final layout, which writes its main figures to runs/signoff.csv, then the
# project's own checks on the same database. Two run side by side and the
# third follows (SIGNOFF_PARALLEL), since three whole runs at once do not
# fit in the machine's memory; each gets WHOLE_JOBS cores. Each port audit
# searches from every port twice, 1 to 2 s a search in the sign-off's timer,
# so keep other work off the machine. Each release ends with one line giving
# both verdicts, the lines are repeated last, and the target fails if any
# verdict fails.
FINAL_CHECKS     = own-checks check-floorplan check-views check-handoff-sdc
ECO_FINAL_CHECKS = own-checks eco-check-floorplan check-views check-handoff-sdc
ECO_CHECK_VARS   = FINAL_DIR=$(ECO_FLOW) FINAL_STAGE=8_final FINAL_CHAINS=$(ECO_FLOW)/7_patch.scan_chains.txt \
                   RESET_NETLIST=$(ECO_FLOW)/1_synth.v CHECK_DIR=build/eco_checks

# $(call SIGNOFF_AND_CHECKS,configuration,options,log,checks and their variables)
define SIGNOFF_AND_CHECKS
status=0; signoff run $(1) -j $(WHOLE_JOBS) $(2) 2>&1 | tee $(3) || status=$$?; \
verdict=$$(grep '^SIGNOFF ' $(3) | tail -1 || true); \
checks=0; $(MAKE) --no-print-directory -k $(4) 2>&1 | tee $(3:.log=.own_checks.log) || checks=$$?; \
own=PASS; [ $$checks -eq 0 ] || own=FAIL; \
echo "make $@: sign-off: $${verdict:-no verdict}; own checks: $$own" | tee $(3:.log=.verdict); \
[ $$status -eq 0 ] && [ $$checks -eq 0 ] && case "$$verdict" in "SIGNOFF PASS"*) true;; *) false;; esac
endef

# $(call ALL_RELEASES,targets,logs): SIGNOFF_PARALLEL releases at a time
SIGNOFF_PARALLEL ?= 2

define ALL_RELEASES
status=0; rm -f $(2:.log=.verdict); \
$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) -k $(1) || status=$$?; \
for verdict in $(2:.log=.verdict); do cat $$verdict 2>/dev/null || echo "make $@: no verdict in $$verdict"; done; \
exit $$status
endef

.PHONY: signoff-1.0 signoff-1.1 release-1.0 release-1.1

signoff:
	@$(call ALL_RELEASES,signoff-1.0 signoff-1.1 signoff-1.2,build/signoff_whole.log build/signoff_eco.log build/signoff_grade.log)

signoff-1.0: $(FLOW_DIR)/6_final.gds views
	@$(call SIGNOFF_AND_CHECKS,signoff/$(BLOCK).toml,--out build/signoff_whole --record,build/signoff_whole.log,$(FINAL_CHECKS))

signoff-1.1: eco-layout eco-views
	@$(call SIGNOFF_AND_CHECKS,signoff/$(BLOCK)_eco.toml,--out build/signoff_eco --record,build/signoff_eco.log,$(ECO_FINAL_CHECKS) $(ECO_CHECK_VARS))

# The release bars on the same layouts: nothing may be open
release:
	@$(call ALL_RELEASES,release-1.0 release-1.1 release-1.2,build/signoff_release.log build/signoff_eco_release.log build/signoff_grade_release.log)

release-1.0: $(FLOW_DIR)/6_final.gds views
	@$(call SIGNOFF_AND_CHECKS,signoff/$(BLOCK).toml,--out build/signoff_release --release,build/signoff_release.log,$(FINAL_CHECKS))

release-1.1: eco-layout eco-views
	@$(call SIGNOFF_AND_CHECKS,signoff/$(BLOCK)_eco.toml,--out build/signoff_eco_release --release,build/signoff_eco_release.log,$(ECO_FINAL_CHECKS) $(ECO_CHECK_VARS))

# Lock, design.json, the bench in every run, and the mutants
function:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,mutants \
	  --out build/signoff_function -j $(SIGNOFF_JOBS)

# Every bench run in the simulator, four at a time
BENCH_RUNS := $(shell python3 -c 'import json; [print(p.replace(" ", ",")) for p in json.load(open("design.json"))["bench"]["plusargs"]]')

# Unit benches under tests/unit, each its own top
UNIT_BENCHES := $(sort $(wildcard tests/unit/*_tb.sv))
UNIT_LOGS    ?= build/bench/unit

unit: build/bench/files.f
	mkdir -p $(UNIT_LOGS)
	status=0; \
	for file in $(UNIT_BENCHES); do \
	  top=$$(basename $$file .sv); \
	  $(call UNIT_SIM_RUN,$$top,$$file,$(UNIT_LOGS)/$$top.log); \
	  echo "$$top: $$(tail -1 $(UNIT_LOGS)/$$top.log)"; \
	  grep -q "^BENCH PASS" $(UNIT_LOGS)/$$top.log || status=1; \
	done; \
	exit $$status

bench: build/bench/files.f unit
	mkdir -p build/bench/runs
	printf '%s\n' $(BENCH_RUNS) | xargs -P 4 -I RUN sh -c \
	  '$(BENCH_SIM_RUN) > build/bench/runs/RUN.log 2>&1; tail -1 build/bench/runs/RUN.log | sed "s|^|RUN: |"'
	! grep -L "^BENCH PASS" build/bench/runs/*.log | grep .

# The kit cells that the RTL instantiates (clock gate, clock mux, AND) come
# from the platform's own models, read in place
KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
               SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)

build/bench/files.f: design.json
	mkdir -p $(@D)
	python3 -c 'import json, glob; d = json.load(open("design.json")); b = d["bench"]; \
	  print("\n".join(["-I " + i for i in b["inc"]] + ["--timescale 1ns/1ps"] + d["files"] + sorted(glob.glob("rtl/models/*.sv")) + b["files"]))' > $@
	printf '%s\n' $(KIT_MODELS) >> $@

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# ============================================================================
# Pictures and floorplan check
# ============================================================================

picture: $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< STAGE=3_place PICTURE_DIR=$(FLOW_DIR) \
	  openroad -exit flow/lib/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# Pictures of the later stages: make build/flow/5_route.png and so on
$(FLOW_DIR)/4_cts.png $(FLOW_DIR)/5_route.png $(FLOW_DIR)/6_final.png: $(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< STAGE=$* PICTURE_DIR=$(FLOW_DIR) \
	  openroad -exit flow/lib/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1

check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def \
	  --chains $(FLOW_DIR)/scan_chains.txt --setup $(BLOCK_DIR)/setup.tcl
	python3 scripts/check_floorplan.py --self-test tests/cases

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	bash scripts/ci_steps.sh

# ============================================================================
# Release 1.1
# ============================================================================

include eco/eco.mk

# ============================================================================
# Release 1.2, the 1 GHz grade
# ============================================================================

include grade/grade.mk
include grade/repairs.mk
