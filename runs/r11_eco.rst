.. ===========================================================================
.. r11_eco.rst    Release 1.1, the functional ECO on layout r10
.. ===========================================================================

##############################################
r11 Release 1.1: protection attribute by ECO
##############################################

Release 1.1 adds a per-target AXI protection attribute (Voussoir-IAG
Specification, section 2.8). The frozen RTL and testbench stay as they are;
the change is ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-src``
applies to a copy in ``build/eco/src``. Layout r11 is that change made on
r10's final database by ``make eco-layout``, with every cell of r10 held in
place and the clock tree kept. The figures below come from the build of
commit 6d0cc7e, the commit of the whole sign-off run's clone.

1 Stages
========

Table 1 gives the stages of the ECO. Each writes its database, DEF and
logs to ``build/eco_flow``.

==========  ============================================  ======================================
Stage       What it does                                  Result
==========  ============================================  ======================================
synthesis   The patched RTL with the released script      116,541 cells, 22,174 flip-flops
7_edits     ``scripts/eco_patch.py`` compares the two     32 changed endpoints, 174 cone cells,
            synthesized netlists and lists the new        1 tie cell, 25 nets of r10 reused
            cones of the changed endpoints
7_patch     Cones in, dead drivers swept, new             217 cells added, 4 removed, 362 nets
            registers scan-stitched, new nets repaired,   routed again, no router marker
            cells legalized with r10's cells held,
            changed nets routed
7_eco       The released hold ECO stage                   0 endpoints under 8 ps, no buffer
8_final     The released final stage: fill, checks,       0 router markers, 0 wiring faults
            netlist, DEF, GDS
==========  ============================================  ======================================

The design rules of the new nets are repaired before the cells are
legalized, with every released net and cell marked untouchable: 14 buffers
and 2 new cells resized. The repair still shifted one released cell
(OA22x2 ``_136212_``) by a site to seat a buffer; the stage puts released
cells back after it, holds all of them while it legalizes, and fails if any
has moved or changed its master.

The changed endpoints are the 26 new registers (``u_cfg_link.db_prot_q``
and ``g_router[r].u_router.doorbell_prot_q``), the FIFO data memory's
``wdata_in[22:21]``, ``axi_awprot[1:0]`` and ``axi_wdata[22:21]``. Two more
endpoints (router 10's ``ent_state_q[3]`` and ``[5]``) reach other
registers in the new netlist only because synthesis shared equal logic
differently; they keep r10's cones, and equivalence proves it. A cone stops
at registers, ports, memories, tie cells and at any net that r10 still has
under the same name and driver, so the FIFO's pick of the router reuses
r10's pick nets instead of a copy.

Each new register is inserted in a scan chain just ahead of a register
that shares its clock net in the new netlist, on that register's leaf net,
choosing the shortest chain first. The chains hold 1,383 to 1,387 flops
(r10: 1,383 or 1,384). The released clock-tree stage's leaf order had split
one synchronizer pair (``u_aon_if.u_sync_post`` bit 8 in chain 15), which
the floorplan and scan target check flags on r10's final chain order; the
ECO moves the second stage back behind the first, keeping its old scan
output and hold buffer for the next flop, so no cell is removed for it.

2 Cells and nets
================

Table 2 gives the frozen check's figures of a partial sign-off run on the
ECO layout (``signoff run signoff/iag_eco.toml --only frozen,structure``,
build of commit 6d0cc7e), against the specification's goals.

==============  =====  ==============
Figure          r11    Goal
==============  =====  ==============
cells_added     217    at most 316
cells_removed   4      (listed)
cells_resized   0
cells_moved     0      0
nets_rerouted   498
==============  =====  ==============

The cells added are 174 cone cells (55 inverters, 24 AO33, 16 AND2, 14
OA332 and smaller groups), 26 scan flops, one tie cell, the two port
buffers ``eco_output_axi_awprot_0`` and ``_1`` and the repair's 14
buffers. The cells removed are the
tie-fed buffers ``_211609_`` and ``_211610_`` that drove ``axi_awprot[1:0]``
and the tie cells ``u_msg_fifo.u_ram_data.u_macro_14620`` and ``_14621``
on the memory's bits 22:21. The router rerouted 498 nets where the stage
released 362; it also moves neighbouring wires. The die holds 131,254
placed cells (r10: 131,041).

3 Timing before and after
=========================

Table 3 gives the worst slack by clock of r10's and r11's final timing
reports in the router's timer (``6_final.timing.rpt``,
``8_final.timing.rpt``: extracted parasitics, setup at SS, hold at FF), in
ps.

==============  ============  ============  ===========  ===========
Group           Setup r10     Setup r11     Hold r10     Hold r11
==============  ============  ============  ===========  ===========
clk_core        36.4          34.9          13.5         13.5
clk_div2        411.7         411.1         15.0         14.9
clk_div4        203.2         196.7         13.5         13.5
clk_div2_out    672.3         649.5         41.0         41.0
scan_clk        868.9         868.6         13.5         13.5
==============  ============  ============  ===========  ===========

The worst clk_core path of r11 ends at the FIFO data memory's
``wdata_in[36]``, whose pick nets now also drive the attribute's pick.
``axi_awprot[1:0]`` are now timed outputs on clk_div2_out, which lowers
that group's worst slack. The sign-off's figures, with its own extraction
and OCV, are in section 5.

4 Checks on the ECO layout
==========================

- Equivalence of the ECO's final netlist (fill and taps left out) with the
  patched RTL: equivalent (``make eco-equivalence``).
