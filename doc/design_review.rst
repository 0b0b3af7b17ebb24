.. ===========================================================================
.. design_review.rst    Voussoir-IAG design review result
.. ===========================================================================

##########################
Voussoir-IAG Design Review
##########################

==========
1 Result
==========

The plan of Voussoir-IAG was reviewed before design work by reviewers who had
no part in it and who had only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets. The first review found
R1 to R13. A second review of the corrected plan found S1 to S6, which held
for that plan and are fixed in the Voussoir-IAG Specification. The protocol
models then found D1 to D4 in the line-state rules (Voussoir-IAG
Specification, section 12.4). All of them are fixed in the RTL.

Table 1 gives each failing case, its severity, the fix and the run that
covers it. Runs are those of the testbench and the unit bench (Voussoir-IAG
Specification, section 11), which all pass in the whole sign-off run on r10
and in ``make bench``, and the layout checks named in the last column.
Cycles are core cycles.

====  ========================================  ========  ====================================  ==========================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ==========================
R1    Every line rises at once in edge mode     High      A change whose captured level equals  run burst
      and falls about 20 ns later. Most words             the stored level counts 2, and the
      are recorded after the fall with one                scanner waits for the reset sweep.
      change and a low level, so no event is              Now done by the change count of S1.
      made.
R2    Lines of one target from four groups      High      A router grants at most its free      run order
      reach classify in one cycle while the               entries a cycle, after the
      router has one free entry. Classify                 configuration read, and classify
      clears all four and three events are                runs only with a grant.
      lost.
R3    A router table fills in line order with   High      Priority is the line number, and      run order
      low-priority lines while a high-priority            every pick follows line order. A
      line waits behind them.                             configurable priority would cost
                                                          about 20,000 cells.
R4    A level line asserted while disabled is   High      A configuration write sets pending    run config
      classified against enable 0 and never               with count 0 and the dispatch bit,
      changes again, so enabling it later                 and clears the armed state.
      sends nothing.
R5    rst_core_n between AW and W pairs the     High      rst_core_n is the ARESETn of the AXI  runs reset_core and
      next W with the old AW. Old B responses             port and the link. The wake state     reset_aon
      upset the outstanding count, a cut                  lives on rst_aon_n and completes a
      packet decodes data as a header, and a              handshake on its own.
      wake request vanishes before its
      acknowledge.
R6    A target collapses while its messages     Medium    Each ID keeps its line and target     runs collapse and random
      wait in the FIFO. An error response                 until B. An error parks the line
      loses the event, and a stall blocks                 again and requests a wake. The
      every target.                                       interconnect must answer a collapsed
                                                          target with an error.
R7    A collapsed target has more pending       High      A bank serves a link write, then a    run collapse
      lines than its region holds. The stage              recheck, then a dispatch. A full
      re-reads a refused line every cycle, and            region parks lines in place and
      the drain needs reads from the bank that            sweeps them after the drain.
      dispatch holds.
R8    A glitch between dispatch and classify    Medium    An event needs pending, the dispatch  runs order and collapse
      sets the dispatch bit again and sends a             bit is set only when pending rises,
      second message. A recheck leaves count              and the recheck clears count.
      at 2.
R9    Sixteen lines toggling at every sample    High      A waiting stage goes first in the     run chatter
      dirty four words of every bank. With                first two cycles of a scanner burst.
      fixed scanner priority no classify wins             The scanner spends a credit of 68 on
      a bank cycle.                                       wins over waiting stages and earns
                                                          one every four cycles, so under
                                                          contention it gets one cycle in
                                                          four.
R10   Level lines of one group at the port      Medium    A line sent at its active level is    run one_group
      rate need a configuration read for each             left armed, and its return is
      assertion and deassertion, the whole                recorded without a dispatch.
      bank.
R11   clk_div2 is not at the boundary. The      High      clk_div2 leaves on clk_div2_out, and  whole sign-off run on r10:
      partner cannot tell its phase, and AXI              the AXI and link budgets refer to     sdc, constrained and slack
      outputs valid at 1,180 ps exceed a core             it.                                   in func
      period by 3.5 ps.
R12   The divided trees reach the sampler       Medium    The clk_div4 divider, mux, trunk      own clock report, run r10
      bands about 280 um from the root and                buffers and group clock gates are     (clk_div4 latest sink
      were estimated at about 470 ps with LVT             SLVT, and the dividers sit on the     406.9 ps at SS)
      cells, against 420 ps.                              clk_core mux output.
