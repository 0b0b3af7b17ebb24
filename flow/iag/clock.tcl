# ============================================================================
# clock.tcl    Clock trees of the iag block
# ============================================================================

# ============================================================================
# Settings
# ============================================================================

# The platform prices clock wires at its signal average (51 ohm/um); the
# trunks are routed on M5 (19 ohm/um), so estimates take that layer.
set_wire_rc -clock -layer M5

set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     50
set clock_max_slew     45

# Clock-generation cells under the clk_core pin
set core_mux           u_clk_rst.u_mux_core.u_cell
set dividers           {u_clk_rst.div2_q$_DFFE_PP0P_ u_clk_rst.div4_q$_DFFE_PP0P_}
set slvt_muxes         {u_clk_rst.u_mux_div4.u_cell}

# SLVT is read for the clk_div4 tree alone: its divider, the cells between
# that and the clock mux, and the trunks and group clock gates behind the
# mux. clk_div2 is small enough to meet clk_core in LVT. Repairs never pick
# SLVT.
set slvt_tag           SL
set_dont_use           {*_ASAP7_75t_SL}

# Clocks of the functional mode, and the pairs that exchange data
set tree_clocks        {clk_core clk_div2 clk_div4 clk_aon}
set crossing_pairs     {{clk_core clk_div2} {clk_div2 clk_core} {clk_core clk_div4} {clk_div4 clk_core}
                        {clk_div2 clk_div4} {clk_div4 clk_div2}}
set crossing_paths     200

# ============================================================================
# Trees
# ============================================================================

