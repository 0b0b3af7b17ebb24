.. ===========================================================================
.. r10_hold_classes.rst    Hold buffers by class, insertion at its figure
.. ===========================================================================

##################################################
r10 Hold buffers by class, clock insertion at 350
##################################################

Run r09 placed 140,066 cells, of which 11,618 were hold buffers, and its
whole sign-off read its worst hold, +1.3 ps at FF in shift mode, on the
interrupt line irq_line[996] into a sampler's first stage. Its clk_core tree
had a mean of 370.7 ps at SS and a latest sink of 413.4 ps, where the
requirements give 350 ps. Run r10 counts the hold buffers by the class of
the pins that they feed, fixes the classes at their cause, and brings the
clk_core tree to 350 ps. A first pass, r10a, aimed hold repair at 10 ps as
before; r10 is the same with hold aimed at 15 ps.

How the figures were made
=========================

- ``scripts/hold_census.py NETLIST cts=4_cts.def route=5_route.def
  eco=5_eco.def`` follows each hold buffer (``hold<N>`` of timing repair,
  ``eco_hold_<N>`` of the hold ECO) forward through buffers and any
  combinational logic to the register, memory and port pins that it feeds,
  and counts it under the first stage whose DEF holds it. A buffer whose
  pins fall in more than one class counts as mixed.
- ``scripts/hold_probe.tcl`` (run by the router with the flow's
  environment) reads a placed database, builds the clock trees with the
  block's clock script (and, from r10 on, orders the chains by clock leaf),
  reads both modes' constraints and lists every hold endpoint under 10 ps
  at FF and SS before any repair. For r09 it ran on r09's placed database
  with r09's block scripts and shift constraints (commit 559d496); for r10
  on r10's.

Hold buffers in the final netlist
=================================

===============  ======  ======  ======  ======  ======  ======
Endpoint class   r09                     r10
---------------  ----------------------  ----------------------
(stage)          tree    route   total   tree    route   total
===============  ======  ======  ======  ======  ======  ======
line_stage1      5,507   5       5,512   0       0       0
scan_in          2,794   1,720   4,514   1,037   392     1,429
data             259     203     462     380     104     484
memory           403     123     526     309     150     459
output           172     7       179     287     22      309
other            6       0       6       4       0       4
mixed            405     14      419     270     43      313
Total            9,546   2,072   11,618  2,287   711     2,998
===============  ======  ======  ======  ======  ======  ======

The hold ECO on the routed database inserted none in either run. In r10a
(hold aimed at 10 ps) the total was 1,995: scan_in 570, data 465, memory
364, output 305, other 10, mixed 281.

Placed cells, taps and fill left out: r09 140,066; r10a 130,072; r10
131,041. Instances in the netlist with the 16 macros: 140,082, 130,088 and
131,057.

Hold endpoints under 10 ps before any repair
============================================

Endpoints within 10 ps of a hold miss, and those that miss, right behind
the tree with placement parasitics, by mode and corner.

===========  ======  ===========  ===============  ===============
Mode         Corner  Class        r09 under 10     r10 under 10
                                  (missing)        (missing)
===========  ======  ===========  ===============  ===============
func         FF      si           2,330 (632)      219 (36)
func         FF      data         28 (20)          34 (27)
func         FF      memory       236 (121)        102 (28)
func         FF      output       72 (38)          71 (39)
func         SS      si           225 (22)         9 (5)
func         SS      data         11 (11)          16 (15)
func         SS      memory       11 (0)           0
func         SS      output       17 (0)           16 (0)
shift        FF      line_stage1  1,387 (1,354)    0
shift        FF      si           2,330 (632)      219 (36)
shift        FF      data         198 (90)         327 (215)
shift        FF      memory       429 (329)        342 (220)
shift        FF      output       97 (58)          114 (102)
shift        SS      line_stage1  1,285 (1,234)    0
shift        SS      si           226 (22)         9 (5)
shift        SS      data         22 (18)          52 (35)
shift        SS      memory       50 (32)          11 (10)
shift        SS      output       0                54 (32)
===========  ======  ===========  ===============  ===============

The router's hold repair, run with the func mode set, works on the scenes
of both modes: the shift pass after it found nothing in either run, and the
r09 tree stage put 5,507 buffers on sampler first stages, which only shift
mode checked. So the stage counts above cannot be split by mode; the probe
table says which mode and corner asked for each class.

Classes, causes and fixes
=========================

