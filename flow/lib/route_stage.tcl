# ============================================================================
# route_stage.tcl    Global and detailed routing stage driver
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report_timing.tcl

# ============================================================================
# Clock trees and constraints
# ============================================================================

read_views
read_db $flow_dir/4_cts.odb

# Port budgets follow the built trees
set ::clock_tree_built 1
read_constraints {func shift}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_layers
source_block clock.tcl
source_block route.tcl

# ============================================================================
# Global route and repair
# ============================================================================

# Overflow stops the stage here
global_route -congestion_report_file $flow_dir/5_route.congestion.rpt

estimate_parasitics -global_routing
set channel [open $flow_dir/5_route.global.timing.rpt w]
puts $channel "Timing of $design_top on global routes, before repair: setup at SS, hold at FF"
puts $channel ""
foreach mode {func shift} {
  report_mode $channel $mode
}
close $channel

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_timing -setup -setup_margin $route_setup_margin

# Under case analysis the scan-enable tree carries a constant, so repair
# saw no slew on it, while sign-off judges it switching: in run r08 it
# reached 0.38 ns at the scan flops against the 0.32 ns limit. The design
# rules are repaired once more with scan_en and scan_mode free.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -hold  -hold_margin  $route_hold_margin
set_mode shift
repair_timing -hold  -hold_margin  $route_hold_margin
set_mode func
detailed_placement
check_placement -verbose
global_route -end_incremental

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -output_drc         $flow_dir/5_route.drc.rpt \
  -droute_time_limit  $route_time_limit \
  -or_seed            $route_seed

# The router's own check writes one "violation type" line a marker
detailed_route -check_only -output_drc $flow_dir/5_route.drc.rpt
set channel [open $flow_dir/5_route.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set faults  [check_wiring]
set antenna [check_antennas -report_file $flow_dir/5_route.antenna.rpt]
puts [format "Routing: %s router markers, %s wiring faults, %s antenna violations" $markers $faults $antenna]

# The router's patches are lost to extraction, so the layout is written first
if {$markers != 0 || $faults != 0 || $antenna != 0} {
  write_db $flow_dir/5_route.failed.odb
  write_def $flow_dir/5_route.failed.def
  fail "routing left $markers markers, $faults wiring faults and $antenna antenna violations"
}
write_stage 5_route

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_trees $flow_dir/5_route.clock.rpt

set channel [open $flow_dir/5_route.timing.rpt w]
puts $channel "Timing of $design_top after routing: extracted parasitics, setup at SS, hold at FF"
puts $channel ""
foreach mode {func shift} {
  report_mode $channel $mode
}
foreach mode {func shift} {
  report_worst_paths $channel $mode ${mode}_ss max setup
  report_worst_paths $channel $mode ${mode}_ff min hold
}
close $channel

# Endpoints that the hold ECO pads, with their slack at FF in each mode
set channel [open $flow_dir/5_route.hold.txt w]
foreach mode {func shift} {
  set_mode $mode
  foreach end [worst_endpoints ${mode}_ff min $eco_endpoint_limit] {
    lassign $end pin slack
    if {$slack < $eco_hold_target} {
      puts $channel [format "%-6s %8.1f  %s" $mode $slack $pin]
    }
  }
}
close $channel
set_mode func
puts "Timing report: $flow_dir/5_route.timing.rpt"

stage_done route
