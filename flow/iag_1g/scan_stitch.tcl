# ============================================================================
# scan_stitch.tcl    Sixteen balanced scan chains stitched by location
# ============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set chains     16
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) :
                      [info exists flow_dir] ? "$flow_dir/scan_chains.txt" : "build/flow/scan_chains.txt"}]

# ============================================================================
# Helpers
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock domain of a clock net: back through buffers, inverters and clock
# gates to the test multiplexer (u_mux_NAME gives clk_NAME) or to a port
proc clock_domain {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : [$net getName]}]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {u_mux_(\w+)} [$inst getName] -> domain]} {
      return clk_$domain
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return [$net getName]
}

# Position along a Hilbert curve over an n by n grid (n a power of two)
proc hilbert_index {n x y} {
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc base_name {name} {
  regsub {\$.*$} $name {}
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_qn"]
    $iterm connect $net
  }
  return $net
}

# ============================================================================
# Scan flip-flops
# ============================================================================

set die       [$block getDieArea]
set grid_size 256
set cell_x    [expr {double([$die dx]) / $grid_size}]
set cell_y    [expr {double([$die dy]) / $grid_size}]

set flops       [dict create]
set domain_of   [dict create]
set stage2_of   [dict create]
set net_domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name      [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $net_domains $clock_net]} {
    dict set net_domains $clock_net [clock_domain $clock_net]
  }
  set box [$inst getBBox]
  set gx  [expr {min($grid_size - 1, int(([$box xMin] + [$box xMax]) / 2.0 / $cell_x))}]
  set gy  [expr {min($grid_size - 1, int(([$box yMin] + [$box yMax]) / 2.0 / $cell_y))}]
  dict set flops     [base_name $name] $inst
  dict set domain_of $name [dict get $net_domains $clock_net]
  dict set flops     $name:key [hilbert_index $grid_size $gx $gy]
}

# Lockup latches come in the flops' own flavour
set flop_vt R
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop_vt]} {
    break
  }
}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$flop_vt]

# ============================================================================
# Units
# ============================================================================

# A synchronizer's two stages travel as one unit, stage1 then stage2, so a
# chain passes through them in order and never ends on a first stage.
set units     [dict create]
set paired    [dict create]
set lone_firsts 0
dict for {base inst} $flops {
  if {[string match *:key $base] || ![string match *stage1_q* $base]} {
    continue
  }
  set partner [string map {stage1_q stage2_q} $base]
  if {[dict exists $flops $partner]} {
    dict set paired $partner 1
    dict set paired $base 1
    set name [$inst getName]
    dict lappend units [dict get $domain_of $name] \
      [list [dict get $flops $name:key] [list $inst [dict get $flops $partner]]]
  }
}
dict for {base inst} $flops {
  if {[string match *:key $base] || [dict exists $paired $base]} {
    continue
  }
  set name [$inst getName]
  if {[string match *stage1_q* $base]} {
    incr lone_firsts
  }
  dict lappend units [dict get $domain_of $name] [list [dict get $flops $name:key] [list $inst]]
}
if {$lone_firsts > 0} {
  puts "scan_stitch: $lone_firsts first stages have no second stage; none may end a chain"
}

# ============================================================================
# Order
# ============================================================================

# Largest domain first, each along the Hilbert curve, every other domain run
# backwards so that the curve's ends meet where the clock changes
set domains [lsort -command {apply {{a b} {
  upvar units units
  expr {[llength [dict get $units $b]] - [llength [dict get $units $a]]}}}} [dict keys $units]]

set order {}
set forward 1
foreach domain $domains {
  set sorted [lsort -integer -index 0 [dict get $units $domain]]
  if {!$forward} {
    set sorted [lreverse $sorted]
  }
  foreach unit $sorted {
    lappend order [lindex $unit 1]
  }
  set forward [expr {!$forward}]
}

set total 0
foreach unit $order {
  incr total [llength $unit]
}

# ============================================================================
# Chains
# ============================================================================

# Cut the order into sixteen runs of nearly equal length; a unit is never
# split and never closes a chain on a lone first stage. Each chain closes
# once it holds its share of the flops still unplaced, so that a two-flop
# synchronizer unit at a cut cannot push the lengths more than two apart.
set chain_members {}
set current {}
set left $total
set chain 0
foreach unit $order {
  lappend current {*}$unit
  set share [expr {$left / ($chains - $chain)}]
  set last  [lindex $current end]
  if {[llength $current] >= $share && $chain < $chains - 1 && ![string match *stage1_q* [$last getName]]} {
    lappend chain_members $current
    incr left -[llength $current]
    set current {}
    incr chain
  }
}
lappend chain_members $current

set lengths [lsort -integer [lmap members $chain_members {llength $members}]]
if {[llength $chain_members] != $chains || [lindex $lengths end] - [lindex $lengths 0] > 2} {
  error "scan_stitch: chain lengths $lengths are not sixteen within two flops"
}

set lockups {}
set lines   {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members  [lindex $chain_members $chain]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out port for chain $chain"
  }

  set previous ""
  set position 0
  foreach inst $members {
    set domain [dict get $domain_of [$inst getName]]
    if {$previous eq ""} {
      set source [$scan_in getNet]
    } else {
      set source [output_net $previous]
      set previous_domain [dict get $domain_of [$previous getName]]

      # Lockup latch, open while the launching clock is low
      if {$previous_domain ne $domain} {
        set lockup_name "scan_lockup_${chain}_$position"
        set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
        set lockup_net [odb::dbNet_create $block "${lockup_name}_q"]
        [$lockup findITerm D]   connect $source
        [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$lockup findITerm Q]   connect $lockup_net
        $lockup setLocation {*}[$previous getLocation]
        $lockup setPlacementStatus PLACED
        lappend lockups [list $lockup_name $chain $position $previous_domain $domain]
        set source $lockup_net
      }
    }
    reconnect [$inst findITerm SI] $source
    lappend lines "$chain $position [$inst getName] $domain"
    set previous $inst
    incr position
  }

  # The port was tied low in the netlist: drop the tie and drive it from the
  # last flop of the chain
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[llength [$tie getITerms]] > 0 && [string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect [output_net $previous]
}

global_connect

# ============================================================================
# Chain file and report
# ============================================================================

file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# chain position instance clock"
foreach lockup $lockups {
  lassign $lockup name chain position from to
  puts $out "# lockup $name chain $chain before position $position $from -> $to"
}
puts $out [join $lines \n]
close $out

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_members $chain]
  set clocks  {}
  foreach inst $members {
    set domain [dict get $domain_of [$inst getName]]
    if {[lindex $clocks end] ne $domain} {
      lappend clocks $domain
    }
  }
  puts [format "scan_stitch: chain %2d  %5d flops  %s" $chain [llength $members] [join $clocks " > "]]
}
foreach lockup $lockups {
  puts "scan_stitch: lockup [lindex $lockup 0] ([lindex $lockup 3] to [lindex $lockup 4])"
}
puts "scan_stitch: $total flops in $chains chains, [llength $lockups] lockup latches, order in $chain_file"