proc build_clock_trees {} {
  set block [ord::get_db_block]

  clock_tree_synthesis \
    -buf_list  $::clock_buffers \
    -root_buf  $::clock_root_buffer \
    -max_skew  $::clock_max_skew \
    -max_slew  $::clock_max_slew \
    -apply_ndr half

  # The tree builder hangs the dividers on leaves of the clk_core tree, so
  # the divided trees start a whole core insertion late. They are moved back
  # onto the clock mux output, a few microns away, so that clk_div2 and
  # clk_div4 start one register delay after the root.
  set root_net [[[$block findInst $::core_mux] findITerm Y] getNet]
  foreach name $::dividers {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set leaf_net  [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $root_net

    # A leaf buffer that drove only dividers goes too
    if {[llength [$leaf_net getITerms]] == 1 && [$leaf_net getBTerms] eq ""} {
      set driver [[lindex [$leaf_net getITerms] 0] getInst]
      puts "Clock root: removing [$driver getName], which drove only dividers"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $leaf_net
    }
  }
  puts "Clock root: [llength $::dividers] dividers on [$root_net getName]"

  # The divided trees start one divider, one inverter and one mux behind
  # the root, and clk_div4 spans three edges of the die, so its first cells
  # and trunks go to SLVT to meet clk_core at the crossing registers. The
  # placed database holds the LVT and RVT cell views only.
  if {[[ord::get_db] findMaster BUFx4_ASAP7_75t_$::slvt_tag] eq "NULL"} {
    read_lef $::lef_dir/asap7sc7p5t_28_$::slvt_tag\_1x_220121a.lef
  }
  set swapped 0
  foreach mux $::slvt_muxes {
    set inst [$block findInst $mux]
    incr swapped [to_slvt $inst]
    set driver [[[$inst findITerm B1] getNet] getFirstOutput]
    while {$driver ne "NULL" && $driver ne ""} {
      set cell [$driver getInst]
      incr swapped [to_slvt $cell]
      if {[$cell getName] in $::dividers} {
        break
      }
      set driver [[[$cell findITerm A] getNet] getFirstOutput]
    }
    incr swapped [trunk_to_slvt [[$inst findITerm Y] getNet]]
  }
  puts "Clock root: $swapped cells of the clk_div4 tree in SLVT"

  estimate_parasitics -placement
  foreach clock {clk_core clk_div2 clk_div4} {
    pad_clock_root $clock
  }
  global_connect
}

# ============================================================================
# Insertion padding
# ============================================================================

# Buffers at the root of a tree, between its clock mux and the tree, delay
# all of its sinks alike; each BUFx4 adds about 20 ps. clk_core meets its
# 350 ps without one. The divided trees only have to stay within 420 ps;
# clk_div2 gets one buffer, which puts it between clk_core and clk_div4, so
# that every crossing skew stays inside 80 ps. With 0, 1 and 0 buffers, the
# first pass of run r10 (r10a) measured means of 349, 356 and 397 ps at SS
# with extracted parasitics, latest sinks at 363, 363 and 405 ps, and
# crossing skews up to 62 ps. Run r09 had 1, 3 and 1 buffers, and its
# memory clock pins a buffer each: clk_core 371 ps, latest sink 413 ps.
set clock_roots        [dict create clk_core u_clk_rst.u_mux_core.u_cell \
                                    clk_div2 u_clk_rst.u_mux_div2.u_cell \
                                    clk_div4 u_clk_rst.u_mux_div4.u_cell]
set pad_buffers        [dict create clk_core 0 clk_div2 1 clk_div4 0]
set pad_buffer         BUFx4_ASAP7_75t_L

# The dividers stay on the clk_core mux output, so that padding clk_core
# leaves the divided trees alone. A level may give a clock its own list of
# pad masters in pad_masters, first the one that drives the tree; the
# others take pad_buffers of pad_buffer.
proc pad_clock_root {clock} {
  set block  [ord::get_db_block]
  set mux    [$block findInst [dict get $::clock_roots $clock]]
  if {[info exists ::pad_masters] && [dict exists $::pad_masters $clock]} {
    set names [dict get $::pad_masters $clock]
  } else {
    set names [lrepeat [dict get $::pad_buffers $clock] $::pad_buffer]
  }
  lassign [flop_latencies func_ss $clock] count least before
  for {set added 0} {$added < [llength $names]} {incr added} {
    set master [[ord::get_db] findMaster [lindex $names $added]]
    if {$master eq "NULL" || $master eq ""} {
      error "pad master [lindex $names $added] of $clock is not in the library"
    }
    set root_net [[$mux findITerm Y] getNet]
    set name     [format "clk_pad_%s_%d" $clock $added]
    set buffer   [odb::dbInst_create $block $master $name]
    $buffer setLocation [[$mux getBBox] xMin] [[$mux getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set padded   [odb::dbNet_create $block ${name}_net]
    $padded setSigType CLOCK
    foreach load [$root_net getITerms] {
      if {[$load isOutputSignal] || [[$load getInst] getName] in $::dividers} {
        continue
      }
      $load disconnect
      $load connect $padded
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $padded
  }
  estimate_parasitics -placement
  lassign [flop_latencies func_ss $clock] count least after
  puts [format "Clock root: %s padded by %d buffers, estimated mean %.1f to %.1f ps" \
          $clock $added $before $after]
}

# One cell to the SLVT master of the same function and size
proc to_slvt {inst} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$::slvt_tag" target
  set master [[ord::get_db] findMaster $target]
  if {$target eq $name || $master eq "NULL" || $master eq ""} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Every buffer and clock gate below a net that drives another clock cell;
# leaf buffers, whose loads are all registers or macros, keep their flavour
proc trunk_to_slvt {net} {
  set swapped 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] && [[$load getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set below  [[$inst findITerm $output] getNet]
    if {$below eq "NULL"} {
      continue
    }
    set trunk [string match ICG* $master]
    foreach next [$below getITerms] {
      if {[regexp {^(BUF|ICG)} [[[$next getInst] getMaster] getName]] && [$next getInst] ne $inst} {
        set trunk 1
      }
    }
    if {$trunk} {
      incr swapped [to_slvt $inst]
      incr swapped [trunk_to_slvt $below]
    }
  }
  return $swapped
}

# ============================================================================
# Reports
# ============================================================================

# Clock gates and lockup latches are timed early on purpose
proc is_flop {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return [expr {$inst ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]}]
}

# Launch and capture latency of the worst setup paths between two clocks,
# read at the registers' clock pins; returns {paths worst_skew start end},
# skew as capture minus launch, with the worst pair of registers
proc crossing_skew {scene from to} {
  with_output_to_variable text {
    report_checks -scene $scene -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count $::crossing_paths -endpoint_path_count 1 -format full_clock
  }
  set paths 0
  set worst 0.0
  set pair  {- -}
  set edges {}
  set latencies {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set edges {}
      set latencies {}
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
      continue
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge]} {
      lappend edges $edge
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+) [\^v] (\S+)/\S+ \(} $line -> at inst]} {
      set register [expr {[llength $edges] == 1 ? $start : $end}]
      if {$inst eq $register && [llength $latencies] < [llength $edges]} {
        lappend latencies [expr {$at - [lindex $edges end]}]
      }
    } elseif {[regexp {slack \((MET|VIOLATED)\)} $line] && [llength $latencies] == 2
              && [is_flop $start] && [is_flop $end]} {
      set skew [expr {[lindex $latencies 1] - [lindex $latencies 0]}]
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set pair  [list $start $end]
      }
      incr paths
    }
  }
  return [list $paths $worst {*}$pair]
}

