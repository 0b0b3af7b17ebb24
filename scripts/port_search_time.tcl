# ============================================================================
# port_search_time.tcl    Time of one path search from or to each of some ports
# ============================================================================

# Reads a routed database as the timer sees it at SS, with or without its
# extracted parasitics, applies a mode's SDC with propagated clocks, and
# times one min-max path search per port (-from an input, -to an output), as
# a port audit makes it. It judges nothing: it prints milliseconds.
#
#   PORT_ODB=final.odb PORT_SDC=constraints/iag_1g_func.sdc [PORT_SPEF=SS.spef] \
#   PORT_LIST="irq_line[0] cfg_valid axi_awvalid" \
#   openroad -no_splash -no_init -threads 1 -exit scripts/port_search_time.tcl
#
# A .def database is read with the kit's technology, cell and memory LEFs.

set platform /opt/orfs/flow/platforms/asap7
foreach file [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib*] \
                     [glob $platform/lib/NLDM/fake*.lib]] {
  read_liberty $file
}
set odb $::env(PORT_ODB)
if {[string match *.def $odb]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
  read_def $odb
} else {
  read_db $odb
}
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
}
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE)   slow
source $::env(PORT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set start [clock milliseconds]
report_wns
puts "first search [expr {[clock milliseconds] - $start}] ms"
if {![llength $::env(PORT_LIST)]} {
  error "PORT_LIST names no port"
}
foreach name $::env(PORT_LIST) {
  set port [get_ports $name]
  if {$port eq ""} {
    error "no port $name"
  }
  set option [expr {[sta::pin_direction [sta::get_port_pin $port]] eq "output" ? "-to" : "-from"}]
  set start [clock milliseconds]
  set found [llength [find_timing_paths -path_delay min_max $option $port]]
  puts [format "%-22s %-5s %3d paths %7d ms" $name $option $found [expr {[clock milliseconds] - $start}]]
}
