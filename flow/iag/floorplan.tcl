# ============================================================================
# floorplan.tcl    Die, rows, pins, macros and taps
# ============================================================================

set block        [ord::get_db_block]
set tech         [ord::get_db_tech]
set dbu          [$tech getDbUnitsPerMicron]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                                                           : "$::env(FLOW_HOME)/platforms/asap7"}]
set script_dir   [file dirname [file normalize [info script]]]

# ============================================================================
# Outline
# ============================================================================

# The core holds the synthesized cells and the macros at the target
# utilization (setup.tcl), width to height 1.2. The inset leaves room for the
# pins between the die edge and the first row.
set target_util  [expr {[info exists core_utilization] ? $core_utilization : 46}]
set aspect       [expr {[info exists core_aspect]      ? $core_aspect      : 1.2}]
set core_inset   [expr {[info exists core_margin]      ? $core_margin      : 2.0}]
set site_name    asap7sc7p5t

# Flip-flops count at the size of the scan flops that replace them right
# after the floorplan, so that placement starts at the target utilization.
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

set site {}
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL" && $found ne ""} {
    set site $found
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_target [expr {($cell_area + $macro_area) / ($target_util / 100.0)}]
set core_height [expr {sqrt($core_target / $aspect)}]
set core_width  [expr {$core_height * $aspect}]
set core_rows   [expr {int(ceil($core_height / $row_height))}]
set core_sites  [expr {int(ceil($core_width / $site_width))}]
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]

set core_x0 [expr {round($core_inset / $site_width) * $site_width}]
set core_y0 [expr {round($core_inset / $row_height) * $row_height}]
set die_w   [expr {$core_x0 * 2 + $core_width}]
set die_h   [expr {$core_y0 * 2 + $core_height}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die       %.3f x %.3f um" $die_w $die_h]
puts [format "floorplan: core      %.3f x %.3f um at (%.3f, %.3f), %d rows" \
        $core_width $core_height $core_x0 $core_y0 $core_rows]
puts [format "floorplan: cells     %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: util      %.1f %% (target %s %%)" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $target_util]

# ============================================================================
# Pins and macros
# ============================================================================

source $script_dir/pins.tcl
source $script_dir/macros.tcl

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
