# ============================================================================
# check_handoff_sdc.tcl    Standalone hand-off SDC timed beside sign-off's
# ============================================================================

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF_SDC FAIL: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc stop {message} {
  puts "HANDOFF_SDC FAIL: $message"
  exit 2
}

set database     [need_env HANDOFF_ODB]
set spef         [need_env HANDOFF_SPEF]
set sdc_file     [need_env HANDOFF_SDC]
set mode         [need_env HANDOFF_MODE]
set corner       [need_env HANDOFF_CORNER]
set reading      [need_env HANDOFF_READING]
set out_dir      [need_env HANDOFF_OUT]
set platform_dir [need_env PLATFORM_DIR]
set tolerance    [expr {[info exists ::env(HANDOFF_TOLERANCE_PS)] ? $::env(HANDOFF_TOLERANCE_PS) : 0.5}]
set lib_dir      $platform_dir/lib/NLDM
set macro_names  {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}
set upper        [string toupper $corner]

if {$mode ni {func shift} || $corner ni {ss ff} || $reading ni {signoff standalone}} {
  stop "mode $mode, corner $corner or reading $reading unknown"
}
foreach file [list $database $spef $sdc_file] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}
file mkdir $out_dir
set figures_file $out_dir/${mode}_${corner}_$reading.tsv
set written_file $out_dir/${mode}_${corner}_signoff.sdc
file delete $figures_file
if {$reading eq "signoff"} {
  file delete $written_file
}

