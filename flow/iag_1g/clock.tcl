# ============================================================================
# clock.tcl    Clock trees of the 1 GHz grade
# ============================================================================

# Release 1.1's trees and targets, then what the grade changes
source [file join [file dirname [file normalize [info script]]] .. iag clock.tcl]

# Repair behind the tree may choose SLVT on the paths that need it; the
# share of SLVT cells is checked on the result (at most a quarter)
unset_dont_use {*_ASAP7_75t_SL}
