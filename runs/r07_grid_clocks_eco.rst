.. ===========================================================================
.. r07_grid_clocks_eco.rst    Denser grid, padded clock roots, hold ECO
.. ===========================================================================

#################################################
r07 Denser supply grid, padded clocks, hold ECO
#################################################

Run r07 rebuilt the block from synthesis to GDS (``make THREADS=8 final``)
with the RTL frozen at commit 36efda5 and three layout changes. Built twice,
in two build folders, it gave the same final DEF and netlist to the byte.

The supply grid changed after the drop of run r05 (3.72% at the message
FIFO memory). The memory's current ran up to 6 um along its 0.096 um M4
supply pins to the one M5 strap above it, and then up to 10 um along M6 to
an M7 strap. Straps now cross the memories every 1.08 um on M5, and M7 to M9
repeat every 10.8 um instead of 21.6 um (commit 6e4e936). A static drop
analysis of our own, fed at the M9 straps with the timer's default activity
(not the sign-off's workload), compares the two grids:

=======================  ========  ========
Worst drop (mV)          r06       r07
=======================  ========  ========
Memory pins, VDD         10.9      3.1
Memory pins, VSS         14.0      5.8
Cells, VDD               5.4       1.7
Cells, VSS               5.6       1.7
=======================  ========  ========

The clock trees were short of their targets in r06 (the own clock report
read 343, 348 and 387 ps). Each tree now gets BUFx4 cells between its clock
mux and the tree (one for clk_core, three for clk_div2, one for clk_div4),
and each clk_core memory clock pin gets one buffer, because the memories'
own tree came 16 ps ahead of the flops (commit 78d5c93). A first version
with two buffers for clk_div2 measured 395.0 ps, just outside 420 ps less
25 ps, and a third put 430 ps with crossings 86 ps apart until the memories
were padded too.

The flow's final timing showed one shift-mode input path at -0.9 ps of hold
after detailed routing, although the repair after global routing had aimed
at +10 ps. The new eco stage (commit c39aa61) buffered the four endpoints
under 3 ps on the routed database and rerouted their nets without a router
marker.

===========================================  =============  =============
Figure                                       r06            r07
===========================================  =============  =============
Synthesized cells                            116,398        116,398
Die (um)                                     260.3 x 217.4  260.3 x 217.4
Utilization at the floorplan, scan and taps  46.41%         46.41%
Placed cells, final (no fill or taps)        144,157        141,448
clk_core setup WNS at SS (ps)                +25.5          +31.2
clk_div2, clk_div4 setup WNS at SS (ps)      +382, +172     +321, +232
Worst hold at FF, func (ps)                  +8.4           +8.8
Worst hold at FF, shift (ps)                 +8.4           +3.6
Router markers                               0              0
SLVT share                                   0.04%          0.05%
===========================================  =============  =============

The own clock report (``make clock-report``, extracted parasitics, one
corner a session) gives, at SS:

==========  ======  ======  ======  ======  ======  ==========
Clock       Sinks   Least   Mean    Most    Skew    Target
==========  ======  ======  ======  ======  ======  ==========
clk_core    15,261  349.9   361.9   420.0   70.2    350
clk_div2    659     414.1   419.1   422.1   8.1     420
clk_div4    6,154   392.5   398.1   408.5   16.0    420
==========  ======  ======  ======  ======  ======  ==========

Worst crossing skew at SS is 62.0 ps (clk_core to clk_div2), 71.2 ps
(clk_div2 to clk_core) and 56.4 ps (clk_div4 to clk_core), and at FF 37.4
ps at most. The report passes in both modes at SS and FF. The other own
checks on the routed netlist pass: SLVT share 0.05% and utilization 46.41%,
the reset from X (six control outputs known), and the scan shift through
all 16 chains (22,138 flops).