# The hand-off file must stand on its own
if {$reading eq "standalone"} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  foreach {pattern what} {
    {(?n)^\s*source\M}                    "sources a file"
    {(?n)(^|[\s\{\["])/[A-Za-z]}           "names an absolute path"
    {(at_mean|mean_clock)_arrival}         "calls the sign-off helper"
  } {
    if {[regexp -- $pattern $text]} {
      puts "HANDOFF_SDC FAIL: $sdc_file $what"
      exit 1
    }
  }
}

# ============================================================================
# Design, parasitics and constraints
# ============================================================================

foreach vt {LVT RVT SLVT} {
  foreach file [list \
      asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib \
      asap7sc7p5t_INVBUF_${vt}_${upper}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${upper}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_${upper}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_${upper}_nldm_211120.lib.gz] {
    if {[catch {read_liberty $lib_dir/$file} message]} {
      stop "cannot read $lib_dir/$file: $message"
    }
  }
}
foreach macro $macro_names {
  if {[catch {read_liberty $lib_dir/$macro.lib} message]} {
    stop "cannot read $lib_dir/$macro.lib: $message"
  }
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
if {[catch {read_spef $spef} message]} {
  stop "cannot read $spef: $message"
}

# A query that matches nothing stops the reading: the timer would only warn,
# and the constraint on that name would be lost from the comparison.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set found [::loose_$command {*}$args]
  if {[llength $found] || "-quiet" in $args} {
    return $found
  }
  error "$command $args matches nothing"
}

foreach command $queries {
  rename ::$command ::loose_$command
  interp alias {} ::$command {} strict_query $command
}
set ::clock_tree_built 1
set failed [catch {read_sdc $sdc_file} message]
foreach command $queries {
  interp alias {} ::$command {}
  rename ::loose_$command ::$command
}
if {$failed} {
  stop "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]
if {$reading eq "signoff"} {
  write_sdc -map_hpins -digits 6 $written_file
}

# ============================================================================
# Worst slack by path group and by port group
# ============================================================================

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# figures: {kind group check} -> {slack ps, worst object}
set figures [dict create]
proc keep {kind group check slack object} {
  set key [list $kind $group $check]
  if {![dict exists $::figures $key] || $slack < [lindex [dict get $::figures $key] 0]} {
    dict set ::figures $key [list $slack $object]
  }
}

set checks {max setup min hold}

foreach {delay check} $checks {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    keep path [$end path_group_name] $check [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]
  }
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  foreach {delay check} $checks {
    foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      keep inputs [clock_name [$end source_clk]] $check [expr {[$end slack] * 1e12}] $name
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  foreach {delay check} $checks {
    foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      keep outputs [clock_name [$end target_clk]] $check [expr {[$end slack] * 1e12}] $name
    }
  }
}

set paths  [llength [lsearch -all -index 0 [dict keys $figures] path]]
set ports  [expr {[dict size $figures] - $paths}]
if {!$paths || !$ports} {
  stop "the $reading reading of $sdc_file found $paths path groups and $ports port groups"
}
set channel [open $figures_file w]
puts $channel "sdc\t[file normalize $sdc_file]"
dict for {key value} $figures {
  lassign $value slack object
  puts $channel [join [concat $key [format %.4f $slack] [list $object]] \t]
}
close $channel
puts "HANDOFF_SDC [string toupper $reading] DONE: $mode at $upper, $paths path and $ports port figures in $figures_file"
if {$reading eq "signoff"} {
  exit 0
}

# ============================================================================
# Comparison
# ============================================================================

set signoff_file $out_dir/${mode}_${corner}_signoff.tsv
if {![file readable $signoff_file]} {
  stop "$signoff_file is missing; run the signoff reading first"
}
set signoff [dict create]
set channel [open $signoff_file]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] kind group check slack object
  if {$kind eq "sdc"} {
    set signoff_sdc $group
    continue
  }
  if {$check ni {setup hold} || ![string is double -strict $slack]} {
    stop "cannot read '$line' in $signoff_file"
  }
  dict set signoff [list $kind $group $check] [list $slack $object]
}
close $channel
if {![dict size $signoff] || ![info exists signoff_sdc]} {
  stop "no figures or no constraints named in $signoff_file"
}

puts ""
puts "Hand-off SDC of mode $mode at $upper: worst slack in ps, sign-off constraints"
puts "against [file tail $sdc_file], tolerance $tolerance ps"
puts ""
puts [format "%-8s %-14s %-6s %11s %11s %8s  %s" kind group check sign-off standalone diff "worst (sign-off)"]
set failures {}
set keys [lsort -unique [concat [dict keys $signoff] [dict keys $figures]]]
set compared 0
foreach kind {path inputs outputs} {
  set groups [lsort -unique [lmap key $keys { if {[lindex $key 0] ne $kind} continue; lindex $key 1 }]]
  foreach group $groups {
    foreach check {setup hold} {
      set key [list $kind $group $check]
      if {$key ni $keys} continue
      if {![dict exists $signoff $key] || ![dict exists $figures $key]} {
        set side [expr {[dict exists $signoff $key] ? "sign-off" : "standalone"}]
        lappend failures "$kind $group $check only in the $side reading"
        puts [format "%-8s %-14s %-6s %11s %11s %8s  only in the %s reading" $kind $group $check - - - $side]
        continue
      }
      lassign [dict get $signoff $key] before object
      set after [lindex [dict get $figures $key] 0]
      set diff  [expr {$after - $before}]
      set mark  ""
      if {abs($diff) > $tolerance} {
        set mark " <"
        lappend failures [format "%s %s %s differs by %.3f ps" $kind $group $check $diff]
      }
      incr compared
      puts [format "%-8s %-14s %-6s %11.3f %11.3f %8.3f  %s%s" $kind $group $check $before $after \
              [expr {abs($diff) < 0.0005 ? 0.0 : $diff}] $object $mark]
    }
  }
}

# ============================================================================
# The two files
# ============================================================================

# Lines of each file by command, as text: the sign-off file sets most port
# constraints on lists in one line, the written one port by port
set commands {current_design source create_clock create_generated_clock set_clock_uncertainty
              set_clock_latency set_propagated_clock set_case_analysis set_timing_derate
              set_driving_cell set_load set_input_delay set_output_delay set_max_delay
              set_false_path set_multicycle_path set_clock_groups}
proc command_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set counts [dict create]
  foreach command $::commands {
    dict set counts $command [regexp -all -line "^\\s*$command\\M" $text]
  }
  foreach option {-reference_pin -through} {
    dict set counts $option [regexp -all -- "$option\\M" $text]
  }
  return $counts
}
if {![file readable $signoff_sdc]} {
  stop "$signoff_sdc, read by the signoff reading, is gone"
}
set signoff_lines [command_lines $signoff_sdc]
set handed_lines  [command_lines $sdc_file]
puts ""
puts "Lines by command in [file tail $signoff_sdc] and [file tail $sdc_file]:"
dict for {command count} $signoff_lines {
  if {$count == 0 && [dict get $handed_lines $command] == 0} continue
  puts [format "  %-24s %6d %6d" $command $count [dict get $handed_lines $command]]
}

# Registers that the port delays count from, with the clock's arrival there
set references [dict create]
foreach {whole clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict incr references [list $clock $pin]
}
puts ""
puts "Port delays counted from a register's clock pin (-reference_pin), clock arrival there in ps:"
foreach reference [lsort [dict keys $references]] {
  lassign $reference clock pin
  set head "($clock ^) r "
  with_output_to_variable arrival [list report_arrival -digits 3 [get_pins $pin]]
  set at [string first $head $arrival]
  if {$at < 0 || [scan [string range $arrival $at+[string length $head] end] %f:%f early late] != 2} {
    lappend failures "no $clock arrival at $pin"
    continue
  }
  puts [format "  %-13s %4d delays  %-52s %9.3f early %9.3f late" $clock [dict get $references $reference] \
          $pin $early $late]
}
if {![dict size $references]} {
  puts "  none"
}

# Line by line against the timer's own writing of the sign-off reading
if {![file readable $written_file]} {
  stop "$written_file is missing; run the signoff reading first"
}
proc constraint_lines {file} {
  set channel [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^(#|\s*$)}]
  close $channel
  return $lines
}
set written [constraint_lines $written_file]
set handed  [constraint_lines $sdc_file]
set tally   [dict create]
set missing 0
set extra   0
foreach line $written {
  dict incr tally $line
}
foreach line $handed {
  if {[dict exists $tally $line] && [dict get $tally $line] > 0} {
    dict incr tally $line -1
  } else {
    incr extra
  }
}
dict for {line count} $tally {
  incr missing $count
}
puts ""
puts [format "Against the timer's writing of the sign-off reading (%d lines): %d lines missing, %d extra (printed, not judged)" \
        [llength $written] $missing $extra]

puts ""
if {[llength $failures]} {
  puts "HANDOFF_SDC FAIL: $mode at $upper, [llength $failures] of [llength $keys] figures, first: [lindex $failures 0]"
  exit 1
}
puts "HANDOFF_SDC PASS: $mode at $upper, $compared figures within $tolerance ps"
exit 0
