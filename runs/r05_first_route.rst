.. ===========================================================================
.. r05_first_route.rst    First clock trees, routing and whole sign-off
.. ===========================================================================

#############################################
r05 First clock trees, routing and sign-off
#############################################

The placed design of r04 was carried through the clock trees, hold
repair, routing, fill and the GDS merge (``make final``, 8 threads), and
the sign-off command was run whole on it with a 90-minute limit.

The first routing attempt stopped at once: all 16 SRAMs sat 8 to 24 nm off
the M4 track grid, so the router found no access point on 2,090 of their
pins (DRT-0073), and some stood closer than their M4 obstructions allow.
The route stage now moves each SRAM onto the grid before routing. The tree
builder had also put the dividers on leaves of the clk_core tree, which
made clk_div4 arrive at about 500 ps; they are reconnected to the root
after the tree is built, and the clk_div4 divider, mux, trunks and group
clock gates are SLVT.

============================================  ===========  ===========  ===========
Figure                                        Tree         Route        Final
============================================  ===========  ===========  ===========
Cells (no taps, fill or macros)               139,201      143,568      143,568
Utilization                                   53.8%        54.6%        55.0%
clk_core setup WNS at SS (ps)                 +34.9        +9.2         +9.2
clk_div2, clk_div4 setup WNS at SS (ps)       +349, +236   +330, +160   +330, +160
Worst hold at FF, both modes (ps)             +10.0        +8.8         +8.8
Global-route overflow                         n/a          0            n/a
Router markers, antenna violations            n/a          0, 0         0, 0
============================================  ===========  ===========  ===========

Clock insertion at SS from the clk_core port, the mean over the flip-flops
with the dividers left out, from ``6_final.clock.rpt``: clk_core 332 ps
(range 317 to 348), clk_div2 369 ps, clk_div4 391 ps (383 to 401), against
the specification's 350 and 420 ps. The means of clk_core and clk_div4
differ by 59 ps, and the worst pair of flip-flops by 84 ps, over the 80 ps
target; at crossing flops with derates the skew reads 105 ps (clk_div2 to
clk_core) and 123 ps (a clk_div4 reset synchronizer to the scanner).

The whole sign-off run ended at its 90-minute limit before the timing
group. Its lines, excerpted:

::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  FAIL  structure    3 of 6 items passed
          fail latch: 3 latches not listed under [[allow]] what = "latch": scan_lockup_11_21, ...
          fail constant_output: 38 constant outputs not listed ...: axi_awburst[0], ...
          fail unread_input: 1 unread inputs not listed ...: axi_bresp[0]
  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 ...'; stock blocks have none
  OPEN  mutants      1 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  grid         7 of 7 items passed
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 18977 crossings with no [[crossing]] entry: ...
          g_router[9].u_router.wake_q[2] (clk_core) to u_aon_if.u_sync_post.stage1_q[9] (clk_aon) ...
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.723 % (at most 3), 26.1 mV at u_msg_fifo.u_ram_addr.u_macro
          fail drop/VSS: 3.5254 % (at most 3), 24.7 mV at u_msg_fifo.u_ram_addr.u_macro
  PASS  macros       15 of 15 items passed
  PASS  routing      5 of 5 items passed

Fixes that followed, none of them through the sign-off yet: the structure
allowances and the crossing list in the configuration, the routers' wake
post registered before it crosses to clk_aon (commit 36efda5), signals routed from M2 up so that no signal wire lies on M1 (the V0
markers), and the core sized with the scan flops' area (the placement had
started at 49.6% instead of 46%). Open: the IR drop at the north-east
SRAMs, the skew between the synchronous trees, about 16,700 hold buffers
(most on the sampler inputs in shift mode, whose constraints time the lines
against scan_clk), and the timing group of the sign-off, which no whole
run has reached.
