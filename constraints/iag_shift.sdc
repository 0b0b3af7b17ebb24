# ============================================================================
# iag_shift.sdc    Scan shift-mode constraints (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# Every clock mux passes scan_clk in this mode, so it is the only clock
set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Setup uncertainty is 3% of the period
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ============================================================================
# Test mode
# ============================================================================

# The test muxes pass scan_clk and the raw resets
set_case_analysis 1 [get_ports scan_mode]
# Scan flops take SI and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Ports, on scan_clk
# ============================================================================

# Every port but the clocks is timed against scan_clk, 40% of its period
# each way.
set clock_ports [get_ports {clk_core clk_aon scan_clk}]
set inputs      [delete_from_list [all_inputs] $clock_ports]
set outputs     [all_outputs]
set budget      [expr {0.4 * $scan_period}]
set scan        [at_mean_arrival scan_clk]

set_input_delay  {*}$scan -max $budget $inputs
set_input_delay  {*}$scan -min 0       $inputs
set_output_delay {*}$scan -max $budget $outputs
set_output_delay {*}$scan -min 0       $outputs
