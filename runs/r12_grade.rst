.. ===========================================================================
.. r12_grade.rst    Release 1.2, the 1 GHz grade laid out afresh
.. ===========================================================================

#######################################
r12 Release 1.2: the 1 GHz grade
#######################################

Release 1.2 runs release 1.1's function at clk_core 1,000 MHz in release
1.1's outline and pins (Voussoir-IAG Specification, section 2.9). It has
its own constraints (``constraints/iag_1g_*.sdc``), block files
(``flow/iag_1g``), design file and sign-off configuration
(``signoff/iag_1g.toml``, name ``iag-1g``), and is built by ``make
grade-final`` into ``build/grade_flow``. Runs r12a to r12f below were made
in the working checkout, and the whole sign-off runs w12a and w12 in fresh
clones.

1 First run: release 1.1 at 1 GHz
=================================

Run r12a times release 1.1's final database (``build/eco_flow/8_final.odb``)
with the grade's func constraints at SS, on the SPEF of release 1.1's whole
sign-off run, before any change (``make grade-class-table`` with
``CLASS_ODB`` and ``CLASS_SPEF`` set to those files). 5,347 endpoints fail
in 18 classes. No port, asynchronous bound or clock-gating check fails;
the thinnest of those is the AXI inputs' class at +64.3 ps. Table 1 gives
each failing class with its worst slack, the endpoints below zero, the
lever that its path supports and the class's worst slack on the grade's
final layout (run r12f, own extraction, table bound 200 ps). The two
tables are ``runs/r12a_class_table.txt`` and ``runs/r12f_class_table.txt``,
with each class's worst path and its commonest register pairs.

=============================================  ========  =========  ==========================================  ==========
Class (launch to capture)                      r12a ps   Endpoints  Lever its path supports                     r12f ps
=============================================  ========  =========  ==========================================  ==========
FIFO rank into the FIFO memories               -137.9    74         Placement by the FIFO memories, sizing      +74.1
Router to dispatch: recheck, CLASSIFY queued   -134.8    58         AND-OR select for the 8-stage ripple,       +48.7
                                                                    SLVT, launch skew of the gated subtree
Scanner word pick                              -123.0    289        SLVT and sizing, no useful skew (the        +91.0
                                                                    sampler crossing has 16.5 ps left)
Bitmap pick into the configuration read        -121.2    37         Hold delay off the tail, SLVT               +61.3
Router internal (entry state to event_id)      -111.1    1,075      Sizing, SLVT                                +39.4
Grant registered (dispatch to routers)         -108.6    1,221      Routers placed by the dispatch stages,      +52.7
                                                                    SLVT
Dispatch internal                              -106.1    1,051      Sizing, SLVT                                +58.4
FIFO rank to the routers                       -103.4    41         Placement                                   over 200
Result bus (banks to routers)                  -96.7     108        Placement, SLVT                             +82.4
Status read-modify-write                       -93.6     128        Hold delay off the read tail, SLVT,         +97.2
                                                                    placement of the banks' cones
Configuration link into dispatch (clk_div2     -92.7     1,168      Link word registered on clk_core in each    +41.0
to clk_core)                                                        stage (a cycle on link writes only), SLVT
CLASSIFY issued (dispatch to banks)            -92.4     13         Placement, SLVT                             +90.9
AXI unit to the routers (clk_div2 to           -79.1     44         Placement                                   +124.7
clk_core)
Status bank, other                             -40.2     33         Sizing                                      +83.4
Link to the routers (clk_div2 to clk_core)     -25.9     1          Placement                                   +100.1
Routers to the deferred queue                  -10.5     3          Placement                                   +125.1
RECORD request (scanner to banks)              -7.7      2          Sizing                                      +129.0
Clock root to the scanner (phase enable)       -2.4      1          Sizing                                      +170.1
=============================================  ========  =========  ==========================================  ==========

