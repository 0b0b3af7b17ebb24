# ============================================================================
# floorplan_stage.tcl    Floorplan stage driver
# ============================================================================

source [file dirname [info script]]/common.tcl

# ============================================================================
# Netlist and constraints
# ============================================================================

read_views
read_verilog $flow_dir/1_synth.v
link_design $design_top
read_constraints func

# ============================================================================
# Block floorplan, scan flops and power grid
# ============================================================================

source_block floorplan.tcl
check_macros
set_layers
source_block scan_swap.tcl
source_block pdn.tcl

# ============================================================================
# Checks and results
# ============================================================================

# Scan swap replaced every flop instance under its old name, so the
# exceptions that name flops are read again before the check.
read_constraints func

check_supplies
check_constrained func

write_stage 2_floorplan
stage_done floorplan