line_stage1 (5,512 to 0). Only shift mode checked these: the shift
constraints gave every input a set_input_delay against scan_clk with -min 0,
and the scan flop keeps an unconditional hold arc on D while scan_en selects
SI. The lines are asynchronous in every mode, so the shift constraints now
bound them as the func constraints do, with set_max_delay -ignore_clock_latency
and set_false_path -hold (commit 1961b8a).

scan_in (4,514 to 1,429). The same endpoints were short in func and in
shift, at the same count, so the scan hops are timed alike in both modes
and the buffers are needed in shift, where SI is selected. Every scan hop
within 10 ps in r09 went between two clock leaf nets (2,325 of 6,973 such
hops; no hop within one leaf net came near), since SI follows the previous
flop's QN with almost no delay. The chains were stitched by location
before the trees existed; the tree stage now reorders each run between two
lockup latches by leaf net (commit b05b80f). The hops between leaf nets fell
from 6,970 to 1,695 and the short scan endpoints from 2,330 to 219. The
rest are hops that must cross a leaf (runs cover several leaves), the chain
heads from the scan_in ports, whose first flop is a clk_div4 flop clocked
about 50 ps after the clk_core mean that the port delay counts from, and
synchronizer pairs whose two stages hang on different leaves. The 15 ps
aim of r10 (against 10) adds most of the difference to r10a's 570.

data (462 to 484). Register-to-register hold at D. In func these are real
(27 endpoints missing before repair in r10). In shift most of them (215
missing) come from the same unconditional hold arc on D while scan_en
selects SI, on paths between registers of different clocks, which are one
clock in shift but keep their trees' skew. They are left in: removing
them would need an exception on every scan flop's D pin in shift mode.

memory (526 to 459). The memories' inputs need about 50 ps of hold at
every corner in their views. With the memory clock pins' own buffers
removed (they had put the pins at 403 to 415 ps, after every clk_core flop), and
the other changes of r10, the func endpoints under 10 ps fell from 236 to
102. Shift mode has more, where the divided trees' registers drive memory
inputs on one clock.

output (179 to 309). Port outputs timed with -min 0 against the forwarded
clk_div2_out and the scan_out ports. clk_div2's tree moved 43 ps earlier
(three root buffers to one), so its registers launch earlier against the
unchanged forwarded clock at the pin, and more outputs need delay.

mixed and other. A buffer ahead of logic that feeds several classes, and
a few reset pins of the reset synchronizers and clock-gate enables.

Clock insertion
===============

At SS with extracted parasitics (``runs/r10_clock_report.txt``):

==========  ======  ==================  ==================  =========================
Clock       Sinks   r09 mean / latest   r10 mean / latest   Rule (specification)
==========  ======  ==================  ==================  =========================
clk_core    15,261  370.7 / 413.4       350.7 / 366.2       mean 350 +- 10: pass
clk_div2    659     399.2 / 407.4       355.9 / 363.7       latest at most 420: pass
clk_div4    6,154   406.4 / 414.6       398.7 / 406.9       latest at most 420: pass
==========  ======  ==================  ==================  =========================

Root buffers went from 1, 3 and 1 to 0, 1 and 0, and the memory clock pins
lost their own buffers, which had put them at 403 to 415 ps. The worst
crossing skew at SS is 63.5 ps (clk_div4 to clk_core; r09 51.4), 50.5 ps
(clk_div2 to clk_div4) and 26.9 ps (clk_div2 to clk_core); at FF 55.1 ps at
most. The same report with the new rule fails on r09's final database
(``runs/r10_clock_rule_on_r09.txt``).

Flow figures
============

===========================================  =============  =============  =============
Figure                                       r09            r10a           r10
===========================================  =============  =============  =============
Placed cells (no fill or taps)               140,066        130,072        131,041
Hold buffers                                 11,618         1,995          2,998
clk_core setup WNS at SS (ps)                +31.9          +29.0          +36.4
Worst hold at FF, func (ps)                  +9.1           +8.2           +13.5
Worst hold at FF, shift (ps)                 +5.5           +8.2           +13.5
Hold ECO buffers                             0              0              0
Router markers, antenna violations           0, 0           0, 0           0, 0
Design area, utilization (final report)      27,498, 50%    26,672, 49%    26,745, 49%
SLVT share                                   0.04%          0.04%          0.04%
===========================================  =============  =============  =============

The own checks on r10 pass: the clock report in both modes at SS and FF,
the SLVT share (0.04%) and starting utilization (46.41%), the reset from X,
and the scan shift through all 16 chains on the final netlist with the
reordered chain file.

