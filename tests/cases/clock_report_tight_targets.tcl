# ============================================================================
# clock_report_tight_targets.tcl    Targets no clock tree can meet
# ============================================================================

set insertion_target    [dict create clk_core 100 clk_div2 100 clk_div4 100]
set domain_skew_limit   5
set crossing_skew_limit 5
