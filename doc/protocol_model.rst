.. ============================================================================
.. protocol_model.rst    Model checking of the line-state protocol
.. ============================================================================

==================
12 Protocol model
==================

The line-state protocol is checked with three explicit-state models before
its RTL is trusted. Explicit-state search limits them to the smallest size at
which requests collide. All three are compiled into a model checker and run
with ``make -C model model``. Each run has a limit of 300 s, and a run that
reaches it fails.

12.1 Message model
------------------

The message model holds every message between the units that carry a line:
the scanner's RECORD, the dispatch stage (pick, router request and grant,
CLASSIFY, retry on refusal, cancellation of an in-flight classify by a
configuration write, CFG), the routers (candidate entry, park flag, deferred
region with overflow and in-place parking, drain with RECHECK, sweep), the
message FIFO, the AXI write with its B response and re-park, the wake
interface with its four-phase handshake and rst_aon_n, and the power
controller (aon_tgt_off, aon_wake_ack). Each step of a unit is one atomic
rule, so every interleaving of the units is explored. A result or response
that the receiving state does not wait for stops the run with an error.

Table 36 gives the sizes of the two runs against the design.

========================== ========== ========== ======================
Item                       Run a      Run b      Design
========================== ========== ========== ======================
Lines (one status word)    2          2          2,048
Groups                     1          1          8
Targets                    2          2          12
Router candidate entries   1          1          4
Deferred region            1 line     1 line     64 lines
Status queue depth         2          2          4
Message FIFO               1          1          64
AXI writes outstanding     1          1          16
Count saturation           3          3          31
Configuration writes       1          1          any
Line toggles               2          2          any
Target power-downs         1          2          any
rst_aon_n pulses           1          0          any
========================== ========== ========== ======================

Polarity is active high on both lines. Line 0 starts on target 0 in edge
mode and line 1 in level mode on either target, and a configuration write
may give a line any target, mode or enable. A powered-down target answers
every write with SLVERR, and a powered target answers OKAY.

Table 37 gives the properties.

================================= ============================================
Property                          Check
================================= ============================================
Ownership, in flight              A line is at most once between its pick
                                  and the end of its CLASSIFY.
Ownership, pending                A line with P = 1 and A = 0 is held by the
                                  dispatch stage (bit, pipeline or queue).
Ownership, parked                 A line with A = 1 is held by the router of
                                  its configured target, in the region,
                                  parked in place under the overflow flag, or
                                  in a recheck, park or sweep under way.
Data, word                        An EVENT from CLASSIFY carries the word
                                  that the configuration bank holds. An
                                  EVENT from RECHECK carries the word of the
                                  last CFG applied to the status word.
Data, target and event_id         The router entry's event_id and router
                                  equal those of the word the op carried.
Data, disabled and level lines    A disabled line gives no EVENT. A level
                                  line gives an EVENT only with L at the
                                  active level.
Data, one message per event       No second EVENT without new activity
                                  (RECORD, CFG or PARK) since the last one.
Order                             Built into the rules and not checked
                                  apart. Requests to one router are answered
                                  in one step, lowest line first, and the
                                  pick takes the lowest set bit not in
                                  flight.
Unexpected messages               Every result, release and sweep answer
                                  finds its entry or drain state waiting.
Deadlock                          No state without a successor except the
                                  empty block.
Liveness (run a)                  From every state the empty block can be
                                  reached, with nothing pending, parked,
                                  queued or outstanding.
================================= ============================================

12.2 Status pipeline model
--------------------------

The status pipeline model follows one status bank cycle by cycle. An op is
accepted and its word read in one cycle and modified and written in the
next. The macro returns the old word when a read and a write of one word
share an edge, so the op after a write of the same word takes the one-deep
bypass. The scanner's accumulators merge a capture with a pick of the same
word in the same cycle. The model's bank lets the scanner win for at most a
limit of cycles in a row while a channel waits, then alternates the scanner
and the channels, and serves the channels round robin. The credit counter
and the early cycles of the built bank (Section 2.4) are not modelled.

The model has two status words of one line each and two channels. Channel 0
sends CLASSIFY for set dispatch bits, and channel 1 sends read-only SWEEP ops
at random. The design captures every fourth cycle into 64 words, so the
scanner can be busy without a break. Two words captured every second cycle
keep it as busy. Table 38 gives the limits, scaled with the word count.

