# ============================================================================
# route.tcl    Routing settings of the 1 GHz grade
# ============================================================================

# Release 1.1's settings. The grade's memories stand on the M4 track grid
# from the floorplan on (floorplan.tcl), so the released memory move must
# find nothing to move; the stage fails if it moves one.
set grade_memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend grade_memories [$inst getName] [$inst getLocation]
  }
}

source [file join [file dirname [file normalize [info script]]] .. iag route.tcl]

foreach {name location} $grade_memories {
  if {[[[ord::get_db_block] findInst $name] getLocation] ne $location} {
    error "route: memory $name moved after the floorplan"
  }
}
