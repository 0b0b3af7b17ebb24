# ============================================================================
# hold_probe.tcl    Hold misses behind a fresh clock tree, before any repair
# ============================================================================

# Run by the router with the layout flow's environment and PROBE_OUT set.
# It builds the trees on $FLOW_DIR/3_place.odb as the clock-tree stage does,
# and lists every hold endpoint under 10 ps at each mode and corner before
# any repair, in ${PROBE_OUT}_<mode>_<corner>.txt, with a summary by class.
# The database is not written.

set flow_lib [expr {[info exists ::env(FLOW_LIB_DIR)] ? $::env(FLOW_LIB_DIR) : "flow/lib"}]
source $flow_lib/common.tcl
source $flow_lib/report_timing.tcl

if {![info exists ::env(PROBE_OUT)] || $::env(PROBE_OUT) eq ""} {
  fail "hold probe: PROBE_OUT is not set"
}
set probe_out $::env(PROBE_OUT)
set probe_margin 10.0

read_views
read_db $flow_dir/3_place.odb
read_constraints {func shift}
set_layers
source_block clock.tcl
set_mode func
build_clock_trees
if {[file exists $block_dir/scan_order.tcl] && [file exists $flow_dir/scan_chains.txt]} {
  source_block scan_order.tcl
  order_chains_by_leaf $flow_dir/scan_chains.txt $probe_out.scan_chains.txt
}
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  read_strict_sdc $mode [set ${mode}_sdc]
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc probe_class {name} {
  if {![string match */* $name]} { return output }
  if {[regexp {/SI$} $name]} { return si }
  if {[regexp {u_sampler\.u_sync\.stage1_q.*/D$} $name]} { return line_stage1 }
  if {[regexp {u_macro/} $name]} { return memory }
  if {[regexp {scan_lockup} $name]} { return lockup }
  return data
}

puts [format "%-6s %-7s %-12s %8s %10s %10s" mode corner class "under10" violating "worst ps"]
foreach mode {func shift} {
  set_mode $mode
  foreach corner {ff ss} {
    set file "${probe_out}_${mode}_${corner}.txt"
    set out [open $file w]
    array unset count
    array unset failing
    array unset worst
    foreach end [sta::find_timing_paths -path_delay min -scene ${mode}_$corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $probe_margin] {
      set name  [get_full_name [$end pin]]
      set slack [expr {[$end slack] * 1e12}]
      set class [probe_class $name]
      puts $out [format "%s\t%.1f\t%s\t%s" $class $slack $name [get_full_name [get_property $end startpoint]]]
      incr count($class)
      if {$slack < 0} { incr failing($class) }
      if {![info exists worst($class)] || $slack < $worst($class)} { set worst($class) $slack }
    }
    close $out
    foreach class {line_stage1 si data memory lockup output} {
      if {[info exists count($class)]} {
        puts [format "%-6s %-7s %-12s %8d %10d %10.1f" $mode $corner $class $count($class) \
                [expr {[info exists failing($class)] ? $failing($class) : 0}] $worst($class)]
      }
    }
  }
}
