# ============================================================================
# clock_report.tcl    Clock insertion, skew and crossings after the tree
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK_REPORT FAIL: $name is not set"
    exit 2
  }
  return $::env($name)
}

set database      [need_env CLOCK_ODB]
set mode          [need_env CLOCK_MODE]
set corner        [need_env CLOCK_CORNER]
set sdc_file      [need_env CLOCK_SDC]
set platform_dir  [need_env PLATFORM_DIR]
set parasitics    [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "extract"}]
set lib_dir       $platform_dir/lib/NLDM
set macro_names   {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}
set vt_flavours   {LVT RVT SLVT}

foreach file [list $database $sdc_file] {
  if {![file exists $file]} {
    puts "CLOCK_REPORT FAIL: $file is missing"
    exit 2
  }
}
if {$corner ni {ss ff} || $parasitics ni {extract placement}} {
  puts "CLOCK_REPORT FAIL: corner $corner or parasitics $parasitics unknown"
  exit 2
}

# ============================================================================
# Targets
# ============================================================================

# Insertion at SS from the clk_core port, in ps, as the specification's
# clock-tree section states it: the mean over the clk_core sinks within
# 10 ps of 350, and the latest sink of each divided clock at most 420. The
# 10 ps is the headroom that the SoC plan leaves: the neighbours' divided
# sinks sit 70 ps after their clk_core sinks (420 against 350), under the
# 80 ps crossing skew.
set insertion_target    [dict create clk_core 350 clk_div2 420 clk_div4 420]
set insertion_rule      [dict create clk_core mean clk_div2 latest clk_div4 latest]
set insertion_tolerance 10
set domain_skew_limit   80
set crossing_skew_limit 80
set crossing_paths      20000
set synchronous_clocks  {clk_core clk_div2 clk_div4}
set clock_pairs         {{clk_core clk_div2} {clk_core clk_div4} {clk_div2 clk_core}
                         {clk_div4 clk_core} {clk_div2 clk_div4} {clk_div4 clk_div2}}

# Multicycle paths of the func constraints: name, launching clock, capture
# cells, setup and hold multipliers in core cycles
set multicycle_paths    {{sampler_to_scanner clk_div4 u_scanner.acc_q* 4 3}}

# The dividers are clock-generation cells at the root, not sinks
set root_cells          {u_clk_rst.div2_q* u_clk_rst.div4_q*}

if {[info exists ::env(CLOCK_TARGETS)] && $::env(CLOCK_TARGETS) ne ""} {
  puts "Targets from $::env(CLOCK_TARGETS)"
  source $::env(CLOCK_TARGETS)
}

# ============================================================================
# Views and layout
# ============================================================================

# One corner a session: with several loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast corner too.
set upper [string toupper $corner]
foreach vt $vt_flavours {
  foreach file [list \
      asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib \
      asap7sc7p5t_INVBUF_${vt}_${upper}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${upper}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_${upper}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_${upper}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

read_db $database

# Port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
if {$parasitics eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

puts "Clock report of $database, mode $mode, corner [string toupper $corner], $parasitics parasitics"
puts ""

set failures {}
proc miss {text} {
  lappend ::failures $text
}

# ============================================================================
# Arrival at the sinks
# ============================================================================

# Clock arrival at one clock pin, midway between the early and late arrival
# as the tree report gives it; the derates split them by 10%.
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  set head "([get_name $clock] ^) r "
  set at   [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_root_cell {name} {
  foreach pattern $::root_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# dict instance -> arrival (ps) for the edge-triggered sinks of a clock
proc sink_arrivals {clock corner} {
  set arrivals [dict create]
  set unread   0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {[is_root_cell $instance]} {
      continue
    }
    set at [pin_arrival $pin [get_clocks $clock] $corner]
    if {$at eq ""} {
      incr unread
      continue
    }
    dict set arrivals $instance $at
  }
  if {$unread} {
    miss "$clock at [string toupper $corner]: no clock arrival at $unread sinks"
  }
  return $arrivals
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ============================================================================
# Insertion and skew within each clock
# ============================================================================

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [get_property $clock sources]] && ![string match *_out $name]} {
    lappend clocks $name
  }
}
set tree_clocks [expr {$mode eq "func" ? [lsearch -all -inline -not $clocks clk_aon] : $clocks}]

puts [string repeat = 78]
puts "Insertion from the clock port and skew among the sinks (ps)"
puts [string repeat = 78]
puts [format "%-9s %-7s %7s %9s %9s %9s %7s  %s" clock corner sinks least mean most skew result]

array set arrival_of {}
foreach corner [list $corner] {
  foreach clock $tree_clocks {
    set arrivals [sink_arrivals $clock $corner]
    set arrival_of($clock,$corner) $arrivals
    if {![dict size $arrivals]} {
      miss "$clock at [string toupper $corner]: no sinks"
      puts [format "%-9s %-7s %7d %9s %9s %9s %7s  %s" $clock [string toupper $corner] 0 - - - - FAIL]
      continue
    }
    lassign [stats [dict values $arrivals]] count least mean most
    set skew   [expr {$most - $least}]
    set result pass
    if {$mode eq "func" && $skew > $domain_skew_limit} {
      set result FAIL
      miss [format "%s at %s: skew %.1f ps over %d" $clock [string toupper $corner] $skew $domain_skew_limit]
    }
    if {$mode eq "func" && $corner eq "ss" && [dict exists $insertion_target $clock]} {
      set target [dict get $insertion_target $clock]
      set rule   [expr {[dict exists $insertion_rule $clock] ? [dict get $insertion_rule $clock] : "mean"}]
      if {$rule eq "latest"} {
        if {$most > $target} {
          set result FAIL
          miss [format "%s at SS: latest sink %.1f ps, at most %d" $clock $most $target]
        }
        append result [format " (latest at most %d)" $target]
      } else {
        if {abs($mean - $target) > $insertion_tolerance} {
          set result FAIL
          miss [format "%s at SS: mean insertion %.1f ps, target %d +- %d" $clock $mean $target $insertion_tolerance]
        }
        append result [format " (mean %d +- %d)" $target $insertion_tolerance]
      }
    }
    if {$mode ne "func"} {
      set result "no limit"
    }
    puts [format "%-9s %-7s %7d %9.1f %9.1f %9.1f %7.1f  %s" $clock [string toupper $corner] \
            $count $least $mean $most $skew $result]
  }
}
puts ""

# ============================================================================
# Synchronous clock pairs
# ============================================================================

# Register instance of a path end's start or end pin
proc pin_instance {pin} {
  set instance [$pin instance]
  return [expr {$instance eq "NULL" || $instance eq "" ? "" : [get_full_name $instance]}]
}

# {paths worst_slack} of the paths between two clocks in one corner
proc pair_slack {from to corner delay} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
              -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {0 "" ""}
  }
  set end [lindex $ends 0]
  set where "[get_full_name [$end startpoint]] to [get_full_name [$end pin]]"
  return [list [llength $ends] [expr {[$end slack] * 1e12}] $where]
}