R13   Absorption was counted from the           Medium    The budget counts from the pin, and   make unit (absorb, 78 of
      synchronizer output. From the pin the               the scanner starts on the cycle       80 cycles), run burst
      last word was estimated at cycle 77 of              after its capture. It holds while
      80.                                                 the scanner's credit is full.
S1    A line changes three times while its      High      A two-bit change count a line (0, 1,  run burst
      word waits and is recorded as one                   2, 3, then 2, 3). Its low bit
      change. An edge event is lost for an                toggles the stored level and its
      armed line, or for one that ends at its             value is added to count.
      inactive level.
S2    Four lines of one bank toggle at every    High      Round-robin pick within each bank. A  run chatter
      clk_div4 sample and take every pick, so             full pass still takes 64 cycles.
      the other 60 words of the bank are never
      recorded.
S3    A router full of low-priority lines       High      A router's rank at the FIFO is the    run order
      keeps a higher line that it refused a               lowest of its ready lines and its
      grant waiting as long as other traffic              refused lines, and grants go to the
      lasts.                                              lowest requesting lines.
S4    Rewriting the configuration of a pending  Medium    A configuration write keeps count     runs order and collapse
      edge line clears its count and loses the            while the line is pending or parked
      event, also for a line parked in place              and clears it otherwise. Parking
      and retargeted.                                     keeps pending and count.
S5    A classify issued with the old            Medium    A configuration write turns every     runs config and random
      configuration runs after the write of a             classify of the line not yet applied
      new one and cancels a newly enabled                 into a release of its router entry,
      level line.                                         and the status operations of a line
                                                          keep their order.
S6    A configuration word with a target of     High      Such a line is treated as disabled    run config
      N_TARGET or above hangs its whole group.            and classified without a router
                                                          grant.
D1    A write of line x to target 0 is refused  High      A PARK reads the configuration word.  run collapse,
      after x was moved to target 1. PARK sets            A moved line is made pending and      CEX_REPARK_RETARGET
      A, router 0 queues x, and its recheck               goes back to dispatch for its new
      ignores x for the target mismatch. x                target, and a disabled line is
      stays parked and its events are lost.               dropped.
D2    A PARK of x that read the configuration   High      A link write gives a PARK of its      run collapse,
      before a link write moving x is queued              line that is read but not yet queued  CEX_STALE_PARK
      after the write's CFG. It carries the               the written word's enable and target
      old target match and parks x at the old             match.
      router.
D3    A RECHECK of x that read the              High      A link write turns a RECHECK of its   run collapse,
      configuration before a link write moving            line that is read but not yet queued  CEX_STALE_RECHECK
      x waits behind a busy status queue while            into a RELEASE, which frees the
      x is parked at its new target. It then              router entry.
      sends an EVENT with the old event_id to
      the old router.
D4    A link write and a RECORD both set the    Low       A line is in flight from its pick     run config,
      dispatch bit of x while its CFG is                  until its CLASSIFY leaves the status  CEX_DOUBLE_DISPATCH
      queued, so two classifies of x are in               queue, and the pick never takes a
      flight at once. No message is doubled.              line in flight.
====  ========================================  ========  ====================================  ==========================

==========================
2 Release 1.1 change
==========================

Release 1.1 adds a protection attribute for each target on axi_awprot, as an
ECO on layout r10 (Voussoir-IAG Specification, section 2.8). The change was
reviewed before it was filed, which found E1 to E5. After it was written into
the specification it was reviewed once more, by one reviewer who had no part
in it and had only the requirements, the plan and the change. That review
found F1 to F7. All of them are fixed in the RTL, the testbench or the
specification, or are left to the ECO and its sign-off as the fix column
says.

Table 2 gives each failing case, its severity, the fix and the run that
covers it. Runs named prot_* are the tests of the release 1.1 testbench,
which run one after another in its run prot (Voussoir-IAG Specification,
section 2.8). All 12 runs on the patched sources pass (``make eco-bench``).
The ECO sign-off entries passed in the whole sign-off run w11 of the
release 1.1 configuration (commit 6d0cc7e).
The own checks and the partial sign-off runs named in the table ran on the
release 1.1 ECO layout built at commit 6d0cc7e.

====  ========================================  ========  ====================================  ==========================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ==========================
E1    The address is taken at FIFO entry and    High      The attribute is taken with the       run prot_rewrite
      the attribute at the AW load. A doorbell            address at FIFO entry.
      write between the two sends a pair that
      was never written.
