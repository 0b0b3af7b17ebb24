# ============================================================================
# hold_list_stage.tcl    Hold endpoints of a routed database, both modes
# ============================================================================

# A level whose route stage lists no shift-mode register endpoint (the
# grade's; README, known weaknesses) gets a second hold ECO from this list.
# It is made in a session of its own from the database as the hold ECO
# left it: the constraints of both modes read once, the parasitics
# extracted, every endpoint under the hold target at FF written in the hold
# ECO's format. Nothing is written back to the database, so extraction
# costs it no router patch.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report_timing.tcl

set source_stage [expr {[info exists ::env(HOLD_LIST_SOURCE)] ? $::env(HOLD_LIST_SOURCE) : "5_eco"}]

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
source_block route.tcl

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set count   0
set channel [open $flow_dir/$source_stage.hold.txt w]
foreach mode {func shift} {
  set_mode $mode
  set ends [worst_endpoints ${mode}_ff min $eco_endpoint_limit]
  if {![llength $ends]} {
    close $channel
    fail "hold list: no endpoint timed in mode $mode"
  }
  # a mode that times no register has lost its clocks, as the route
  # stage's shift mode does
  if {![llength [lsearch -all -regexp $ends {^\S+/\S+ }]]} {
    close $channel
    fail "hold list: mode $mode times no register or memory pin"
  }
  foreach end $ends {
    lassign $end pin slack
    if {$slack < $eco_hold_target} {
      puts $channel [format "%-6s %8.1f  %s" $mode $slack $pin]
      incr count
    }
  }
}
close $channel
set_mode func
puts "Hold list: $count endpoints under $eco_hold_target ps in $flow_dir/$source_stage.hold.txt"

stage_done hold_list