Whole sign-off run
==================

The whole sign-off run on r10 (``make signoff``, 07:48 to 11:09 on
2026-12-26, the machine otherwise quiet but for runs of up to four
threads) judged every check. It ended in SIGNOFF FAIL only because
``signoff/pending`` still listed clocks, sdc, constrained and exceptions:
each of those checks passed all its own items and failed its pending item
alone. Excerpt:

::

    PASS  slack        48 of 48 items passed, 3756 s
    FAIL  exceptions   3 of 4 items passed, 11470 s
            fail pending/*: nothing fails under the pending row iag:exceptions: remove the row
    FAIL  constrained  19 of 20 items passed, 11471 s
            fail pending/*: nothing fails under the pending row iag:constrained: remove the row
    FAIL  clocks       19 of 20 items passed, 11471 s
            fail pending/*: nothing fails under the pending row iag:clocks: remove the row
    FAIL  sdc          22 of 23 items passed, 11472 s
            fail pending/*: nothing fails under the pending row iag:sdc: remove the row
    PASS  routing      5 of 5 items passed, 12029 s
    SIGNOFF FAIL iag (not signed off): 24 passed; failed: clocks, sdc, constrained,
    exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four rows are removed (``signoff/pending`` is empty), and
``runs/signoff.csv`` is this run's record. A second whole run with the
empty list could not end before these records had to be committed (it
takes 3.4 hours), so it was stopped after a few minutes. The whole run and
the release run that followed on this layout both ended in SIGNOFF PASS
(run record ``r10_closing.rst``).

==========================================  ====================================================
Figure                                      Sign-off on r10
==========================================  ====================================================
Setup, worst of func and shift, SS TT FF    +44.2 ps (func, SS; r09 +40.3)
Hold, worst of func and shift, SS TT FF     +10.6 ps (shift, FF, aon_tgt_off[5] to a wake
                                            synchronizer's first stage; r09 +1.3)
Hold, func at FF                            +12.7 ps (a scan input of the scanner)
Port registers from the mean, func SS       clk_core 8.1 ps (at most 58.8), clk_div2 9.1,
                                            clk_div4 4.3, clk_aon 0.8
Port registers from the mean, shift SS      285 ps (at most 500), the clk_div4 divider
Clock slew at TT                            33.7 ps (at most 60)
Mean clock arrival at SS                    clk_core 350.8, clk_div2 353.7, clk_div4 399.8 ps
Router violations, opens, shorts            0, 0 of 134,418 nets, 0
DRC deck                                    0 judged markers (258 rules)
IR drop                                     0.85% VDD, 0.89% VSS
Lines, branches covered                     99.5%, 97.2%
Mutants caught, main and control draw       86.7%, 90%
Power at TT, workload                       97.2 mW (68.6 mW in the memories)
Placed cells, utilisation                   131,041, 48.9%
Die area                                    56,572 um2 (goal at most 56,600)
==========================================  ====================================================

The port audit's time
=====================

In the whole run on r09 the func mode's port audit stopped at its
120-minute limit. Its log held nothing but the timer's STA-1010 warning
("No common period was found between clocks clk_aon and clk_core"), 1,000
times and then suppressed. Its output showed the census of every port
before the exceptions, then the census after them under way. The audit
searches paths from each of the 2,356 ports twice, before and after the
exceptions. ``scripts/port_search_time.tcl``, run by OpenROAD at one thread
on the sign-off's r10 database with the r10 parasitics, timed one such
search:

===========  =================  ==============================  ================
Mode         Full timing (s)    One port (s), 7 ports           rst_core_n (s)
===========  =================  ==============================  ================
func         80.4               1.35 to 1.48                    12.1
shift        63.6               0.96 to 1.14                    8.8
===========  =================  ==============================  ================

A search costs the same from an interrupt line with its exception as from
any other port, so the time is the timer's, about 1.4 s a search in func
on 131,000 cells: some 110 minutes for the func audit on a quiet machine,
inside the 240 minutes that patience 4 allows, and about 80 for shift.
The router's own timer, given the same script on the flow's database,
made each search in 5 ms or less (184 ms from rst_core_n) after a full
update of 1.3 s.

Not checked here
================

- The probe's figures are behind the tree with placement parasitics; the
  stage counts of the census are what repair did with its own margins.
- The stage counts are not split by mode, for the reason above.
