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

# One BUFx4 pad at the clk_core root, and release 1.1's one at clk_div2.
# With r14's two pads (a BUFx4 driving the tree and an SLVT BUFx2 ahead of
# it) run r16a measured a clk_core mean of 366.6 ps at SS (target 350 +-
# 10) on the RTL whose stages yield rechecks of one router to each other,
# where r14 had measured 354.0 ps; the SLVT BUFx2 adds about 13 ps (the
# timer on r13's extracted SS parasitics). With no pad, run r12c measured
# 302.6 ps on a shorter tree.
set pad_buffers [dict create clk_core 1 clk_div2 1 clk_div4 0]

# ============================================================================
# Port buffers
# ============================================================================

# The nets between the ports and their buffers are held from placement on
# (port_nets.tcl); a port that has lost its buffer by now stops the stage
source $::block_dir/port_nets.tcl
