# ============================================================================
# floorplan.tcl    Die, rows, pins, macros and taps of the 1 GHz grade
# ============================================================================

set block        [ord::get_db_block]
set tech         [ord::get_db_tech]
set dbu          [$tech getDbUnitsPerMicron]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                                                           : "$::env(FLOW_HOME)/platforms/asap7"}]
# Pins and memories are placed by release 1.1's scripts
set script_dir   [file join [file dirname [file dirname [file normalize [info script]]]] iag]

# ============================================================================
# Outline
# ============================================================================

set site_name    asap7sc7p5t

# The outline is release 1.1's (setup.tcl), so that the grade drops into
# the same place at the SoC top. Flip-flops count at the size of the scan
# flops that replace them right after the floorplan, for the utilization
# report only.
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin ne "NULL" && $twin ne ""} {
      set master $twin
    }
  }
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

lassign $die_size die_w die_h
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set target_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set core_rows [llength [$block getRows]]

puts [format "floorplan: die       %.3f x %.3f um" $die_w $die_h]
puts [format "floorplan: core      %.3f x %.3f um at (%.3f, %.3f), %d rows" \
        $core_width $core_height $core_x0 $core_y0 $core_rows]
puts [format "floorplan: cells     %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: util      %.1f %% (release 1.1's outline)" $target_util]

# ============================================================================
# Pins and macros
# ============================================================================

source $script_dir/pins.tcl
source $script_dir/macros.tcl
source [file join [file dirname [file normalize [info script]]] memory_grid.tcl]

# ============================================================================
# Clock root
# ============================================================================

# The clock multiplexers, dividers and reset synchronizers stay under the
# clk_core pin, at the top of the centre channel, so the trees start short.
set root_w   12.0
set root_h   8.1
set core     [$block getCoreArea]
set root_x   [expr {([$core xMin] + [$core xMax]) / 2 - round($root_w * $dbu / 2)}]
set root_y   [expr {[$core yMax] - round($root_h * $dbu)}]
set region   [odb::dbRegion_create $block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $root_x $root_y [expr {$root_x + round($root_w * $dbu)}] [$core yMax]

set root_cells 0
foreach inst [$block getInsts] {
  if {[string match u_clk_rst.* [$inst getName]]} {
    $region addInst $inst
    incr root_cells
  }
}
puts "floorplan: clock root $root_cells cells in $root_w x $root_h um under clk_core"

# ============================================================================
# Taps
# ============================================================================

# The kit has no end cap of its own, so the tap cell closes every row too.
# A row segment beside a macro then carries taps at both of its ends. Rows
# are cut along the memories' halo.
if {![info exists tap_cell]} {
  set tap_cell     TAPCELL_ASAP7_75t_R
}
if {![info exists tap_distance]} {
  set tap_distance 25
}

tapcell \
  -distance        $tap_distance \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    $memory_halo \
  -halo_width_y    $memory_halo

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
puts "floorplan: taps      $taps ($tap_cell every $tap_distance um)"
