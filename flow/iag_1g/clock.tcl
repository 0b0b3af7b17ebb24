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

# The repaired RTL's tree is longer: with two BUFx4 pads, r13 measured a
# mean of 361.4 ps, and one pad (trial t14a) 337.7 ps, each BUFx4 being
# worth about 24 ps. The pad ahead of the one that drives the tree drives
# only that pad's input, where an SLVT BUFx2 is about 11 ps faster than the
# BUFx4 (the timer on r13's extracted SS parasitics: late arrival at the
# tree root 120.0 ps with BUFx4, 108.8 ps with BUFx2 SLVT).
set pad_masters [dict create clk_core {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL}]

# ============================================================================
# Port buffers
# ============================================================================

# The nets between the ports and their buffers are held from placement on
# (port_nets.tcl); a port that has lost its buffer by now stops the stage
source $::block_dir/port_nets.tcl
