# ============================================================================
# worst_paths.tcl    Worst paths of one mode and corner
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "WORST_PATHS FAIL: $name is not set"
    exit 2
  }
  return $::env($name)
}

set database      [need_env PATHS_ODB]
set mode          [need_env PATHS_MODE]
set corner        [need_env PATHS_CORNER]
set delay         [need_env PATHS_DELAY]
set sdc_file      [need_env PATHS_SDC]
set spef_file     [need_env PATHS_SPEF]
set figures_file  [need_env PATHS_FIGURES]
set signoff_paths [need_env PATHS_SIGNOFF_PATHS]
set signoff_sdc   [need_env PATHS_SIGNOFF_SDC]
set platform_dir  [need_env PLATFORM_DIR]
set path_count    [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]
set lib_dir       $platform_dir/lib/NLDM
set macro_names   {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}
set vt_flavours   {LVT RVT SLVT}

foreach file [list $database $sdc_file $spef_file $figures_file $signoff_paths] {
  if {![file exists $file]} {
    puts "WORST_PATHS FAIL: $file is missing"
    exit 2
  }
}
if {$mode ni {func shift} || $corner ni {ss ff} || $delay ni {max min}} {
  puts "WORST_PATHS FAIL: mode $mode, corner $corner or delay $delay unknown"
  exit 2
}

# ============================================================================
# Sign-off figure
# ============================================================================

# The sign-off's figures hold one worst slack a check, mode and corner, in
# ns, and its path report of that view names the worst path's endpoint.
set check     [expr {$delay eq "max" ? "setup" : "hold"}]
set upper     [string toupper $corner]
set key       ${check}_slack_${mode}_${upper}_ns
set tolerance [expr {[info exists ::env(PATHS_TOLERANCE)] ? $::env(PATHS_TOLERANCE) : 1.0}]

set channel [open $figures_file]
set figures [read $channel]
close $channel
if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $figures -> signoff_ns]} {
  puts "WORST_PATHS FAIL: no $key in $figures_file"
  exit 2
}
set signoff_slack [expr {$signoff_ns * 1000.0}]

set signoff_end   ""
set signoff_least ""
set endpoint      ""
set channel [open $signoff_paths]
foreach line [split [read $channel] \n] {
  regexp {^Endpoint: (\S+)} $line -> endpoint
  if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> value]
      && ($signoff_least eq "" || $value < $signoff_least)} {
    set signoff_least $value
    set signoff_end   $endpoint
  }
}
close $channel
if {$signoff_end eq ""} {
  puts "WORST_PATHS FAIL: no path in $signoff_paths"
  exit 2
}

# ============================================================================
# Views, layout and parasitics
# ============================================================================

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

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from a reference register that the SDC helper
# picks in each session, and this timer need not pick the sign-off's. The
# constraints that the sign-off wrote for this view name its register, so
# they are read in place of the project's SDC whenever they exist.
if {[file exists $signoff_sdc]} {
  set constraints $signoff_sdc

  # The sign-off wrote them in ns, while the libraries and reports are in ps
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $signoff_sdc
  set_cmd_units -time ps -capacitance fF -resistance kohm

  # Each clock's period read back in ps must be 1000 times the written one
  set channel [open $signoff_sdc]
  set written [regexp -all -inline {create_clock -name (\S+) -period ([0-9.]+)} [read $channel]]
  close $channel
  if {![llength $written]} {
    puts "WORST_PATHS FAIL: no clock in $signoff_sdc"
    exit 2
  }
  foreach {-> name period_ns} $written {
    set period_ps [get_property [get_clocks $name] period]
    puts [format "Clock %s period %.2f ps, written %s ns" $name $period_ps $period_ns]
    if {abs($period_ps - 1000.0 * $period_ns) > 0.01} {
      puts [format "WORST_PATHS FAIL: clock %s reads %.2f ps from %s, not %.2f" \
              $name $period_ps $signoff_sdc [expr {1000.0 * $period_ns}]]
      exit 2
    }
  }
} else {
  set constraints $sdc_file

  # Port budgets count from the tree's mean arrival once it is built
  set ::clock_tree_built 1
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

read_spef $spef_file

puts "Worst paths of $database, mode $mode, corner $upper, $check, constraints $constraints, parasitics $spef_file"
puts ""

# ============================================================================
# Worst paths
# ============================================================================

puts [string repeat = 78]
puts "The $path_count worst $check paths of each path group, by slack"
puts [string repeat = 78]
report_checks -path_delay $delay -group_path_count $path_count -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4
puts ""

# Worst path between two sets: {slack startpoint endpoint}, slack in ps
proc worst_between {from to delay} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay \
              -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
  return $worst
}

# ============================================================================
# Status read-modify-write
# ============================================================================

