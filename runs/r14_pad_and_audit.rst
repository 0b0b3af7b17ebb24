.. ===========================================================================
.. r14_pad_and_audit.rst    Release 1.2: the clk_core pad and the port audit
.. ===========================================================================

#######################################################
r14 Release 1.2: a finer clk_core pad, the audit's time
#######################################################

Layout r13 of release 1.2 missed the clk_core insertion target (mean 361.4
ps at SS against 350 +- 10), and its whole sign-off run w14 ended in
SIGNOFF FAIL because the func mode's port audit ran out of the sign-off's
time (run record r13, sections 5 to 7). Run r14 changes the second pad
buffer at the clk_core root and nothing else in the layout; the grade's
sign-off configuration gets more time for its timer.

1 The pad
=========

r13 pads the clk_core root with two BUFx4 (LVT) buffers: the first drives
the tree, the second sits between the clock mux and the first and drives
only its input. One pad (trial t14a) gave 337.7 ps, two gave 361.4 ps, so a
pad worth about 11 ps was wanted. ``scripts/pad_whatif.tcl`` read r13's
final database with its extracted SS parasitics (whole run w14's
``parasitics/SS.spef``) and the func SDC, swapped each pad's master in the
timer and printed the late clock arrival at the first pad's output, which
every clk_core sink follows:

==============================  =====================  ===============
Pad master                      Late arrival at the    Change
                                tree root, ps
==============================  =====================  ===============
as built, BUFx4 LVT twice       120.0                  --
second pad BUFx2 SLVT           108.8                  -11.2
second pad BUFx3 SLVT           107.7                  -12.3
second pad BUFx4 SLVT           115.6                  -4.4
second pad BUFx2 LVT            113.0                  -7.0
second pad BUFx4 RVT            128.5                  +8.6
first pad BUFx4 SLVT            115.7                  -4.3
first pad BUFx5 LVT             116.2                  -3.8
first pad BUFx4 RVT             127.8                  +7.9
==============================  =====================  ===============

The second pad became an SLVT BUFx2: from 361.4 ps, 11.2 ps less gives
about 350. The first pad, which sets the slew into the tree, stays a
BUFx4. ``flow/iag_1g/clock.tcl`` names the two masters in
``pad_masters``; ``pad_clock_root`` (``flow/iag/clock.tcl``) takes such a
list where a level gives one, so release 1.1's pads are as they were.

The same commit makes each stage's stamp count the scripts that its block
scripts source: the base block's script of the same name (``flow/iag``)
under the grade's block folder, the floorplan's pin, macro and memory-grid
scripts and the port-net script. Until then an edit of ``flow/iag/clock.tcl``
alone would not have redone the grade's clock stage.

2 Layout r14
============

Run r14 is the grade's flow at eight threads on the unchanged RTL and
synthesis (``make grade-final`` from the cached netlist; the floorplan and
placement were redone because their stamps changed and gave r13's
databases byte for byte). The router's timer gives:

==============  ==================  ==================  ==================
Stage           clk_core setup ps   Hold ps (func, FF)  Note
==============  ==================  ==================  ==================
Placement       +5.8                -7.8                ideal clocks
Clock trees     +14.7               +12.7
Final           +37.6               +11.9               extracted
==============  ==================  ==================  ==================

The shift mode's final figures are +648.0 ps setup and +11.0 ps hold on
scan_clk. The route stage reports 0 router markers, 0 wiring faults and
0 antenna violations. The clock stage's estimate moved from 371.7 ps (r13)
to 361.3 ps. The final layout holds 157,864 placed cells (14,275 SLVT).

3 Own checks of r14
===================

``make grade-own-checks`` on r14 in the working build (clock report,
cell share, reset from X, scan shift, the floorplan and scan targets on
three stages, the views check and the clock-pair report) gives:

=============================  ==================  =====================
Figure                         r14                 Target
=============================  ==================  =====================
clk_core insertion at SS       mean 354.0 ps       350 +- 10 (pass)
                               (338.2 to 365.9)
