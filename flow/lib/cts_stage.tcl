# ============================================================================
# cts_stage.tcl    Clock tree, timing repair and legalization
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report_timing.tcl

# ============================================================================
# Placement and constraints
# ============================================================================

read_views
read_db $flow_dir/3_place.odb
read_constraints {func shift}
set_layers

# ============================================================================
# Clock trees
# ============================================================================

source_block clock.tcl
set_mode func
build_clock_trees

# ============================================================================
# Scan order by clock leaf
# ============================================================================

source_block scan_order.tcl
order_chains_by_leaf $flow_dir/scan_chains.txt $flow_dir/4_cts.scan_chains.txt

# ============================================================================
# Constraints behind the tree
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so both modes read their constraints again.
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  read_strict_sdc $mode [set ${mode}_sdc]
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_clock_trees $flow_dir/4_cts.tree.rpt

# ============================================================================
# Timing repair
# ============================================================================

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold  -hold_margin  $tree_hold_margin

# Shift paths along the scan chains are held at FF in their own mode
set_mode shift
repair_timing -hold  -hold_margin  $tree_hold_margin
set_mode func

detailed_placement
check_placement -verbose

# ============================================================================
# Checks and results
# ============================================================================

check_supplies
write_stage 4_cts

estimate_parasitics -placement
report_clock_trees $flow_dir/4_cts.clock.rpt
report_design_area

set channel [open $flow_dir/4_cts.timing.rpt w]
puts $channel "Timing of $design_top after the clock tree: propagated clocks, placement parasitics, setup at SS, hold at FF"
puts $channel ""
foreach mode {func shift} {
  report_mode $channel $mode
}
foreach mode {func shift} {
  report_worst_paths $channel $mode ${mode}_ss max setup
  report_worst_paths $channel $mode ${mode}_ff min hold
}
close $channel
set_mode func
puts "Timing report: $flow_dir/4_cts.timing.rpt"

stage_done cts