======================== ================== ===========================
Limit                    Design             Model
======================== ================== ===========================
Scanner run limit        68 = 64 + 4        NWORD + 4 = 6
Dirty word wait          66 = 64 + 2        NWORD + 2 = 4
Channel request wait     (not stated)       limit + 2 = 8
Capture period           4 cycles           2 cycles
======================== ================== ===========================

The checks are these. No change is lost, which means the stored level equals
the sampler's level whenever the word has nothing captured and no RECORD in
its modify cycle. A dispatch bit is set only while no dispatch of the line is
outstanding, and P equals that outstanding dispatch once the word has left
the pipeline. A channel request is accepted within 8 cycles, and a dirty word
is picked within 4. The channel bound of 8 is the tightest that holds (7
fails) and the dirty-word bound of 4 is the tightest too (3 fails). Neither
is claimed for the full size.

12.3 Results
------------

Table 39 gives the results of ``make -C model model`` with 4 threads. No run
found an error with the rules of Section 12.4 and the hand-back rule of
Section 12.8 in place.

================ ============ ============ ============= ========
Run              States       Rules fired  Time          Result
================ ============ ============ ============= ========
messages_a       5,306,086    25,325,368   155 s         pass
messages_b       24,003,346   123,827,375  144 s         pass
status_pipe      179,526      1,100,952    1 s           pass
handback_a       1,036,936    6,967,096    33 s          pass
handback_b       305,520      1,992,880    12 s          pass
handback_c       6,479,036    38,880,995   76 s          pass
================ ============ ============ ============= ========

In messages_a, 31 s go to the state search and the rest to the liveness
pass. In handback_a the search takes 11 s and in handback_b 3 s.

12.4 Rules decided by the models
--------------------------------

The first runs found four faults in the rules as first written. Each fault
is given below with its counterexample and its rule. The rules as built are
part of Section 3, and the Voussoir-IAG Design Review lists them as D1 to D4.

**D1, re-park of a retargeted line** (trace CEX_REPARK_RETARGET). A message
of line x to target 0 leaves, x is written to target 1, and the write to
target 0 ends in SLVERR. PARK set A = 1 without looking at the configuration
and router 0 queued x. Its RECHECK then ignored x because the target no
longer matched, so x stayed parked with nobody to recheck it and its events
were lost. The fix is that RC_PARK reads the configuration word as
RC_RECHECK does, and OP_PARK carries disabled and target_match. A disabled
line drops the failed message. A line whose target no longer matches is
made pending with 2 added to its count and goes back to dispatch for its new
target, with result NOEVENT so that the router frees its entry and queues
nothing. A line whose target matches is parked as first written (Table 9).

**D2, park read before a configuration write** (trace CEX_STALE_PARK). With
D1 in place, a PARK of x whose configuration read precedes a link write to x
but which is queued after the write's CFG still carried the old
target_match, and it parked x at the old router. The fix is that a link
write to line x gives a PARK of x that has been read but not yet queued the
disabled and target_match of the written word.

**D3, recheck read before a configuration write** (trace
CEX_STALE_RECHECK). Router 0 drains x and the stage reads x's word for the
RECHECK. A link write then moves x to target 1 and queues CFG. The RECHECK
waits for room in the status queue, and meanwhile a fresh dispatch parks x
at target 1 (A = 1). The RECHECK then finds A = 1 with the old target_match
set, and it sends an EVENT to router 0 with the old event_id while x is also
parked at router 1. The rule that such a recheck follows CFG as a no-op
assumes that nothing sets A in between, which holds only while the recheck
is queued within a cycle or two. Nothing bounds that delay while the queue
is full. The fix is that a link write to line x turns a RECHECK of x that
has been read but not yet queued into RELEASE, which frees the router entry.
A RECHECK already queued is ahead of CFG and keeps the old word.

**D4, dispatch bit set twice** (trace CEX_DOUBLE_DISPATCH). A link write
sets the dispatch bit of x while P is still 0 because its CFG is queued.
After a pick, a RECORD of x sees P = 0 and sets the bit again. The second
CLASSIFY finds P = 0 or A = 1 and returns NOEVENT, so no message is doubled,
but two classifies of x could be in flight at once. The fix is that a line
counts as in flight from its pick until its CLASSIFY leaves the status
queue, and the pick never takes a line in flight. The second bit is allowed
and costs one grant and one NOEVENT.

