# ============================================================================
# place_stage.tcl    Placement stage driver
# ============================================================================

source [file dirname [info script]]/common.tcl

# ============================================================================
# Floorplan and constraints
# ============================================================================

read_views
read_db $flow_dir/2_floorplan.odb
read_constraints func
set_layers

# ============================================================================
# Quick placement and scan chains
# ============================================================================

# Scan chains are stitched by location, so the cells need rough places first
global_placement -skip_io -density $quick_density -overflow $quick_overflow \
  -random_seed $place_seed

source_block scan_stitch.tcl

# ============================================================================
# Timing-driven placement and repair
# ============================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Every port that switches meets a buffer of its own before any logic. The
# clock ports get theirs from the tree, and scan_en and scan_mode are held
# by case analysis in both modes.
buffer_ports -inputs -outputs

# A block may hold the nets between its ports and their new buffers
if {[file exists $::block_dir/port_nets.tcl]} {
  source_block port_nets.tcl
}

estimate_parasitics -placement

# scan_en and scan_mode are held by case analysis, so repair skips their
# nets unless told; scan_en reaches every scan flop and clock gate.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

# Timing-driven placement alone left clk_core about 8% of its period short
# (the re-park and message paths into the routers), so setup is repaired
# before legalization. Clocks are ideal here, so hold waits for the tree.
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose

# ============================================================================
# Checks and results
# ============================================================================

check_macros
check_supplies
check_constrained func
read_constraints shift
check_constrained shift
set_mode func

write_stage 3_place 1

estimate_parasitics -placement
source [file dirname [info script]]/report_timing.tcl
report_placed_timing $flow_dir/3_place.timing.rpt

stage_done place
