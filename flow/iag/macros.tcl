# ============================================================================
# macros.tcl    Memory placement, halos and channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

# ============================================================================
# Spacing
# ============================================================================

# Every macro pin lies on M4 along one vertical edge, so macros turn only by
# mirroring about the vertical axis. A pin edge faces a channel wide enough for
# the pin logic, about five hold buffers an input and its own taps. A back
# edge either abuts its neighbour or leaves a channel of the same width, as a
# narrower row segment beside a macro gets no tap.
set memory_halo    2.0
set pin_channel    15.0
set centre_channel 24.0
set edge_strip     15.0

# ============================================================================
# Helpers
# ============================================================================

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc macro_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc macro_height {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Lower-left corner in um, rounded up to the site grid so that a macro never
# reaches into the one it abuts on its west, and optionally onto a row edge,
# pins to the east or west
proc place_macro {inst x y pins_face halo snap_y} {
  set block      [ord::get_db_block]
  set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
  set core       [$block getCoreArea]
  set row        [lindex [$block getRows] 0]
  set site_w     [[$row getSite] getWidth]
  set row_h      [[$row getSite] getHeight]
  set x_dbu      [expr {[$core xMin] + int(ceil((round($x * $dbu) - [$core xMin]) / double($site_w))) * $site_w}]
  set y_dbu      [expr {round($y * $dbu)}]
  if {$snap_y} {
    set y_dbu    [expr {[$core yMin] + round(double($y_dbu - [$core yMin]) / $row_h) * $row_h}]
  }
  $inst setOrient [expr {$pins_face eq "east" ? "MY" : "R0"}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  set halo_dbu   [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Soft blockage over the channel in front of a pin edge
proc channel_blockage {inst pins_face depth} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set box  [$inst getBBox]
  set span [expr {round($depth * $dbu)}]
  if {$pins_face eq "east"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $span}]
  } else {
    set x0 [expr {[$box xMin] - $span}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# ============================================================================
# Macro sets
# ============================================================================

set config_banks [macros_matching {*dispatch*}]
set status_banks [macros_matching {*status_bank*}]
set fifo_banks   [macros_matching {*msg_fifo*}]
set queue_banks  [macros_matching {*defer_queue*}]

set expected [dict create config 8 status 4 fifo 2 queue 2]
foreach {kind list} [list config $config_banks status $status_banks fifo $fifo_banks queue $queue_banks] {
  if {[llength $list] != [dict get $expected $kind]} {
    error "macros: [llength $list] $kind banks found, [dict get $expected $kind] expected"
  }
}
set all_macros [llength [macros_matching *]]
if {$all_macros != 16} {
  error "macros: $all_macros macros in the netlist, 16 expected"
}

set config_w [macro_width  [lindex $config_banks 0]]
set config_h [macro_height [lindex $config_banks 0]]
set status_w [macro_width  [lindex $status_banks 0]]
set status_h [macro_height [lindex $status_banks 0]]
set fifo_w   [macro_width  [lindex $fifo_banks 0]]
set fifo_h   [macro_height [lindex $fifo_banks 0]]
set queue_w  [macro_width  [lindex $queue_banks 0]]
set queue_h  [macro_height [lindex $queue_banks 0]]
set column_w [expr {max($fifo_w, $queue_w)}]

# ============================================================================
# Columns
# ============================================================================

# The centre channel straddles the north-south centre line. Outwards from it
# sit the inner and outer configuration banks on each side, then, east of
# the outer eastern bank and back to back with it, the FIFO and
# deferred-queue columns facing each other across one channel. The strip
# left at the east edge holds the east sampler band; where it would be too
# narrow for taps, everything moves west as far as the centre channel allows.
set west_inner [expr {$centre_x - $centre_channel / 2.0 - $config_w}]
set west_outer [expr {$west_inner - $pin_channel - $config_w}]
set east_inner [expr {$centre_x + $centre_channel / 2.0}]
set east_outer [expr {$east_inner + $config_w + $pin_channel}]
set column_a_x [expr {$east_outer + $config_w}]
set column_b_x [expr {$column_a_x + $column_w + $pin_channel}]

set shift [expr {max(0.0, $edge_strip - ($core_x1 - $column_b_x - $column_w))}]
if {$shift > $centre_channel / 2.0 - 1.0} {
  error "macros: the core is [format %.1f $shift] um too narrow for the memory columns"
}
foreach name {west_inner west_outer east_inner east_outer column_a_x column_b_x} {
  set $name [expr {[set $name] - $shift}]
}
if {$west_outer - $core_x0 < $pin_channel} {
  error "macros: [format %.1f [expr {$west_outer - $core_x0}]] um west of the banks, too narrow for taps"
}

# ============================================================================
# Rows
# ============================================================================

# Two rows of configuration banks, the first flush with the core top, then the
# status banks just south of the centre line. The rows abut: a gap between
# them would hold only short rails that the straps cannot reach.
set row1_y   [expr {$core_y1 - $config_h}]
set row2_y   [expr {$row1_y - $config_h}]
set status_y [expr {$row2_y - $status_h}]

if {$row2_y < $centre_y - 1.0} {
  error "macros: the configuration rows reach below the northern half"
}

# ============================================================================
# Placement
# ============================================================================

# Groups 0 to 3 west of the centre line (their samplers sit west and south),
# 4 to 7 east, pins facing the dispatch logic.
set slots [list \
  $west_outer $row1_y east   $west_inner $row1_y east \
  $west_outer $row2_y east   $west_inner $row2_y east \
  $east_inner $row1_y west   $east_outer $row1_y west \
  $east_inner $row2_y west   $east_outer $row2_y west]
foreach inst $config_banks {x y face} $slots {
  place_macro $inst $x $y $face $memory_halo 0
}

set status_slots [list \
  [expr {$west_outer + $config_w - $status_w}] east \
  [expr {$west_inner + $config_w - $status_w}] east \
  $east_inner                                  west \
  $east_outer                                  west]
foreach inst $status_banks {x face} $status_slots {
  place_macro $inst $x $status_y $face $memory_halo 0
}

# FIFO banks flush with the north edge under the AXI pins, the deferred-queue
# banks right below them. Column A starts where the outer eastern banks
# really end after rounding.
set column_a_x 0.0
foreach inst $config_banks {
  set column_a_x [expr {max($column_a_x, double([[$inst getBBox] xMax]) / $dbu)}]
}
set column_b_x [expr {$column_a_x + $column_w + $pin_channel}]
foreach fifo $fifo_banks queue $queue_banks x [list $column_a_x $column_b_x] face {east west} {
  place_macro $fifo  $x [expr {$core_y1 - $fifo_h}]            $face $memory_halo 0
  place_macro $queue $x [expr {$core_y1 - $fifo_h - $queue_h}] $face $memory_halo 0
}

# ============================================================================
# Channel blockages
# ============================================================================

# The placer fills the channels at the macro pins with logic, and routing then
# overflows at their mouths. Soft blockages keep global placement out of the
# half channel in front of each pin edge and leave it to the hold and repair
# buffers. A hard or partial one would also cover the taps there.
foreach inst [macros_matching *] {
  set face [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  channel_blockage $inst $face [expr {$pin_channel / 2.0}]
}

foreach inst [macros_matching *] {
  set box [$inst getBBox]
  puts [format "macros: %-50s %-22s %-3s (%8.3f, %8.3f)" [$inst getName] \
          [[$inst getMaster] getName] [$inst getOrient] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
