.. ===========================================================================
.. r09_scan_enable_slew.rst    Scan-enable slew repaired, the signed-off run
.. ===========================================================================

###########################################
r09 Scan-enable slew, the whole sign-off
###########################################

The whole sign-off run of r08 was stopped after two hours, in its port
audit and so without a verdict, to leave memory for the run of r09. By then
it had passed lock, size, structure, design, bench, placement, crossings,
coverage, grid, equiv, rtl, gatesim, drc, mutants (after the bench phases of
commit e8cd994), macros, lvs, power, ir (after the denser grid of r07),
parasitics, slack and corners, and had failed one electrical item:

::

    FAIL  electrical   11 of 13 items passed, 4256 s
            fail slew/func/SS: 64 pins over; worst
            g_sampler[5].u_sampler.u_sync.stage1_q[147]$_SDFF_PP0_/SE 0.3807 ns
            (at most 0.32)
            fail slew/shift/SS: 64 pins over; ...

The flow reads scan_en under case analysis in both modes, so its repair saw
a constant on the scan-enable tree and left a BUFx3 driving 21 SE pins over
a long wire. The timer of our own, with scan_en freed, read the same pins at
0.37 ns. Run r09 is r08 with one more design-rule repair in the route stage,
with scan_en and scan_mode free (commit ff77a69): it found
33 slew and one capacitance violations and inserted 18 buffers, and the
extracted layout then has no slew violation with scan_en free.

===========================================  =============  =============
Figure                                       r08            r09
===========================================  =============  =============
Placed cells, final (no fill or taps)        140,915        140,066
clk_core setup WNS at SS (ps)                +33.9          +31.9
clk_div2, clk_div4 setup WNS at SS (ps)      +403, +214     +416, +216
Worst hold at FF, func (ps)                  +9.1           +9.1
Worst hold at FF, shift (ps)                 +9.1           +5.5
Hold ECO buffers                             0              0
Router markers                               0              0
SLVT share                                   0.04%          0.04%
===========================================  =============  =============

The own checks on r09 pass: the clock report in both modes at SS and FF
(``runs/r09_clock_report.txt``), the SLVT share and starting utilization,
the reset from X and the scan shift through all 16 chains on the routed
netlist.

==========  ======  ======  ======  ======  ======  ==========
Clock       Sinks   Least   Mean    Most    Skew    Target
==========  ======  ======  ======  ======  ======  ==========
clk_core    15,261  356.0   370.7   413.4   57.5    350
clk_div2    659     392.7   399.2   407.4   14.7    420
clk_div4    6,154   394.6   406.4   414.6   19.9    420
==========  ======  ======  ======  ======  ======  ==========

The worst crossing skew at SS is 36.2 ps (clk_core to clk_div2), 46.3 ps
(clk_div2 to clk_core) and 51.4 ps (clk_div4 to clk_core), and 41.1 ps at
most at FF.

The whole sign-off run of r09 (``signoff run signoff/iag.toml -j 10
--record``, started at 22:34) passed every check that it judged before this
record was written:

::

    PASS  lock, size, design, structure, bench, placement, grid, coverage,
          rtl, equiv, gatesim, drc, mutants, crossings, macros, parasitics
    PASS  electrical   13 of 13 items passed, 3108 s
    PASS  slack        48 of 48 items passed, 3115 s
    PASS  corners      11 of 11 items passed, 3116 s
    PASS  lvs, power
    PASS  ir           (VDD 0.85%, VSS 0.89% of the supply)
    PASS  mutants      26 of 30 of the main draw, 18 of 21 of the control draw

The checks clocks, sdc, constrained, exceptions, routing, goals and record
wait on the timer's port audit of the func mode, which was still running
two and a half hours after the start. They have no verdict here, and the
run has none.
