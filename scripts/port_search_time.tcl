# ============================================================================
# port_search_time.tcl    Time of one path search from a port
# ============================================================================

# Run by OpenROAD at one thread with PROBE_ODB (a database that OpenROAD
# reads, such as the sign-off's layout/final.odb), PROBE_SPEF and PROBE_SDC
# set, from the project's root. It times the first full timing update and a
# min_max path search from each of a few ports, as the sign-off's port audit
# makes one for every port.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                  asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(PROBE_ODB)
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]

# Full timing first, then one search a port
set start [clock milliseconds]
sta::worst_slack_cmd max
puts "full timing: [expr {[clock milliseconds] - $start}] ms"

foreach port {irq_line[5] irq_line[900] irq_line[1700] axi_awready cfg_data[3] scan_in[4] aon_wake_ack[2] rst_core_n} {
  set start [clock milliseconds]
  set ends [llength [sta::find_timing_paths -path_delay min_max -from [get_ports $port]]]
  puts "port $port: $ends ends, [expr {[clock milliseconds] - $start}] ms"
}
