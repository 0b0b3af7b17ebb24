# ============================================================================
# final_stage.tcl    Fill, final checks, reports and results
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report_timing.tcl

# ============================================================================
# Routed layout and constraints
# ============================================================================

# The released flow fills its hold ECO; the functional ECO fills its own
set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_eco"}]
set result_stage [expr {[info exists ::env(FINAL_RESULT)] ? $::env(FINAL_RESULT) : "6_final"}]

read_views
read_db $flow_dir/$source_stage.odb

set ::clock_tree_built 1
read_constraints {func shift}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_layers
source_block clock.tcl

# ============================================================================
# Fill
# ============================================================================

# The layout checks want every row filled. The fillers carry only the supply
# rails, which the routed wires already keep clear of. Each gap takes the
# flavour of its neighbours, so every flavour's fillers are offered.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# The router's own check writes one "violation type" line a marker
detailed_route -check_only -output_drc $flow_dir/$result_stage.drc.rpt
set channel [open $flow_dir/$result_stage.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set faults  [check_wiring]
if {$markers != 0 || $faults != 0} {
  fail "the filled layout has $markers router markers and $faults wiring faults"
}

# ============================================================================
# Results
# ============================================================================

# Written before extraction, which drops the router's patches
write_stage $result_stage 1
foreach mode {func shift} {
  write_sdc -mode $mode $flow_dir/$result_stage.$mode.sdc
}

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_trees $flow_dir/$result_stage.clock.rpt

set channel [open $flow_dir/$result_stage.timing.rpt w]
puts $channel "Final timing of $design_top: extracted parasitics, setup at SS, hold at FF"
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
puts "Timing report: $flow_dir/$result_stage.timing.rpt"

# Cells by kind and flavour; fillers and taps are counted apart
set counts [dict create]
set area   [dict create]
set total  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match FILLER* $name]} {
    set kind fill
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag]} {
    set kind ${tag}VT
    incr total
  } else {
    set kind other
    incr total
  }
  if {![dict exists $area $kind]} {
    dict set area $kind 0.0
  }
  dict incr counts $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / 1.0e6}]
}
set channel [open $flow_dir/$result_stage.cells.rpt w]
puts $channel [format "%-8s %10s %12s %8s" kind cells "area um2" "share"]
foreach kind [lsort [dict keys $counts]] {
  set share [expr {$kind in {macro fill tap} ? "-" : [format %.1f%% [expr {100.0 * [dict get $counts $kind] / $total}]]}]
  puts $channel [format "%-8s %10d %12.1f %8s" $kind [dict get $counts $kind] [dict get $area $kind] $share]
}
close $channel
report_design_area

stage_done final
