.. ===========================================================================
.. r10_worst_paths.rst    Worst paths and known-risk figures of r10
.. ===========================================================================

##############################################
r10 Worst paths and the known risks' figures
##############################################

Layout r10 (release 1.0, ``build/flow/6_final.*``) passed sign-off with
+44.2 ps of setup slack in func mode at SS and +10.6 ps of hold slack in
shift mode at FF. This record names the paths behind those figures and
gives each known risk of the requirements its measured figure on r10.

Two runs supply the figures. The whole sign-off run of 2026-12-26
(``build/signoff_whole``, run record ``r10_closing.rst``) is the reference,
and its path reports (``timing/<mode>/<corner>/setup.rpt`` and
``hold.rpt``) give every path in sections 1 and 2. The worst-paths run of
2026-12-26 (``make worst-paths``, ``scripts/worst_paths.tcl`` in the
router's timer at 4 threads on ``build/flow/6_final.odb`` with the whole
run's SPEF of each corner, logs in ``build/worst_paths``) adds the paths
that the sign-off's reports do not list: the status read-modify-write and
the latency chain.

1 Setup, func mode at SS
========================

All five worst setup paths of the whole run are launched and captured by
clk_core. Table 1 lists them with the units that hold their ends.

===  ================================  ======================================  =========================  ======
No.  Start point                       End point                               Units (launch, capture)    Slack
                                                                                                          (ps)
===  ================================  ======================================  =========================  ======
1    g_router[5].u_router.rc_valid_q   g_dispatch[2].u_dispatch.hold_op_q[0]   g_router[5].u_router,      +44.2
                                                                               g_dispatch[2].u_dispatch
2    g_router[5].u_router.rc_valid_q   g_dispatch[2].u_dispatch.hold_op_q[1]   the same                   +46.0
3    u_scanner.acc_q[14]               u_scanner.g_bank[0].grant_q[61]         u_scanner                  +53.5
4    g_dispatch[4].u_dispatch          g_dispatch[4].u_dispatch.u_cfg_ram      g_dispatch[4].u_dispatch   +55.3
     .summary_q[2]                     .u_macro (addr_in[0])
5    u_scanner.acc_q[14]               u_scanner.g_bank[0].grant_q[57]         u_scanner                  +61.8
===  ================================  ======================================  =========================  ======

Table 2 splits each path into its clock and data parts (whole run). The
launch clock is the late arrival at the start register's clock pin, the
capture clock the early arrival at the end's less one period, and
reconvergence (CRPR) gives back the derate on the shared part of the tree.

===  ======  =======  ======  ===========  =====  ======  =====================================
No.  Launch  Capture  CRPR    Clock to Q   Cells  Logic   Dominant stage
     (ps)    (ps)     (ps)    (ps)                (ps)
===  ======  =======  ======  ===========  =====  ======  =====================================
1    386.1   324.5    23.7    65.0         20     978.6   Logic depth, with an 8-stage
                                                          AO332/AO33 ripple of 504 ps, and the
                                                          gated launch clock (37.9 ps net)
2    386.1   324.5    23.7    65.0         20     977.0   As path 1
3    372.9   319.1    40.9    91.2         23     959.4   Logic depth, a chain of AND3 to AND5
                                                          cells from one accumulator bit
4    382.6   328.7    23.7    77.2         21     928.5   Logic depth and the memory's 50 ps
                                                          setup, with a 56.5 ps hold buffer on
                                                          the path
5    372.9   318.6    40.9    91.2         24     951.9   As path 3
===  ======  =======  ======  ===========  =====  ======  =====================================

In the worst-paths run the router's timer orders the same paths 1 to 4
and reads them 0.1 to 2.2 ps lower. Its fifth is g_router[3]'s
rc_valid_q to g_dispatch[6].u_dispatch.hold_op_q[1] at +60.4 ps (+62.2 ps
in the whole run, its sixth).

2 Hold at FF
============

The worst hold paths of both modes are short hops whose capture clock
arrives late. Table 3 gives the three worst of each mode (whole run).

=====  ==================================  ======================================  ========  ======  ============================
Mode   Start point                         End point                               Clocks    Slack   Dominant stage
                                                                                             (ps)
=====  ==================================  ======================================  ========  ======  ============================
shift  aon_tgt_off[5] (input, delay 0 at   u_aon_if.u_sync_off.stage1_q[5]         scan_clk  +10.6   Skew, capture at 252.4 ps,
       u_scanner.acc_q[2424]/CLK)                                                                    34.0 ps after the reference
                                                                                                     register (data 59.6 ps)
shift  u_cfg_link.db_addr_q[22]            g_router[11].u_router.doorbell_q[22]    scan_clk  +11.1   Skew, clk_div2's tree at
                                                                                                     175.6 ps against router 11's
                                                                                                     gated tree at 255.0 ps
                                                                                                     (data 100.1 ps)
shift  u_cfg_link.db_addr_q[19]            g_router[11].u_router.doorbell_q[19]    scan_clk  +11.3   As above
func   u_scanner.acc_q[82]                 u_scanner.acc_q[216] (SI)               clk_core  +12.7   Skew between two leaves,
                                                                                                     194.7 and 230.3 ps (CRPR
                                                                                                     23.2), no cell on the hop
func   g_sampler[1].u_sampler.level_q      g_sampler[2].u_sampler.u_sync           clk_div4  +13.2   As above, 233.8 and 271.9 ps
       [250]                               .stage1_q[32] (SI)
func   g_sampler[1].u_sampler.u_sync       g_sampler[1].u_sampler.u_sync           clk_div4  +13.7   As above, 232.1 and 272.0 ps
       .stage1_q[135]                      .stage2_q[135] (SI)
=====  ==================================  ======================================  ========  ======  ============================

The paths run within u_aon_if (from its port), from u_cfg_link to
g_router[11].u_router, within u_scanner, and within and between
g_sampler[1].u_sampler and g_sampler[2].u_sampler. Every func path of the
table is a scan hop into SI, which keeps its hold arc while scan_en is held
at 0.

3 The path class that limits the clock
======================================

The clock is limited by logic depth on clk_core, and the worst class is the
router-to-dispatch recheck pick: a router's rc_valid_q into a dispatch
stage's hold_op_q, at +44.2 ps (whole run). The scanner's word pick follows
at +53.5 ps and the dispatch stage's bitmap pick into its configuration
read address at +55.3 ps, so shortening the first class alone gains 9.3 ps
before the word pick limits. The clk_div2, clk_div4, port and asynchronous
groups keep at least 210 ps (whole run).

The path of class 1 in the whole run, the lines that set it:

::

     1    2.3576    0.0397    0.0411    0.2378 ^ g_router[5].u_router.u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    33   22.6255    0.0435    0.0430    0.3841 ^ clkbuf_leaf_7__023116_/Y (BUFx8_ASAP7_75t_L)
                    0.0438    0.0021    0.3861 ^ g_router[5].u_router.rc_valid_q$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     4    2.2386    0.0152    0.0145    0.9255 v _156601_/Y (INVx2_ASAP7_75t_R)
     1    0.5979    0.0214    0.0611    0.9866 v _167177_/Y (AO332x1_ASAP7_75t_R)
     ...  (six more AO33x2 and AO332x1 stages, 64 to 68 ps each)
     1    0.5838    0.0189    0.0476    1.4298 v _167184_/Y (AO32x1_ASAP7_75t_R)
                    0.0349    0.0017    1.5010 ^ g_dispatch[2].u_dispatch.hold_op_q[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0442   slack (MET)

Two changes would shorten it, both read from this path.

- Grant chain. The first 12 cells (474 ps) qualify and reduce the 12
  routers' requests (OR4, OR5 and OR5 in series). The last 8 cells
  (504 ps) are a linear ripple of AO332 and AO33 stages into hold_op_q.
  The dispatch stage picks one router (one-hot) and selects its operation
  in a loop in which the last match wins, and synthesis built the select
  as this ripple. A parallel AND-OR select over the 12 requests is about 4
  levels deep, which would save some 250 ps at the ripple's 63 ps a stage
  (estimate from this path).
- Gated clock subtree. The start register sits four buffer levels under
  router 5's clock gate: the gate's output at 237.8 ps, the register's
  clock pin at 386.1 ps. The end register hangs on the ungated tree at
  324.5 ps. A gated subtree of one level (the gate cloned toward its
  leaves) would recover up to the 37.9 ps of skew left after CRPR.

4 Known risks
=============

Table 4 gives each known risk of the requirements its figure on r10.

=============================  =============================  ==================  ==============================
Risk                           Figure on r10                  Limit or budget     Run
=============================  =============================  ==================  ==============================
Status read-modify-write,      +82.8 ps setup, bank 1,        0 ps slack, one     worst-paths run (router's
worst setup slack at SS        rdata_out[50] to               core cycle          timer), and +85.1 ps at the
(estimate, see below)          wdata_in[32]                   (specification,     same pins in the whole run's
                                                              section 4.4)        slack list (timing/func/SS/
                                                                                  sta.tsv)
clk_div4 insertion at its      406.9 ps latest, 398.7 ps      420 ps latest       runs/r10_clock_report.txt
farthest sinks, SS             mean (6,154 sinks)
clk_div4 to clk_core           -63.5 ps at SS, -47.8 ps       80 ps               runs/r10_clock_pairs.txt
crossing skew                  at FF
Line edge to axi_awvalid       28 core cycles, worst of 48    28 budget, 32       whole run's latency bench, and
                               edges at 24 sampling phases    limit               the simulator run of this
                                                              (specification,     record
                                                              section 4.1)
Worst setup slack on that      +53.5 ps, step 4 (word pick)   0 ps slack          whole run (path 3 of Table 1)
chain, SS
=============================  =============================  ==================  ==============================

Status read-modify-write. In the bank 1 path (worst-paths run) the macro's
read clock arrives at 374.8 ps, the read takes 239.8 ps (218 ps and the
10% derate), and 17 cells of bypass select and merge take 759.4 ps, a hold
buffer of 52.5 ps among them. The write clock arrives 53.6 ps earlier,
44.4 ps of which CRPR gives back. Banks 0, 2 and 3 keep +120.3, +170.6 and
+147.0 ps. The memories have a typical-only timing view, so these figures
are estimates. The timer takes the write setup at 50 ps, since the derate
applies to delays only. The specification's budget counts 55 ps.

clk_div4 sinks. The clock report of r10 (``make clock-report`` on
``build/flow/6_final.odb`` with extracted parasitics) puts the latest
clk_div4 sink 13.1 ps inside the 420 ps limit, and the crossing skew into
clk_core 16.5 ps inside 80 ps at its worst pair,
g_sampler[3].u_sampler.group_en_q to u_scanner.acc_q[1921]. The whole run's
mean clk_div4 arrival at SS is 399.8 ps.

Line edge to write-address valid. The whole run's latency bench
(``bench/run.test=latency,seed=2.log``) and a run of the same test in the
simulator on 2026-12-26 (the ``BENCH_SIM_RUN`` command line with
``+test=latency +seed=2``, log ``build/worst_paths/bench/latency_seed2.log``)
both end with
"48 edges over 24 sampling phases, worst 28 core cycles to awvalid". The
per-edge counts differ between the two (25 to 28), the worst does not.
Table 5 gives the worst setup slack of each step of the specification's
latency table, from unit to unit (worst-paths run). A unit pair holds
paths beside the chain too, so each figure bounds the chain's own from
below. The recheck pick of section 3 is not on the chain: it serves parked
lines after a wake.

=====  ==============================  ==========  ==================================================
Step   Name                            Setup (ps)  Worst path
=====  ==============================  ==========  ==================================================
1-2    Synchronizer, change vector     +4,125.7    g_sampler[5] group_en_q to its clock gate
3      Capture into the scanner        +3,640.3    g_sampler[3] group_en_q to u_scanner.acc_q[1964]
4      Word pick                       +53.4       u_scanner.acc_q[14] to g_bank[0].grant_q[61]
5      RECORD request                  +142.7      u_scanner.g_bank[3].grant_q[8] to g_bank[3]
5      RECORD read-modify-write        +82.8       g_bank[1] macro read to its write data
6      Dispatch bit set                +148.2      g_bank[3] sweep_done_q to g_dispatch[0] queue_q
7      Bitmap pick, read address       +54.9       g_dispatch[4] summary_q[2] to its u_cfg_ram
8      Configuration word registered   +569.6      g_dispatch[0] u_cfg_ram read to s2_match_q
9      Grant registered                +318.9      g_dispatch[1] s2_target_q to g_router[1] gnt_q
10     CLASSIFY queued                 +138.8      g_router[9] gnt_q to g_dispatch[7] queue_q
11     CLASSIFY issued                 +84.4       g_dispatch[0] queue_count_q to g_bank[2]
12     Result bus                      +80.5       g_bank[0] res_q[32] to g_router[6] msg_rank_q
13     Rank, FIFO write                +246.9      g_router[5] msg_entry_q to u_msg_fifo data macro
14     FIFO read                       +1,700.3    u_msg_fifo.head_valid_q to u_axi_wr.aw_valid_q
15     AW registered                   +890.6      u_axi_wr.aw_valid_q to axi_awvalid
=====  ==============================  ==========  ==================================================

5 The script against the sign-off
=================================

``scripts/worst_paths.tcl`` reads the kit's Liberty of the corner as the
clock report does, the database, ``constraints/iag_<mode>.sdc`` with
propagated clocks and the whole run's SPEF. It reports the worst paths
with input pins, and fails unless its worst path ends where the whole
run's report has it, within 3 ps of the whole run's figure. Table 6
compares the two (worst-paths run). The shift FF view fails, so ``make
worst-paths`` fails on r10.

============  ===============================  ============================  ==========  =========  ======
View          Router's timer (ps)              Whole run (ps)                Difference  Same end   Result
============  ===============================  ============================  ==========  =========  ======
func SS max   +42.08, hold_op_q[0]             +44.25, hold_op_q[0]          -2.16       yes        pass
shift FF min  +10.64, axi_wdata[6]             +10.62, u_sync_off            +0.02       no         FAIL
                                               .stage1_q[5]
func FF min   +12.68, acc_q[216]               +12.67, acc_q[216]            +0.01       yes        pass
============  ===============================  ============================  ==========  =========  ======

The setup difference is the router's timer's delay calculation. With the
same clock arrivals it puts 0.3 to 0.8 ps more on each AO cell of the
ripple, and the open timer, given the script's libraries, constraints and
SPEF on the whole run's own database, printed +44.25 ps for path 1. The
3 ps tolerance rests on this one comparison.

The shift FF difference comes from the port budgets. The sign-off's SDC
helper times each port from the register nearest the mean clock arrival,
and each timer picks its own: u_scanner.acc_q[2424] in the whole run,
g_sampler[5].u_sampler.level_q[116] in the router's timer. The output
axi_wdata[6] then reads +10.64 ps there against +42.0 ps in the whole run,
and the equal worst figures are a coincidence. Register-to-register hold
paths agree within 0.2 ps (doorbell_q[22] reads +11.22 against +11.10 ps), so
for port paths in shift mode the whole run's report is the figure.

With a figures file whose func SS setup slack is moved 10 ps
(``tests/cases/worst_paths_moved_figure.json``), the func SS view fails:
"slack differs from the sign-off by -12.16 ps, over 3.0".

6 Not checked
=============

- The unit-pair figures of Table 5 bound the chain's own paths from below
  and were not traced register by register.
- Setup at FF and TT, hold at SS and TT, and shift-mode setup were not
  reviewed path by path here; the whole run passed them all.
- The router's timer does not reproduce the whole run's port paths in
  shift mode (section 5).