The models also fix two points on which the rules were silent.

* A parked line can be named in the regions of two routers after a
  retarget, and the old entry is then stale. Ownership of a parked line is
  therefore its A bit together with the router of its configured target, and
  the old router's RECHECK ignores the line. The model checks that form.
* A drain is in progress from the wake grant until the region is empty, the
  overflow flag is clear, the SWEEP result has returned and every line of
  its A bits has been rechecked. Only then is wake_post withdrawn.

The power controller is assumed to clear aon_tgt_off no later than it raises
aon_wake_ack and to raise aon_tgt_off only while the acknowledge is low. The
model does not check the controller.

The RTL differs from the model's PARK in two details that the model does not
distinguish. A disabled PARK clears A, P and C, where the model leaves the
status unchanged, and a moved PARK clears A and sets the dispatch bit in
every case, where the model keeps A and sets the bit only when P was 0. In
both cases the line sends no message for the failed write, and a moved line
reaches its new target through dispatch. The collapse and config runs cover
each case (Section 12.6).

12.5 Seed checks
----------------

Every check was seen to fail on a broken rule. ``make -C model model-seed``
builds each model with one rule broken through its SEED constant and fails
unless every seeded run stops on an error. The message seeds run at the size
of run b without the liveness pass, and the hand-back seeds at the size of
hand-back run c without it. Table 40 gives the seeds and the check that
caught each one.

===== =============== =================================================== =====================================
Seed  Model           Broken rule                                         Caught by
===== =============== =================================================== =====================================
1     messages        Link write does not release an in-flight CLASSIFY   data, word (classify)
2     messages        PARK ignores the present configuration (before D1)  ownership, parked
3     messages        Recheck read before a write is queued after it      data, word (recheck)
                      (before D3)
4     messages        Drain ends while a SWEEP result is outstanding      ownership, parked
5     messages        Park read before a write keeps the old word         ownership, parked
                      (before D2)
1     status_pipe     No bypass between back-to-back ops on one word      no change lost
2     status_pipe     RECORD sets the dispatch bit while P is already 1   second dispatch bit
3     status_pipe     Scanner keeps priority past the limit               channel request starved
4     status_pipe     Pick in a capture cycle drops that capture          no change lost
1     handback        Hand-back frees the ID without filling the hold     refused write held once
                      register
2     handback        Parked CLASSIFY sets A without pushing the line     parked line
3     handback        Edge sets P without the dispatch bit                pending line
4     handback        Sweep ends before its lines are rechecked           parked line
5     handback        PARK of a line whose target is on answers EVENT     deadlock
6     handback        Hand-back goes to the router of the other target    entries
===== =============== =================================================== =====================================

The liveness property and the deadlock check were seen to fail once each by
hand. Seed 2 at the size of run a, with the parked-ownership invariant
removed, stops on a deadlock (the parked line can never leave), and with the
deadlock check off it fails the liveness property after 283 s. Removing the
rule that lets the empty block idle makes the first quiescent state a
deadlock. In the hand-back model, RESERVE = 0 stops on a deadlock (Section
12.8). With the deadlock check off, RESERVE = 0 fails the liveness property
at the size of run a after 105 s and at the size of run b after 34 s.

In the RTL each of the rules D1 to D4 has an assertion, and each assertion
was seen to fire on a copy of its unit with the rule removed.

12.6 Testbench cases
--------------------

Every counterexample is a case of the testbench. Table 41 gives the cases and
the run that holds each.

======================= ================================================== ==========
Case                    Sequence                                           Run
======================= ================================================== ==========
CEX_REPARK_RETARGET     Event of x to target 0, write x to target 1,       collapse
                        target 0 answers SLVERR. Expect x once at target
                        1 after its wake, nothing more at target 0.
CEX_STALE_PARK          As above, with the link write between the PARK's   collapse
                        configuration read and its entry into the status
                        queue (status queue held busy).
CEX_STALE_RECHECK       x parked at target 0, target 0 wakes and reads x   collapse
                        for RECHECK, status queue held busy, write x to
                        target 1 with target 1 off. Expect no message at
                        target 0 and x once at target 1 after its wake.
