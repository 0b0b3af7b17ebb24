# ============================================================================
# report_timing.tcl    Placed timing per clock and per mode
# ============================================================================

# Setup is judged at SS and hold at FF, with the derates and uncertainty of
# the constraints. Clocks are still ideal at this stage. Both modes must be
# read before report_placed_timing.

set report_paths 20

# ============================================================================
# Helpers
# ============================================================================

# {group slack ...} of the worst slack of each path group in one scene
proc group_slacks {scene delay} {
  with_output_to_variable text {
    report_checks -scene $scene -path_delay $delay -format slack_only
  }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s*$} $line -> group slack]} {
      lappend slacks $group $slack
    }
  }
  return $slacks
}

# Total negative slack and failing endpoints of one path group
proc group_tns {scene delay group} {
  with_output_to_variable text {
    report_checks -scene $scene -path_delay $delay -path_group $group \
      -format end -group_path_count 1000000 -slack_max 0
  }
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $total $count]
}

# {endpoint slack ...} of the worst endpoints over all path groups
proc worst_endpoints {scene delay count} {
  with_output_to_variable text {
    report_checks -scene $scene -path_delay $delay -format end -group_path_count $count
  }
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      lappend ends [list $pin $slack]
    }
  }
  return [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
}

# ============================================================================
# Mode summary
# ============================================================================

proc report_mode {channel mode} {
  set_mode $mode
  puts $channel [string repeat = 78]
  puts $channel "Mode $mode"
  puts $channel [string repeat = 78]
  puts $channel ""
  puts $channel "Worst slack by path group, setup at SS (${mode}_ss) and hold at FF (${mode}_ff), in ps."
  puts $channel ""
  puts $channel [format "%-16s %10s %12s %10s %12s %10s" \
    group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS"]
  puts $channel [string repeat - 78]

  set setup [group_slacks ${mode}_ss max]
  set hold  [group_slacks ${mode}_ff min]
  set groups [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
  foreach group $groups {
    set setup_wns "-"
    set setup_tns "-"
    set failing   "-"
    set hold_wns  "-"
    set hold_tns  "-"
    if {[dict exists $setup $group]} {
      set setup_wns [format %.1f [dict get $setup $group]]
      lassign [group_tns ${mode}_ss max $group] total failing
      set setup_tns [format %.1f $total]
    }
    if {[dict exists $hold $group]} {
      set hold_wns [format %.1f [dict get $hold $group]]
      set hold_tns [format %.1f [lindex [group_tns ${mode}_ff min $group] 0]]
    }
    puts $channel [format "%-16s %10s %12s %10s %12s %10s" \
      $group $setup_wns $setup_tns $failing $hold_wns $hold_tns]
  }
  puts $channel ""
}

# ============================================================================
# Report
# ============================================================================

proc report_worst_paths {channel mode scene delay title} {
  set_mode $mode
  puts $channel [string repeat = 78]
  puts $channel "Mode $mode: $::report_paths worst $title paths at [string toupper [lindex [split $scene _] end]]"
  puts $channel [string repeat = 78]
  puts $channel ""
  set ends [worst_endpoints $scene $delay $::report_paths]
  foreach end $ends {
    puts $channel [format "  %10.1f  %s" [lindex $end 1] [lindex $end 0]]
  }
  puts $channel ""
  if {$delay ne "max"} {
    return
  }
  foreach end $ends {
    with_output_to_variable text {
      report_checks -scene $scene -path_delay $delay -to [lindex $end 0] \
        -fields {slew capacitance fanout} -digits 1
    }
    puts $channel $text
  }
}

proc report_placed_timing {file} {
  set channel [open $file w]
  puts $channel "Placed timing of $::design_top: ideal clocks, placement parasitics, setup at SS, hold at FF"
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
  puts "Timing report: $file"
}
