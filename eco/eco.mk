# ============================================================================
# eco.mk    Release 1.1 sources, patched from the frozen ones
# ============================================================================

ECO_DIR      ?= build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_ORIGINAL := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.svh))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

# The frozen RTL and testbench are copied and patched afresh whenever the
# patches or the originals change, so 1.0 stays buildable from rtl/ and tb/.
$(ECO_SRC)/stamp: FORCE
	@mkdir -p $(ECO_SRC)
	@$(call update_stamp,$@,$(ECO_PATCHES) $(ECO_ORIGINAL),patch -p0 --no-backup-if-mismatch)

$(ECO_SRC)/patched: $(ECO_SRC)/stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  patch -p0 --no-backup-if-mismatch --forward -s -d $(ECO_SRC) < $$file || exit 1; \
	done
	touch $@

# ============================================================================
# Functional ECO on the released layout
# ============================================================================

ECO_FLOW      ?= build/eco_flow
RELEASE_FLOW  := $(FLOW_DIR)
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LEFS       = $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                 $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))

.PHONY: eco-synth eco-layout eco-equivalence eco-views eco-check-floorplan eco-function

eco-layout: $(ECO_FLOW)/8_final.gds

# Synthesis of the patched RTL, with the released flow's script and
# settings; its own stamp keeps it from running twice
eco-synth: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) RTL_FILES='$(ECO_RTL)'

# Cones of the changed endpoints, as edits of the released netlist
ECO_EDIT_RUN = $(PYTHON_EXE) scripts/eco_patch.py --old $(RELEASE_FLOW)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
                 --layout $(RELEASE_FLOW)/6_final.v --lef $(ECO_LEFS) \
                 --chains $(RELEASE_FLOW)/4_cts.scan_chains.txt \
                 --tcl $(ECO_FLOW)/7_edits.tcl --summary $(ECO_FLOW)/7_edits.json

$(ECO_FLOW)/7_edits.stamp: eco-synth $(RELEASE_FLOW)/6_final.odb FORCE
	@$(call update_stamp,$@,$(RELEASE_FLOW)/1_synth.v $(ECO_FLOW)/1_synth.v $(RELEASE_FLOW)/6_final.v $(RELEASE_FLOW)/4_cts.scan_chains.txt scripts/eco_patch.py,$(ECO_EDIT_RUN))

$(ECO_FLOW)/7_edits.tcl: $(ECO_FLOW)/7_edits.stamp
	$(ECO_EDIT_RUN) | tee $(ECO_FLOW)/7_edits.log

# Cones in, placed and routed on the released final database
PATCH_RUN = ECO_START_ODB=$(RELEASE_FLOW)/6_final.odb ECO_EDITS=$(ECO_FLOW)/7_edits.tcl \
            ECO_START_CHAINS=$(RELEASE_FLOW)/4_cts.scan_chains.txt \
            $(call PNR_TREE_RUN_IN,patch_stage,7_patch,$(ECO_FLOW))

PATCH_INPUTS = $(RELEASE_FLOW)/6_final.odb $(RELEASE_FLOW)/4_cts.scan_chains.txt $(ECO_FLOW)/7_edits.tcl \
               $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_LIB)/common.tcl $(FLOW_LIB)/patch_stage.tcl \
               $(FLOW_LIB)/report_timing.tcl $(addprefix $(BLOCK_DIR)/,setup.tcl clock.tcl route.tcl patch.tcl)

$(ECO_FLOW)/7_patch.stamp: $(ECO_FLOW)/7_edits.tcl FORCE
	@$(call update_stamp,$@,$(PATCH_INPUTS),$(PATCH_RUN))

$(ECO_FLOW)/7_patch.odb: $(ECO_FLOW)/7_patch.stamp
	$(PATCH_RUN)

$(ECO_FLOW)/7_patch.hold.txt $(ECO_FLOW)/7_patch.scan_chains.txt: $(ECO_FLOW)/7_patch.odb ;

# Hold buffers and fill, with the released flow's stages
ECO_HOLD_RUN = ECO_SOURCE=7_patch ECO_RESULT=7_eco $(call PNR_TREE_RUN_IN,eco_stage,7_eco,$(ECO_FLOW))

ECO_HOLD_INPUTS = $(ECO_FLOW)/7_patch.odb $(ECO_FLOW)/7_patch.hold.txt $(FUNC_SDC) $(SHIFT_SDC) \
                  $(FLOW_LIB)/common.tcl $(FLOW_LIB)/eco_stage.tcl $(FLOW_LIB)/report_timing.tcl \
                  $(addprefix $(BLOCK_DIR)/,setup.tcl clock.tcl route.tcl)

$(ECO_FLOW)/7_eco.stamp: $(ECO_FLOW)/7_patch.odb FORCE
	@$(call update_stamp,$@,$(ECO_HOLD_INPUTS),$(ECO_HOLD_RUN))

$(ECO_FLOW)/7_eco.odb: $(ECO_FLOW)/7_eco.stamp
	$(ECO_HOLD_RUN)