CEX_DOUBLE_DISPATCH     Link write to an idle x, then an edge on x around  config
                        its CFG. Expect one message.
STALE_REGION_ENTRY      x parked at target 0, write x to target 1 (off),   collapse
                        x parked at target 1, both targets wake. Expect x
                        once, at target 1.
SWEEP_IN_DRAIN          Region full and overflow set, wake, lines parked   collapse
                        in place. Expect the sweep to recheck them before
                        wake_post falls.
======================= ================================================== ==========

12.7 Limits of the models
-------------------------

The models leave out the following.

* More than one group and more than one status word in the message model.
  Ops of one line keep their order through one queue, which the model has,
  but grants to requests from several stages in one cycle are seen only for
  lines of one stage.
* The rank rule of the message FIFO. Any ready router may go first, which
  covers every rank outcome but does not check the order between routers.
  With one candidate entry per router, the order within a router reduces to
  the pick and grant rules.
* Timing. Every unit step takes any time, so fixed latencies (grant one
  cycle after the request, results one cycle after the RMW) are not relied
  on, and the models do not find faults that only a fixed latency avoids.
* The configuration link's packets, doorbell writes, group enables and the
  reset sweep. Core reset is not modelled.
* Counts beyond 3 and the message payload other than target and event_id.
* A second configuration write in one run, so a line moved to another
  target and back is not covered, nor are two B errors in one run.
* More than one line a word and the write mask in the pipeline model, and
  more than two channels. The bounds of Section 12.2 hold at its size only.
* The bank's credit counter and early cycles, and the dispatch pick's wait on
  a chunk that holds only lines in flight. The testbench covers them (runs
  chatter, one_group and burst, and the unit bench absorb).
* The liveness property in run b, whose 24 million states are too many for
  the liveness pass within the time limit.
* The hand-back rule in the message model. It has one table entry a
  router, so a grant there may take the entry that a re-park needs, as with
  RESERVE = 0 in Section 12.8. With its budget of two toggles and one
  configuration write, at most three messages are in flight at once, and the
  wait cycle needs four at its size (hold register, write, entry and FIFO
  entry). With four toggles and no rst_aon_n pulse it stops on that deadlock
  after 3.0 million states. The hand-back model checks the rule instead.
* In the hand-back model, the status queue, the router's request register
  and the timing of the wake handshake. A status operation is applied in
  the step after its entry is taken, in any order against other entries.
  The AXI unit's one hand-back port is merged with the hold register, which
  is exact while only target 0 refuses writes.
* Level lines, counts, configuration writes and event_id in the hand-back
  model. A PARK answered NOEVENT stands for a line disabled or moved while
  its write was outstanding, and a moved line is not followed to its new
  target. The message model covers these.
* The liveness property in hand-back run c, and more than one ID or FIFO
  entry with two lines on one target.

12.8 Hand-back model
--------------------

An AXI ID whose write ended in SLVERR or DECERR stays in use until its line
has entered the hold register of its router (rp_valid and rp_ready). The
router moves the line from there into a free table entry for its PARK. An
entry with a built message (E_READY) is freed only by the message FIFO, the
FIFO only by the AXI unit, and the AXI unit only by a free ID. The hand-back
model checks that this chain never closes into a wait cycle.

The model holds the lines, the dispatch grant, the routers (table entries,
hold register, deferred region with overflow flag, drain and sweep), the
status bank, the message FIFO, the AXI IDs with their responses and
hand-back, the wake interface and the power controller. Each step of a unit
is one atomic rule. A response can return at any time after its write, which
covers every B latency. A write to target 0 is answered with SLVERR while
the target is collapsed, and may be answered with SLVERR at any time while
it is on, which stands for a refused attribute. Target 1 always answers
OKAY, and its messages must keep the port.

Table 42 gives the sizes of the three runs against the design.

