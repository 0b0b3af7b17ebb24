# ============================================================================
# tools.mk    Tool command lines of the block flow
# ============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
EQCHECK  ?= eqcheck
SIGNOFF  ?= signoff

LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM

# ============================================================================
# Synthesis (gatesyn)
# ============================================================================

# Slow-corner views of the chosen flavours, the first flavour first; the
# macros' views come last because the first file sets the units. Synthesis
# takes the layout's flavours unless told otherwise.
SYNTH_VT_FLAVOURS ?= $(VT_FLAVOURS)
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT_FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
               SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
               OA_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS = $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))

# DFFHQx4 has no scan twin, and flops stay in the first flavour
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                 $(foreach vt,$(wordlist 2,9,$(SYNTH_VT_FLAVOURS)),DFF*_ASAP7_75t_$(vt:VT=) DHL*_ASAP7_75t_$(vt:VT=) DLL*_ASAP7_75t_$(vt:VT=))

# Synthesis reads a copy of the RTL, and the equivalence reference is built
# from the same copy, so an RTL edit during a run cannot pair a netlist with
# a reference of other text.
SYNTH_RTL = $(addprefix $(FLOW_DIR)/1_synth.rtl/,$(RTL_FILES))

# SYNTH_POLARITY=either lets a register hold its complement (absent: the
# stored polarity stays as written, as in the releases)
SYNTH_ENV = DESIGN_TOP='$(DESIGN_TOP)' RTL_FILES='$(SYNTH_RTL)' \
            SYNTH_LIBS='$(SYNTH_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
            SYNTH_SDC='$(FUNC_SDC)' SDC_DIR=/opt/signoff \
            DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
            SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v SYNTH_COUNTS=$(FLOW_DIR)/1_synth.counts \
            SYNTH_STAGES=$(FLOW_DIR)/1_synth.stages SYNTH_REPORTS=$(FLOW_DIR)$(if $(SYNTH_POLARITY), SYNTH_POLARITY=$(SYNTH_POLARITY))

SYNTH_RUN = rm -rf $(FLOW_DIR)/1_synth.stages $(FLOW_DIR)/1_synth.rtl && \
            mkdir -p $(FLOW_DIR)/1_synth.stages $(FLOW_DIR)/1_synth.rtl && \
            cp --parents $(RTL_FILES) $(FLOW_DIR)/1_synth.rtl && \
            env $(SYNTH_ENV) THREADS=$(THREADS) \
            $(GATESYN) --run-record $(FLOW_DIR)/1_synth.run.json tools/synth.tcl \
            2>&1 | tee $(FLOW_DIR)/1_synth.log

# ============================================================================
# Layout (laypnr)
# ============================================================================

# $(call PNR_RUN,driver,log name)
PNR_RUN = $(LAYPNR) -exit -no_splash -threads $(THREADS) $(FLOW_LIB)/$(1).tcl \
          2>&1 | tee $(FLOW_DIR)/$(2).log

# Stages from the clock trees on also read the SLVT views
PNR_TREE_RUN = VT_FLAVOURS='$(TREE_VT_FLAVOURS)' $(call PNR_RUN,$(1),$(2))

# The same in another flow folder: $(call PNR_TREE_RUN_IN,driver,log name,folder)
PNR_TREE_RUN_IN = VT_FLAVOURS='$(TREE_VT_FLAVOURS)' FLOW_DIR=$(3) \
                  $(LAYPNR) -exit -no_splash -threads $(THREADS) $(FLOW_LIB)/$(1).tcl \
                  2>&1 | tee $(3)/$(2).log

# Hand-off views, one laypnr session a corner, then one for the standalone
# SDC of each mode and corner
VIEWS_RUN = VIEW_CORNER=ss $(call PNR_TREE_RUN,views_stage,views_ss) && \
            VIEW_CORNER=ff $(call PNR_TREE_RUN,views_stage,views_ff) && \
            $(foreach corner,ss ff,$(foreach mode,func shift, \
              VIEW_CORNER=$(corner) VIEW_MODE=$(mode) $(call PNR_TREE_RUN,views_sdc_stage,views_sdc_$(mode)_$(corner)) &&)) true

# The same in another flow folder: $(call VIEWS_RUN_IN,final stage,folder)
VIEWS_RUN_IN = $(foreach corner,ss ff, \
                 VIEWS_SOURCE=$(1) VIEW_CORNER=$(corner) $(call PNR_TREE_RUN_IN,views_stage,views_$(corner),$(2)) &&) \
               $(foreach corner,ss ff,$(foreach mode,func shift, \
                 VIEWS_SOURCE=$(1) VIEW_CORNER=$(corner) VIEW_MODE=$(mode) \
                 $(call PNR_TREE_RUN_IN,views_sdc_stage,views_sdc_$(mode)_$(corner),$(2)) &&)) true

# ============================================================================
# Equivalence (gatesyn ref, eqcheck)
# ============================================================================

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the resolved folder with its inputs one level below.
EQ_DIR      = $(shell readlink -m $(FLOW_DIR))/equivalence
EQ_JOB      = tools/eqcheck.job
EQ_HOOKS    = tools/hooks/drop_ports.py
EQ_NETLIST ?= $(FLOW_DIR)/3_place.v
# The compared netlist may hold flavours that synthesis did not use, which
# repair in the layout took (EQ_VT_FLAVOURS)
EQ_VT_FLAVOURS ?= $(SYNTH_VT_FLAVOURS)
EQ_LIBS      = $(foreach vt,$(EQ_VT_FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                 SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
                 OA_$(vt)_SS_nldm_211120.lib.gz))
EQ_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach file,$(EQ_LIBS) $(MACRO_LIBS),'$(file)')))

EQ_REF_RUN = $(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
             --remove-port scan_out --threads $(THREADS) \
             -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(SYNTH_RTL) \
             2>&1 | tee $(EQ_DIR)/ref.log

EQ_RUN = python3 tools/hooks/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out && \
         rm -rf $(EQ_DIR)/in/stages && cp -r $(FLOW_DIR)/1_synth.stages $(EQ_DIR)/in/stages && \
         sed -e "s|@LIBS@|$(EQ_LIB_LIST)|" \
             -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
             tools/eqcheck.job > $(EQ_DIR)/job.yaml && \
         cd $(EQ_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tee $(EQ_DIR)/eqcheck.log

empty :=
space := $(empty) $(empty)
comma := ,

# ============================================================================
# Sign-off, early checks
# ============================================================================

EARLY_RUN = $(SIGNOFF) run signoff/$(BLOCK).toml --early $(FLOW_DIR)/3_place.def \
            --out $(EARLY_DIR) -j $(THREADS) 2>&1 | tee $(FLOW_DIR)/early.log

# ============================================================================
# Simulation (poppy)
# ============================================================================

# One bench run; RUN is the run's plusargs with commas for spaces, at the
# core period of the design file (as the sign-off's bench passes it)
BENCH_PERIOD_NS ?= 1.17647
BENCH_SIM_RUN = poppy sim -f build/bench/files.f --top iag_tb --seed 1 --threads 1 \
                $$(echo RUN | tr , " ") +period_ns=$(BENCH_PERIOD_NS)

# One unit bench: $(call UNIT_SIM_RUN,top,file,log)
UNIT_SIM_RUN = poppy sim -f build/bench/files.f $(2) --top $(1) --seed 1 --threads 1 > $(3) 2>&1
