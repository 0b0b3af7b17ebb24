.. ===========================================================================
.. r02_first_placement.rst    First placed runs and the re-park path
.. ===========================================================================

########################################
r02 First placements, re-park path fixed
########################################

The first placement of the full design (16 routers, ``make place``) missed
clk_core at SS by 98.4 ps with 836 failing endpoints. Every one of the 20
worst paths started at the AXI port's re-park ID register on clk_div2 and
ended in a router's entry event_id registers:

::

  -98.4  g_router[1].u_router.ent_event_id_q[33]$_SDFFE_PP0P_/D
  Startpoint: u_axi_wr.rp_id_q[3]$_DFFE_PP_ (clocked by clk_div2)
  Endpoint:   g_router[1].u_router.ent_event_id_q[33]$_SDFFE_PP0P_ (clocked by clk_core)

The re-park request from the AXI port went straight into the router's
entry reservation and from there into the select of the event_id load
multiplexer, about 40 gates in one core cycle. The router now takes a
re-park into a one-entry holding register at a clk_div2 edge and reserves
the entry from that register in a later cycle (commit 5c44d0b). Timing-
driven placement alone still left clk_core short, so the placement stage
now runs a setup repair between the design repair and legalization. The
placed netlist is proved equal to the RTL after it.

===============================  =========  =========  =========
Figure                           r02        r03        r04
===============================  =========  =========  =========
Routers                          16         12         12
clk_core WNS at SS (ps)          -98.4      +24.2      +20.0
clk_core TNS at SS (ps)          -24,077.5  0          0
Failing endpoints                836        0          0
clk_div2 WNS (ps)                +133.8     +497.6     +396.9
clk_div4 WNS (ps)                +378.7     +378.7     +378.7
Worst hold at FF (ps)            -8.7       -9.3       -9.0
Utilization after placement      n/a        n/a        51.2%
===============================  =========  =========  =========

In r04 the worst setup path runs from a dispatch stage's summary register
through the lowest-set-bit pick into its configuration memory's address
(+20.0 ps). The hold misses are scan inputs and one SRAM write-data pin,
which the tree and hold repair are expected to mend. In r04 the die is
251.8 by 210.3 um at 46.0% starting utilization, 16 chains were stitched
and the placed netlist was proved equal to the RTL.

The placed layout of r04:

.. image:: ../doc/images/iag_placed.png
   :width: 480
   :alt: Placed layout, run r04

Not run: the clock trees, routing and the sign-off's timing with extracted
parasitics. Every figure here uses ideal clocks.
