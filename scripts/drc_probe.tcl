# ============================================================================
# drc_probe.tcl    OpenROAD's own routing rule check over the whole die
# ============================================================================
#
# A probe beside the router's check and the sign-off's routing and DRC
# checks, which judge the layout: it reads a routed DEF into OpenROAD and
# counts the markers of drt::check_drc by rule, for the run record. It fails
# only when it cannot run; the marker count is a figure, not a verdict.
#
#   DRC_PROBE_DEF=build/flow/6_final.def DRC_PROBE_OUT=build/checks/drc_probe \
#     openroad -exit -no_splash -threads 4 scripts/drc_probe.tcl
#
# The platform is PLATFORM_DIR, as the Makefile exports it, or else
# $FLOW_HOME/platforms/asap7.

foreach name {DRC_PROBE_DEF DRC_PROBE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "DRC_PROBE FAIL: $name is not set"
    exit 2
  }
}
set def_file $::env(DRC_PROBE_DEF)
set out_dir  $::env(DRC_PROBE_OUT)
if {![file exists $def_file]} {
  puts "DRC_PROBE FAIL: $def_file is missing"
  exit 2
}

# Platform
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  puts "DRC_PROBE FAIL: neither PLATFORM_DIR nor FLOW_HOME is set"
  exit 2
}
if {![file exists $platform/lef/asap7_tech_1x_201209.lef]} {
  puts "DRC_PROBE FAIL: no technology LEF under $platform/lef"
  exit 2
}
puts "DRC_PROBE platform $platform"
file mkdir $out_dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
drt::check_drc -output_file $out_dir/markers.rpt -marker_name probe
set category [$block findMarkerCategory probe]
if {$category eq "NULL" || $category eq ""} {
  puts "DRC_PROBE FAIL: the check wrote no marker category"
  exit 1
}
set total [$category getMarkerCount]

# Markers by rule: each subcategory is one rule
set rows {}
foreach sub [$category getMarkerCategories] {
  lappend rows [list [$sub getMarkerCount] [$sub getName]]
}
puts "DRC_PROBE markers $total"
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [format "DRC_PROBE %8d  %s" {*}$row]
}
