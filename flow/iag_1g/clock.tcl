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

# clk_core has no pad at its root, as in release 1.1, and clk_div2 keeps
# its one. With a BUFx4 pad driving the clk_core tree and an SLVT BUFx2
# ahead of it, run r15a measured a mean of 381.7 ps at SS (target 350 +-
# 10), where the stage's estimate read 389.5 ps with the pads and 354.7 ps
# without them.
set pad_buffers [dict create clk_core 0 clk_div2 1 clk_div4 0]

# ============================================================================
# Port buffers
# ============================================================================

# The nets between the ports and their buffers are held from placement on
# (port_nets.tcl); a port that has lost its buffer by now stops the stage
source $::block_dir/port_nets.tcl
