# ============================================================================
# clock.tcl    Clock trees of the 1 GHz grade
# ============================================================================

# Release 1.1's trees and targets, then what the grade changes
source [file join [file dirname [file normalize [info script]]] .. iag clock.tcl]

# Repair behind the tree may choose SLVT on the paths that need it; the
# share of SLVT cells is checked on the result (at most a quarter)
unset_dont_use {*_ASAP7_75t_SL}

# ============================================================================
# Insertion padding
# ============================================================================

# The grade's placement gives clk_core a shorter tree than r10's: with no
# buffer at its root, run r12c measured a mean of 302.6 ps at SS (target
# 350 +- 10) and clk_div4 to clk_core crossing skew of -84.0 ps. Two
# buffers at the clk_core root add about 40 ps to all of its sinks alike.
set pad_buffers [dict create clk_core 2 clk_div2 1 clk_div4 0]

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches meets a buffer of its own (placement's
# buffer_ports), which repair may resize, invert or turn into a hold
# buffer. At 1 GHz the repair behind the tree removed the buffers of seven
# interrupt lines to meet the 1,000 ps bound from the pin to the
# synchronizer (run r12e, the sign-off's electrical check). The net between
# each port and its buffer is held from the tree on; a port that has lost
# its buffer by then stops the stage.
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
