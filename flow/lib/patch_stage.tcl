# ============================================================================
# patch_stage.tcl    Functional ECO on the released routed database
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report_timing.tcl

foreach name {ECO_START_ODB ECO_EDITS ECO_START_CHAINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}

# ============================================================================
# Released layout and constraints
# ============================================================================

read_views
read_db $::env(ECO_START_ODB)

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
source_block patch.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_EDITS)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    fail "no net $name"
  }
  return $net
}

proc find_pin {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || $term eq ""} {
    fail "no pin $pin on [$inst getName]"
  }
  return $term
}

# Every net whose pins change loses its wires and is routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}

# ============================================================================
# Fill out, routing state in
# ============================================================================

remove_fillers
global_route -start_incremental

# ============================================================================
# New nets and cells
# ============================================================================

foreach name $eco_nets {
  odb::dbNet_create $block $name
}

set added {}
foreach item $eco_cells {
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    fail "no master $master_name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}

# New registers are scan flops from the start, like every register after
# the floorplan's swap
set flops {}
foreach item $eco_flops {
  lassign $item name master_name sibling_name
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    fail "register $name has no scan twin ($master_name)"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set flop [odb::dbInst_create $block $master $name]
  lappend added $flop
  lappend flops [list $flop [find_inst $sibling_name]]
}

foreach item $eco_pins {
  lassign $item inst_name pin net_name
  set net [find_net $net_name]
  [find_pin [find_inst $inst_name] $pin] connect $net
  touch $net
}

# ============================================================================
# Endpoints of the changed cones
# ============================================================================

set cut {}
foreach item $eco_hooks {
  lassign $item inst_name pin net_name
  set term [find_pin [find_inst $inst_name] $pin]
  set old [$term getNet]
  touch $old
  lappend cut $old
  $term disconnect
  $term connect [find_net $net_name]
}

# The two attribute outputs switch now, so each gets its own port buffer,
# placed at the pin like the others; the tied driver goes with the sweep.
set port_master [$db findMaster $eco_port_buffer]
set condemned {}
foreach item $eco_port_buffers {
  lassign $item port net_name old_driver
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  touch $port_net
  if {$old_driver ne ""} {
    set term [find_pin [find_inst $old_driver] Y]
    $term disconnect
    lappend condemned [find_inst $old_driver]
  }
  set name "eco_output_[string map {[ _ ] {}} $port]"
  set buffer [odb::dbInst_create $block $port_master $name]
  lappend added $buffer
  [find_pin $buffer A] connect [find_net $net_name]
  [find_pin $buffer Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# ============================================================================
# Dead cells
# ============================================================================

# Cells whose outputs reach nothing once the endpoints moved, and then the
# cells that fed only them. Registers, memories and clock cells stay.
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]
      || [string match {ICG*} [$master getName]] || [string match {DLL*} [$master getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

set swept {}
foreach inst $condemned {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend cut [$input getNet]
      touch [$input getNet]
    }
  }
  lappend swept [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

proc sweep_from {queue} {
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![dead $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
          touch [$input getNet]
        }
      }
      lappend ::swept [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      break
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}
sweep_from $cut

# ============================================================================
# Placement of the new cells
# ============================================================================

# A new register starts on its sibling, a gate at the mean of the cells it
# joins; a few passes let gates among new cells settle between their ends.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set position [dict create]
foreach item $flops {
  lassign $item flop sibling
  dict set position [$flop getName] [centre_of $sibling]
}
set die [$block getCoreArea]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach inst $added {
  if {![dict exists $position [$inst getName]] && [$inst getPlacementStatus] ne "PLACED"} {
    dict set position [$inst getName] $middle
  }
}

proc neighbours {inst} {
  set found {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set them [$other getInst]
      if {$them ne $inst} {
        lappend found $them
      }
    }
  }
  return $found
}

set movable {}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED" && ![string match {SDF*} [[$inst getMaster] getName]]} {
    lappend movable $inst
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $position [$other getName]]} {
        lassign [dict get $position [$other getName]] x y
      } else {
        lassign [centre_of $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
foreach inst $added {
  if {[dict exists $position [$inst getName]]} {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Clock, scan enable and chain of each new register
# ============================================================================

# Each new register hangs on its sibling's leaf net and enters the chain
# just ahead of it, so the chain stays within one clock domain. Chain lines
# are split, not read as lists: the names carry escaped brackets.
set header {}
set chain_order [dict create]
set lockups {}
set channel [open $::env(ECO_START_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^# lockup (\S+) chain (\d+) before position (\d+) (.*)$} $line -> latch chain before rest]} {
    lappend lockups [list $latch $chain $before $rest]
  } elseif {[string match {#*} $line]} {
    lappend header $line
  } elseif {$line ne ""} {
    lassign [split $line " "] chain index name clock
    dict lappend chain_order $chain [list $name $clock]
  }
}
close $channel

# Each lockup latch is kept ahead of the flop it stood before
set anchored {}
foreach item $lockups {
  lassign $item latch chain before rest
  lappend anchored [list $latch $chain [lindex [dict get $chain_order $chain] $before 0] $rest]
}

proc chain_of {name} {
  dict for {chain order} $::chain_order {
    set index [lsearch -exact -index 0 $order $name]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  return {}
}

proc lockup_before {chain name} {
  foreach item $::anchored {
    if {[lindex $item 1] eq $chain && [lindex $item 2] eq $name} {
      return 1
    }
  }
  return 0
}

foreach item $flops {
  lassign $item flop sibling
  foreach pin {CLK SE} {
    set net [[find_pin $sibling $pin] getNet]
    [find_pin $flop $pin] connect $net
    touch $net
  }
  set sibling_si [find_pin $sibling SI]
  set chain_net [$sibling_si getNet]
  touch $chain_net
  $sibling_si disconnect
  [find_pin $flop SI] connect $chain_net
  set out [[find_pin $flop QN] getNet]
  $sibling_si connect $out
  touch $out

  set place [chain_of [$sibling getName]]
  if {$place eq ""} {
    fail "sibling [$sibling getName] of [$flop getName] is in no chain"
  }
  lassign $place chain index
  set clock [lindex [dict get $chain_order $chain] $index 1]
  dict set chain_order $chain [linsert [dict get $chain_order $chain] $index [list [$flop getName] $clock]]
  foreach anchor_index [lsearch -all -exact -index 2 $anchored [$sibling getName]] {
    lset anchored $anchor_index 2 [$flop getName]
  }
}

# A chain passes through a synchronizer's stages in order. The released
# clock-tree stage's leaf order split one pair (u_aon_if.u_sync_post bit 8),
# so a second stage found apart from its first is moved behind it.
proc base_of {name} {
  return [regsub {\$.*$} $name {}]
}

set moved_pairs 0
dict for {chain order} $chain_order {
  for {set i 0} {$i < [llength $order]} {incr i} {
    set first [lindex $order $i 0]
    if {![string match {*stage1_q*} [base_of $first]]} {
      continue
    }
    set partner [string map {stage1_q stage2_q} [base_of $first]]
    set j -1
    for {set k 0} {$k < [llength $order]} {incr k} {
      if {[base_of [lindex $order $k 0]] eq $partner} {
        set j $k
        break
      }
    }
    if {$j < 0 || $j == $i + 1} {
      continue
    }
    if {$j == [llength $order] - 1 || $i == [llength $order] - 1} {
      fail "synchronizer $first: its pair ends chain $chain, which the ECO does not restitch"
    }
    set second [lindex $order $j 0]
    set after  [lindex $order [expr {$j + 1}] 0]
    set next   [lindex $order [expr {$i + 1}] 0]
    foreach name [list $second $after $next] {
      if {[lockup_before $chain $name]} {
        fail "synchronizer $first: a lockup latch stands at $name"
      }
    }

    # close the gap where the second stage stood
    set second_si [find_pin [find_inst $second] SI]
    set after_si  [find_pin [find_inst $after] SI]
    set old_out   [$after_si getNet]
    set feed      [$second_si getNet]
    $after_si disconnect
    $after_si connect $feed
    $second_si disconnect
    touch $old_out
    touch $feed

    # and put it behind its first stage, its old scan output (with any
    # hold buffer on it) now feeding the flop that followed the first stage
    set next_si [find_pin [find_inst $next] SI]
    set first_out [$next_si getNet]
    $next_si disconnect
    $second_si connect $first_out
    $next_si connect $old_out
    touch $first_out

    set entry [lindex $order $j]
    set order [lreplace $order $j $j]
    if {$j < $i} {
      incr i -1
    }
    set order [linsert $order [expr {$i + 1}] $entry]
    dict set chain_order $chain $order
    incr moved_pairs
    puts "ECO: $second moved behind $first in chain $chain"
  }
}

puts "ECO: [llength $swept] dead cells swept, $moved_pairs synchronizer pairs joined"

set lines $header
foreach chain [lsort -integer [dict keys $chain_order]] {
  set index 0
  foreach entry [dict get $chain_order $chain] {
    lappend lines "$chain $index [lindex $entry 0] [lindex $entry 1]"
    incr index
  }
}
set lockup_lines {}
foreach item $anchored {
  lassign $item latch chain name rest
  set before [lsearch -exact -index 0 [dict get $chain_order $chain] $name]
  lappend lockup_lines "# lockup $latch chain $chain before position $before $rest"
}
set lines [linsert $lines 1 {*}$lockup_lines]
set channel [open $flow_dir/7_patch.scan_chains.txt w]
puts $channel [join $lines \n]
close $channel

# ============================================================================
# Design rules of the new nets
# ============================================================================

# The new cones bring long nets, such as a router's attribute flop driving
# the FIFO's pick across the die, which the released flow's repair never
# saw: in the first whole sign-off of release 1.1 one read 0.349 ns of slew
# against 0.32 ns. The repair runs with every released net and cell held,
# so that it buffers and sizes only the new logic.
set guarded {}
foreach net [$block getNets] {
  if {![string match eco11_* [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend guarded $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend guarded $inst
  }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach object $guarded {
  $object setDoNotTouch 0
}

# The repair shifts a held neighbour to seat a buffer (seen once: OA22x2
# _136212_, one site), so released cells go back to their places and the
# legalizer moves the buffer instead.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  set location [lindex [dict get $start_cells $name] 1]
  if {[$inst getLocation] ne $location} {
    $inst setLocation {*}$location
    incr restored
  }
}
puts "ECO: $restored released cells put back after the repair"

# ============================================================================
# Legal places
# ============================================================================

# Every cell of the released layout is held, so only new cells move. The
# memories' halos become hard blockages for the legalizer, which would
# otherwise fill them, and go again once it is done.
set halo_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || $halo eq ""} {
    continue
  }
  set box [$inst getBBox]
  lappend halo_blockages [odb::dbBlockage_create $block \
    [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
# Every released cell is held whatever its status, and none may have moved
# or changed its master afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend held $inst
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] status location master
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  fail "[llength $changed] released cells moved or changed master, first: [lrange $changed 0 4]"
}
foreach blockage $halo_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
global_connect

# ============================================================================
# Routing of the changed nets
# ============================================================================

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added_count
  }
}
puts "ECO: $added_count cells added, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route \
  -output_drc         $flow_dir/7_patch.drc.rpt \
  -droute_time_limit  $route_time_limit \
  -or_seed            $route_seed

detailed_route -check_only -output_drc $flow_dir/7_patch.drc.rpt
set channel [open $flow_dir/7_patch.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set faults  [check_wiring]
puts [format "ECO routing: %s router markers, %s wiring faults" $markers $faults]
if {$markers != 0 || $faults != 0} {
  write_db $flow_dir/7_patch.failed.odb
  fail "the ECO left $markers markers and $faults wiring faults"
}

# Written before extraction, which drops the router's patches
write_stage 7_patch 1

# ============================================================================
# Record
# ============================================================================

set channel [open $flow_dir/7_patch.cells.txt w]
puts $channel "# cells added, then cells swept, by name and master"
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach item $swept {
  puts $channel "swept [join $item]"
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "net $name"
}
close $channel

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set channel [open $flow_dir/7_patch.timing.rpt w]
puts $channel "Timing of $design_top after the functional ECO: extracted parasitics, setup at SS, hold at FF"
puts $channel ""
foreach mode {func shift} {
  report_mode $channel $mode
}
foreach mode {func shift} {
  report_worst_paths $channel $mode ${mode}_ss max setup
  report_worst_paths $channel $mode ${mode}_ff min hold
}
close $channel

# Slew and capacitance over their limits, func mode at SS
set_mode func
report_check_types -max_slew -max_capacitance -violators > $flow_dir/7_patch.rules.rpt

# Endpoints that the hold ECO pads, as after the released route stage
set channel [open $flow_dir/7_patch.hold.txt w]
foreach mode {func shift} {
  set_mode $mode
  foreach end [worst_endpoints ${mode}_ff min $eco_endpoint_limit] {
    lassign $end pin slack
    if {$slack < $eco_hold_target} {
      puts $channel [format "%-6s %8.1f  %s" $mode $slack $pin]
    }
  }
}
close $channel
set_mode func
puts "Timing report: $flow_dir/7_patch.timing.rpt"

stage_done patch
