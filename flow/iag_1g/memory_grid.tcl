# ============================================================================
# memory_grid.tcl    Memories onto the M4 track grid, in the floorplan
# ============================================================================

# Release 1.1's memory places stand 8 to 24 nm off the M4 track grid, which
# leaves the router no access point on their pins, and some abut. Its route
# stage moved them onto the grid after placement, and cells placed at the
# old edges ended inside the moved keep-outs. The grade moves them here,
# before the taps, the power grid and placement: from the top down, each
# memory moves down until its pins' centres lie on an M4 track and 72 nm
# stay free to the memory above; memories side by side then keep 72 nm
# apart, the left one moving left. The channel blockages in front of the
# pins are laid again at the new places.

set block            [ord::get_db_block]
set pin_layer        [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch
set memory_clearance 72

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
if {[llength $memories] != 16} {
  error "memory_grid: [llength $memories] memories, 16 expected"
}

# Gap of a memory to the nearest other one above it (axis y) or to its
# right (axis x) among those that share its span on the other axis
proc memory_gap {inst others axis} {
  set box [$inst getBBox]
  set gap 1000000
  foreach other $others {
    if {$other eq $inst} {
      continue
    }
    set them [$other getBBox]
    if {$axis eq "y" && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$them yMax] > [$box yMin]} {
      set gap [expr {min($gap, [$them yMin] - [$box yMax])}]
    }
    if {$axis eq "x" && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]
        && [$them xMax] > [$box xMin]} {
      set gap [expr {min($gap, [$them xMin] - [$box xMax])}]
    }
  }
  return $gap
}

proc shift_memory {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

proc memory_bottom {inst} {
  return [[$inst getBBox] yMin]
}

proc memory_left {inst} {
  return [[$inst getBBox] xMin]
}

set placed {}
foreach inst [lsort -command {apply {{a b} {expr {[memory_bottom $b] - [memory_bottom $a]}}}} $memories] {
  set pin {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$term getBBox]
      break
    }
  }
  if {$pin eq ""} {
    error "memory_grid: [$inst getName] has no signal pin"
  }
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift  [expr {($centre - $track_origin) % $track_pitch}]
  shift_memory $inst 0 [expr {-$shift}]
  while {[memory_gap $inst $placed y] < $memory_clearance} {
    shift_memory $inst 0 [expr {-$track_pitch}]
    incr shift $track_pitch
  }
  lappend placed $inst
  puts [format "memory_grid: %-50s down %4d nm" [$inst getName] $shift]
}

foreach inst [lsort -command {apply {{a b} {expr {[memory_left $b] - [memory_left $a]}}}} $memories] {
  set gap [memory_gap $inst $memories x]
  if {$gap < $memory_clearance} {
    shift_memory $inst [expr {$gap - $memory_clearance}] 0
    puts [format "memory_grid: %-50s left %4d nm" [$inst getName] [expr {$memory_clearance - $gap}]]
  }
}

# Every memory's pins on the grid, and the clearances kept
foreach inst $memories {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$term getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($centre - $track_origin) % $track_pitch} {
        error "memory_grid: [$inst getName] pin [[$term getMTerm] getName] off the M4 grid"
      }
    }
  }
  if {[memory_gap $inst $memories y] < $memory_clearance || [memory_gap $inst $memories x] < $memory_clearance} {
    error "memory_grid: [$inst getName] closer than $memory_clearance nm to another memory"
  }
}

# Channel blockages again, at the memories' new edges
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach inst $memories {
  set face [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  channel_blockage $inst $face [expr {$pin_channel / 2.0}]
}
puts "memory_grid: [llength $memories] memories on the M4 grid, channel blockages laid again"
