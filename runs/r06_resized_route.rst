.. ===========================================================================
.. r06_resized_route.rst    Core sized with scan flops, wake post registered
.. ===========================================================================

############################################
r06 Core sized with the scan flops, rerouted
############################################

Run r06 rebuilt the block from synthesis to GDS (``make THREADS=8 final``,
4 minutes 42 seconds) after three changes that r05's sign-off asked for:
the routers' wake post leaves from a flip-flop before it crosses to clk_aon
(commit 36efda5), the core is sized with the scan flops' area (f7eb3d2), and
signals route from M2 up (0fa405c). The figures come from the flow's
reports, the own checks and a sign-off run of the checks that r05 failed or
did not reach.

===========================================  =============  =============
Figure                                       r05            r06
===========================================  =============  =============
Synthesized cells                            116,258        116,398
Die (um)                                     251.8 x 210.3  260.3 x 217.4
Utilization at the floorplan, scan and taps  49.6%          46.4%
Placed cells, final (no fill or taps)        143,568        144,157
clk_core setup WNS at SS (ps)                +9.2           +25.5
clk_div2, clk_div4 setup WNS at SS (ps)      +330, +160     +382, +172
Worst hold at FF, both modes (ps)            +8.8           +8.4
Router markers                               0              0
SLVT share                                   0.04%          0.04%
===========================================  =============  =============

Clock arrival at the flip-flops at SS, midway between early and late, from
``6_final.clock.rpt``:

==========  ======  ======  ======  ======  ======
Clock       Flops   Least   Mean    Most    Spread
==========  ======  ======  ======  ======  ======
clk_core    15,247  332.0   343.1   357.2   25.2
clk_div2    657     344.6   348.4   355.6   11.1
clk_div4    6,154   380.0   387.3   405.5   25.6
clk_aon     88      331.1   332.7   334.7   3.6
==========  ======  ======  ======  ======  ======

The spread within each domain is under 26 ps. The divided trees arrive
72 ps (clk_div2) and 33 ps (clk_div4) earlier than the specification's
420 ps, and clk_core 7 ps earlier than 350 ps. At crossing registers the
worst skew is 68 ps (clk_core to clk_div2) and 74 ps (clk_div2 to
clk_core), within 80 ps, but 124 ps from clk_div4 to clk_core, on the path
from the clk_div4 reset synchronizer, which sits at the clock root, through
the samplers' reset term into the scanner.

The own checks on this run: SLVT share 0.04% and starting utilization
46.41% (pass), the scan shift through all 16 chains of the routed netlist
(pass, 1,383 or 1,384 flops a chain), and the reset from X on the routed
netlist (pass, six control outputs known after reset).

The sign-off's structure check now passes, and so does its DRC deck (no
marker in the 119 of 594 windows it draws; the 4 markers of r05 came from
signal wires on M1). Its crossing check found one unlisted crossing, from
the last scan flop of chain 15 (on clk_aon) to scan_out in func mode; it is
now listed. The timing and electrical checks of this run had not finished
when it was recorded; they stand in signoff/pending.
