# ============================================================================
# grade.mk    Tool command lines of the 1 GHz grade's own reports
# ============================================================================

# Path classes of a layout, in the router's timer (scripts/class_table.tcl)
CLASS_TABLE_RUN = $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/class_table.tcl

# The locked bench's workload with the write-response latency held at
# $(1) clk_div2 cycles, from the grade's file list
B_LATENCY_RUN = poppy sim -f $(GRADE_DIR)/bench/files.f tests/grade/iag_tb_blat.sv --top iag_tb_blat \
                --seed 1 --threads 1 +test=workload +seed=1 +period_ns=1.0 +b_latency=$(1)
