# ============================================================================
# eco_stage.tcl    Hold buffers on the routed database
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report_timing.tcl

# ============================================================================
# Routed layout and constraints
# ============================================================================

# The released flow pads its route stage; the functional ECO pads its own
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set result_stage [expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "5_eco"}]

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

# ============================================================================
# Endpoints
# ============================================================================

# The list comes from the route stage, which read the extracted parasitics.
# Extraction here would drop the router's patches from the database.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $eco_buffer]
set endpoints [dict create]
set channel [open $flow_dir/$source_stage.hold.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(func|shift)\s+(-?[0-9.]+)\s+(\S+)$} $line -> mode slack pin]} {
    fail "hold list: cannot read '$line'"
  }
  set count [expr {min($eco_buffer_limit, int(ceil(($eco_hold_target - $slack) / $eco_buffer_delay)))}]
  if {![dict exists $endpoints $pin] || [dict get $endpoints $pin] < $count} {
    dict set endpoints $pin $count
  }
}
close $channel
puts "Hold ECO: [dict size $endpoints] endpoints under $eco_hold_target ps"

# ============================================================================
# Buffers
# ============================================================================

# Every placed cell is held while the new buffers are legalized, so that no
# routed pin moves
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}

global_route -start_incremental

set added   0
set touched {}
dict for {pin count} $endpoints {
  set iterm [$block findITerm [string map {\\ {}} $pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    fail "hold list: no pin $pin"
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net    [$iterm getNet]
    set name   [format "eco_hold_%d" $added]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set padded [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $padded
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    lappend touched $net
    incr added
  }
}
puts "Hold ECO: $added buffers"

foreach inst $held {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets that lost a pin to a buffer are routed again
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route \
  -output_drc         $flow_dir/$result_stage.drc.rpt \
  -droute_time_limit  $route_time_limit \
  -or_seed            $route_seed

detailed_route -check_only -output_drc $flow_dir/$result_stage.drc.rpt
set channel [open $flow_dir/$result_stage.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set faults  [check_wiring]
puts [format "Hold ECO routing: %s router markers, %s wiring faults" $markers $faults]
if {$markers != 0 || $faults != 0} {
  write_db $flow_dir/$result_stage.failed.odb
  fail "the hold ECO left $markers markers and $faults wiring faults"
}
write_stage $result_stage

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set channel [open $flow_dir/$result_stage.timing.rpt w]
puts $channel "Timing of $design_top after the hold ECO: extracted parasitics, setup at SS, hold at FF"
puts $channel ""
foreach mode {func shift} {
  report_mode $channel $mode
}
foreach mode {func shift} {
  report_worst_paths $channel $mode ${mode}_ff min hold
}
close $channel
set_mode func
puts "Timing report: $flow_dir/$result_stage.timing.rpt"

stage_done eco
