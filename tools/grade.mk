# ============================================================================
# grade.mk    Tool command lines of the 1 GHz grade's own reports
# ============================================================================

# Path classes of a layout, in the router's timer (scripts/class_table.tcl)
CLASS_TABLE_RUN = $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/class_table.tcl