- Own checks with the ECO's files (``make -k own-checks eco-check-floorplan
  check-views check-handoff-sdc FINAL_DIR=build/eco_flow FINAL_STAGE=8_final
  FINAL_CHAINS=build/eco_flow/7_patch.scan_chains.txt
  RESET_NETLIST=build/eco_flow/1_synth.v``): the clock report in both modes
  at SS and FF, SLVT share 0.04%, reset from X with ``axi_awprot`` among the
  seven control outputs, scan shift through 16 chains, floorplan and scan
  targets 19 of 19 with 137 keep-out faults inherited from r10's routed
  DEF, the views check and the hand-off SDC read-back 4 of 4 all passed.
- Bench of release 1.1: 12 runs and the unit bench pass in the simulator
  (``make eco-unit eco-bench``) and in the sign-off's bench check (17
  items).

5 Sign-off
==========

``make signoff-1.1`` ran in a fresh clone of commit 6d0cc7e with an empty
``build/``: it built r10, the ECO and the views, ran ``signoff run
signoff/iag_eco.toml --out build/signoff_eco --record`` and then the own
checks on r11, in 165 minutes in all. Its summary, the notes left out:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 87 s
    PASS  bench        17 of 17 items passed, 190 s
    PASS  grid         7 of 7 items passed, 211 s
    PASS  design       14 of 14 items passed, 280 s
    PASS  placement    4 of 4 items passed, 295 s
    PASS  crossings    9 of 9 items passed, 312 s
    PASS  frozen       6 of 6 items passed, 370 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 514 s
    PASS  rtl          6 of 6 items passed, 529 s
    PASS  lvs          7 of 7 items passed, 1356 s
    PASS  gatesim      24 of 24 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1896 s
    PASS  mutants      2 of 2 items passed, 2178 s
    PASS  macros       15 of 15 items passed, 2395 s
    PASS  electrical   13 of 13 items passed, 2518 s
    PASS  parasitics   3 of 3 items passed, 2518 s
    PASS  slack        48 of 48 items passed, 2521 s
    PASS  corners      11 of 11 items passed, 2522 s
    PASS  power        4 of 4 items passed, 2719 s
    PASS  ir           2 of 2 items passed, 7200 s
    PASS  exceptions   3 of 3 items passed, 8982 s
    PASS  clocks       19 of 19 items passed, 8983 s
    PASS  constrained  19 of 19 items passed, 8989 s
    PASS  sdc          22 of 22 items passed, 8989 s
    PASS  routing      5 of 5 items passed, 9460 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iag-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +40.8 ps (r10: +44.2), hold +10.6 ps (r10: +10.6), power
97.3 mW (r10: 97.2), IR drop 0.85% (VDD) and 0.89% (VSS) as on r10, 131,254
placed cells, cells added 217, removed 4, moved 0, resized 0, nets
rerouted 498. The own checks then passed, and the run's last line was
"make signoff-1.1: sign-off: SIGNOFF PASS iag-eco: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record; own checks: PASS".

6 What failed on the way
========================

- The first ECO make rule gave its stage the ECO's folder as a
  target-specific ``FLOW_DIR``. Make passes such a variable on to
  prerequisites, so r10's stage stamps were computed with the wrong folder
  and the released flow ran again from synthesis. The rebuilt layout
  matched the fresh clone's byte for byte; the ECO rules now name r10's
  files by a variable fixed when the file is read.
- The first cone list counted 62 changed endpoints and 976 cone cells: 30
  endpoints differed from r10 only in how synthesis shared logic, and the
  FIFO's router pick was copied whole. The rule above brought it to 32 and
  174.
- Siblings picked by name put 24 new flops into one chain (1,408 flops);
  picking the shortest chain gave 1,383 to 1,387.
- The first whole sign-off run of release 1.1 failed electrical: 5 pins
  over the 0.32 ns slew limit at SS (0.349 ns at most), on the net from
  router 0's new attribute flop, whose SDFHx1 drove the FIFO's pick across
  the die and its neighbour's scan input. The released flow's repair had
  never seen the new nets; the stage now repairs them. In the router's
  timer on the views' SPEF the worst slew then leaves 63.4 ps. Two earlier
  whole runs had been stopped: the kernel's out-of-memory killer ended one
  beside the release 1.0 run and CI, and one was restarted to take the
  views stage's fix below.
- Written in the views session, the standalone SDC named another clk_core
  reference register than a plain session picks, and the hand-off SDC
  read-back failed on scan_out[4]'s hold by 15.5 ps; the views now write
  each standalone file in a session of its own (integration notes,
  section 11).
- The legalizer placed 10 new cells in the halo of
  ``g_dispatch[6].u_dispatch.u_cfg_ram``; the stage now blocks the halos
  while it legalizes. The floorplan check, given r10's routed DEF as the
  start, failed on exactly those 10.
- Moving the synchronizer's second stage first left its hold buffer without
  a load, and the sweep removed it, which the frozen placement would have
  counted; the stage now keeps that buffer in the chain.
- The 17 bench runs of release 1.1 exceeded the sign-off's limit of 12 a
  design; the five attribute tests now run as one run (``+test=prot``), and
  the two random seeds as two rounds of one.

7 Not checked or open
=====================

- Power before and after: 97.2 mW on r10, 97.3 mW on r11; IR drop 0.85%
  and 0.89% on r10, 0.85% and 0.89% on r11 (sign-off, workload at TT).
- Cells that the router moved only in their wiring are counted by the
  sign-off's ``nets_rerouted`` and not listed by name.
