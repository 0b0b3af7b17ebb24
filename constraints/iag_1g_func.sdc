# ============================================================================
# iag_1g_func.sdc    Functional-mode constraints of the 1 GHz grade (ps, fF)
# ============================================================================

# Release 1.1's functional constraints with the grade's core period. Every
# figure that follows the period (the asynchronous bounds and the func-mode
# scan port budgets) is derived from core_period below, the multicycle on
# the scanner's capture counts cycles, and the uncertainties and port delays
# are the specification's figures in picoseconds, kept as released.

# ============================================================================
# Clocks
# ============================================================================

set core_period  1000.0
set aon_period   52083.3

create_clock -name clk_core -period $core_period [get_ports clk_core]

# The divided clocks start at the clock-mux cells behind the divider
# registers, which the netlist names u_clk_rst.u_mux_div2.u_cell and
# u_clk_rst.u_mux_div4.u_cell.
set div2_pin [get_pins u_clk_rst.u_mux_div2.u_cell/Y]
set div4_pin [get_pins u_clk_rst.u_mux_div4.u_cell/Y]

# clk_div2 is defined on the mux output, not on the divider register
create_generated_clock -name clk_div2 -source [get_ports clk_core] \
  -master_clock clk_core -divide_by 2 $div2_pin
# clk_div4 is defined on the mux output, not on the divider register
create_generated_clock -name clk_div4 -source [get_ports clk_core] \
  -master_clock clk_core -divide_by 4 $div4_pin

create_clock -name clk_aon -period $aon_period [get_ports clk_aon]

# Forwarded clock, against which the AXI and link ports are timed at the pin
create_generated_clock -name clk_div2_out -source $div2_pin \
  -master_clock clk_div2 -divide_by 1 [get_ports clk_div2_out]

# Setup uncertainty: the specification's floors in ps. 3.5% of the grade's
# periods (35.0, 70.0, 140.0 ps) lies below them, so the floors bind.
set_clock_uncertainty -setup 35.3   [get_clocks clk_core]
set_clock_uncertainty -setup 70.6   [get_clocks {clk_div2 clk_div2_out}]
set_clock_uncertainty -setup 141.2  [get_clocks clk_div4]
set_clock_uncertainty -setup 1562.5 [get_clocks clk_aon]
set_clock_uncertainty -hold  8      [all_clocks]

# ============================================================================
# Test mode
# ============================================================================

# Functional clocks and synchronized resets pass the test muxes
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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
# AXI write port, on the forwarded clock
# ============================================================================

set axi_inputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*]
                            axi_awburst[*] axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*]
                            axi_awregion[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast
                            axi_bready}]
set fwd [at_mean_arrival clk_div2_out]

# External delays of the specification: inputs 940 ps, outputs 1,173 ps
set_input_delay  {*}$fwd -max 940  $axi_inputs
set_input_delay  {*}$fwd -min 0    $axi_inputs
set_output_delay {*}$fwd -max 1173 $axi_outputs
set_output_delay {*}$fwd -min 0    $axi_outputs

# ============================================================================
# Configuration link, on the forwarded clock
# ============================================================================

set link_inputs  [get_ports {cfg_valid cfg_data[*]}]
set link_outputs [get_ports cfg_ready]

# External delays of the specification: inputs 1,180 ps, outputs 1,293 ps
set_input_delay  {*}$fwd -max 1180 $link_inputs
set_input_delay  {*}$fwd -min 0    $link_inputs
set_output_delay {*}$fwd -max 1293 $link_outputs
set_output_delay {*}$fwd -min 0    $link_outputs

# ============================================================================
# Wake handshakes, on clk_aon
# ============================================================================

set wake_inputs  [get_ports {aon_wake_ack[*] aon_tgt_off[*]}]
set wake_outputs [get_ports aon_wake_req[*]]
set wake_budget  [expr {0.4 * $aon_period}]
set aon [at_mean_arrival clk_aon]

set_input_delay  {*}$aon -max $wake_budget $wake_inputs
set_input_delay  {*}$aon -min 0            $wake_inputs
set_output_delay {*}$aon -max $wake_budget $wake_outputs
set_output_delay {*}$aon -min 0            $wake_outputs

# ============================================================================
# Scan ports, on clk_core
# ============================================================================

# The chains carry no function here, but their ends stay timed so that no
# endpoint is left open: the first scan flops read scan_in on SI, and scan_out
# shows the last flop of each chain. A core-clock port budget of 40% serves,
# and shift mode holds them to scan_clk.
set scan_inputs  [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set scan_budget  [expr {0.4 * $core_period}]
set core [at_mean_arrival clk_core]

set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0            $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0            $scan_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Each bound below is one core period, short enough that a synchronizer keeps
# its settling time. Hold does not apply where no clock relates the ends.
set line_ports  [get_ports irq_line[*]]
set reset_ports [get_ports {rst_core_n rst_aon_n}]
set reset_syncs [get_cells u_clk_rst.g_rst_sync*]

# The lines are asynchronous and reach only the samplers' first stages
set_max_delay $core_period -ignore_clock_latency -from $line_ports
# The lines change at any time, so no hold check relates them to clk_div4
set_false_path -hold -from $line_ports

# The raw resets reach the reset synchronizers; their path to the test-mode
# reset muxes is shut by scan_mode in this mode
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_syncs
# Reset assertion is asynchronous, so no hold check applies at the synchronizers
set_false_path -hold -from $reset_ports -to $reset_syncs

# ============================================================================
# clk_aon crossings
# ============================================================================

# clk_aon is unrelated to the core clocks. Besides the wake synchronizers, the
# scan chains cross between the domains through their lockup latches.
set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]

# Wake grants and acknowledges enter the core through two-flop synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_aon] -to $core_clocks
# Wake requests enter the clk_aon domain through two-flop synchronizers
set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to [get_clocks clk_aon]
# Unrelated clocks into the core have no hold relation at the synchronizers
set_false_path -hold -from [get_clocks clk_aon] -to $core_clocks
# Unrelated clocks into clk_aon have no hold relation at the synchronizers
set_false_path -hold -from $core_clocks -to [get_clocks clk_aon]

# aon_tgt_off is a clk_aon port read only by core synchronizers, so its bound
# counts the port's own budget ahead of the core period
set_max_delay [expr {$wake_budget + $core_period}] -ignore_clock_latency \
  -from [get_ports aon_tgt_off[*]] -to [get_clocks clk_core]

# ============================================================================
# Multicycle paths
# ============================================================================

# The scanner captures the samplers' change vector only in ph_div4 cycles,
# which end on a clk_div4 edge, so the vector has four core cycles to settle
# (the scanner asserts that chg holds still outside those cycles)
set scanner_capture [get_cells u_scanner.acc_q*]
set_multicycle_path 4 -setup -end -from [get_clocks clk_div4] -to $scanner_capture
# Hold stays at the launching clk_div4 edge, three core cycles back
set_multicycle_path 3 -hold  -end -from [get_clocks clk_div4] -to $scanner_capture
