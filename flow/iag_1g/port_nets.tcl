# ============================================================================
# port_nets.tcl    Port nets of the 1 GHz grade held to their buffers
# ============================================================================

# Every port that switches meets a buffer of its own (placement's
# buffer_ports), which repair may resize, invert or turn into a hold
# buffer. At 1 GHz the repair behind the tree removed the buffers of seven
# interrupt lines to meet the 1,000 ps bound from the pin to the
# synchronizer (run r12e, the sign-off's electrical check), and placement's
# setup repair split the loads of two link inputs between a new buffer and
# the port itself (trial run t13a). The net between each port and its
# buffer is therefore held from buffer_ports on, in the placement and clock
# stages; a port without a buffer of its own stops the stage.
proc hold_port_nets {} {
  # Clock ports get their buffers from the trees, and the test controls,
  # held by case analysis in both modes, switch no path
  set skipped_ports {clk_core clk_aon scan_clk scan_en scan_mode}
  set held    0
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skipped_ports || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [[$iterm getInst] getMaster]
    }
    if {[llength $cells] == 0} {
      continue
    }
    set master [[lindex $cells 0] getName]
    if {[llength $cells] != 1 || !([string match BUF* $master] || [string match HB* $master]
                                   || [string match INV* $master])} {
      lappend missing [$bterm getName]
      continue
    }
    $net setDoNotTouch 1
    incr held
  }
  if {[llength $missing]} {
    error "port buffers: [llength $missing] ports without a buffer of their own: [lrange $missing 0 9]"
  }
  puts "Port buffers: $held port nets held"
}

hold_port_nets
