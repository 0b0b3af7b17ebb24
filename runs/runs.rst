.. ===========================================================================
.. runs.rst    Table of the block's layout runs
.. ===========================================================================

####################
Voussoir-IAG runs
####################

Each row is one run of the flow on the full design. Slack is the worst
setup slack of clk_core at SS with 5% derates and the specification's
uncertainty, from ``3_place.timing.rpt`` (ideal clocks before the tree).
Hold is the worst hold slack at FF over all clocks of the func mode. Area
is the synthesized cell count and the die. A record of each run that
decided something is in the file named in the last column.

====  ====================  =========  ========  =========  =========  ========  =====  ==========================================  =======================
Run   RTL                   Stage      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area                                        Record
====  ====================  =========  ========  =========  =========  ========  =====  ==========================================  =======================
r01   16 routers, 9a2e515^  synthesis  -196 [1]  -220,705   n/a        n/a       n/a    135,449 cells                               r01_first_synthesis.rst
r02   16 routers, 9a2e515^  placement  -98.4     -24,077.5  -8.7       n/a       n/a    die 265.9 x 222.2 um                        r02_first_placement.rst
r03   12 routers, [2]       placement  +24.2     0          -9.3       n/a       n/a    117,285 cells                               r02_first_placement.rst
r04   12 routers, cc2a7ab   placement  +20.0     0          -9.0       n/a       n/a    116,258 cells, die 251.8 x 210.3 um         r02_first_placement.rst
r05   12 routers, cc2a7ab   final      +9.2      0          +8.8       0         0 [3]  143,568 cells placed, utilization 55.0%     r05_first_route.rst
r06   12 routers, f7eb3d2   final      +25.5     0          +8.4       0         0 [3]  144,157 cells placed, die 260.3 x 217.4 um  r06_resized_route.rst
r07   12 routers, 36efda5   final      +31.2     0          +3.6       0         0      141,448 cells placed, die 260.3 x 217.4 um  r07_grid_clocks_eco.rst
r08   12 routers, 36efda5   final      +33.9     0          +9.1       0         0      140,915 cells placed, die 260.3 x 217.4 um  r08_port_buffers.rst
r09   12 routers, 36efda5   final      +31.9     0          +5.5       0         0      140,066 cells placed, die 260.3 x 217.4 um  r09_scan_enable_slew.rst
r10a  12 routers, 36efda5   final      +29.0     0          +8.2       0         0      130,072 cells placed, die 260.3 x 217.4 um  r10_hold_classes.rst
r10   12 routers, 36efda5   final      +36.4     0          +13.5      0         0      131,041 cells placed, die 260.3 x 217.4 um  r10_hold_classes.rst
r11   1.1 patch, 6d0cc7e    ECO final  +34.9     0          +13.5      0         0      131,254 cells placed, die 260.3 x 217.4 um  r11_eco.rst
r12a  1.1 at 1 GHz [4]      timing     -137.9    n/a        n/a        n/a       n/a    r11's layout, 5,347 endpoints failing       r12_grade.rst
r12b  1.2 grade, [5]        final      +38.6     0          +12.9      0         0      131,800 cells at the tree stage             r12_grade.rst
r12c  1.2 grade, d02440c    final      +45.4     0          +13.6      0         0      die 260.3 x 217.4 um                        r12_grade.rst
r12d  1.2 grade, e2c25a8    synthesis  n/a       n/a        n/a        n/a       n/a    117,013 cells, the same netlist as r12c     r12_grade.rst
r12e  1.2 grade, 984031e    final      +35.6     0          +13.3      0         0      132,209 cells placed, die 260.3 x 217.4 um  r12_grade.rst
t13a  1.2 trial [6]         cts        +23.1     0          -6.3       n/a       n/a    165,304 cells, stopped at the port buffers  r13_repairs.rst
t13b  1.2 trial [6]         final      +36.4     0          +11.9      0         0      191,902 cells placed, die 260.3 x 217.4 um  r13_repairs.rst
r13   1.2 repairs, 9a9c678  final      +31.1     0          +13.6      0         0      157,944 cells placed, die 260.3 x 217.4 um  r13_repairs.rst
t14a  1.2 trial [7]         final      +58.6     0          +12.9      0         0      157,516 cells placed, die 260.3 x 217.4 um  r13_repairs.rst
r14   1.2 repairs, d0f8891  final      +37.6     0          +11.9      0         0      157,864 cells placed, die 260.3 x 217.4 um  r14_pad_and_audit.rst
r15a  1.2 [8], 6600ab1      final      +30.9     0          +13.9      0         0      151,436 cells, clk_core 381.7 ps at SS      r15_recheck_answers.rst
r15   1.2 [8], bbebf82      final      +46.2     0          +11.1      0         0      151,436 cells, over the size limit          r15_recheck_answers.rst
r16a  1.2 fix, b8020d1      final      +47.6     0          +11.4      0         0      135,135 cells, clk_core 366.6 ps at SS      r15_recheck_answers.rst
r16c  1.2 fix [9]           cts        n/a       n/a        n/a        n/a       n/a    22,970 shift hold buffers, stopped          r15_recheck_answers.rst
r16   1.2 fix, 8141d05      final      +42.6     0          +13.8      0         0      157,770 cells placed, die 260.3 x 217.4 um  r15_recheck_answers.rst
r17   1.2 fix, aed4944      final      +42.6     0          +13.8      0         0      157,774 cells placed, die 260.3 x 217.4 um  r15_recheck_answers.rst
====  ====================  =========  ========  =========  =========  ========  =====  ==========================================  =======================

