# ============================================================================
# scan_swap.tcl    Plain flip-flops to scan flip-flops, as in the releases
# ============================================================================

# The 1 GHz grade keeps release 1.1's step unchanged
source [file join [file dirname [file normalize [info script]]] .. iag scan_swap.tcl]