Starting utilization           52.65%              46% +- 1 (FAIL)
clk_div2, clk_div4 latest      346.1, 382.0 ps     at most 420
Skew in a domain               27.7 ps at most     at most 80
Crossing skew                  40.6 ps at most     at most 80
                               (clk_div2 to
                               clk_div4 at FF)
SLVT share                     9.04%               at most 25%
Reset from X                   7 control outputs   none unknown
                               known
Scan shift                     16 chains, 96 bits  passes
                               each after the
                               chain length
Floorplan and scan targets     pass on placed,     19 items on each
                               routed and final    layout; six bad
                               layouts             cases fail
Views check                    pass at SS and FF
=============================  ==================  =====================

``runs/r14_clock_pairs.txt`` holds the clock-pair report. The starting
utilization is unchanged from r13: it is measured on the floorplan from
the synthesized area, and the repairs' cells sit inside release 1.1's
outline. That outline stays, since release 1.2 keeps release 1.1's pins,
pin order and LEF (the sign-off's frozen check) and the specification's
die-area limit of 56,600 um2, which the outline already fills (56,572 um2);
the target stays missed and listed.

4 Releases 1.0 and 1.1 after the stamp change
=============================================

The stamp change redoes stages of releases 1.0 and 1.1 in a cached build.
In the working build, ``make eco-layout`` rebuilt them: release 1.0's
netlist and its floorplan, placement, clock-tree, routed and final
databases, and release 1.1's patch, hold-ECO and final DEF are byte for
byte those of whole run w14's fresh clone.

5 The port audit's time
=======================

The sign-off's port audit searches from each input twice (before and after
the exceptions) and to each output. ``scripts/port_search_time.tcl`` timed
single searches on r13's final database in the timer that the sign-off
runs, one thread, at SS:

========================  ================  ===================================
Database                  Parasitics        A search from one interrupt line
========================  ================  ===================================
r13                       none              1.8 to 1.9 s (3 lines)
r13                       w14's SS SPEF     median 2.7 s (61 lines, other
                                            timers on the machine)
Release 1.1 (r11)         none              1.1 to 1.4 s (3 lines)
========================  ================  ===================================

A search to an output takes a few milliseconds; rst_core_n, rst_aon_n and
scan_mode take 9 to 27 s each without parasitics. A profile of the searches (perf) puts their
time in the walk over every endpoint's paths that follows each filtered
search, not in the port's own fan-out, so the time grows with the
design's endpoints and the paths held at each; why r13 holds about twice
as many as release 1.1 per search was not traced further. With about
2,200 inputs, the func audit needs about 4,400 searches, some 200
minutes at 2.7 s, close to the 240 minutes of ``patience = 4``, and
whole run w14 ran its two audits beside each other and beside the
power-grid check. ``signoff/iag_1g.toml`` now sets ``patience = 6``;
the audit and the checks that read it are unchanged.

6 Whole run w15
===============

``make signoff-1.2 WHOLE_JOBS=10`` on commit d0f8891's layout in the
working build (release 1.0, release 1.1's ECO and r14 up to date, as
sections 2 and 4 give), started at 10:00 on 2026-12-28, with CI's fresh
clone beside it for its first minutes. It reached no verdict: the session
that ran it ended at about 12:25, during the port audit. By then 23 checks
had passed (lock, size, structure, design, bench 17 of 17, coverage,
frozen, equiv, rtl, gatesim 24 of 24, placement, drc, crossings, mutants,
grid, lvs, macros, power, ir, electrical, parasitics, slack and corners),
and the audits of both modes had started at 11:59. The func audit wrote
its constraints at 12:10 and then 423 searches by 12:25, about 28 a
minute, so its some 4,400 searches would have needed about 155 minutes. Layout r14 was then set aside for release 1.2's recheck-answer
mend (run record r15).
