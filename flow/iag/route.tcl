# ============================================================================
# route.tcl    Routing settings of the iag block
# ============================================================================

# ============================================================================
# Memory pins on tracks
# ============================================================================

# The memories stand 8 to 24 nm off the M4 track grid, which leaves the
# router no access point on their pins (DRT-0073), and some abut or stand
# 20 nm apart, under the 72 nm that their wide M4 obstructions need from
# pins and other metal. From the top down, each memory moves down onto the
# grid, a whole pitch further until 72 nm stay free to the memory above.
# Its M4 supply vias go with it, and its own M5 straps reach down as far,
# so that the M5 to M6 vias on them stay as they are. pdngen cannot lay the
# grid again instead: the moved halos no longer end on row edges
# (PDN-0008). Memories side by side then keep 72 nm apart, the left one
# moving left; its straps still cross its M4 rails there, so they stay.
set block      [ord::get_db_block]
set pin_layer  [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch
set memory_clearance 72

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}

# Gap of a memory to the nearest other one above it (axis y) or to its
# right (axis x) among those that share its span on the other axis
proc nearest_gap {inst others axis} {
  set box [$inst getBBox]
  set gap 1000000
  foreach other $others {
    set them [$other getBBox]
    if {$other eq $inst} {
      continue
    }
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

# Supply shapes of one memory's own grid: M4 vias and M5 straps in its box
proc memory_supply_shapes {box} {
  set found {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          lassign [$shape getViaXY] x y
          if {[[$via getBottomLayer] getName] eq "M4"
              && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            lappend found [list via $shape $swire $via $x $y [$shape getWireShapeType]]
          }
        } elseif {[[$shape getTechLayer] getName] eq "M5"
                  && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
                  && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          lappend found [list strap $shape $swire [$shape getTechLayer] \
                           [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getWireShapeType]]
        }
      }
    }
  }
  return $found
}

proc move_memory {inst dx dy} {
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

proc bottom {inst} {
  return [[$inst getBBox] yMin]
}

proc left {inst} {
  return [[$inst getBBox] xMin]
}

set placed {}
foreach inst [lsort -command {apply {{a b} {expr {[bottom $b] - [bottom $a]}}}} $memories] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$term getBBox]
      break
    }
  }
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift  [expr {($centre - $track_origin) % $track_pitch}]
  set shapes [memory_supply_shapes [$inst getBBox]]
  move_memory $inst 0 [expr {-$shift}]
  while {[nearest_gap $inst $placed y] < $memory_clearance} {
    move_memory $inst 0 [expr {-$track_pitch}]
    incr shift $track_pitch
  }
  lappend placed $inst
  if {!$shift} {
    continue
  }
  foreach item $shapes {
    set rest [lassign $item kind shape swire]
    odb::dbSBox_destroy $shape
    if {$kind eq "via"} {
      lassign $rest via x y type
      odb::dbSBox_create $swire $via $x [expr {$y - $shift}] $type
    } else {
      lassign $rest layer x0 y0 x1 y1 type
      odb::dbSBox_create $swire $layer $x0 [expr {$y0 - $shift}] $x1 $y1 $type
    }
  }
  puts [format "Memory %s down %d nm, %d supply shapes with it" [$inst getName] $shift [llength $shapes]]
}

foreach inst [lsort -command {apply {{a b} {expr {[left $b] - [left $a]}}}} $memories] {
  set gap [nearest_gap $inst $memories x]
  if {$gap < $memory_clearance} {
    move_memory $inst [expr {$gap - $memory_clearance}] 0
    puts [format "Memory %s left %d nm" [$inst getName] [expr {$memory_clearance - $gap}]]
  }
}

# ============================================================================
# Layers
# ============================================================================

# Signal wires start on M2, as in the kit's own flow. Wires that the router
# laid on M1 along a cell pin, with their notch patches, widen M1 around the
# cell's V0 cuts, which the layout deck flags (V0.M1.AUX.3). Pins are still
# entered from M1.
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Global route
# ============================================================================

# Share of each layer's tracks held back from the global router. M1 carries
# the cell pins, so it keeps more in hand than the platform's 0.25.
set_global_routing_layer_adjustment M1    0.60
set_global_routing_layer_adjustment M2-M7 0.25

# ============================================================================
# Detailed route
# ============================================================================

# Wall time in seconds after which the router stops with markers left
set route_time_limit   4200
set route_seed         0

# Setup aimed at after global routing, in ps. Aimed at zero, the repair
# left a path into a configuration memory 2 ps short in run r08.
set route_setup_margin 10

# Hold aimed at after global routing, in ps, as behind the tree. Detailed
# routing took up to 5.4 ps of it in run r07.
set route_hold_margin  15

# ============================================================================
# Hold ECO
# ============================================================================

# Endpoints left under this hold slack at FF after detailed routing, in ps,
# get delay buffers on the routed database
set eco_hold_target    8.0
set eco_endpoint_limit 500
set eco_buffer         BUFx2_ASAP7_75t_R
set eco_buffer_delay   8.0
set eco_buffer_limit   4
