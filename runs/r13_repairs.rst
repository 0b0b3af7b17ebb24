.. ===========================================================================
.. r13_repairs.rst    Release 1.2 repairs and their layout
.. ===========================================================================

#######################################
r13 Release 1.2: the repairs
#######################################

Three defects of the released RTL were seen at the ports. The port stops
for good when every AXI ID holds a refused write whose line waits for a
full router, a doorbell written just before rst_core_n survives the reset,
and the port rate falls below one message per clk_div2 cycle from one
target or from one group. Release 1.2 carries the repairs in its RTL
patch (``grade/rtl.patch``) and is laid out again in the same outline
(run r13). Releases 1.0 and 1.1 keep their layouts and carry the defects
(Voussoir-IAG Specification, section 2.9, Table 4e).

1 Tests before the repairs
==========================

Each defect has a test of the testbench, written from the specification
and the defect's input (``make repair-tests SRC=folder`` runs them at 12 and
24 targets and at 1.17647 and 1.0 ns). On release 1.1's sources every run
failed, in the simulator and in a Verilator build. Table 1 gives the worst
window of 1,000 clk_div2 cycles of the rate tests, or the failing line.

=====================  =====================================================
Test                   Release 1.1's sources, 12 targets
=====================  =====================================================
hand_back              "target 10 beside collapsed target 9: 100 of 100
                       lines not delivered after 4000 core cycles; no AW
                       handshake for 3929 core cycles ... the port is stuck"
hand_back_attr         the same wait with every target on and the
                       attribute of target r refused
doorbell_reset         "line 5 sent to 000040001000 with prot 001 after
                       rst_core_n 0.06 core cycles after the doorbell
                       write, not to address 0 with prot 000"
rate_target            993 to 996
rate_target_toggle     526 to 554
rate_group             894 to 976
=====================  =====================================================

The five tests that apply to release 1.0 (hand_back_attr needs the
attribute) failed on its sources too. The existing 12 runs still passed on
both releases' sources with the new testbench, and their logs on the
grade's sources were unchanged.

2 Causes and repairs
====================

The hand-back waited for a free router entry, and router r's entries held
built messages that leave only into the FIFO, which drained only through
the AXI unit, whose IDs all held refused writes. A router now keeps its
last free entry for the hand-back, and only the hand-back takes it. A PARK
answers PARKED or NOEVENT, never a message, so that entry frees without the
FIFO. The hand-back model (Voussoir-IAG Specification, section 12.8)
passes with that rule, and stops on the deadlock with the old one.

db_valid and rp_valid are clk_div2 registers read in clk_core. clk_div2
stops during rst_core_n, so they kept their value until the first clk_div2
edge, which is the routers' first load edge. Both are now gated by the
clk_div2 reset synchronizer output, as the port qualifiers are. A
four-state probe of every flop of the synthesized netlist counted 600
unknown doorbell flops before the gate and none after it.

The rate from one target was bounded by the router table. An entry is held
from its grant to its FIFO write, about 8 core cycles, and 15 when every
line changes and the CLASSIFYs wait behind the scanner at their bank, so
four entries carried 0.5 messages a core cycle at best. The rate from one
group was bounded by its in-order status queue, whose head waited at a
recording bank while operations for other banks waited behind it.

The first round of repairs kept an entry, went to eight entries and gave
each dispatch stage one in-order lane a bank. It met the one-group rate
and the hand-back, but rate_target_toggle reached 949 (worst window 935)
and synthesis gave 165,304 cells, above the size check's 150,000. Its
occupancy per message was 7.8 core cycles waiting, 6.0 ready and 3.1
free. The review of the planned repairs had found the same shortfall
(design review, P1) and a kept entry that two grants of one cycle could
both take (P2). Table 2 gives the second round.

=================================  =========================  ======================
Change                             Reason                     Effect
=================================  =========================  ======================
FIFO pops in every core cycle,     A pop slot a router        FIFO refills after a
from a second rank prepared for    missed was lost for good   bank stall; never
the router just popped             at one pop every other     empty in the toggle
                                   cycle                      test
One grant a router and cycle, to   The 8 x 8 event_id         Router -84.0 ps in
the second-lowest free entry (the  crossbar, and P2           synthesis (base
third while an own take may                                   -109.7)
happen)
Four shared queue slots, each      The lanes' area            Dispatch -56.0 ps
bank taking its oldest                                        (base -139.4)
=================================  =========================  ======================