E2    The FIFO address word is full, and the    Medium    The attribute rides in bits [22:21]   every run (the model's
      attribute has no bit there.                         of the data word, which are cleared   axi_wdata field check,
                                                          before axi_wdata.                     unchanged, passes)
E3    axi_awprot[1:0] switch but have no port   Medium    The ECO buffers them, and the         ECO sign-off, electrical
      buffers.                                            constant-output allowance narrows to  and structure checks
                                                          axi_awprot[2].                        (passed)
E4    New flops stitched by location cross      Medium    Each new flop is a scan flop          scan shift through all 16
      clock domains without a lockup latch,               inserted in the chain just ahead of   chains on the ECO netlist
      and the chain file goes stale.                      a sibling register on the same clock  (passed, own checks on the
                                                          leaf. The chain file is written       ECO layout)
                                                          again.
E5    The frozen-layout check fails its         Low       Exceptions, each with its reason, in  ECO sign-off, frozen check
      placement and clock-tree comparisons on             the sign-off configuration of the     (6 of 6 in a partial run,
      the added sinks and the swept cells.                ECO.                                  passed in the whole run)
F1    axi_awprot[1:0] are unknown from reset    Medium    axi_awprot[1:0] are gated by          run prot_reset, reset from
      until the first message, because                    axi_awvalid, so they read 000         X on the release 1.1
      w_data_q has no reset, and after a reset            whenever it is low.                   netlist with axi_awprot
      in mid-traffic they show the last                                                         watched (passed, own
      attribute. Release 1.0 gave 000 always.                                                   checks on the ECO layout)
F2    A refused write answered with OKAY, as    Medium    A requirement on the interconnect,    run prot_refused (SLVERR),
      by a firewall that ignores the write,               as for a collapsed target: a write    Voussoir-IAG Integration
      loses the event. Delivery once the                  refused for its attribute gets        Notes, section 5
      attribute is corrected holds only if                SLVERR or DECERR.
      refusals get SLVERR or DECERR.
F3    Cases missing: (a) axi_awprot at every    Medium    (a) The model checks axi_awprot on    (a) all 12 runs, (b) AW
      AW handshake, (b) W taken first and AW              every message. (b) The AW hold check  hold check in runs
      stalled with the next message waiting,              includes axi_awprot. (c, d) Runs      prot_rate, reset_core and
      (c) doorbell writes to targets 12 to 31             added. (e) Delivery within two wake   random, (c) run
      with attribute 11, (d) rst_core_n in                handshakes of the target after the    prot_ignored, (d) run
      mid-traffic clears the attributes and               error response of the last write      prot_reset, with the
      rst_aon_n alone keeps them, (e) no bound            with the old attribute.               rst_aon_n case, (e) run
      on delivery once the attribute is                                                         prot_refused
      corrected.
F4    The 24 doorbell_prot_q flops are new      Medium    db_prot_q is named beside db_addr_q   ECO sign-off, timing
      sinks on the routers' gated clocks,                 in the clk_div2 to clk_core           (passed), own clock
      capturing from db_prot_q on clk_div2,               crossing, timed single-cycle with no  report on the ECO layout
      and axi_awprot[1:0] now launch from                 exception. The ECO's sign-off times   (passed)
      w_data_q[22:21]. The plan names no                  both modes at every corner, and the
      crossing rule and no sign-off for them.             own clock report runs on the ECO
                                                          layout.
F5    The plan leaves open whether the ECO      Low       A new BUFx2 port buffer on            run record r11 (cell
      reuses the tie-fed port buffers of                  axi_awprot[1] and [0], whose tie-fed  list), equivalence of the
      axi_awprot[1:0] or adds new ones.                   buffers are swept. The port buffers   ECO netlist with the
                                                          of axi_wdata[22:21] are fed from a    patched RTL (passed), ECO
                                                          tie cell, and axi_awprot[2] keeps     sign-off, electrical check
                                                          its tie-fed buffer.                   (passed)
F6    The switch-over rule is stated at FIFO    Low       Two rules at the port (Voussoir-IAG   run prot_rewrite, with the
      entry, which the ports do not show.                 Interface, section 5.1): per target   per-target order check
                                                          in AW order the pair changes at most
                                                          once for each WRITE_DOORBELL, and an
                                                          event whose line edge follows the
                                                          transfer carries the new pair.
