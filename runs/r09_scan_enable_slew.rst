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

A first whole sign-off run of r09 (``signoff run signoff/iag.toml -j 10
--record``, started on 2026-12-25 at 22:34) passed every check that it
judged, and was still in the timer's port audit of the func mode after two
hours when the session that ran it ended. It has no verdict.

Whole sign-off run of 2026-12-26
================================

The same command ran again on the unchanged r09 layout (``make final`` was
a no-op), from 02:10 to 05:34 on 2026-12-26, with ``patience = 2``. Its
verdict is **SIGNOFF FAIL**. Excerpt of its summary (survivor notes left
out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size, structure, design, bench, crossings, coverage, equiv, rtl
    PASS  gatesim      24 of 24 items passed, 1141 s
    PASS  drc          3 of 3 items passed, 1599 s
    PASS  mutants      2 of 2 items passed, 1753 s
    PASS  placement, lvs, power, grid, ir, macros
    PASS  electrical   13 of 13 items passed, 4038 s
    PASS  parasitics, slack (48 of 48), corners (11 of 11)
    ERROR sdc          0 of 1 items passed, 11304 s
            error run: openroad had not finished after 120 minutes
            (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions, clocks, constrained   (the same time-out)
    PASS  routing      5 of 5 items passed, 11958 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL iag (not signed off): 24 passed; failed: clocks, sdc,
          constrained, exceptions; not applicable: frozen, antenna, rebuilt,
          levels, faults, record

The four failed checks were not judged: each reads the timer's audit of
the func mode's ports at SS, which stopped at its 120-minute limit after
1,320 ports, while the shift mode's audit finished with 2,313 ports in 106
minutes. Other jobs shared the machine during the audit (layout
experiments of up to 26 GB and eight threads), which slowed it; the first
run had reached 2,072 func ports after 118 minutes. ``signoff/iag.toml``
now has ``patience = 4``, and the four checks are listed in
``signoff/pending``. The early run passes sdc, constrained and exceptions on
the placed layout, and the own clock report passes on r09.

Figures of the run (``runs/signoff.csv`` holds the 13 that the record check
compares):

==========================================  ======================================
Figure                                      Sign-off on r09
==========================================  ======================================
Setup, worst of func and shift, SS TT FF    +40.3 ps (func, SS)
Hold, worst of func and shift, SS TT FF     +1.3 ps (shift, FF, irq_line[996] to
                                            a sampler's first stage)
Hold, func at FF                            +8.9 ps
Router violations, routing rules, opens     0, 0, 0 of 143,443 nets
DRC deck                                    0 judged markers (258 rules)
IR drop                                     0.85% VDD, 0.89% VSS
Lines, branches covered                     99.5%, 97.2%
Mutants caught, main and control draw       86.7%, 90%
Power at TT                                 97.4 mW (68.6 mW in the memories)
Placed cells, utilisation                   140,066, 50.2%
==========================================  ======================================

The routing check passed with no violation. A probe of our own, OpenROAD's
``drt::check_drc`` run over the whole die on the final DEF, read 1,532
markers (end-of-line keep-out, corner spacing and notches; 1,176 of them
between shapes of one net, many where a short stub joins two vias), where
the router and its own check read none (``tools/README.rst`` gives the
router's note on a stricter reading of these rules). Rerouting the 864 nets
concerned with the same router brought 577 of the markers back at the same
places. The flow keeps the router's own check; the difference is listed as
a weakness in the README.
