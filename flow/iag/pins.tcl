# ============================================================================
# pins.tcl    Port placement by edge, layer and order
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# ============================================================================
# Helpers
# ============================================================================

# Ports whose name matches the pattern, in bus order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list [regsub {\[\d+\]$} $name {}] $index $name]
    }
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] {lindex $entry 2}]
}

# Nearest track of a layer across the edge's run direction
proc snap_to_track {layer_name coord axis} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set lines [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $lines 0]
  set step  [expr {[lindex $lines 1] - $first}]
  set value [expr {round($coord * $dbu)}]
  return [expr {double($first + round(double($value - $first) / $step) * $step) / $dbu}]
}

# Ports spread evenly from start to stop along one edge, the layers taken in
# turn, so neighbouring pins never share a layer
proc spread_pins {ports edge start stop layers} {
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set die   [[ord::get_db_block] getDieArea]
  set die_w [expr {double([$die xMax]) / $dbu}]
  set die_h [expr {double([$die yMax]) / $dbu}]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step  [expr {($stop - $start) / double($count)}]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set width      [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
    set length     [expr {$width * 6}]
    set along      [expr {$start + ($index + 0.5) * $step}]
    set inner      [expr {$length / 2.0}]
    switch $edge {
      west  { set location [list $inner                  [snap_to_track $layer_name $along y]] }
      east  { set location [list [expr {$die_w - $inner}] [snap_to_track $layer_name $along y]] }
      south { set location [list [snap_to_track $layer_name $along x] $inner] }
      north { set location [list [snap_to_track $layer_name $along x] [expr {$die_h - $inner}]] }
    }
    set size [expr {$edge in {west east} ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# ============================================================================
# Lines
# ============================================================================

# Groups run counter-clockwise from the north-west corner: 0 to 2 down the
# west edge, 3 to 5 along the south edge, 6 and 7 up the east edge above the
# wake pins.
set corner_gap  3.0
set wake_top    18.0
set lines       [ports_matching {irq_line\[*\]}]
set group_lines 256

set west_lines  [lrange $lines 0                      [expr {3 * $group_lines - 1}]]
set south_lines [lrange $lines [expr {3 * $group_lines}] [expr {6 * $group_lines - 1}]]
set east_lines  [lrange $lines [expr {6 * $group_lines}] end]

spread_pins $west_lines  west  [expr {$die_h - $corner_gap}] $corner_gap               {M4 M6}
spread_pins $south_lines south $corner_gap                   [expr {$die_w - $corner_gap}] {M5 M7}
spread_pins $east_lines  east  $wake_top                     [expr {$die_h - $corner_gap}] {M4 M6}

# ============================================================================
# Wake pairs and always-on clock
# ============================================================================

set wake_ports {}
foreach request [ports_matching {aon_wake_req\[*\]}] \
        ack     [ports_matching {aon_wake_ack\[*\]}] \
        off     [ports_matching {aon_tgt_off\[*\]}] {
  lappend wake_ports $request $ack $off
}
lappend wake_ports clk_aon rst_aon_n

spread_pins $wake_ports east $corner_gap $wake_top {M4 M6}

# ============================================================================
# North edge
# ============================================================================

# West to east: configuration link, test ports and core reset, the forwarded
# clock, clk_core at the middle, then the AXI write port.
set link_ports [concat [ports_matching cfg_valid] [ports_matching cfg_ready] \
                       [ports_matching {cfg_data*}]]
spread_pins $link_ports north [expr {0.03 * $die_w}] [expr {0.22 * $die_w}] {M5 M7}

set test_ports {}
foreach scan_input [ports_matching {scan_in\[*\]}] scan_output [ports_matching {scan_out\[*\]}] {
  lappend test_ports $scan_input $scan_output
}
lappend test_ports scan_en scan_mode scan_clk rst_core_n
spread_pins $test_ports north [expr {0.24 * $die_w}] [expr {0.42 * $die_w}] {M5 M7}

spread_pins {clk_div2_out} north [expr {0.44 * $die_w}] [expr {0.46 * $die_w}] {M7}
spread_pins {clk_core}     north [expr {0.49 * $die_w}] [expr {0.51 * $die_w}] {M7}

set axi_ports [ports_matching {axi_*}]
spread_pins $axi_ports north [expr {0.54 * $die_w}] [expr {0.97 * $die_w}] {M5 M7}

# ============================================================================
# Leftovers
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no place for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
