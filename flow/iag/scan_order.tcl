# ============================================================================
# scan_order.tcl    Scan chains reordered by clock leaf once the trees exist
# ============================================================================

# The chains are stitched by location right after placement, before any
# clock tree exists. Once the trees are built, a hop whose two flops hang on
# different leaf nets sees the skew between those leaves, while the SI input
# of the next flop follows QN of the one before with almost no delay. In run
# r09 every scan hop within 10 ps of a hold miss at FF, in either mode, went
# between two leaf nets (2,325 of 6,973 such hops), and no hop within one
# leaf net came near; those hops took 4,520 hold buffers. Here each run of
# flops between two lockup latches (one clock domain) is reordered so that
# the flops of one leaf net follow each other. The first and the last unit
# of a run stay where they are, so that the scan ports and the lockup
# latches keep their connections, and a synchronizer's two stages stay
# together in order. Cells do not move; only SI connections change.

proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Units of a run: a first synchronizer stage with its second stage behind
# it, or one flop
proc scan_units {names} {
  set units {}
  for {set i 0} {$i < [llength $names]} {incr i} {
    set name [lindex $names $i]
    set next [lindex $names [expr {$i + 1}]]
    if {[string match *stage1_q* $name] && $next eq [string map {stage1_q stage2_q} $name]} {
      lappend units [list $name $next]
      incr i
    } else {
      lappend units [list $name]
    }
  }
  return $units
}

# Interior units grouped by the leaf net of their first flop: the head's
# leaf first, then leaves in the order the run first meets them, the tail's
# leaf last. Within a leaf the units keep their order along the run.
proc scan_group {block units} {
  if {[llength $units] <= 3} {
    return $units
  }
  set head     [lindex $units 0]
  set tail     [lindex $units end]
  set interior [lrange $units 1 end-1]
  set head_leaf [scan_leaf [$block findInst [lindex $head end]]]
  set tail_leaf [scan_leaf [$block findInst [lindex $tail 0]]]
  set groups [dict create]
  if {$head_leaf ne $tail_leaf} {
    dict set groups $head_leaf {}
  }
  foreach unit $interior {
    dict lappend groups [scan_leaf [$block findInst [lindex $unit 0]]] $unit
  }
  set ordered [list $head]
  dict for {leaf members} $groups {
    if {$leaf ne $tail_leaf} {
      lappend ordered {*}$members
    }
  }
  if {[dict exists $groups $tail_leaf]} {
    lappend ordered {*}[dict get $groups $tail_leaf]
  }
  lappend ordered $tail
  return $ordered
}

proc scan_crossings {block names} {
  set count 0
  foreach a [lrange $names 0 end-1] b [lrange $names 1 end] {
    if {[scan_leaf [$block findInst $a]] ne [scan_leaf [$block findInst $b]]} {
      incr count
    }
  }
  return $count
}

proc order_chains_by_leaf {in_file out_file} {
  set block [ord::get_db_block]
  if {[catch {open $in_file} channel]} {
    fail "scan order: cannot read $in_file"
  }
  set lines [split [read $channel] \n]
  close $channel

  set members [dict create]
  set domains [dict create]
  set cuts    [dict create]
  set header  {}
  foreach line $lines {
    if {[regexp {^# lockup \S+ chain (\d+) before position (\d+) } $line -> chain position]} {
      dict lappend cuts $chain $position
      lappend header $line
    } elseif {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name domain]} {
      if {$position != [llength [expr {[dict exists $members $chain] ? [dict get $members $chain] : {}}]]} {
        fail "scan order: $in_file: chain $chain position $position out of order"
      }
      if {[$block findInst $name] eq "NULL"} {
        fail "scan order: $in_file: no instance $name"
      }
      dict lappend members $chain $name
      dict set domains $name $domain
    } elseif {$line ne "" && ![string match "# chain position*" $line]} {
      fail "scan order: $in_file: cannot read '$line'"
    }
  }
  if {[dict size $members] == 0} {
    fail "scan order: no chains in $in_file"
  }

  set before 0
  set after  0
  set rewired 0
  set freed  {}
  set out_lines {}
  dict for {chain names} $members {
    set bounds [concat 0 [lsort -integer [expr {[dict exists $cuts $chain] ? [dict get $cuts $chain] : {}}]] [llength $names]]
    set ordered {}
    foreach from [lrange $bounds 0 end-1] to [lrange $bounds 1 end] {
      set run [lrange $names $from [expr {$to - 1}]]
      set new {}
      foreach unit [scan_group $block [scan_units $run]] {
        lappend new {*}$unit
      }
      if {[llength $new] != [llength $run] || [lsort $new] ne [lsort $run]} {
        fail "scan order: chain $chain lost flops while reordering"
      }
      incr before [scan_crossings $block $run]
      incr after  [scan_crossings $block $new]

      # SI of each flop after the first follows QN of the flop before it
      foreach previous [lrange $new 0 end-1] name [lrange $new 1 end] {
        set source [[$block findInst $previous] findITerm QN]
        set net    [$source getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "${previous}__scan_qn"]
          $source connect $net
        }
        set si [[$block findInst $name] findITerm SI]
        set old [$si getNet]
        if {$old ne $net} {
          if {$old ne "NULL"} {
            $si disconnect
            lappend freed $old
          }
          $si connect $net
          incr rewired
        }
      }
      lappend ordered {*}$new
    }
    set position 0
    foreach name $ordered {
      lappend out_lines "$chain $position $name [dict get $domains $name]"
      incr position
    }
  }

  # Buffers and inverters that drove only a scan input before go, with any
  # of their own drivers that fed nothing else
  set removed 0
  while {[llength $freed]} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend freed $input
    }
  }

  set channel [open $out_file w]
  puts $channel "# chain position instance clock"
  puts $channel [join $header \n]
  puts $channel [join $out_lines \n]
  close $channel
  puts "Scan order: hops between leaf nets $before before, $after after; $rewired scan inputs rewired,\
        $removed buffers and inverters that drove only scan inputs removed; order in $out_file"
}