[1] Synthesis estimate with wires by fan-out, before any repair.

[2] A working tree between commits 9a2e515 and aa0d061, while the latency
changes were being made.

[3] The router's own markers. The sign-off's DRC deck found 4 markers of
one rule in r05 (record r05).

[4] Release 1.1's final database timed with the 1 GHz grade's
constraints at SS on the SPEF of release 1.1's whole sign-off run, before
any change; the slack is its worst.

[5] The working tree before commit d02440c, with the released stitch and
reorder.

[6] The first round of the repairs, in a scratch copy of the grade's
sources, before commit 2587cfb; t13a stopped in the clock stage, and its
slack and hold are those of placement.

[7] Commit 7f6256e with one pad buffer at the clk_core root in place of
two (``pad_buffers`` in the grade's ``clock.tcl``), in a scratch clone, to
measure the lever on the clock insertion; not a release.

[8] Release 1.2 with each router entry taking its recheck answer from the
stage that names it; r15 has no clk_core pad. Its synthesis is over the
sign-off's size limit, so neither is a release.

[9] Commit 8141d05's block files with the clock stage's hold repair aimed
at 24 ps, in the working build; stopped while routing.

From r05 on, the slack is that of the routed layout with the flow's
parasitics and propagated clocks. The grade's runs r12b to r12e, t13a,
t13b, r13, t14a, r14, r15a, r15, r16a, r16 and r17 are timed at its
1,000 ps core period. For r15 to r17 the hold column gives the func mode;
the shift mode ends at +2.2 ps on r16 and +9.1 ps on r17 (record r15).

``runs/signoff.csv`` is generated by the sign-off command (``signoff run
signoff/iag.toml --record``), here by the whole runs on r10 of 2026-12-26,
which wrote the same file; its iag-1g rows are those of whole run w14 on
r13. Its record check holds the main figures of
later whole runs to within 2% of it.

Whole sign-off runs
===================

=====  ===========  ===========================  ==============================  ============  ======================
Run    Layout       Command                      Verdict                         Time          Record
=====  ===========  ===========================  ==============================  ============  ======================
w09    r09          ``make signoff``             SIGNOFF FAIL: four checks not   2026-12-25    r09_scan_enable_slew
                                                 judged (port audit time-out)
w10a   r10          ``make signoff``             SIGNOFF FAIL: four stale        07:48-11:09   r10_hold_classes
                                                 pending rows, all items passed  2026-12-26
w10    r10          ``make signoff``             SIGNOFF PASS, 28 checks         12:36-15:41   r10_closing
                                                                                 2026-12-26
rel10  r10, fresh   ``make release``             SIGNOFF PASS, 29 checks,        12:36-15:48   r10_closing
       clone                                     release bars                    2026-12-26
w10c   r10, fresh   ``make signoff`` [4], clone  SIGNOFF PASS, 28 checks; own    21:47-00:43   this table
       clone        of e9145fa, rebuilt from an  checks PASS (clock report,      2026-12-26
                    empty ``build/``             share, reset, scan, floorplan,
                                                 views)
w11    r11, fresh   ``make signoff-1.1``, clone  SIGNOFF PASS, 29 checks; own    00:40-03:25   r11_eco
       clone        of 6d0cc7e, built from an    checks PASS                     2026-12-27
                    empty ``build/``
w12a   r12e, fresh  ``make signoff-1.2``, clone  Stopped after 25 checks:        04:53-06:25   r12_grade
       clone        of 3b35e91, built from an    gatesim (testbench race) and    2026-12-27
                    empty ``build/``             electrical (7 port buffers)
                                                 failed
w12    r12f, fresh  ``make signoff-1.2``, clone  SIGNOFF OPEN, 28 passed,        06:28-09:33   r12_grade
       clone        of fbb4c9b, built from an    gatesim open on the listed      2026-12-27
                    empty ``build/``             testbench race; own checks
                                                 PASS
w13    r13, fresh   ``make signoff-1.2``, clone  Cut by a machine restart: 22    21:51-00:30   r13_repairs
       clone        of 9a9c678, built from an    checks passed, gatesim failed   2026-12-27
                    empty ``build/``             only on the stale pending row
w13b   r13, fresh   ``make signoff-1.2``, clone  Killed for memory after equiv,  2026-12-27    r13_repairs
       clone        of 5bb67c4                   with w13 beside it
g13    r13          ``signoff run --only         gatesim PASS, 24 of 24, with    2026-12-27    r13_repairs
                    gatesim``, own --out         the pending list empty
w14    r13, fresh   ``make signoff-1.2``, clone  SIGNOFF FAIL, 25 passed: the    00:40-07:36   r13_repairs
       clone        of 4562a55, built from an    func port audit hit the         2026-12-28
                    empty ``build/``             240-minute patience, so
                                                 clocks, sdc, constrained and
                                                 exceptions were not judged
m14    RTL and      ``signoff run --only         bench 17 of 17 and mutants      05:54-06:16   r13_repairs
       bench only   bench,mutants``, clone of    PASS; mutant 100 caught by      2026-12-28
                    65b8ddd with the new         the order run
                    ``grade/tb.patch``
w15    r14          ``make signoff-1.2           No verdict: 25 checks had       10:00-12:25   r14_pad_and_audit
                    WHOLE_JOBS=10`` in the       passed when the session ended   2026-12-28
                    working build, patience 6    during the port audit
b16o   RTL and      ``signoff run --only         bench FAIL, 17 of 18:           2026-12-28    r15_recheck_answers
       bench only   bench``, scratch copy with   recheck_ids fails on the RTL
                    the RTL before the mends     before the mends
b16    RTL and      ``signoff run --only         bench PASS, 18 of 18            2026-12-28    r15_recheck_answers
       bench only   bench``, first mend
w16    r15          ``make signoff-1.2           Stopped after size FAILED       18:02-18:05   r15_recheck_answers
                    WHOLE_JOBS=12``              (151,050 cells against          2026-12-28
                                                 150,000)
b17    RTL and      ``signoff run --only         bench PASS, 18 of 18; size      2026-12-28    r15_recheck_answers
       bench only   bench`` and ``--only         PASS, 135,120 cells
                    size``, second mend
s16    r16          ``signoff run --only         slack FAIL, 47 of 48: hold in   18:38-20:12   r15_recheck_answers
                    slack,electrical``, own      shift at FF -1.0 ps;            2026-12-28
                    --out                        electrical PASS
w17    r16          ``make signoff-1.2           Stopped after design FAILED     19:21-20:15   r15_recheck_answers
                    WHOLE_JOBS=12`` in the       (13 bench runs, at most 12);    2026-12-28
                    working build                10 checks had passed
b18    RTL and      ``signoff run --only         design PASS, bench PASS 17 of   2026-12-28    r15_recheck_answers
       bench only   design,bench``, run in       17
                    config:repairs
b18o   RTL and      ``signoff run --only         bench FAIL, 16 of 17:           2026-12-28    r15_recheck_answers
       bench only   bench``, RTL before the      config:repairs fails in
                    mends                        recheck_ids
w18    r17          ``make signoff-1.2           No verdict: 23 checks had       20:26-22:40   r15_recheck_answers
                    WHOLE_JOBS=12`` in the       passed when the session ended   2026-12-28
                    working build                during the port audit
w19    r17          ``make signoff-1.2           SIGNOFF PASS, 29 passed; own    03:10-10:10   r15_recheck_answers
                    WHOLE_JOBS=12`` in the       checks FAIL on the starting     2026-12-29
                    working build                utilization and the shift FF
                                                 worst-path endpoint
b20o   RTL and      ``signoff run --only         bench FAIL, 16 of 17: burst's   21:45-21:47   b20_bench_excerpt
       bench only   design,bench``, scratch      late probes leave 373 core      2026-12-29
                    copy whose status bank       cycles after their edge
                    keeps its run of wins        (limit 150)
b20    RTL and      ``signoff run --only         bench PASS, 17 of 17; late      21:45-21:47   b20_bench_excerpt
       bench only   lock,design,bench``          probes 80 core cycles at worst  2026-12-29
m20    RTL and      ``signoff run --only         mutants PASS: 26 of 30 main,    21:52-22:02   b20_bench_excerpt
       bench only   lock,design,bench,mutants``  18 of 20 control; survivors 4,  2026-12-29
                                                 9, 10, 28, 99 and 109
g20    RTL and      ``make grade-function``      bench PASS, 17 of 17            22:00-22:03   b20_bench_excerpt
       bench only   (release 1.2 sources)                                        2026-12-29
=====  ===========  ===========================  ==============================  ============  ======================

[4] The first ``make signoff`` that runs the own checks after the sign-off
command on the same layout. The flow rebuilt r10 byte for byte (the DEF
and netlists equal the working build's) in 5 minutes, the sign-off took 170
minutes and the own checks 1, beside the release 1.1 work, CI and another
whole run on the machine's 15 cores. Its last line: "make signoff:
sign-off: SIGNOFF PASS iag: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record; own checks (own-checks check-floorplan
check-views): PASS". It wrote ``runs/signoff.csv`` byte for byte as
committed.

Checks on a finished layout
===========================

Each row is one run of a check or probe on a finished layout, with the
result that its record gives.

======================  ======  ============================  ========================================  ====================
Check                   Layout  Command                       Result                                    Record
======================  ======  ============================  ========================================  ====================
Worst paths             r10     ``make worst-paths``, the     FAIL: func SS max +42.08 ps and func FF   r10_worst_paths.rst
                                router's timer at 4 threads   min +12.68 ps pass, shift FF min ends at
                                on the whole run's SPEF       axi_wdata[6] (+10.64 ps) where the whole
                                                              run has u_sync_off.stage1_q[5]
                                                              (+10.62 ps)
Hand-off SDC read-back  r10     ``make check-handoff-sdc      HANDOFF_SDC PASS in all four modes and    r10_handoff_sdc.txt
                                RUN=r10``                     corners, 72 figures, every difference
                                                              0.000 ps against 0.5 ps
Rule-check probe        r10     ``scripts/drc_probe.tcl`` in  1,519 markers on ``5_route.def`` and the  r10_rule_markers.rst
                                OpenROAD 26Q2 at 4 threads,   same 1,519 on ``6_final.def``, none a
                                one DEF a run                 fault on the merged metal
Worst paths             r12f    ``make signoff-1.2`` (own     PASS in all three views: func SS setup    r12_grade.rst
                                checks, run w12), with the    50.97 ps against the sign-off's 51.87,
                                sign-off's effective SDC      shift FF hold 9.61 against 9.23, func FF
                                                              hold 12.58 against 12.59
Hand-off SDC read-back  r12f    ``make grade-own-checks``     HANDOFF_SDC PASS in all four modes and    r12_handoff_sdc.txt
                                                              corners, 72 figures within 0.5 ps
Clock pairs             r12f    ``make grade-own-checks``     CLOCK_REPORT PASS at SS and FF, crossing  r12_clock_pairs.txt
                                                              skew 44.2 ps at most
Path classes at 1 GHz   r11,    ``make grade-class-table``    18 classes failing on r11 (worst          r12a_class_table.txt,
                        r12f                                  -137.9 ps), all met on r12f (worst        r12f_class_table.txt
                                                              +39.4 ps)
======================  ======  ============================  ========================================  ====================
