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
for that plan and are fixed in the Voussoir-IAG Specification. Table 1 gives
each failing case, its severity, the fix and the test or run that covers it.
Cycles are core cycles.

====  ========================================  ========  ====================================  ==================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ==================
R1    Every line rises at once in edge mode     High      A change whose captured level equals  bench run burst
      and falls about 20 ns later. Most words             the stored level counts 2, and the
      are recorded after the fall with one                scanner waits for the reset sweep.
      change and a low level, so no event is              Now done by the change count of S1.
      made.
R2    Lines of one target from four groups      High      A router grants at most its free      bench run priority
      reach classify in one cycle while the               entries a cycle, after the
      router has one free entry. Classify                 configuration read, and classify
      clears all four and three events are                runs only with a grant.
      lost.
R3    A router table fills in line order with   High      Priority is the line number, and      bench run priority
      low-priority lines while a high-priority            every pick follows line order. A
      line waits behind them.                             configurable priority would cost
                                                          about 20,000 cells.
R4    A level line asserted while disabled is   High      A configuration write sets pending    bench run config
      classified against enable 0 and never               with count 0 and the dispatch bit,
      changes again, so enabling it later                 and clears the armed state.
      sends nothing.
R5    rst_core_n between AW and W pairs the     High      rst_core_n is the ARESETn of the AXI  bench run reset
      next W with the old AW. Old B responses             port and the link. The wake state
      upset the outstanding count, a cut                  lives on rst_aon_n and completes a
      packet decodes data as a header, and a              handshake on its own.
      wake request vanishes before its
      acknowledge.
R6    A target collapses while its messages     Medium    Each ID keeps its line and target     bench run collapse
      wait in the FIFO. An error response                 until B. An error parks the line
      loses the event, and a stall blocks                 again and requests a wake. The
      every target.                                       interconnect must answer a collapsed
                                                          target with an error.
R7    A collapsed target has more pending       High      A bank serves a link write, then a    bench run collapse
      lines than its region holds. The stage              recheck, then a dispatch. A full
      re-reads a refused line every cycle, and            region parks lines in place and
      the drain needs reads from the bank that            sweeps them after the drain.
      dispatch holds.
R8    A glitch between dispatch and classify    Medium    An event needs pending, the dispatch  bench run chatter
      sets the dispatch bit again and sends a             bit is set only when pending rises,
      second message. A recheck leaves count              and the recheck clears count.
      at 2.
R9    Sixteen lines toggling at every sample    High      The scanner keeps priority for at     bench run chatter
      dirty four words of every bank. With                most 68 cycles in a row, then
      fixed scanner priority no classify wins             alternates with waiting requests.
      a bank cycle.
R10   Level lines of one group at the port      Medium    A line sent at its active level is    bench run
      rate need a configuration read for each             left armed, and its return is         single_group
      assertion and deassertion, the whole                recorded without a dispatch.
      bank.
R11   clk_div2 is not at the boundary. The      High      clk_div2 leaves on clk_div2_out, and  signoff timing in
      partner cannot tell its phase, and AXI              the AXI and link budgets refer to     func
      outputs valid at 1,180 ps exceed a core             it.
      period by 3.5 ps.
R12   The divided trees reach the sampler       Medium    The dividers, muxes, trunk buffers    the clock-tree
      bands about 280 um from the root and                and group clock gates are SLVT, and   script
      come to about 470 ps with LVT cells,                clk_core is padded to 350 ps.
      against 420 ps.
R13   Absorption was counted from the           Medium    The budget counts from the pin, and   unit bench absorb,
      synchronizer output. From the pin the               the scanner starts on the cycle       bench run burst
      last word is written at cycle 77 of 80.             after its capture.
S1    A line changes three times while its      High      A two-bit change count a line (0, 1,  bench run burst
      word waits and is recorded as one                   2, 3, then 2, 3). Its low bit
      change. An edge event is lost for an                toggles the stored level and its
      armed line, or for one that ends at its             value is added to count.
      inactive level.
S2    Four lines of one bank toggle at every    High      Round-robin pick within each bank. A  bench run chatter
      clk_div4 sample and take every pick, so             full pass still takes 64 cycles.
      the other 60 words of the bank are never
      recorded.
S3    A router full of low-priority lines       High      A router's rank at the FIFO is the    bench run priority
      keeps a higher line that it refused a               lowest of its ready lines and its
      grant waiting as long as other traffic              refused lines, and grants go to the
      lasts.                                              lowest requesting lines.
S4    Rewriting the configuration of a pending  Medium    A configuration write keeps count     bench run config
      edge line clears its count and loses the            while the line is pending or parked
      event, also for a line parked in place              and clears it otherwise. Parking
      and retargeted.                                     keeps pending and count.
S5    A classify issued with the old            Medium    A configuration write turns every     bench run config
      configuration runs after the write of a             classify of the line not yet applied
      new one and cancels a newly enabled                 into a release of its router entry,
      level line.                                         and the status operations of a line
                                                          keep their order.
S6    A configuration word with a target of     High      Such a line is treated as disabled    bench run config
      N_TARGET or above hangs its whole group.            and classified without a router
                                                          grant.
====  ========================================  ========  ====================================  ==================
