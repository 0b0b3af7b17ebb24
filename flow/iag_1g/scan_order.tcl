# ============================================================================
# scan_order.tcl    Scan chains reordered by clock leaf, pairs kept
# ============================================================================

# Release 1.1's reorder by clock leaf
source [file join [file dirname [file normalize [info script]]] .. iag scan_order.tcl]

# Synthesis names a synchronizer's stages with the suffix of their register
# kind, which differs where only the first stage has a reset (stage1_q
# ..$_SDFF_PP0_, stage2_q ..$_DFF_P_). The released pairing compared whole
# names, so the reorder could split such a pair (r10, u_sync_post bit 8). A
# pair is found here by the register name without its suffix.
proc scan_register {name} {
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  return $name
}

proc scan_units {names} {
  set units {}
  for {set i 0} {$i < [llength $names]} {incr i} {
    set name [lindex $names $i]
    set next [lindex $names [expr {$i + 1}]]
    if {[string match *stage1_q* $name] && $next ne ""
        && [scan_register $next] eq [string map {stage1_q stage2_q} [scan_register $name]]} {
      lappend units [list $name $next]
      incr i
    } else {
      lappend units [list $name]
    }
  }
  return $units
}