The grade's layout closes every class with the layout's own levers: a
fresh placement at the grade's period, timing repair that takes SLVT where
a path needs it, and the memories on the track grid from the floorplan.
No class needed an RTL change, so the grade's RTL is release 1.1's,
unchanged; its files equal release 1.1's patched sources byte for byte.
On r12f the router's own class (the deferred-queue write valid of one
router into another's ``ram_words_q``, and entry state into
``event_id``) limits the clock at +39.4 ps, with the configuration link
into the dispatch stages next at +41.0 ps. On r12e the read-modify-write
kept a hold buffer on its read-data tail (a BUFx2 of 52.8 ps before bank
0's ``wdata_in[0]``) and still met its cycle by 47.1 ps, so moving that
delay onto the register-fed branches was not needed. Table 2 gives each
bank's read to write at SS on the grade's databases, an estimate on the
memories' typical-only view.

=====  ===========  =============  ===========  ===========
Bank   r12a (r11)   r12e routed    r12f placed  r12f routed
=====  ===========  =============  ===========  ===========
0      -56.6        +47.1          +120.1       +97.2
1      -93.6        +61.8          +143.9       +99.2
2      -5.9         +81.2          +142.2       +119.3
3      -30.3        +98.7          +96.3        +103.7
=====  ===========  =============  ===========  ===========

The placed figures use ideal clocks and placement estimates, before the
tree and the hold buffers.

2 Attempts
==========

Each attempt ran the grade's flow from synthesis to GDS in about five
minutes at eight threads. Table 3 gives the figures of each in the
router's timer (final stage: extracted parasitics, setup at SS, hold at
FF) and the checks that judged it.

=====  ==================================================  =========  =====  =====  ======================================
Run    Change                                              Setup ps   Hold   SLVT   Result
=====  ==================================================  =========  =====  =====  ======================================
r12b   Released block files with the outline of release    +38.6      met    9.6%   Sign-off timing of this layout: func
       1.1 given and the memories on the track grid in                              SS setup +40.7 ps. Chains 1,384 to
       the floorplan; SLVT open to repair                                           1,387 flops; the clock-leaf reorder
                                                                                    split u_sync_post bit 0
r12c   Chains cut at each chain's share; synchronizer      +45.4      met    8.5%   Floorplan check 19 of 19 on placed,
       pairs found by register name in the reorder                                  routed and final layouts. Clock
                                                                                    report: clk_core mean 302.6 ps at SS,
                                                                                    clk_div4 to clk_core skew -84.0 ps
r12d   Synthesis with the polarity rule lifted             n/a        n/a    n/a    The same netlist byte for byte
                                                                                    (117,013 cells): the register policy
                                                                                    that keeps registers by name stores no
                                                                                    complement
r12e   Two buffers at the clk_core root                    +35.6      met    5.8%   Clock report passes in both modes at
                                                                                    SS and FF: clk_core 351.3 ps, crossing
                                                                                    skew within 80 ps. Whole run w12a:
                                                                                    seven interrupt lines without their
                                                                                    port buffers
r12f   Port nets held from the tree on                     +39.4      met    8.8%   Every switching port keeps its own
                                                                                    buffer; clock report passes, clk_core
                                                                                    350.0 ps; whole run w12
=====  ==================================================  =========  =====  =====  ======================================

