# ============================================================================
# iag_1g_shift.sdc    Scan shift-mode constraints of the 1 GHz grade (ps, fF)
# ============================================================================

# Release 1.1's shift constraints; only the interrupt lines' bound, one
# core period, follows the grade's period.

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

# Every port but the clocks and the interrupt lines is timed against
# scan_clk, 40% of its period each way.
set clock_ports [get_ports {clk_core clk_aon scan_clk}]
set line_ports  [get_ports irq_line[*]]
set inputs      [delete_from_list [all_inputs] [concat $clock_ports $line_ports]]
set outputs     [all_outputs]
set budget      [expr {0.4 * $scan_period}]
set scan        [at_mean_arrival scan_clk]

set_input_delay  {*}$scan -max $budget $inputs
set_input_delay  {*}$scan -min 0       $inputs
set_output_delay {*}$scan -max $budget $outputs
set_output_delay {*}$scan -min 0       $outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================

# The interrupt lines are asynchronous to every clock in every mode, shift
# included: the tester does not drive them in step with scan_clk. Each keeps
# the bound that it has in the func mode, one core period, since the wire
# from the pin to its sampler's first stage is the same. A timed input here
# would bring a hold check at that stage's D pin, which the scan flop keeps
# even while scan_en selects SI, and the lines would be padded for nothing.
set core_period 1000.0
set_max_delay $core_period -ignore_clock_latency -from $line_ports
# The lines change at any time, so no hold check relates them to scan_clk
set_false_path -hold -from $line_ports
