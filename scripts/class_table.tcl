# ============================================================================
# class_table.tcl    Failing setup paths of one layout, by path class
# ============================================================================

# Times a final database with a mode's constraints at one corner and sorts
# every endpoint below a slack bound into the path classes that the
# specification's latency table and the clock-pair report name, so that each
# class can be given its worst slack, its endpoint count and a lever.
#
# Environment: CLASS_ODB, CLASS_SDC, CLASS_SPEF, CLASS_CORNER (SS or FF),
# CLASS_OUT, PLATFORM_DIR; CLASS_BOUND_PS (default 0), CLASS_DELAY (max).

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLASS_TABLE FAIL: $name is not set"
    exit 2
  }
  return $::env($name)
}

set database     [need_env CLASS_ODB]
set sdc_file     [need_env CLASS_SDC]
set spef_file    [need_env CLASS_SPEF]
set corner       [need_env CLASS_CORNER]
set out_file     [need_env CLASS_OUT]
set platform_dir [need_env PLATFORM_DIR]
set bound_ps     [expr {[info exists ::env(CLASS_BOUND_PS)] ? $::env(CLASS_BOUND_PS) : 0.0}]
set delay        [expr {[info exists ::env(CLASS_DELAY)] ? $::env(CLASS_DELAY) : "max"}]
set lib_dir      $platform_dir/lib/NLDM
set macro_names  {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}

# CLASS_SPEF names a SPEF file, or 'placement' for placement estimates or
# 'extract' for extraction from the database's own routing
set inputs [list $database $sdc_file]
if {$spef_file ni {placement extract}} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "CLASS_TABLE FAIL: $file is missing"
    exit 2
  }
}
if {$corner ni {SS FF} || $delay ni {max min}} {
  puts "CLASS_TABLE FAIL: corner $corner or delay $delay unknown"
  exit 2
}

