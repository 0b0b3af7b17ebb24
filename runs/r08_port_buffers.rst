.. ===========================================================================
.. r08_port_buffers.rst    Port buffers and the sign-off run
.. ===========================================================================

##############################################
r08 Port buffers, memory clocks at their pins
##############################################

The sign-off run of r06 (stopped after 80 minutes in its port audit, so
without a verdict) passed lock, size, structure, design, bench, placement,
coverage, grid, equiv, rtl, gatesim, drc, macros, lvs, power, parasitics,
slack and corners, and failed one item that no earlier run had reached:

::

    OPEN  electrical   12 of 13 items passed, 3410 s
            fail port_buffers: 1283 ports meet logic with no buffer or pad
            between: aon_tgt_off[10], aon_tgt_off[1], aon_tgt_off[2], ...

Its mutant check read 73.3% of the main draw (22 of 30), before the bench
phases of commit e8cd994.

Run r08 is r07 with a buffer on every port that switches (commit 746affe,
1,462 input and 149 output buffers) and the clk_core memory clock buffers
placed beside the clock pins instead of at the memories' corners (commit
4fc699c). With the port buffers alone, the setup repair after global
routing stopped 2 ps short on a path into a configuration memory and the
final slack was -3.1 ps. The memories then stood 50 ps behind the clk_core
flops and their address inputs carried extra hold buffers. With both
changes, and setup aimed at +10 ps after global routing, the run closes.
Built twice, it gave the same final DEF.

===========================================  =============  =============
Figure                                       r07            r08
===========================================  =============  =============
Placed cells, final (no fill or taps)        141,448        140,915
clk_core setup WNS at SS (ps)                +31.2          +33.9
clk_div2, clk_div4 setup WNS at SS (ps)      +321, +232     +403, +214
Worst hold at FF, func (ps)                  +8.8           +9.1
Worst hold at FF, shift (ps)                 +3.6           +9.1
Hold ECO buffers                             4              0
Router markers                               0              0
SLVT share                                   0.05%          0.04%
===========================================  =============  =============

Global routing left no overflow (61 gcell edges over their adjusted
capacity, all with free tracks). The own clock report passes in both modes
at SS and FF:

==========  ======  ======  ======  ======  ======  ==========
Clock       Sinks   Least   Mean    Most    Skew    Target
==========  ======  ======  ======  ======  ======  ==========
clk_core    15,261  357.1   371.7   414.6   57.5    350
clk_div2    659     392.5   398.7   406.5   14.0    420
clk_div4    6,154   393.9   405.6   413.9   19.9    420
==========  ======  ======  ======  ======  ======  ==========

The worst crossing skew at SS is 34.4 ps (clk_core to clk_div2), 44.7 ps
(clk_div2 to clk_core) and 49.7 ps (clk_div4 to clk_core). clk_div2 is
within 2 ps of the 25 ps that the report allows around its target.