Six entries gave worst windows of 851 to 880 in the toggle test, and seven
passed with the FIFO down to 6 of 64 entries, so eight stay. Each new
assertion (a_pop_rank, a_pop_group, a_grant_lowest, a_lane_head,
a_park_reserve and the queue's count, slot and age checks) was seen to
fire on a mutant of its rule.

3 Results on the RTL
====================

On the grade's sources every repair test passes at 12 and 24 targets and at
850 MHz and 1 GHz, the rate tests with 1,000 messages in each of their
2,100 windows (``make repair-tests SRC=build/grade/src``, 24 of 24). The 12
runs of the design file pass, the config run with the repair tests after
it, and the unit bench absorb passes at 78 cycles. Latency stays at 28
cycles. The chatter run's share of the other lines moved from 488 to 478
messages per 1,000 clk_div2 cycles. The write-response runs give the same
figures as in run r12 (1,000 at 15 cycles, 941 at 16, 800 at 19).

Table 3 gives the size.

=============================  ============  ============
Figure                         r12f          r13
=============================  ============  ============
Synthesized cells              117,013       138,442
Flip-flops                     22,174        25,921
Final cells (taps, fill out)   132,218       157,944
SLVT share                     8.82%         8.19%
=============================  ============  ============

4 Layout
========

Trial t13a laid out the first round's RTL (165,304 cells) with the grade's
flow. Its clock stage stopped: placement's setup repair had split the loads
of cfg_data[21] and cfg_data[35] between a new buffer and the port, so the
two ports had no buffer of their own. The nets between the ports and their
buffers are now held from buffer_ports on (``flow/iag_1g/port_nets.tcl``).
Trial t13b, the same RTL with the nets held, reached GDS at +36.4 ps setup
and +11.9 ps hold, so the outline holds even that size.

Run r13 is the grade's flow on the repaired RTL at eight threads, from
synthesis to GDS in about 10 minutes. Table 4 gives its figures in the
router's timer.

==============  ==================  ==================  ==================
Stage           clk_core setup ps   Hold ps (func, FF)  Note
==============  ==================  ==================  ==================
Placement       +5.8                -7.8                ideal clocks
Clock trees     +12.7               +12.7
Final           +31.1               +13.6               extracted
==============  ==================  ==================  ==================

The shift mode's final figures are +608.0 ps setup and +11.2 ps hold on
scan_clk. The router reports no marker, no wiring fault and no antenna
violation.

5 Sign-off
==========

Three earlier runs judged r13. Whole run w13 (a fresh clone of commit
9a9c678) was cut by a restart of the machine after 22 checks had passed;
its gatesim had failed only because the pending list still named the
testbench race of run record r12, and the sign-off fails a pending row
under which nothing fails. Whole run w13b, beside it, was killed for memory
after equiv. Run g13, gatesim alone with the pending list empty, passed 24
of 24.

Whole run w14 is ``make signoff-1.2`` in a fresh clone of commit 4562a55
with an empty ``build/``, started at 00:40 on 2026-12-28 with CI beside it
for its first 89 minutes. The flow rebuilt r13 byte for byte (final DEF
sha256 9c0896f9a87d7827...) and the sign-off command started at 01:15.
Table 5 gives the checks that had ended when this record was written, in
the order of the run's log.

=============  ======  ========  =====================================
Check          Items   Time (s)  Result
=============  ======  ========  =====================================
lock           2       0         PASS
size           2       118       PASS
structure      7       260       PASS
design         14      357       PASS
bench          17      404       PASS
placement      4       580       PASS
crossings      9       898       PASS
frozen         3       1,190     PASS
coverage       3       1,191     PASS
equiv          6       1,396     PASS
rtl            6       2,218     PASS
gatesim        24      3,667     PASS
drc            3       4,986     PASS
mutants        2       5,462     PASS
parasitics     3       5,657     PASS
electrical     13      5,657     PASS
slack          48      5,666     PASS
corners        11      5,670     PASS
lvs            7       5,773     PASS
power          4       6,867     PASS
grid           7       6,969     PASS
=============  ======  ========  =====================================

Excerpt of the run's log::

    PASS  gatesim      24 of 24 items passed, 3667 s
    PASS  slack        48 of 48 items passed, 5666 s
    PASS  grid         7 of 7 items passed, 6969 s
            note: the power of fakeregfile_64x64, fakeram_256x64,
            fakeram7_256x32 is only what Liberty and power.macro_mw state,
            if anything, so power and IR drop are estimates

The mutant draw of the repaired RTL caught 26 of 30 main mutants (one
more is equivalent) and 17 of 20 control mutants, from the run's
``mutants/mutants.csv``. Survivors 4, 9 and 10 of the main draw and 99 of
the control draw are those of the releases. 108 shifts the phase of the
bank credit refill. 23 and 100 break the rank rule of the specification's
section 2.5. 100 survived because the order run's refusal phases, written
for four entries, no longer fill a router of eight: a trace of router 3
showed its low line granted at once, and the phase's high lines, in the
fillers' group 7, waited in that group's dispatch stage behind the fillers
until the port was released.

Two phases at the end of the order run now set routers full with N_ENTRY -
1 lines in group 6 (``grade/tb.patch``). Run m14, ``signoff run
signoff/iag_1g.toml --only bench,mutants`` in a scratch clone of commit
65b8ddd with the new patch, passed bench (17 of 17) and mutants, and caught
mutant 100 in the order run ("line 788 left 76.0 core cycles after higher
line 1400"): 26 of 30 main and 18 of 20 control mutants caught. Mutant 23
still survives. The second phase fails in the project's simulator when
router 10 keeps its refused rank from the phase's start (a hand copy, "7
high lines of routers refused before left ahead of router 8's middle
lines"), so the sign-off's mutant 23 is narrower than that copy; why it
escapes was not traced. A hand copy that keeps the rank for the whole run
stops the port in the order run's earlier phase of two routers made ready
in one cycle.

The port audit of both modes (checks clocks, sdc, constrained and
exceptions) started at 02:52 (shift) and 03:11 (func). Macros, ir,
routing and goals then passed, but the func audit "had not finished after
240 minutes", the sign-off's patience, with about 1,640 of its port
searches written, at 17 to 25 a minute. The audits of the r10 sign-off
took 112 minutes. The run's last line::

    SIGNOFF FAIL iag-1g (not signed off): 25 passed; failed: clocks, sdc,
    constrained, exceptions; not applicable: antenna, rebuilt, levels,
    faults, record

Its figures (``report.json``, and the iag-1g rows of
``runs/signoff.csv``): setup +46.0 ps (func SS), hold +8.5 ps (shift FF),
115.6 mW at the workload at TT, IR drop 1.03% (7.2 mV), 99.5% of lines and
97.3% of branches covered, mutants 86.7% and 85%, 157,944 placed cells.
Why the audit is about twice as slow on r13 as on r10 was not traced.

6 Own checks of r13
===================

The clock report, the cell share and the floorplan checks of ``make
grade-own-checks`` ran on r13 in w14's clone while the sign-off ran, into
a folder of their own. Two targets are missed:

=============================  ==================  =====================
Figure                         r13                 Target
=============================  ==================  =====================
clk_core insertion at SS       mean 361.4 ps       350 +- 10 (FAIL)
                               (349.0 to 377.3)
Starting utilization           52.65%              46% +- 1 (FAIL)
clk_div2, clk_div4 latest      348.3, 384.3 ps     at most 420
Skew in a domain               28.3 ps at most     at most 80
Crossing skew                  46.0 ps at most     at most 80
                               (clk_div2 to
                               clk_core at FF)
SLVT share                     8.19%               at most 25%
Reset from X                   7 control outputs   none unknown
                               known
Scan shift                     16 chains of 1,619  passes
                               to 1,621 flops
Floorplan and scan targets     19 of 19 on the     19 items
                               placed, routed and
                               final layouts
=============================  ==================  =====================

The grade pads the clk_core root with two BUFx4 buffers, which r12f needed
to reach 350.0 ps. The repaired RTL's tree is longer, so the same two pads
give 361.4 ps. The starting utilization is measured on the floorplan from
the synthesized area. The repairs add 21,429 cells inside release 1.1's
outline, which release 1.2 keeps, so the share rose from the 46% of r12f
to 52.65%. Only a larger outline would bring it back, and that would
change the pins and LEF that the grade shares with release 1.1.

7 Trial t14a: one pad buffer
============================

Trial t14a is commit 7f6256e with one pad buffer at the clk_core root in
place of two, laid out from synthesis in a scratch clone. Its final
clk_core mean at SS is 337.7 ps (324.8 to 354.6), also outside 340 to
360. Each BUFx4 pad adds 23.7
ps at SS, more than the 20 ps window, and the flow's estimate at the pad
step reads about 10 ps above the final mean (347.5 against 337.7, and
371.7 against 361.4). The lever for the next layout is a pad of finer
step, such as one BUFx4 and a smaller cell, chosen on the estimate with
that offset. t14a's other figures: setup +58.6 ps, hold +12.9 ps (func)
and +8.7 ps (shift), crossing skew 51.9 ps at most, clk_div2 and clk_div4
latest sinks 345.1 and 381.8 ps, SLVT 8.6%. It is not laid out as a
release and has no sign-off run.
