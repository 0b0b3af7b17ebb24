# ============================================================================
# common.tcl    Platform views, corners and shared stage helpers
# ============================================================================

# ============================================================================
# Paths
# ============================================================================

set flow_dir      $::env(FLOW_DIR)
set block_dir     $::env(BLOCK_DIR)
set platform_dir  $::env(PLATFORM_DIR)
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set func_sdc      $::env(FUNC_SDC)
set shift_sdc     $::env(SHIFT_SDC)

set stage_start   [clock seconds]

# ============================================================================
# Failures
# ============================================================================

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# A stage never runs without one of its block scripts, because a skipped
# step still leaves a database that looks complete.
proc source_block {name} {
  set path $::block_dir/$name
  if {![file exists $path]} {
    fail "block script $path is missing"
  }
  puts "Sourcing $path"
  uplevel #0 [list source $path]
}

source_block setup.tcl
set_thread_count $threads

# ============================================================================
# Platform views
# ============================================================================

# Liberty files of one corner (SS or FF) for the chosen flavours, cells first
proc corner_libs {corner} {
  set files {}
  foreach vt $::vt_flavours {
    lappend files \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# LEF tag of a flavour: LVT -> L, RVT -> R, SLVT -> SL
proc vt_tag {vt} {
  return [string range $vt 0 end-2]
}

# The macros have one typical view, so the same file serves both corners. It
# is read once and named in both scenes.
proc read_views {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavours {
    read_lef $::lef_dir/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $::macro_names {
    read_lef $::lef_dir/$macro.lef
  }

  set macro_libs {}
  foreach macro $::macro_names {
    lappend macro_libs $::lib_dir/$macro.lib
  }
  foreach file [concat [corner_libs SS] [corner_libs FF] $macro_libs] {
    read_liberty $file
  }
}

# Scenes: the slow corner for setup and the fast one for hold, in each mode
set scene_modes {}

proc define_scenes {modes} {
  set macros {}
  foreach macro $::macro_names {
    lappend macros $::lib_dir/$macro.lib
  }
  foreach mode $modes {
    if {$mode in $::scene_modes} {
      continue
    }
    lappend ::scene_modes $mode
    foreach corner {ss ff} {
      set cells [corner_libs [string toupper $corner]]
      define_scene ${mode}_$corner -mode $mode -liberty [concat $cells $macros]
    }
  }
}

# ============================================================================
# Constraints and wires
# ============================================================================

# While the constraints are read, a query that finds nothing for any of its
# names stops the stage: a constraint on a renamed register would otherwise
# vanish with a warning only.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set options  {}
  set patterns {}
  set quiet    0
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -quiet {
        set quiet 1
      }
      -filter - -of_objects - -hsc {
        lappend options $word [lindex $args [incr i]]
      }
      default {
        if {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
    }
  }
  set found [::loose_$command {*}$args]
  if {$quiet} {
    return $found
  }
  if {![llength $patterns] && ![llength $found]} {
    error "$command $args matches nothing"
  }
  foreach pattern $patterns {
    if {![llength [::loose_$command {*}$options $pattern]]} {
      error "$command $pattern matches nothing"
    }
  }
  return $found
}

proc read_strict_sdc {mode file} {
  foreach command $::strict_queries {
    rename ::$command ::loose_$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch {read_sdc -mode $mode $file} message]
  foreach command $::strict_queries {
    interp alias {} ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    fail "constraints $file: $message"
  }
}

proc read_constraints {modes} {
  foreach mode $modes {
    read_strict_sdc $mode [set ::${mode}_sdc]
  }
  define_scenes $modes
  set_mode [lindex $modes 0]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Needs the tracks of the floorplan
proc set_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# ============================================================================
# Checks
# ============================================================================

# check_setup findings, without the forwarded clock: a generated clock on an
# output port is reported as an unconstrained endpoint although it carries
# no data.
proc check_constrained {mode} {
  set_mode $mode
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -loops -generated_clocks -no_clock -multiple_clock
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set findings {}
  set heading ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
      continue
    }
    if {![string match "  *" $line]} {
      set heading ""
      continue
    }
    set name [string trim $line]
    if {$heading eq "" || $name in $sources || [regexp {^(\||-)} $name]} {
      continue
    }
    lappend findings "$heading $name"
  }
  if {[llength $findings]} {
    puts $text
    fail "[llength $findings] constraint findings in mode $mode, first: [lindex $findings 0]"
  }
  puts "Constraints of mode $mode: check_setup clean"
}

# Every macro is placed, fixed, on the manufacturing grid, inside the core and
# clear of every other macro.
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set boxes  {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {![llength $boxes]} {
    fail "no macro in the design"
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "  $fault"
    }
    fail "[llength $faults] macro placement faults"
  }
  puts "Macros: [expr {[llength $boxes] / 5}] placed and legal"
}

# Every supply pin of every instance is on a net
proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$term getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts "  first: [lrange $open 0 9]"
    fail "[llength $open] supply pins are not connected"
  }
  puts "Supplies: every supply pin connected"
}

# ============================================================================
# Results
# ============================================================================

proc write_stage {name {netlist 0}} {
  write_db  $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
  if {$netlist} {
    write_verilog $::flow_dir/$name.v
  }
}

proc stage_done {name} {
  set seconds [expr {[clock seconds] - $::stage_start}]
  set memory  "unknown"
  if {![catch {open /proc/self/status} channel]} {
    foreach line [split [read $channel] \n] {
      regexp {^VmHWM:\s+(\d+) kB} $line -> memory
    }
    close $channel
    set memory "[expr {$memory / 1024}] MB"
  }
  puts [format "Stage %-12s done in %d s, peak memory %s" $name $seconds $memory]
}