foreach vt {LVT RVT SLVT} {
  foreach file [list \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

read_db $database

# A placed database has no clock tree yet, so its clocks stay ideal and the
# port budgets count from the clock edge
if {$spef_file eq "placement"} {
  read_sdc $sdc_file
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
if {$spef_file eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$spef_file ne "placement"} {
  read_spef $spef_file
}

# ============================================================================
# Classes
# ============================================================================

# Named classes, first match wins: name, start pattern, end pattern. The
# patterns match the start and end instance names (or port names).
set named {
  {"Word pick"                      u_scanner*                               u_scanner*}
  {"Capture into the scanner"       g_sampler*                               u_scanner*}
  {"RECORD request"                 u_scanner*                               g_bank*}
  {"Status read-modify-write"       g_bank*.u_ram.u_macro                    g_bank*.u_ram.u_macro}
  {"Status bank, other"             g_bank*                                  g_bank*}
  {"Dispatch bit set"               g_bank*                                  g_dispatch*}
  {"Bitmap pick, read address"      g_dispatch*                              g_dispatch*.u_dispatch.u_cfg_ram.u_macro}
  {"Configuration word registered"  g_dispatch*.u_dispatch.u_cfg_ram.u_macro g_dispatch*}
  {"Configuration link into dispatch" u_cfg_link*                            g_dispatch*}
  {"Grant registered"               g_dispatch*                              g_router*}
  {"Router to dispatch (recheck, CLASSIFY queued)" g_router*                 g_dispatch*}
  {"Dispatch internal"              g_dispatch*                              g_dispatch*}
  {"CLASSIFY issued"                g_dispatch*                              g_bank*}
  {"Result bus"                     g_bank*                                  g_router*}
  {"Router to router"               g_router*                                g_router*}
  {"Rank, FIFO write"               g_router*                                u_msg_fifo*}
  {"FIFO read"                      u_msg_fifo*                              u_axi_wr*}
}

proc unit_of {name} {
  set parts [split $name .]
  set unit [lindex $parts 0]
  regsub -all {\\?\[[0-9]+\\?\]} $unit {[*]} unit
  return $unit
}

proc base_of {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  return $name
}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

proc object_name {pin} {
  if {[is_port $pin]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

proc classify {end start_pin end_pin start_clock end_clock} {
  set start [object_name $start_pin]
  set finish [object_name $end_pin]
  set end_name [get_full_name $end_pin]
  if {[$end is_gated_clock]} {
    return "Clock-gating check ($start_clock to $end_clock)"
  }
  if {[$end is_path_delay]} {
    return "Asynchronous bound (set_max_delay) into [unit_of $finish]"
  }
  if {[is_port $start_pin]} {
    regsub {\[[0-9]+\]$} $start {} port
    return "Input port $port"
  }
  if {[is_port $end_pin]} {
    regsub {\[[0-9]+\]$} $finish {} port
    return "Output port $port"
  }
  foreach entry $::named {
    lassign $entry name from to
    if {[string match $from $start] && [string match $to $finish]} {
      if {$start_clock ne $end_clock} {
        return "$name ($start_clock to $end_clock)"
      }
      return $name
    }
  }
  set label "[unit_of $start] to [unit_of $finish]"
  if {$start_clock ne $end_clock} {
    append label " ($start_clock to $end_clock)"
  }
  return $label
}

# ============================================================================
# Endpoints
# ============================================================================

# The search takes its bound in the constraints' unit (ps); path ends give
# their slack in seconds
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $bound_ps]

array set count {}
array set worst {}
array set example {}
array set pairs {}
foreach end $ends {
  set slack [expr {[$end slack] * 1e12}]
  set start_pin [get_property $end startpoint]
  set end_pin [$end pin]
  set start_clock [get_property [get_property $end startpoint_clock] full_name]
  set end_clock [get_property [get_property $end endpoint_clock] full_name]
  if {[catch {classify $end $start_pin $end_pin $start_clock $end_clock} class]} {
    set class "Unclassified: $class"
  }
  incr count($class)
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "[get_full_name $start_pin] -> [get_full_name $end_pin]"
  }
  set pair "[base_of [object_name $start_pin]] -> [base_of [object_name $end_pin]]"
  dict incr pairs($class) $pair
}

set channel [open $out_file w]
puts $channel "# Class table: $database (generated by scripts/class_table.tcl, make grade-class-table)"
puts $channel "# constraints $sdc_file, corner $corner, parasitics $spef_file"
puts $channel "# $delay paths, endpoints with slack below $bound_ps ps: [llength $ends]"
puts $channel ""
puts $channel [format "%-64s %9s %9s" class "worst ps" endpoints]
set order {}
foreach class [array names count] {
  lappend order [list $class $worst($class)]
}
foreach item [lsort -real -index 1 $order] {
  set class [lindex $item 0]
  puts $channel [format "%-64s %9.1f %9d" $class $worst($class) $count($class)]
}
puts $channel ""
foreach item [lsort -real -index 1 $order] {
  set class [lindex $item 0]
  puts $channel "== $class"
  puts $channel "   worst: $example($class)"
  set ranked {}
  dict for {pair n} $pairs($class) {
    lappend ranked [list $pair $n]
  }
  foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 4] {
    puts $channel [format "   %6d  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

# ============================================================================
# Status read-modify-write
# ============================================================================

# From each status bank's macro read to its own write data and mask. The
# memories have a typical view only, so the figures are estimates.
if {$delay eq "max"} {
  puts $channel ""
  puts $channel "Status read-modify-write, macro read to macro write data and mask (ps, estimate: typical-only memory view)"
  puts $channel [format "%-5s %9s  %s" bank slack "start / end"]
  foreach bank {0 1 2 3} {
    set macro "g_bank?${bank}?.u_status_bank.u_ram.u_macro"
    set targets [get_pins -quiet [list $macro/wdata_in* $macro/wmask_in*]]
    if {![llength [get_cells -quiet $macro]] || ![llength $targets]} {
      puts "CLASS_TABLE FAIL: no macro or write pins for status bank $bank"
      exit 1
    }
    set ends [find_timing_paths -from [get_cells $macro] -to $targets -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "CLASS_TABLE FAIL: no path from the read to the write of status bank $bank"
      exit 1
    }
    set end [lindex $ends 0]
    puts $channel [format "%-5s %9.1f  %s / %s" $bank [expr {[$end slack] * 1e12}] \
                     [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
}
close $channel
puts "CLASS_TABLE DONE: [llength $ends] endpoints in [array size count] classes, $out_file"
