# ============================================================================
# pdn.tcl    Rails, straps, macro grid and M8/M9 mesh, as in the releases
# ============================================================================

# The 1 GHz grade keeps release 1.1's step unchanged
source [file join [file dirname [file normalize [info script]]] .. iag pdn.tcl]