ECO_FINAL_RUN = FINAL_SOURCE=7_eco FINAL_RESULT=8_final $(call PNR_TREE_RUN_IN,final_stage,8_final,$(ECO_FLOW))

ECO_FINAL_INPUTS = $(ECO_FLOW)/7_eco.odb $(FUNC_SDC) $(SHIFT_SDC) \
                   $(FLOW_LIB)/common.tcl $(FLOW_LIB)/final_stage.tcl $(FLOW_LIB)/report_timing.tcl \
                   $(addprefix $(BLOCK_DIR)/,setup.tcl clock.tcl)

$(ECO_FLOW)/8_final.stamp: $(ECO_FLOW)/7_eco.odb FORCE
	@$(call update_stamp,$@,$(ECO_FINAL_INPUTS),$(ECO_FINAL_RUN))

$(ECO_FLOW)/8_final.odb: $(ECO_FLOW)/8_final.stamp
	$(ECO_FINAL_RUN)

$(ECO_FLOW)/8_final.def $(ECO_FLOW)/8_final.v: $(ECO_FLOW)/8_final.odb ;

ECO_GDS_RUN = $(PYTHON_EXE) flow/lib/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
                --def $(ECO_FLOW)/8_final.def --top $(DESIGN_TOP) --lef $(GDS_LEFS) \
                --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(ECO_FLOW)/8_final.gds \
                2>&1 | tee $(ECO_FLOW)/8_final.gds.log

$(ECO_FLOW)/8_final.gds.stamp: $(ECO_FLOW)/8_final.def FORCE
	@$(call update_stamp,$@,$(ECO_FLOW)/8_final.def flow/lib/merge_gds.py $(GDS_LEFS) $(GDS_CELLS),$(ECO_GDS_RUN))

$(ECO_FLOW)/8_final.gds: $(ECO_FLOW)/8_final.gds.stamp
	$(ECO_GDS_RUN)

# Equivalence of the ECO's final netlist with the patched RTL. It names no
# prerequisite: the released flow's rules read FLOW_DIR, which it changes.
eco-equivalence: FLOW_DIR    = $(ECO_FLOW)
eco-equivalence: RTL_FILES   = $(ECO_RTL)
eco-equivalence: EQ_NETLIST  = $(ECO_FLOW)/8_final.logic.v
eco-equivalence: VT_FLAVOURS := $(TREE_VT_FLAVOURS)

# The final netlist holds the trees' SLVT cells, and fill and tap cells
# without a function, which the copy leaves out
eco-equivalence:
	test -s $(ECO_FLOW)/8_final.v -a -d $(FLOW_DIR)/1_synth.stages
	$(call STRIP_FILL,$(ECO_FLOW)/8_final.v,$(EQ_NETLIST))
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_REF_RUN)
	$(EQ_RUN)

# Hand-off views of the ECO layout, one session a corner
ECO_VIEWS_RUN = $(call VIEWS_RUN_IN,8_final,$(ECO_FLOW))

ECO_VIEWS_INPUTS = $(ECO_FLOW)/8_final.odb $(FUNC_SDC) $(SHIFT_SDC) $(ECO_FLOW)/8_final.func.sdc \
                   $(ECO_FLOW)/8_final.shift.sdc $(FLOW_LIB)/common.tcl $(FLOW_LIB)/views_stage.tcl \
                   $(FLOW_LIB)/views_sdc_stage.tcl $(BLOCK_DIR)/setup.tcl

$(ECO_FLOW)/views.stamp: $(ECO_FLOW)/8_final.odb FORCE
	@$(call update_stamp,$@,$(ECO_VIEWS_INPUTS),$(ECO_VIEWS_RUN))

$(ECO_FLOW)/views/$(DESIGN_TOP)_ff.lib: $(ECO_FLOW)/views.stamp
	$(ECO_VIEWS_RUN)

eco-views: $(ECO_FLOW)/views/$(DESIGN_TOP)_ff.lib $(ECO_FLOW)/8_final.gds

# Floorplan and scan targets on the ECO's layout before fill, with its
# chain order. The new registers join the chains of their siblings, which
# are only the routers' eight chains, so the lengths may spread by four
# flops, not two (specification, section 2.8). Keep-out faults that the
# released routed layout has in the same cells are inherited, not the ECO's.
eco-check-floorplan:
	python3 scripts/check_floorplan.py --def $(ECO_FLOW)/7_eco.def \
	  --chains $(ECO_FLOW)/7_patch.scan_chains.txt --setup $(BLOCK_DIR)/setup.tcl --chain-spread 4 \
	  --baseline $(RELEASE_FLOW)/5_eco.def

# Lock, design and the bench of the release 1.1 configuration, as CI runs them
eco-function: $(ECO_SRC)/patched
	signoff run signoff/$(BLOCK)_eco.toml --only lock,design,bench \
	  --out build/signoff_eco_function -j $(SIGNOFF_JOBS)

include eco/bench.mk
