# ============================================================================
# views_sdc_stage.tcl    Standalone hand-off SDC of one mode and corner
# ============================================================================
#
# The sign-off constraints source a helper from the sign-off install, which
# picks the register nearest the mean clock arrival as the -reference_pin of
# each clocked port's delay. The pick is near a tie among many registers and
# follows the session's state: read in the views session with both modes
# loaded, it chose another clk_core register on r11 than a plain session
# did, and scan_out[4] lost 15.5 ps of reconvergence credit. So each file is
# written from a session of its own, which reads the final database, the
# views' SPEF and one mode's constraints as a consumer does, and the timer
# writes them back with the picked register named.

source [file dirname [info script]]/common.tcl

set corner      $::env(VIEW_CORNER)
set mode        $::env(VIEW_MODE)
set final_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "6_final"}]
set views_dir   $flow_dir/views
set spef        $views_dir/$design_top.spef
if {![file exists $spef]} {
  fail "$spef is missing: the views stage writes it first"
}

foreach file [corner_libs [string toupper $corner]] {
  read_liberty $file
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}
read_db $flow_dir/$final_stage.odb
read_spef $spef

set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]

set standalone $views_dir/$design_top.$mode.$corner.standalone.sdc
write_sdc -map_hpins -digits 6 $standalone
set channel [open $standalone]
set text [read $channel]
close $channel
foreach {pattern what} {
  {(?n)^\s*source\M}                    "a sourced file"
  {(?n)(^|[\s\{\["])/[A-Za-z]}           "an absolute path"
  {(at_mean|mean_clock)_arrival}         "a call of the sign-off helper"
} {
  if {[regexp -- $pattern $text]} {
    fail "$standalone still holds $what"
  }
}
stage_done views_sdc_${mode}_$corner