F7    The cost of the refused-attribute loop    Low       At most one refused write for each    documented, no run
      to other targets is not given.                      parked line of the target a round,    measures it
                                                          and one round for each wake
                                                          handshake of that target. Other
                                                          targets keep the port (Voussoir-IAG
                                                          Interface, section 6.4).
====  ========================================  ========  ====================================  ==========================

==============================
3 Release 1.2, the 1 GHz grade
==============================

The plan of the 1 GHz grade was reviewed before it was built, by one
reviewer with the requirements, the whole plan, the locked limits and the
released design's records. Its findings are S1 to S5 of Table 3, which are
numbered within this section. Rows G1 to G8 are weaknesses that the grade's
own runs found in the flow, the checks and the testbench it took from the
releases. The
runs are those of run record r12 and the whole sign-off run w12 of the
grade's configuration (iag-1g).

====  ========================================  ========  ====================================  ==========================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ==========================
S1    Every one-cycle clk_core path loses       High      Release 1.1's final layout timed      run r12a (class table,
      176.5 ps at 1 GHz, so every class under             with the grade's constraints at SS    18 classes); the grade's
      that slack on r10 fails, the link into              before any RTL change, every          final layout, every class
      the dispatch stages by about 106 ps.                failing class listed with its worst   met (run r12e); whole
                                                          slack, count and lever.               run w12, slack check
S2    The read-modify-write's lever (bypass     High      Budget of 669.9 ps for select,        run r12f, each bank's
      compare before the read) is in the                  merge and wires; SLVT and placement   read to write on the placed
      design already; bank 1 goes to about                on the four banks' cones before any   and routed databases at SS
      -93.7 ps.                                           skew.                                 (estimate on the memories'
                                                                                                typical-only view)
S3    The port rate needs B within 15 clk_div2  Medium    30.0 ns stated in the specification   runs of the workload with
      cycles, which is 30.0 ns at 500 MHz, not            and the integration notes; the        B held at 15, 16 and 19
      35.3 ns; the testbench answers in 2 to 6            workload run with the slave's         cycles after AW (make
      cycles.                                             response held at fixed latencies.     grade-b-latency)
S4    A second list of open items beside        Medium    One list, signoff/pending, with rows  sign-off lock check of
      signoff/pending stops every run.                    keyed by configuration and check.     every configuration
