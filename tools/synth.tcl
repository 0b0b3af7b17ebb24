# ============================================================================
# synth.tcl    Synthesis of the block to ASAP7 kit cells
# ============================================================================

# ============================================================================
# Settings from the make include
# ============================================================================

set top          $::env(DESIGN_TOP)
set rtl_files    $::env(RTL_FILES)
set lib_files    $::env(SYNTH_LIBS)
set macro_libs   $::env(MACRO_LIBS)
set sdc_file     $::env(SYNTH_SDC)
set sdc_dir      $::env(SDC_DIR)
set dont_use     $::env(DONT_USE_CELLS)
set netlist      $::env(SYNTH_NETLIST)
set counts_file  $::env(SYNTH_COUNTS)
set stages_dir   $::env(SYNTH_STAGES)
set report_dir   $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The first library sets the units (ps, fF); the macros' views are in ns and
# pF, so they come last.
read_liberty -dont_use $dont_use {*}$lib_files
read_liberty {*}$macro_libs

# ============================================================================
# Rules that must precede the link
# ============================================================================

# Registers keep their names and their stored polarity, and constant or equal
# registers stay, so that the layout can be proved register by register.
# With SYNTH_POLARITY=either a register may store its complement, which
# takes the inverter off its QN output.
if {![info exists ::env(SYNTH_POLARITY)] || $::env(SYNTH_POLARITY) ne "either"} {
  set_design_rules -same_polarity
}
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files

# ============================================================================
# Constraints
# ============================================================================

read_sdc -read_dir $sdc_dir $sdc_file

# Clock gates, clock muxes and the forwarded-clock gate are instantiated kit
# cells that the constraints and the scan insertion name.
set kit_cells [get_cells -hierarchical {*.u_cell *.u_fwd_and}]
if {![llength $kit_cells]} {
  error "no instantiated clock cells found"
}
set_dont_touch $kit_cells

# ============================================================================
# Build
# ============================================================================

synthesize -stages $stages_dir
report_results
report_results                > $report_dir/1_synth.results.rpt
report_cell_usage             > $report_dir/1_synth.cells.rpt
report_checks -path_count 20  > $report_dir/1_synth.timing.rpt
write_netlist $netlist

# ============================================================================
# Cell counts
# ============================================================================

# The netlist is flat and gates have made-up names, so only registers,
# clock gates and macros are counted by the top-level instance they came from.
set total   0
set buffers 0
set flops   0
set gates   0
set macros  0
array set by_unit {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
  if {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[string match ICG* $master]} {
    set kind gates
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set kind flops
  } else {
    continue
  }
  incr $kind
  set unit [lindex [split [get_full_name $cell] .] 0]
  regsub {\[\d+\]$} $unit {[*]} unit
  if {![info exists by_unit($unit)]} {
    set by_unit($unit) {flops 0 gates 0 macros 0}
  }
  dict incr by_unit($unit) $kind
}

set out [open $counts_file w]
puts $out [format "%-24s %8d" "cells" $total]
puts $out [format "%-24s %8d" "buffers" $buffers]
puts $out [format "%-24s %8d" "flip-flops" $flops]
puts $out [format "%-24s %8d" "clock gates" $gates]
puts $out [format "%-24s %8d" "macros" $macros]
puts $out ""
puts $out [format "%-24s %8s %8s %8s" "instance" "flops" "gates" "macros"]
foreach unit [lsort [array names by_unit]] {
  set counts $by_unit($unit)
  puts $out [format "%-24s %8d %8d %8d" $unit \
    [dict get $counts flops] [dict get $counts gates] [dict get $counts macros]]
}
close $out
