# ============================================================================
# scan_swap.tcl    Plain flip-flops to scan flip-flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The kit's SDFH cells have QN only, like the DFFHQN cells they replace, so
# D and QN map one to one and the functional path keeps its polarity. The
# reset synchronizers and dividers in u_clk_rst stay out of the chains.
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  error "scan_swap: no scan_en port net"
}
set scan_en_net [$scan_en_term getNet]

proc keeps_plain_flop {name} {
  set base [regsub {\$.*$} $name {}]
  expr {[string match u_clk_rst.* $base] &&
        ([string match *.sync_q* $base] || [regexp {\.div[24]_q$} $base])}
}

# ============================================================================
# Swap
# ============================================================================

set swapped [dict create]
set kept    0
set no_twin {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[string match DFFHQx* $master_name] || [string match DFFLQ* $master_name]} {
      lappend no_twin [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  if {[keeps_plain_flop $name]} {
    incr kept
    continue
  }

  set scan_name "SDFHx${drive}_ASAP7_75t_$vt"
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "scan_swap: no $scan_name for $name"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]

  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net

  # SI takes the flop's own output until the chains are stitched
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  }

  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swapped $scan_name
}

# ============================================================================
# Report
# ============================================================================

set total 0
dict for {master count} $swapped {
  puts [format "scan_swap: %-24s %6d" $master $count]
  incr total $count
}
puts "scan_swap: $total flip-flops swapped, $kept kept plain in u_clk_rst"
if {[llength $no_twin] > 0} {
  puts "scan_swap: [llength $no_twin] flip-flops without a scan twin left out, such as [lindex $no_twin 0]"
}