S5    The locked testbench runs at 1.17647 ns   Medium    The grade's design file gives         whole run w12, power
      unless told, and the power check needs              clk_core 1.0 ns, which the sign-off   check (workload at the
      the workload at the constraints' period.            passes to every bench run.            signed-off period)
G1    The released stitch cuts the chains at    Medium    The grade's stitch closes each chain  floorplan and scan target
      fixed places and never splits a                     at its share of the flops still       check on the placed, routed
      synchronizer pair, so a pair at a cut               unplaced (1,385 or 1,386 flops).      and final layouts
      made the chains 1,384 to 1,387 flops
      long, against a spread of two.
G2    The clock-leaf reorder pairs a            Medium    The grade's reorder pairs the stages  floorplan and scan target
      synchronizer's stages by whole name, so             by register name without the suffix.  check on the routed and
      a pair whose stages carry other cell                                                      final layouts
      suffixes (stage1_q ..$_SDFF_PP0_,
      stage2_q ..$_DFF_P_) could be split, as
      in r10's chain 15.
G3    The memories moved onto the M4 track      Medium    The grade's floorplan puts them on    floorplan check, no cell
      grid in the route stage, after                      the grid before taps, grid and        in a keep-out on any layout
      placement, and 137 cells of r10 ended in            placement; its route stage fails if
      the moved keep-outs.                                it moves one.
G4    The floorplan check counted fill and      Low       Fill and decap cells left out of the  floorplan check on the
      decap cells as utilization, so it could             utilization.                          grade's final layout
      not run on a finished layout.
G5    make worst-paths failed on its shift FF   Medium    Each view reads the constraints that  make worst-paths on r10,
      view: the two timers picked different               the sign-off wrote for it, so both    r11 and the grade; a
      port reference registers.                           count from the same register.         moved figure fails it
G6    The specification planned 50,000 cells,   Low       The size section states the planned   Voussoir-IAG
      which no router count reached.                      size that trial synthesis supports.   Specification, section 8.1
G7    At 1 GHz the repair behind the tree       High      The grade's flow holds the net        whole run w12a (failed),
      removed the port buffers of seven                   between each switching port and its   whole run w12, electrical
      interrupt lines to meet their 1,000 ps              buffer from the tree on, and stops    check
      bound, so they met logic unbuffered.                if a port has lost its buffer.
G8    The testbench checks the port             Medium    None in the block, which behaves as   gate-level run reset_core
      qualifiers at each falling clk_core                 specified (run record r12, section    from the third random start
      edge in the same time step as its own               5). On the repaired grade every run   on r12f (failed); on r13
      reset can fall there. At 1 GHz the                  passes, for a reason not traced, and  every start passes (whole
      random wait before a core reset met                 the race stays in the testbench.      run w13)
      such an edge, and the check ran before
      the reset reached cfg_ready and bready.
====  ========================================  ========  ====================================  ==========================

===============================
4 Release 1.2, the repairs
===============================

Three defects of the released RTL were seen at the ports: the port stops for
good when every AXI ID holds a refused write whose line waits for a full
router, a doorbell written just before rst_core_n survives the reset, and
the port rate falls below one message per clk_div2 cycle from one target or
one group. The planned repairs (a kept router entry for the hand-back, eight
entries, a queue of eight in each dispatch stage and the doorbell strobe
gated with its reset) were reviewed before the RTL was changed, by one
reviewer with the requirements, the plan, the specification and the
defects, and no RTL. Its findings are P1 to P6 of Table 4, which are
numbered within this section. The fixes are those of the grade's RTL patch
(Voussoir-IAG Specification, section 2.9, Table 4e).

====  ========================================  ========  ====================================  ==========================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ==========================
P1    With one entry kept, seven entries at     High      The FIFO takes a message every core   rate_target_toggle at 12
      about 15 core cycles each carry 0.46                cycle, so it refills after the banks  and 24 targets, 850 MHz
      messages a core cycle from one target               have held a router's CLASSIFYs, and   and 1 GHz: 1,000 in every
      with every line toggling, below the port            eight entries stay. The dispatch      window; a mutant without
      rate.                                               queue keeps four slots, served by     the FIFO's prepared pop
                                                          each bank apart, in place of a        answer fires a_pop_rank
                                                          deeper in-order queue.
P2    The kept entry was checked per taker, so  High      One grant a router and cycle, to the  hand_back and
      two grants in one cycle could both see              second-lowest free entry (the third   hand_back_attr; assertion
      two free entries and take the last.                 while an own take may happen), so     a_park_reserve, which a
                                                          grants and own takes together never   mutant granting the lowest
                                                          take the kept entry.                  free entry fires
P3    The message model, with one entry a       Medium    A hand-back model with two entries,   make -C model model (runs
      router and a budget of three messages in            two IDs and a FIFO of two, in which   a to c pass);
      flight, cannot hold the four-message                only the hand-back takes the last     model-old-handback stops
      wait cycle, so it cannot confirm the                entry (Voussoir-IAG Specification,    on the deadlock with any
      repair.                                             section 12.8).                        free entry taken
P4    Gating db_valid "as cfg_ready is" could   Low       The gate is the clk_div2 reset        doorbell_reset at eight
      be read as gating it with cfg_ready,                synchronizer output (Voussoir-IAG     offsets; the four-state
      which would hang the link.                          Specification, section 6.2).          reset check
P5    The specification and interface still     Low       Both rewritten with the RTL patch     none (documents)
      stated four entries, grants up to the               (specification sections 2.4 to 2.6,
      free entries and one in-order queue.                2.9 and 4.3, interface Table 15).
P6    The plan gave no size for the fixed       Low       The size section states the grade's   Voussoir-IAG
      outline.                                            synthesized and placed counts.        Specification, section 8.1
====  ========================================  ========  ====================================  ==========================

The reviewer also found these sound: a PARK answers only PARKED or NOEVENT,
so its entry frees without the FIFO; hand-backs pass the router's one-line
hold register one at a time and take the router's request register ahead of
drain and sweep; a line moved or disabled during its hand-back follows rules
D1 to D3; the latency, the refused-line rank, the FIFO pick and the order
rules of interface Table 15 keep their form; and a doorbell transferred after
cfg_ready is taken as before. Of the other clk_div2 to clk_core signals, the
link word into each dispatch stage and the FIFO's read pointer are used only
under clk_core registers that stay clear until the reset sweep ends, and the
hand-back request (rp_valid) is gated as db_valid is, which only a
four-state simulation could tell apart.