# From each status bank's macro read to its own write data and mask
if {$mode eq "func" && $delay eq "max"} {
  puts [string repeat = 78]
  puts "Status read-modify-write, macro read to macro write data (ps)"
  puts [string repeat = 78]
  puts [format "%-5s %9s  %s" bank setup "start / end"]
  set rmw_worst {}
  foreach bank {0 1 2 3} {
    set macro "g_bank?${bank}?.u_status_bank.u_ram.u_macro"
    set sources [get_cells -quiet $macro]
    set targets [get_pins -quiet [list $macro/wdata_in* $macro/wmask_in*]]
    if {![llength $sources] || ![llength $targets]} {
      puts "WORST_PATHS FAIL: no macro or write pins for status bank $bank"
      exit 1
    }
    set worst [worst_between $sources $targets max]
    if {![llength $worst]} {
      puts "WORST_PATHS FAIL: no path from the read to the write of status bank $bank"
      exit 1
    }
    lassign $worst slack start end
    puts [format "%-5s %9.1f  %s / %s" $bank $slack $start $end]
    if {![llength $rmw_worst] || $slack < [lindex $rmw_worst 0]} {
      set rmw_worst [list $slack $sources $targets]
    }
  }
  puts ""
  lassign $rmw_worst slack sources targets
  report_checks -path_delay max -from $sources -to $targets \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4
  puts ""
}

# ============================================================================
# Line edge to write-address valid
# ============================================================================

# Unit to unit along the latency chain, step numbers as in the
# specification's latency table. A unit pair also holds paths beside the
# chain, so each figure bounds the chain's own paths from below.
set chain_steps {
  {1-2 "Synchronizer, change vector"   g_sampler*                               g_sampler*}
  {3   "Capture into the scanner"      g_sampler*                               u_scanner*}
  {4   "Word pick"                     u_scanner*                               u_scanner*}
  {5   "RECORD request"                u_scanner*                               g_bank*}
  {5   "RECORD read-modify-write"      g_bank*                                  g_bank*}
  {6   "Dispatch bit set"              g_bank*                                  g_dispatch*}
  {7   "Bitmap pick, read address"     g_dispatch*                              g_dispatch*.u_dispatch.u_cfg_ram.u_macro}
  {8   "Configuration word registered" g_dispatch*.u_dispatch.u_cfg_ram.u_macro g_dispatch*}
  {9   "Grant registered"              g_dispatch*                              g_router*.u_router.gnt_*}
  {10  "CLASSIFY queued"               g_router*.u_router.gnt_*                 g_dispatch*}
  {11  "CLASSIFY issued"               g_dispatch*                              g_bank*}
  {12  "Result bus"                    g_bank*                                  g_router*}
  {13  "Rank, FIFO write"              g_router*                                u_msg_fifo*}
  {14  "FIFO read"                     u_msg_fifo*                              u_axi_wr*}
  {15  "AW registered"                 u_axi_wr*                                axi_awvalid}
}

if {$mode eq "func" && $delay eq "max"} {
  puts [string repeat = 78]
  puts "Latency chain, worst setup slack from unit to unit (ps)"
  puts [string repeat = 78]
  puts [format "%-5s %-30s %9s  %s" step name setup "start / end"]
  foreach step $chain_steps {
    lassign $step number name from to
    set sources [get_cells -quiet $from]
    set targets [get_ports -quiet $to]
    if {![llength $targets]} {
      set targets [get_cells -quiet $to]
    }
    if {![llength $sources] || ![llength $targets]} {
      puts "WORST_PATHS FAIL: step $number matches nothing ($from / $to)"
      exit 1
    }
    set worst [worst_between $sources $targets max]
    if {![llength $worst]} {
      puts [format "%-5s %-30s %9s" $number $name "no path"]
      continue
    }
    lassign $worst slack start end
    puts [format "%-5s %-30s %9.1f  %s / %s" $number $name $slack $start $end]
  }
  puts ""
}

# ============================================================================
# Result
# ============================================================================

set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
if {![llength $ends]} {
  puts "WORST_PATHS FAIL: no $check paths"
  exit 1
}
set worst ""
foreach end $ends {
  set slack [expr {[$end slack] * 1e12}]
  if {$worst eq "" || $slack < $worst} {
    set worst       $slack
    set worst_start [get_full_name [get_property $end startpoint]]
    set worst_end   [get_full_name [$end pin]]
  }
}
# A path's endpoint is its register, or the port itself
regsub {/[^/]*$} $worst_end {} worst_register
set difference [expr {$worst - $signoff_slack}]
puts [format "Worst %s slack %.2f ps (%s to %s), sign-off %.2f ps (%s, endpoint %s), difference %+.2f ps" \
        $check $worst $worst_start $worst_end $signoff_slack $key $signoff_end $difference]
set failures {}
if {abs($difference) > $tolerance} {
  lappend failures [format "slack differs from the sign-off by %+.2f ps, over %.1f" $difference $tolerance]
}
if {$worst_register ne $signoff_end} {
  lappend failures "worst endpoint $worst_register, the sign-off's $signoff_end"
}
if {[llength $failures]} {
  puts "WORST_PATHS FAIL: mode $mode $upper $check: [join $failures {; }]"
  exit 1
}
puts "WORST_PATHS PASS: mode $mode $upper $check"
exit 0