# {count least mean most} of the midway clock arrival at the flops (or the
# memories) of one clock, dividers left out; the timer's own reports count
# the clock gates and the dividers, which are early on purpose
proc flop_latencies {scene clock {kind flops}} {
  set times {}
  set head  "([get_name [get_clocks $clock]] ^) r "
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [$inst getName] in $::dividers} {
      continue
    }
    set master [$inst getMaster]
    if {$kind eq "flops" ? ![regexp {^(DFF|SDF)} [$master getName]] : ![$master isBlock]} {
      continue
    }
    with_output_to_variable text {
      report_arrival -scene $scene -digits 2 $pin
    }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $times]} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $times]
  set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc report_clock_trees {file} {
  set_mode func
  set channel [open $file w]
  puts $channel "Clock trees of $::design_top, mode func, in ps"
  puts $channel ""
  foreach scene {func_ss func_ff} {
    puts $channel [string repeat = 78]
    puts $channel "Latency and skew at [string toupper [lindex [split $scene _] end]]"
    puts $channel [string repeat = 78]
    with_output_to_variable text {
      report_clock_latency -scenes $scene -clocks $::tree_clocks -digits 1
    }
    puts $channel $text
    with_output_to_variable text {
      report_clock_skew -scenes $scene -clocks $::tree_clocks -digits 1
    }
    puts $channel $text
  }
  puts $channel [string repeat = 78]
  puts $channel "Clock arrival at the flops, SS, midway between early and late"
  puts $channel [string repeat = 78]
  puts $channel [format "%-10s %8s %10s %10s %10s %10s" clock flops least mean most spread]
  foreach clock $::tree_clocks {
    lassign [flop_latencies func_ss $clock] count least mean most
    puts $channel [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $clock $count $least $mean $most [expr {$most - $least}]]
  }
  puts $channel ""
  puts $channel "Memory clock pins, SS"
  puts $channel [format "%-10s %8s %10s %10s %10s %10s" clock pins least mean most spread]
  foreach clock {clk_core clk_div2} {
    lassign [flop_latencies func_ss $clock macros] count least mean most
    puts $channel [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $clock $count $least $mean $most [expr {$most - $least}]]
  }
  puts $channel ""
  puts $channel [string repeat = 78]
  puts $channel "Skew at crossing registers, SS, worst of $::crossing_paths setup paths a pair"
  puts $channel [string repeat = 78]
  puts $channel [format "%-10s %-10s %8s %12s  %s" from to paths "worst skew" "launch / capture"]
  foreach pair $::crossing_pairs {
    lassign $pair from to
    lassign [crossing_skew func_ss $from $to] paths worst start end
    puts $channel [format "%-10s %-10s %8d %12.1f  %s / %s" $from $to $paths $worst $start $end]
  }
  close $channel
  puts "Clock report: $file"
}

# ============================================================================
# Repair behind the tree
# ============================================================================

# Hold is aimed 15 ps past zero at FF: the block's hold reads about 4 ps
# worse in sign-off timing than here (run r09), and what is left has to
# stand a later layout change in both modes. A first pass of run r10 (r10a),
# aimed at 10 ps, ended with hundreds of scan hops at 8 to 11 ps in the
# flow's own final report.
# The fakeram inputs need their own 50 ps at every corner, which repair sees
# from their views.
set tree_setup_margin  0
set tree_hold_margin   15