========================== ========== ========== ========== ============
Item                       Run a      Run b      Run c      Design
========================== ========== ========== ========== ============
Targets                    2          2          2          12
Lines on target 0          1          1          2          up to 2,048
Lines on target 1          1          1          1          up to 2,048
Router table entries       2          2          2          8 [#]_
Hold register              1          1          1          1
Deferred region            1 line     1 line     1 line     64 lines
Message FIFO               2          2          1          64
AXI IDs                    2          2          1          16
Wake of target 0           on request never      on request on request
Liveness pass              yes        yes        no         \-
========================== ========== ========== ========== ============

.. [#] Release 1.2. Releases 1.0 and 1.1 have 4 entries and take the hand-back
   into any free entry, the rule that the model's RESERVE = 0 gives.

The wait cycle needs a message in the hold register, in every ID and in every
entry of router 0, and a full FIFO. That is 1 + 2 + 2 + 2 = 7 messages in runs
a and b, and 1 + 1 + 2 + 1 = 5 in run c. Run c is the smallest size at which
the cycle can close while a router keeps an entry for the hand-back, because
the rule needs two entries. An edge on a pending line only adds to a count
that is already non-zero, so the model records an edge only on a line with
P = 0 and needs no budget of edges. A line can therefore have messages in
several places at once. Run c adds a second line on target 0 for the order
within a router and for the sweep.

**Hand-back rule.** A router keeps its last free table entry for the
hand-back. A dispatch grant, a drain recheck (of the region head or of the
tail) and a sweep recheck take an entry only while at least two are free.
Only the re-park from the hold register may take the last one. Its PARK
answers PARKED, and the entry pushes the line into the deferred region, or
NOEVENT, and the entry is freed. PARK never answers EVENT. A push never waits
for the port, because a full region sets the overflow flag instead. With N
entries, at most N - 1 are held by grants and rechecks, so a waiting hold
register finds either a free entry or an entry that holds a re-park and is
freed without the port. The constant RESERVE selects the rule, 1 for this
rule and 0 for a router that lets every request take the last free entry.

Table 43 gives the properties.

================================= ============================================
Property                          Check
================================= ============================================
Refused write held once           The refused writes not yet answered by
                                  their PARK equal the IDs waiting for the
                                  hand-back, the full hold registers and the
                                  entries with a PARK in flight.
Pending line                      A line with P = 1 and A = 0 has its
                                  dispatch bit set or a CLASSIFY in flight.
Parked line                       A line with A = 1 is in the region of its
                                  router, parked in place under the overflow
                                  flag, in the sweep's mask or in a RECHECK.
Entries                           Every entry holds a line of its own
                                  router's target.
Order                             Built into the rules. The FIFO is taken
                                  in order, a router gives its lowest ready
                                  line first, and the rank between routers
                                  is left open.
Deadlock                          No state without a successor. Line edges
                                  are always possible in the empty block.
Liveness (run a)                  From every state the empty block can be
                                  reached.
Liveness (run b)                  From every state a state can be reached in
                                  which the FIFO, every ID and every hold
                                  register are empty, every entry is free and
                                  no line of target 1 is pending, while the
                                  lines of target 0 may stay parked.
================================= ============================================

``make -C model model-old-handback`` runs the model with RESERVE = 0 at the
sizes of runs a and c, without the liveness pass, and passes only if each run
stops on a deadlock. It is not part of ``make -C model model``. Table 44 gives
its results.

================ ============ ============ ======== ===============
Run              States       Rules fired  Time     Result
================ ============ ============ ======== ===============
old_handback_a   1,104,964    6,764,752    11 s     deadlock
old_handback_c   3,622,732    17,874,531   37 s     deadlock
================ ============ ============ ======== ===============

The counts at the stop vary slightly from run to run with 4 threads. In the
trace of old_handback_a (42 steps), line 0 of target 0 and line 1 of target 1
rise several times. Router 1 fills both its entries with built messages of
line 1, and router 0's messages take the FIFO and both IDs. The interconnect
refuses two writes of target 0 while the target is still on. The first
refused line enters router 0's hold register and frees its ID, which takes
the next FIFO head, while router 0 fills both its entries again with built
messages. That write is refused too, and target 0 then collapses. In the
last state both IDs wait for the hand-back, the hold register waits for a
free entry of router 0, both of its entries wait for the FIFO, the FIFO holds
two messages of target 0 that wait for an ID, and router 1's messages wait
behind them. Both lines are pending with no entry free, and no rule is
enabled. The trace of old_handback_c (33 steps) ends in the same wait with
one ID and one FIFO entry, and with messages of both lines of target 0 in
router 0's entries.
