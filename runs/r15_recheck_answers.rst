.. ===========================================================================
.. r15_recheck_answers.rst    Release 1.2: one recheck answer a cycle
.. ===========================================================================

#####################################################################
r15 to r17 Release 1.2: one recheck answer a router a cycle
#####################################################################

Release 1.2's RTL as laid out in r13 and r14 could send a message with the
OR of two lines' event_ids. This record gives the defect, the test that
shows it, two mends (the first, r15, grew the netlist over the sign-off's
size limit), layouts r16 and r17 with the second and the grade's other
repairs, and the sign-off runs on them.

1 The defect
============

The rule: a message carries the event_id of its line in
``axi_wdata[63:32]`` (Voussoir-IAG Interface, section 6, message table),
also when it is sent again after a wake, with the event_id current then
(section 6.4), and each drained line is rechecked through its own group's
dispatch stage (specification, sections 2.6 and 3.4).

In the grade's router every dispatch stage's recheck answer came through
one source, the OR of ``rr_event_id`` over every stage that answered a
recheck of the router in that cycle, and every answered entry loaded it.
When two stages answered rechecks of two entries of one router in the same
core cycle, both entries loaded the OR of both event_ids, and both
messages carried it. Nothing bounded the answers to one a cycle: during a
drain the router issues a recheck every two core cycles, a stage answers
two cycles after it takes a recheck from its holding register, and it
takes it only when its status queue has room, so the answer of an earlier
recheck held in one stage could meet the answer of the next recheck
through another stage. Releases 1.0 and 1.1 select the event_id for each
stage and entry, and refuse a grant to a stage that answers in the same
cycle, so they do not have the defect. The grant path keeps its one source
mux, since the router grants one request a cycle by its own logic
(assertion ``a_one_grant``).

2 The test
==========

Run ``recheck_ids`` (``tb/iag_tb_tests.svh``) configures 48 disabled lines,
six in each group, then makes six rounds of this sequence:

1. Thirty-two lines of target 2, four in each group, every other one in
   level mode, active high, each with an event_id of its own.
2. The power controller turns target 2 off and holds its wake.
3. The lines rise one group after another, 24 to 32 core cycles apart, so
   that they are parked, and later drained, with the group changing from
   each line to the next; the edge lines fall again, the level lines stay
   high. From the collapse on, four disabled lines change in each core
   cycle, each level held for more than six core cycles, so that the
   status banks stay busy with the scanner's RECORDs.
4. About 2,000 core cycles after the collapse the wake is released. The
   run waits for the 32 messages, then stops the disabled lines, lowers
   the level lines and drains.
5. Each line sent one message, and each message's event_id is its own
   line's. The reference model also fails any message whose event_id no
   configuration gives.

A first form of the run, with the 32 lines rising together and one to four
disabled lines changing a cycle, drained the region group by group, so
that consecutive rechecks changed stage only seven times a round; in four
rounds it passed on the unmended RTL at 12 targets and 850 MHz. The order
of step 3, four changes a cycle and six rounds made every run fail there.
``make repair-tests`` ran it in the project's simulator, and the
sign-off's bench (``signoff run --only bench`` with its own ``--out``) on
the grade's sources:

==========================  =====================  ==========================================
Sources                     Runs                   Result
==========================  =====================  ==========================================
Release 1.2 before the      seeds 27 to 29, 12     12 of 12 fail, two to six messages a run
mends (commit b4c86ea)      and 24 targets,        with another line's event_id ("line 992
                            850 MHz and 1 GHz      sent event_id fdfc2eaf, its own is
                                                   e4c4082a")
Release 1.2, answer per     the same               12 of 12 pass
entry (r15, commit
6600ab1)
Release 1.2, stages yield   the same               12 of 12 pass; a stage yields in 24 to 49
(r16, commit b8020d1)                              core cycles of a run (a monitor in a
                                                   scratch copy, seed 27)
Release 1.1                 seed 27, 12 and 24     4 of 4 pass
                            targets, both periods