# {paths worst_skew launch capture}: capture arrival less launch arrival at
# the two clock pins of each register-to-register setup path
proc pair_skew {from to corner} {
  set launch_at  $::arrival_of($from,$corner)
  set capture_at $::arrival_of($to,$corner)
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
              -path_delay max -group_path_count $::crossing_paths -endpoint_path_count 4 \
              -unique_paths_to_endpoint]
  set paths 0
  set worst 0.0
  set pair  {- -}
  foreach end $ends {
    set start  [pin_instance [$end startpoint]]
    set finish [pin_instance [$end pin]]
    if {![dict exists $launch_at $start] || ![dict exists $capture_at $finish]} {
      continue
    }
    set skew [expr {[dict get $capture_at $finish] - [dict get $launch_at $start]}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
      set pair  [list $start $finish]
    }
    incr paths
  }
  return [list $paths [llength $ends] $worst {*}$pair]
}

if {$mode eq "func"} {
  puts [string repeat = 78]
  puts "Synchronous clock pairs (ps): worst setup and hold slack, crossing skew"
  puts [string repeat = 78]
  puts [format "%-9s %-9s %-6s %7s %9s %9s %7s %9s  %s" from to corner paths setup hold "reg/reg" "skew" result]
  set worst_pairs {}
  foreach corner [list $corner] {
    foreach pair $clock_pairs {
      lassign $pair from to
      if {$from ni $tree_clocks || $to ni $tree_clocks} {
        continue
      }
      lassign [pair_slack $from $to $corner max] setup_paths setup setup_where
      lassign [pair_slack $from $to $corner min] hold_paths hold hold_where
      if {!$setup_paths && !$hold_paths} {
        puts [format "%-9s %-9s %-6s %7s %9s %9s %7s %9s  %s" $from $to [string toupper $corner] \
                none - - - - "no paths"]
        continue
      }
      lassign [pair_skew $from $to $corner] paths listed skew start finish
      set result pass
      if {$setup ne "" && $setup < 0} {
        set result FAIL
        miss [format "%s to %s at %s: setup slack %.1f ps, %s" $from $to [string toupper $corner] $setup $setup_where]
      }
      if {$hold ne "" && $hold < 0} {
        set result FAIL
        miss [format "%s to %s at %s: hold slack %.1f ps, %s" $from $to [string toupper $corner] $hold $hold_where]
      }
      if {abs($skew) > $crossing_skew_limit} {
        set result FAIL
        miss [format "%s to %s at %s: crossing skew %.1f ps over %d (%s to %s)" \
                $from $to [string toupper $corner] $skew $crossing_skew_limit $start $finish]
      }
      if {$listed >= $crossing_paths} {
        append result " (first $crossing_paths paths)"
      }
      # Paths with a port, latch or clock gate at one end have no register pair
      if {!$paths} {
        append result ", no register pair"
      }
      puts [format "%-9s %-9s %-6s %7d %9s %9s %7d %9s  %s" $from $to [string toupper $corner] \
              $listed [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
              [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $paths \
              [expr {$paths ? [format %.1f $skew] : "-"}] $result]
      lappend worst_pairs [list $from $to [string toupper $corner] $start $finish]
    }
  }
  puts ""
  puts "Worst crossing registers (launch / capture):"
  foreach entry $worst_pairs {
    lassign $entry from to where start finish
    puts [format "  %-9s %-9s %-3s %s / %s" $from $to $where $start $finish]
  }
  puts ""

  # ==========================================================================
  # Multicycle paths
  # ==========================================================================

  # The multiplier in force is read back from the paths: the distance from
  # the launch edge to the capture edge, in core periods.
  set core_period [expr {[get_property [get_clocks clk_core] period]}]
  puts [string repeat = 78]
  puts "Multicycle paths (ps)"
  puts [string repeat = 78]
  puts [format "%-20s %-6s %7s %9s %7s %9s %7s  %s" path corner paths setup cycles hold cycles result]
  foreach entry $multicycle_paths {
    lassign $entry name from capture setup_cycles hold_cycles
    set cells [get_cells -quiet $capture]
    if {![llength $cells]} {
      miss "$name: no capture cells $capture"
      puts [format "%-20s %-6s %7s  %s" $name - - "FAIL, no cells"]
      continue
    }
    foreach corner [list $corner] {
      set result pass
      set setup_ends [find_timing_paths -from [get_clocks $from] -to $cells \
                        -path_delay max -group_path_count 1 -endpoint_path_count 1]
      set hold_ends  [find_timing_paths -from [get_clocks $from] -to $cells \
                        -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {![llength $setup_ends] || ![llength $hold_ends]} {
        miss "$name at [string toupper $corner]: no paths"
        puts [format "%-20s %-6s %7s  %s" $name [string toupper $corner] 0 "FAIL, no paths"]
        continue
      }
      set setup_end [lindex $setup_ends 0]
      set hold_end  [lindex $hold_ends 0]
      set setup     [expr {[$setup_end slack] * 1e12}]
      set hold      [expr {[$hold_end slack] * 1e12}]
      set setup_distance [expr {[$setup_end target_clk_time] * 1e12 / $core_period}]
      set hold_distance  [expr {[$hold_end target_clk_time] * 1e12 / $core_period}]
      # Hold is checked one core edge before the setup edge, moved back by
      # the hold multiplier: with 4 and 3 that is the launch edge itself.
      set hold_expected [expr {$setup_cycles - 1 - $hold_cycles}]
      if {abs($setup_distance - $setup_cycles) > 0.01 || abs($hold_distance - $hold_expected) > 0.01} {
        set result FAIL
        miss [format "%s at %s: edges %.2f and %.2f core periods apart, not %d and %d" $name \
                [string toupper $corner] $setup_distance $hold_distance $setup_cycles $hold_expected]
      }
      if {$setup < 0 || $hold < 0} {
        set result FAIL
        miss [format "%s at %s: slack %.1f setup, %.1f hold" $name [string toupper $corner] $setup $hold]
      }
      puts [format "%-20s %-6s %7d %9.1f %7.2f %9.1f %7.2f  %s" $name [string toupper $corner] \
              [llength [get_cells $cells]] $setup $setup_distance $hold $hold_distance $result]
    }
  }
  puts ""
}

# ============================================================================
# Clock-path slew
# ============================================================================

# A limit exists only where the constraints set one with -clock_path
set slew_limit ""
set channel [open $sdc_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+.*-clock_path} $line -> value]
      || [regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
    set slew_limit $value
  }
}
close $channel

puts [string repeat = 78]
puts "Clock-path slew"
puts [string repeat = 78]
if {$slew_limit eq ""} {
  puts "No set_max_transition -clock_path in $sdc_file, so clock slew is not checked here."
} else {
  set over  0
  set worst 0.0
  set worst_pin -
  set pins  0
  foreach clock $tree_clocks {
    foreach pin [get_pins -hierarchical -filter "is_clock_network == 1"] {
      incr pins
      set slew [expr {[get_property $pin slew_max] }]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        incr over
      }
    }
    break
  }
  puts [format "%d clock-tree pins, worst %.1f ps at %s, limit %s ps" $pins $worst $worst_pin $slew_limit]
  if {$over} {
    miss "$over clock-tree pins over the slew limit of $slew_limit ps"
  }
}
puts ""

# ============================================================================
# Result
# ============================================================================

if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "CLOCK_REPORT FAIL: [llength $failures] targets missed in mode $mode"
  exit 1
}
puts "CLOCK_REPORT PASS: mode $mode"
exit 0