r12f is the grade's layout. The SLVT share is the own check's count of the
final DEF, taps and fill left out (r12b's of its tree-stage DEF).

Synthesis at the grade's period gives 117,013 cells with the 16 memories
(22,174 flops), against 116,541 for release 1.1 at 850 MHz; its estimate
met 1,000 ps by 2 ps before any layout. The flop-output inverters stay:
synthesis stores a register's complement only under a register policy that
may also merge or drop registers, which the sign-off's RTL check cannot
follow, and run r12d showed that lifting the polarity rule alone changes
nothing.

3 Clock trees
=============

Table 4 gives the own clock report of run r12f at SS and FF (extracted
parasitics, func mode).

==========  ======  =========  =========  =========  ======  =========
Clock       Sinks   Least ps   Mean ps    Most ps    Skew    FF mean
==========  ======  =========  =========  =========  ======  =========
clk_core    15,285  336.7      350.0      366.4      29.7    213.2
clk_div2    661     340.6      344.2      350.8      10.2    192.6
clk_div4    6,154   364.0      369.3      377.7      13.7    233.2
==========  ======  =========  =========  =========  ======  =========

The crossing skews lie within 44.2 ps at SS and FF, the sampler-to-scanner
crossing at -32.0 ps at SS (r10: 63.5 ps at most), and the clock pair
report is committed as ``runs/r12_clock_pairs.txt``.

With no buffer at the clk_core root (r12c) the tree came out 47 ps
shorter than r10's, and clk_div4's registers launched into the scanner 84
ps after its clk_core capture. Two BUFx4 at the root delay every clk_core
sink alike; the clock-tree targets and the crossing skews then hold at SS
and FF in both modes. No useful skew is used. The gated subtrees are
built by the tree builder as in the releases: each router's gate drives
its 453 sinks through three buffer levels and each sampler's its 768
through two or three, not the single level that the plan names as a
lever, which the clock did not need.

4 Port rate and the write-response bound
========================================

The workload of the locked bench runs with the AXI slave's response held
at one latency (``make grade-b-latency``, ``tests/grade/iag_tb_blat.sv``
around the unchanged bench, grade's sources at 1 GHz). Table 5 gives the
rate and the distance that the bench measured from each AW handshake to
the B handshake of its ID.

=================  ====================  ===========================
Slave latency      AW to B (clk_div2     Messages per 1,000 clk_div2
setting            cycles)               cycles
=================  ====================  ===========================
14                 15 (30.0 ns)          1,000
15                 16 (32.0 ns)          941
18                 19 (38.0 ns)          800
=================  ====================  ===========================

The slave's setting counts from the cycle in which both halves of a write
are in, one cycle after the AW handshake, so its setting of 15 is a
response 16 cycles after AW. The rate holds at 1,000 up to the
specification's bound of 15 cycles, 30.0 ns at 500 MHz.

5 Whole sign-off
================

Run w12a (``make signoff-1.2`` in a fresh clone of commit 3b35e91, on
layout r12e) was stopped after 25 of its checks, once two had failed.
Table 6 gives what it had judged.

=====================================  ==========================================================
Checks                                 Result on r12e
=====================================  ==========================================================
lock, size, structure, design, bench,  PASS; frozen 3 of 3 (pins, pin order and outline of release
crossings, coverage, grid, frozen,     1.1), bench 17 of 17 at 1 GHz
equiv, rtl
lvs, drc, placement, mutants, macros,  PASS; the run was stopped before it wrote its figures, and a
power, ir                              partial run on r12b gave 111.1 mW at the workload
parasitics, slack, corners             PASS; setup +45.1 ps at func SS, hold +0.3 ps at shift FF
                                       (the status of ``u_cfg_link.head_data_q[55]`` into a
                                       configuration memory's write data)
electrical                             FAIL: 7 ports meet logic with no buffer (irq_line[1353] and
                                       six more)
gatesim                                FAIL: reset_core on the synthesized and the final netlist,
                                       from the third random start
=====================================  ==========================================================

The electrical failure was the layout's: the repair behind the tree had
removed the port buffers of seven interrupt lines, whose paths to their
synchronizers' first stages are bounded at one core period, now 1,000 ps.
From the tree on, the grade's flow now holds the net between each switching
port and its buffer (``flow/iag_1g/clock.tcl``), and stops if a port has
lost its buffer; that is layout r12f.

The gate-level failure is the locked testbench's own. The run printed
"BENCH FAIL 28349.020 ns: port qualifier high in core reset: cfg_ready 1
awvalid 0 wvalid 0 bready 1". The sign-off's RTL build of the same bench,
run with the same random start (``+verilator+rand+reset+2
+verilator+seed+3``, and seed 1), fails the same way, and passes from seed
2 and seeds 4 to 6 at 1 GHz and from seeds 1 to 5 at 850 MHz. A monitor
bound into a scratch copy of that build, outside the repository, shows the
cause:

::

    DBG 28348.520 clk_div2 rise
    DBG 28349.020 rst_core_n=0
    BENCH FAIL 28349.020 ns: port qualifier high in core reset: cfg_ready 1 awvalid 0 wvalid 0 bready 1
    DBG 28349.020 rst_div2_sync_n=0
    DBG 28349.020 bready=0

Before this core reset the test waits a random 100 +- 20 ns. At the 1 GHz
period that wait ended exactly on a falling clk_core edge (28,349.020 ns),
where the bench also checks the port qualifiers. The check ran in the same
time step as the reset's fall and before the reset synchronizers' clear,
which drops bready and cfg_ready in that step, had been evaluated. The
bench's check at the reset edge itself waits 0.01 ns for that reason; the
one at the clock edge does not. The block behaves as specified, and the
testbench is locked, so the item stands open in ``signoff/pending`` with
this cause.

Run w12 (``make signoff-1.2`` in a fresh clone of commit fbb4c9b with an
empty ``build/``, 06:28 to 09:33 on 2026-12-27) rebuilt r10, r11 and the
grade's layout, each equal to the working build's DEF byte for byte, ran
``signoff run signoff/iag_1g.toml --out build/signoff_grade --record`` and
then the grade's own checks. Its summary, the notes left out:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  bench        17 of 17 items passed, 144 s
    PASS  grid         7 of 7 items passed, 233 s
    PASS  crossings    9 of 9 items passed, 246 s
    PASS  placement    4 of 4 items passed, 269 s
    PASS  design       14 of 14 items passed, 287 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  frozen       3 of 3 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 401 s
    PASS  rtl          6 of 6 items passed, 866 s
    OPEN  gatesim      22 of 24 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 1614 s
    PASS  lvs          7 of 7 items passed, 1803 s
    PASS  mutants      2 of 2 items passed, 1813 s
    PASS  macros       15 of 15 items passed, 2449 s
    PASS  power        4 of 4 items passed, 2770 s
    PASS  electrical   13 of 13 items passed, 2799 s
    PASS  slack        48 of 48 items passed, 2802 s
    PASS  corners      11 of 11 items passed, 2802 s
    PASS  ir           2 of 2 items passed, 8008 s
    PASS  clocks       19 of 19 items passed, 9834 s
    PASS  sdc          22 of 22 items passed, 9835 s
    PASS  routing      5 of 5 items passed, 10311 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN iag-1g (not signed off): 28 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults, record

The list leaves out parasitics, constrained and exceptions, which passed,
and the five not applicable. Table 7 gives its figures.

==============================  ================================================
Figure                          w12
==============================  ================================================
Setup, worst over corners       +51.9 ps (func SS, router 6's dq_wr_valid_q to
                                router 4's ram_words_q[5])
Hold, worst over corners        +9.2 ps (shift FF, aon_tgt_off[3] into its
                                synchronizer)
Period                          1.000 ns (goal at most 1.0)
Power at the workload, TT       111.1 mW (goal at most 125)
IR drop                         0.97% VDD, 1.02% VSS
Mutants caught                  86.7% of all, 90% in control (the six
                                survivors of the releases)
Coverage                        99.4% of lines, 96.9% of branches
Cells                           116,997 synthesized (sign-off's count),
                                132,218 placed
Frozen against release 1.1      pins, pin order and outline unchanged
==============================  ================================================

The own checks then passed: clock report at SS and FF in both modes, SLVT
share 8.82%, reset from X, scan shift through 16 chains, the floorplan
and scan targets on the placed, routed and final layouts, the views, the
hand-off SDC read-back (4 of 4) and the worst paths against the sign-off's
reports, with lines such as:

::

    Worst setup slack 50.97 ps (g_router[6].u_router.dq_wr_valid_q$_SDFFE_PP0P_/QN to
      g_router[4].u_router.ram_words_q[5]$_SDFF_PP0_/D), sign-off 51.87 ps, difference -0.90 ps
    Worst hold slack 9.61 ps (aon_tgt_off[3] to u_aon_if.u_sync_off.stage1_q[3]$_SDFF_PP0_/D),
      sign-off 9.23 ps (hold_slack_shift_FF_ns), difference +0.37 ps
    make signoff-1.2: sign-off: SIGNOFF OPEN iag-1g (not signed off): 28 passed; open: gatesim;
      not applicable: antenna, rebuilt, levels, faults, record; own checks: PASS

gatesim failed only where w12a's did, on reset_core from the third random
start on the synthesized netlist and from the first and third on the final
one, the testbench's race described above. The grade is therefore not
signed off: its verdict is SIGNOFF OPEN with that one item listed.

6 What failed on the way
========================

- The grade's first make rules took the released block folder and
  constraints from the parent make's environment, so the first build
  ran the released floorplan at the grade's folder; the rules now name
  ``BLOCK_DIR`` and both SDC files.
- A check run on an attempt's folder without the grade's variables made
  its stamps see other sources and started to rebuild the folder from
  synthesis; the floorplan check over all stages now names no
  prerequisite, and ``make grade-own-checks`` passes the grade's
  variables.
- The class table first read a placed database with propagated clocks,
  which gave slacks of several nanoseconds on an unbuilt tree; placed
  databases are now read with ideal clocks.

7 Not checked or open
=====================

- Release 1.2's gate-level run of reset_core from random starts, a race
  in the locked testbench (section 5), stands open in ``signoff/pending``,
  so release 1.2 ends SIGNOFF OPEN.
- Releases 1.0 and 1.1 were not signed off again in whole runs this time.
  Their configurations, constraints and block files are unchanged, w12's
  clone rebuilt r10 and r11 equal to the released DEFs byte for byte, and
  CI ran their lock, design and bench checks (passed). A whole run of
  release 1.1 started beside w12a was ended by the kernel's out-of-memory
  killer after its coverage check.
- ``make signoff`` over the three releases was not run literally from one
  clean checkout; each release's part ran from a clone of its own (w10c,
  w11, w12).
- The gated subtrees keep the tree builder's two or three levels.
- Timing at 1 GHz of the grade's views rests on the memories'
  typical-only view with a 10% derate, as in the releases.
