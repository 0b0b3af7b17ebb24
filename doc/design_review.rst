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