Release 1.0                 the same               4 of 4 pass
Sign-off bench, before the  run b16o, the grade's  FAIL, 17 of 18: recheck_ids, "message for
mends                       18 runs                line 25 has event_id 5f5fdf97 ... no
                                                   enabled configuration or doorbell gives
                                                   these" in round 1
Sign-off bench, answer per  run b16                PASS, 18 of 18
entry
Sign-off bench, stages      run b17                PASS, 18 of 18 (the runs took 55 s in all)
yield
==========================  =====================  ==========================================

The grade's design file first ran it as a bench run of its own
(``+test=recheck_ids +seed=14``), which the sign-off's design check
refused in whole run w17 ("13 runs (at most 12)"). It now runs as the
last part of the grade's combined run ``config:repairs``, since
``repairs`` names every repair test, and ``make repair-tests`` runs it
alone (``+seed=27``) with the other repair tests. In that arrangement the
sign-off's bench passed 17 of 17 on the second mend with the design check
passing (run b18), and failed ``config:repairs`` in the run's round 2 on
the RTL before the mends (run b18o, "message for line 855 has event_id
dffff3f5 ... no enabled configuration or doorbell gives these"). The
sign-off notes that the bench runs take over the 40 s above which gatesim
and mutants slow down.

3 Two mends
===========

The first mend (commit 6600ab1, layouts r15a and r15) gave each router
entry the event_id of the stage whose answer names that entry: an
eight-way select of 32 bits for each of the eight entries of each of the
12 routers. Synthesis grew from 138,442 to 151,436 cells, and whole run
w16 on r15 failed its size check at its start ("1.5105e+05 cells (at most
1.5e+05), buffers and ties aside") and was stopped. Trial r15a, with r14's
two clk_core pads, measured a clk_core mean of 381.7 ps at SS; r15, with
no pad, 348.2 ps, +46.2 ps setup and 55.42% starting utilization.

The second mend (commit b8020d1) keeps the router's one answer source and
bounds what reaches it: a stage that holds a recheck of the same router as
a lower stage's held recheck waits (``rc_yield``, formed in ``iag_top``
from each stage's ``rc_held`` and ``rc_held_router``). Since a stage
answers exactly two cycles after it takes a recheck, the stages take at
most one recheck of a router a cycle, and the router receives at most one
answer a cycle, which assertion ``a_one_answer`` holds. The lowest
waiting stage never waits, so every held recheck is taken. Synthesis gives
135,135 cells, and the size check passes (135,120 buffers and ties aside,
``signoff run --only size`` with its own ``--out``).

4 Layouts r16a, r16 and r17
===========================

Trial r16a is the grade's flow at eight threads on the second mend with
r14's block files. Its clk_core tree came out longer than r14's: with the
two pads (a BUFx4 driving the tree, an SLVT BUFx2 ahead of it) the own
clock report measured a mean of 366.6 ps at SS (330.8 to 379.6) against
350 +- 10, where the clock stage's estimate read 367.8 ps, and +47.6 ps
setup in the flow's final timing. Run r16 keeps one BUFx4 pad at the
clk_core root (``flow/iag_1g/clock.tcl``) and redoes the flow from the
clock stage: a mean of 353.3 ps. The router's timer gives:

==============  ==================  ==================  ==================
Stage           clk_core setup ps   Hold ps (func, FF)  Note
==============  ==================  ==================  ==================
Placement       +32.0               -8.2                ideal clocks
Clock trees     +31.5               +15.0
Final, r16      +42.6               +13.8               extracted; r16a:
                                                        +47.6
Final, r17      +42.6               +13.8               shift: +9.1
==============  ==================  ==================  ==================

r16's shift mode ended at +2.2 ps hold at FF, at the synchronizer input
``u_aon_if.u_sync_off.stage1_q[0]``, which the clock stage had left at 15
ps or more: the route stage's hold repair and its hold ECO list see no
shift-mode register path (README, known weaknesses). The sign-off's timer
(run s16, ``signoff run --only slack,electrical`` with its own ``--out``)
then failed hold in shift at FF by 1.0 ps, on
``g_dispatch[6].u_dispatch.u_cfg_ram.u_macro/wd_in[0]`` from
``u_cfg_link.head_data_q[0]``, which the flow had at +5.3 ps; every other
slack item and electrical passed, with +51.1 ps setup. Trial r16c aimed
the clock stage's hold repair at 24 ps instead of 15; its shift-mode
repair inserted 22,970 hold buffers where r16's inserted 3,169, since the
scan hops lie between 15 and 24 ps, and it was stopped while routing.

Run r17 adds a second hold ECO to the grade's flow instead (stage
``5_hold``): ``flow/lib/hold_list_stage.tcl`` reads the first ECO's
database in a session of its own, with both modes' constraints read once,
extracts the parasitics and writes every endpoint under the 8 ps target at
FF; the released hold ECO stage pads them, and the final stage reads its
result (``FINAL_FROM``, which the releases keep at ``5_eco``, so none of
their stages ran again). On r16's database the list held four shift-mode
endpoints (the synchronizer input at 2.2 ps and three configuration
memories' ``wd_in[0]`` at 5.3 to 6.0 ps); four buffers went in and were
routed with 0 markers and 0 wiring faults. r17's shift mode ends at +698.4
ps setup and +9.1 ps hold at FF (``axi_awid[2]``), and its func figures
are r16's. The route stage reports 0 router markers, 0 wiring faults and 0
antenna violations.

5 Own checks of r17
===================

``make grade-own-checks`` on r17 in the working build (the clock report,
cell share, reset from X, scan shift, the floorplan and scan targets on
three stages, the views check, the hand-off SDC read-back and the
clock-pair report), beside whole run w18, gives:

=============================  ==================  =====================
Figure                         r17                 Target
=============================  ==================  =====================
clk_core insertion at SS       mean 353.3 ps       350 +- 10 (pass)
                               (320.4 to 367.8)
Starting utilization           52.45%              46% +- 1 (FAIL)
clk_div2, clk_div4 latest      354.5, 381.2 ps     at most 420
Skew in a domain               47.4 ps at most     at most 80
                               (clk_core)
Crossing skew                  38.3 ps at most     at most 80
                               (clk_div2 to
                               clk_div4 at FF)
SLVT share                     11.55% (18,227 of   at most 25%
                               157,774)
Reset from X                   7 control outputs   none unknown
                               known
Scan shift                     16 chains, 96 bits  passes
                               each after the
                               chain length
Floorplan and scan targets     pass on placed,     19 items on each
                               routed and final    layout; six bad
                               layouts             cases fail
Views check                    pass at SS and FF
Hand-off SDC read-back         72 figures within   0.5 ps
                               0.5 ps in four
                               modes and corners
=============================  ==================  =====================

``runs/r17_clock_pairs.txt`` holds the clock-pair report. The read-back
gives +5.9 ps as the worst shift-mode hold at FF (``axi_awid[2]``) with the
views' parasitics and the sign-off constraints. The starting utilization
is measured on the floorplan from the synthesized area and stays missed
for the reason of README note [9]; ``signoff/pending`` lists it.

6 Whole runs w16 to w19
=======================

Each whole run is ``make signoff-1.2 WHOLE_JOBS=12`` in the working
build, which rebuilt nothing, so that the sign-off read the layout named
below. Whole run w16 on r15 failed its size check at its start and was
stopped (section 3). Whole run w17 on r16 failed its design check ("13
runs (at most 12)", section 2) and was stopped.

Whole run w18 on r17 started at 20:26 on 2026-12-28 and gave no verdict:
the session ended at about 22:40, during the port audit of the func mode,
which the checks clocks, sdc, constrained and exceptions share, and which
had not finished within 240 minutes in w14 on r13. By then 23 checks had
passed and two were not applicable (rebuilt, antenna):

===========  ==============  ==============================================
Check        Result          Figures and notes from the run's log and files
===========  ==============  ==============================================
size         PASS, 2 of 2    113 s into the run
bench        PASS, 17 of 17  the runs took 66 s in all
design       PASS, 14 of 14
coverage     PASS, 3 of 3
equiv, rtl   PASS, 6 and 6   compared with scan_en = 0, scan_mode = 0
gatesim      PASS, 24 of 24
mutants      PASS, 2 of 2    survivors 4, 9, 10 and 23 of the main draw,
                             91 and 101 of the control draw (specification,
                             section on verification)
drc, lvs     PASS, 3 and 7
power, ir    PASS, 4 and 2   IR drop 0.97% on VDD, 1.03% on VSS (7.19 mV)
slack        PASS, 48 of 48  worst setup +51.1 ps (func, SS, a
                             configuration memory's address input), worst
                             hold +3.3 ps (shift, FF,
                             ``g_dispatch[6]`` configuration memory
                             ``wd_in[30]``)
corners      PASS, 11 of 11
===========  ==============  ==============================================

The other passing checks were lock, structure, placement, crossings,
frozen, grid, macros, electrical and parasitics. The run's folder was
emptied by the next run, so these figures are those of the log and of the
files read before it; the coverage figures were not read.

Whole run w19 on r17, the same command, started at 03:10 on 2026-12-29
with little else on the machine and ended in SIGNOFF PASS at 10:04
(24,842 s): "SIGNOFF PASS iag-1g: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record". It wrote release 1.2's figures to
``runs/signoff.csv``. Its figures (``report.json`` of the run):

====================  ==================================================
Figure                w19 on r17
====================  ==================================================
Worst setup, hold     +51.1 ps (func, SS, ``g_dispatch[5]`` configuration
                      memory ``addr_in[0]``), +3.3 ps (shift, FF,
                      ``g_dispatch[6]`` configuration memory ``wd_in[30]``)
Power                 116.1 mW at the workload at TT (goal 125)
IR drop               1.03% (7.19 mV)
DRC, routing          0 judged markers, 0 router violations
Mutants               86.7% of the main draw, 90.0% of the control draw
Coverage              99.5% of lines, 97.3% of branches
====================  ==================================================

The checks reported in this order, at these times into the run: lock,
size (88 s), structure, bench (17 of 17, 312 s), placement, design,
coverage, frozen, equiv, rtl, gatesim (24 of 24, 2,066 s), crossings,
drc, mutants, lvs, grid, electrical, parasitics, slack (48 of 48, 5,781
s), corners, power (6,284 s), macros (18,575 s), ir (19,073 s), the four
checks that share the port audits (exceptions, clocks, constrained, sdc,
23,785 to 23,787 s), routing (24,842 s) and goals. The mutant draw was
w18's; ``scripts/port_slack.py`` on the run's timing files gave Table 21a
of the integration notes unchanged.

The port audits started after slack, at 04:46 (shift) and 04:55 (func),
each a single-threaded timer session writing one line a port, first for
the 261 ports other than the interrupt lines and then for every port.
Counted at the audit file's writes, the func audit passed about 16 ports
a minute (82 ports in five minutes between 07:42 and 07:47) and the shift
audit about 17; the shift audit ended at 08:20 and the func audit at
about 09:47, so a whole run of release 1.2 on r17 takes about seven hours.

The own checks that follow in the same make target failed on two items,
and passed on every other (clock report, SLVT share, reset from X, scan
shift, floorplan and scan targets on three stages, views, hand-off SDC
read-back, clock-pair report):

- cell share: the starting utilization, 52.45% against 46% +- 1, missed
  as listed (README, note [9]; ``signoff/pending``).
- worst paths, shift mode, FF, hold: the own timer's worst endpoint is
  ``axi_awid[2]`` at +3.57 ps, the sign-off's is the ``g_dispatch[6]``
  configuration memory at +3.28 ps; the slacks agree within 0.29 ps, but
  the check asks for the same endpoint, so it fails. The cause was not
  traced; it stays a listed miss.
