.. ===========================================================================
.. spec.rst    Voussoir-IAG specification
.. ===========================================================================

##########################
Voussoir-IAG Specification
##########################

================
1 Design
================

Voussoir-IAG is an interrupt aggregator for a mobile application SoC. It takes
2,048 asynchronous wired interrupt lines and turns each qualifying event into
one 64-bit AXI4 write, called a message, to the doorbell address of one of
N_TARGET targets. The block is built flat in ASAP7 at 850 MHz as one sign-off
level named ``iag`` with the top module ``iag_top``. Software configures the
block through in-band packets on a 64-bit valid/ready link.

N_TARGET is the number of routers, set by the package constant TARGETS. It may
lie between 12 and 24 at the same rates. The block is built with 12, because
synthesis gave 135,449 cells at 16 routers (run r01) and 117,285 at 12 (run
r03), far above the planned 50,000, and the cell count grows with the router
count, so 12 comes nearest to the plan (Section 8.1).

Table 1 gives the main figures.

=============================  ============================================
Item                           Value
=============================  ============================================
Lines                          2,048 in 8 groups of 256
Targets (routers)              N_TARGET = 12 (12 to 24 allowed)
Message port                   AXI4 write, 64-bit data, 48-bit address
Configuration port             64-bit valid/ready link on clk_div2
Wake port                      One four-phase pair a target, on clk_aon
Core clock                     850 MHz, with 2:1 and 4:1 divided clocks
Memories                       16 SRAM macros (Section 5)
Standard cells                 117,285 at 12 routers in synthesis (run
                               r03), 131,041 placed (run r10), against
                               50,000 planned
=============================  ============================================

Lines enter on the west, south and east edges and messages leave on the north
edge. Each line is synchronized where it enters. Change vectors run to the
scanner at the centre, the status banks record each change, the dispatch
stages read each line's configuration and hand each event to the router of its
target, and the routers feed the message FIFO beside the AXI pins.

This specification describes release 1.1, which adds a protection attribute
for each target's messages to release 1.0 as an ECO on the released layout
(Section 2.8). The size, layout, timing and power figures are those of
release 1.0 (layout r10) unless a figure says otherwise.

================
2 Function
================

2.1 Units
---------

Table 2 lists the units. Each unit is one module in one file. SRAMs, clock
gates, clock muxes and synchronizers stand behind the wrappers
``iag_sram_64x64_2p``, ``iag_sram_256x64``, ``iag_sram_256x32``,
``iag_clock_gate``, ``iag_clock_mux`` and ``iag_sync``.

=================  ==========  ========  ==================================
Module             Clock       Count     Function
=================  ==========  ========  ==================================
iag_sampler        clk_div4    8         Synchronizes 256 lines, change
                                         vector
iag_scanner        clk_core    1         Accumulates changes, picks one
                                         word in each bank a cycle
iag_status_bank    clk_core    4         One-cycle read-modify-write of
                                         one status word
iag_dispatch       clk_core    8         Dispatch bitmap, configuration
                                         bank of one group
iag_router         clk_core    N_TARGET  Eight-entry table, message build,
                                         parking, wake
iag_defer_queue    clk_core    1         Deferred regions of all routers
iag_msg_fifo       clk_core,   1         64-entry message FIFO
                   clk_div2
iag_axi_wr         clk_div2    1         AXI4 write channels, 16 IDs
iag_cfg_link       clk_div2    1         Packet decode, register writes
iag_aon_if         clk_aon     1         Four-phase wake handshakes
iag_clk_rst        all         1         Dividers, clock muxes, reset
                                         synchronizers, phase enables
=================  ==========  ========  ==================================

2.2 Line numbering and priority
-------------------------------

A line number has 11 bits. Table 3 gives the fields that select the unit
handling a line.

=====================  ================  ==================================
Field                  Bits              Use
=====================  ================  ==================================
Group                  line[10:8]        Sampler, dispatch stage,
                                         configuration bank
Status word            line[10:3]        8 lines a word, line j at bits
                                         [8j+7:8j]
Status bank            line[4:3]         Bank = word mod 4
Index within bank      line[10:5]        Address in the bank
=====================  ================  ==================================

Priority is the line number, and line 0 is the highest. The integrator wires
the most urgent sources to the lowest lines. Every pick in the block follows
line order: the dispatch stage takes its lowest dispatchable line, a router
grants the lowest requesting lines and sends its lowest ready line, and the
FIFO takes the router with the lowest rank. Lines therefore leave in line
order, except for the pipeline delay and for lines parked for a collapsed
target. A configurable priority is not provided, because it would need 6,144
priority registers and a maximum tree in each group, estimated at about
20,000 cells.

2.3 Sampling and scanning
-------------------------

Each sampler passes its 256 lines through a two-stage synchronizer on clk_div4
and compares the synchronized level with the level of the previous sample. The
result is a 256-bit change vector with one bit a line. A line that holds a
level for longer than one clk_div4 period (4,705.88 ps) is sampled at least
once, and shorter pulses can be missed. The group-enable register
(Voussoir-IAG Interface, section 5.2) gates the change vector of each group
and stops the clock of its synchronizers and level registers. While a group is
disabled its lines are not sampled. When it is enabled again, a line whose
level differs from its level when sampling stopped is seen as one change.

The scanner captures the change vectors in the core cycle that ends on a
clk_div4 rising edge (ph_div4). It keeps a two-bit change count v for each
line, which counts 0, 1, 2, 3 and then alternates between 2 and 3. The low bit
therefore keeps the parity of the number of changes. A word is dirty when any
of its 8 lines has v not 0. In each bank the scanner picks one dirty word a
cycle, round-robin from the word after its last pick, and sends the 8 counts
to the status bank. Picks start on the cycle after a capture. A capture in the
same cycle as a pick of the same word is merged, and no change is lost. The
scanner makes no pick until the reset sweep has ended, and its counts keep
accumulating until then.

2.4 Recording and dispatch
--------------------------

Each status bank holds one 64x64 two-port macro and performs one operation a
cycle as a read-modify-write of one status word. The operations are given in
Section 3. A one-deep bypass gives each operation the result of the operation
of the cycle before, and operations on one word may run back to back.

The scanner and the 8 dispatch stages request each bank, and one request is
granted a cycle. A scanner burst is a run of cycles in which the scanner
requests the bank without a break. The scanner holds a credit of up to 68. It
spends one for each cycle it wins over a waiting stage and earns one every
four core cycles, up to 68. Table 4 gives the grant. The first row that
applies is used.

===========================================  ================================
Condition                                    Granted
===========================================  ================================
No stage waits                               Scanner, when it requests
First two cycles of a scanner burst          Waiting stage
Scanner holds credit, and has won fewer      Scanner, one credit spent
than 68 cycles in a row over a waiting
stage
Otherwise                                    Waiting stage
===========================================  ================================

With its credit full the scanner can record a whole bank of 64 words ahead of
the stages. Once the credit is spent, the scanner wins over a waiting stage
only after it has earned a credit, so under steady contention it gets one
cycle in four. The end of a burst restores nothing, so lines that chatter
cannot take more than a quarter of a bank while stages wait. The credit is
full again after 272 cycles without a scanner win over a waiting stage. The
stages are served round-robin among themselves.

A RECORD that takes a line's pending bit from 0 to 1 sets the line's bit in
the dispatch bitmap of its group. The bitmap holds 16 chunks of 16 lines, with
a summary bit for each chunk. The dispatch stage takes the lowest chunk with a
set bit, picks the lowest set bit of that chunk whose line is not in flight,
clears it, reads the line's configuration word and registers it. A disabled
line is then classified with no router. For an enabled line the stage asks
the router of the line's target for an entry. With a grant the stage issues a
CLASSIFY, which carries the router's park flag. Without one the stage sets
the dispatch bit again. The same line is then retried, which keeps line
order. The rules for lines in flight are given in Section 3.7.

All status operations of a group enter one queue of four slots, and each bank
takes the oldest operation in it that is meant for that bank. All operations
on one line go to the same bank, so the operations on one line are applied
in the order they were issued, and an operation that waits at a busy bank
holds up none for another bank. Every access to the configuration bank
becomes a slot that reaches the queue three cycles later, and a slot is
admitted only while the queue has room for every slot in flight, so the
queue never overflows.

2.5 Messages
------------

Each router has a table of eight entries. In each cycle it grants the request
of the lowest line number, one at most, and reserves an entry for the grant
with its line and event_id. The CLASSIFY result fills the entry. EVENT makes
it ready with its count, NOEVENT frees it and PARKED sends the line to the
deferred region (Section 2.6). The last free entry is kept for a line handed
back after a write error (Section 2.6), so a grant, a drain recheck and a
sweep recheck take an entry only while two are free.

A router presents its lowest-line ready entry to the FIFO with a rank. The
rank is the lower of that line and the lowest line the router refused a grant
in the last cycles. The FIFO pops one message a core cycle, that of the
router with the lowest rank and stores the doorbell address and attribute of the target, the target,
the line and the message data. A router with a refused high-priority line
therefore wins over routers holding only lower-priority lines, and its entries
drain so that the refused line can be granted.

Each router holds the doorbell address and attribute of its target in
doorbell_q and doorbell_prot_q. A doorbell write loads both under one enable,
at the end of the ph_div2 core cycle in which the router takes the write from
the link. The FIFO copies both registers in the core cycle of its own write,
the address into the address word and the attribute into bits [22:21] of the
data word (Section 5). A message that enters the FIFO in the core cycle of
the doorbell load, or earlier, keeps the old address and attribute, and a
later one takes the new pair. Because the attribute is loaded and copied with
the address, it follows the address rule exactly (Voussoir-IAG Interface,
section 5.1), and no message carries the address of one doorbell write with
the attribute of another.

The AXI unit reads the FIFO on clk_div2 and drives AW and W of each message in
the same cycle. At the load it takes the address word's address into its AW
register and the whole data word into its W register (w_data_q). axi_wdata is
the W register with bits [22:21] cleared. These two bits, gated by
axi_awvalid, drive axi_awprot[1:0], and axi_awprot[2] is 0. Neither register
loads again until both AW and W of the message are taken, so the attribute is
held with the rest of AW while axi_awvalid is high. Neither register is reset,
so axi_awaddr and axi_wdata have no defined value until the first message is
loaded. The gate keeps axi_awprot at 000 whenever axi_awvalid is low, as in
release 1.0. It therefore reads 000 from reset, and a reset in mid-traffic
does not leave the last message's attribute on the port. The unit keeps up to
16 writes outstanding, one for each ID, and keeps the line and target of each
ID until the B response. The message format is given in the Voussoir-IAG
Interface, section 6.

2.6 Collapsed targets
---------------------

A router parks the lines of its target while the target is power-collapsed
(aon_tgt_off, synchronized to clk_core), while its deferred region is not
empty, while its overflow flag is set, and while it drains. A parked line
keeps its pending bit and count and gets its active bit set. Its number is
pushed to the router's region of the deferred queue, two line numbers a queue
word. Each region holds 64 lines at 12 routers (Section 5). When the region
is full, the router sets its overflow flag and the line stays parked in
place, with no queue entry.

While its region is not empty or its overflow flag is set, the router posts a
wake request, and the wake interface runs the four-phase handshake on the wake
port. On the grant the router drains its region in order. For each line it
reserves an entry and sends a RECHECK, which reads the configuration word
again and decides under the current level and count. Then, if the overflow
flag was set, it clears the flag and sweeps the status banks: it reads the
active bits of all 256 status words and rechecks each line whose active bit is
set. A recheck ignores the lines of other targets. The router then withdraws
its post and the wake interface completes the handshake. An edge event is sent
after the wake. A level line is sent only if its level still equals its
polarity. A level that dropped while parked sends nothing.

A message can reach the interconnect after its target has collapsed. The
interconnect then answers with SLVERR or DECERR (Voussoir-IAG Integration
Notes, section 5). The AXI unit passes the line and target of the ID to the
router, which reserves an entry and sends a PARK through the line's dispatch
stage. The ID stays in use until the router has taken the line. A PARK
answers PARKED or NOEVENT and never builds a message, so its entry frees
through the deferred region or at once, and never waits for the FIFO or the
port. With the last free entry kept for it, a hand-back therefore never
waits for a resource that only the port can free. The stage reads the configuration word, as for a recheck. A line still
configured for that target is parked and queued, and it is rechecked and
sent again after the next wake handshake. A line moved to another target
since its message was built goes back to dispatch and is sent to its new
target. A line disabled meanwhile is dropped (Table 9). The message sent again
takes the doorbell address and attribute current when it enters the FIFO
again.

2.7 Configuration
-----------------

The link takes packets on clk_div2 (Voussoir-IAG Interface, section 3). A line
write goes to the dispatch stage of the line's group, which writes its
configuration bank and sets the line's dispatch bit. Every operation of the
line that has not yet used the old word is brought up to date: a CLASSIFY
becomes a RELEASE of its router entry, a RECHECK not yet queued becomes a
RELEASE, and a PARK not yet queued takes the new word's enable and target
(Table 11). Three cycles after the write the stage queues a CFG. The line is
then classified against its new word. A doorbell write is held in the link's
registers db_addr_q and db_prot_q, which take header bits [47:0] and [57:56]
together, and goes to the router of its target. A target of N_TARGET or above
selects no router, so such a write changes no doorbell address or attribute.
A group-enable write goes to the samplers.

A configuration bank serves at most one access a cycle, in this order: a link
write, a read for a router's recheck, park or sweep, and the stage's own
dispatch read. A drain is therefore never held up by its own group.

After reset each status bank writes 0 to its 64 words and each dispatch stage
writes 0 to its 256 configuration words. This reset sweep takes 256 core
cycles. Until it ends, cfg_ready stays low and the scanner makes no pick.
After the sweep all lines are disabled, all status words are 0 and the stored
levels are 0.

2.8 Release 1.1
---------------

Release 1.1 marks the messages of each target with that target's AXI
protection attribute, because some doorbells sit in the non-secure address
map and some targets take only privileged writes. Software writes the
attribute with the doorbell address, in header bits [57:56] of
WRITE_DOORBELL. Bit 56 makes the writes privileged (axi_awprot[0]) and bit 57
non-secure (axi_awprot[1]), and axi_awprot[2] stays 0 for a data access. The
attribute resets to 00, so software that never sets the bits sees the
behaviour of release 1.0 exactly. The change is made as an ECO on layout r10,
and release 1.0 stays buildable from the frozen RTL. Table 4a gives what
differs.

======================================  =======================  ==========================
Item                                    Release 1.0              Release 1.1
======================================  =======================  ==========================
WRITE_DOORBELL header [57:56]           Reserved, written as 0   Attribute of the target
db_prot_q[1:0] in u_cfg_link            None                     Staging register on
                                                                 clk_div2, reset 00,
                                                                 loaded with db_addr_q
doorbell_prot_q[1:0] in each            None                     Attribute of the target
g_router[r].u_router, 24 flops in all                            on the router's gated
                                                                 clk_core, reset 00,
                                                                 loaded with doorbell_q
FIFO data word [22:21]                  0                        Attribute
w_data_q[22:21] in u_axi_wr             Drive axi_wdata[22:21]   Drive axi_awprot[1:0],
                                                                 gated by axi_awvalid
axi_awprot[1:0]                         Constant 00              Attribute of the message
                                                                 while axi_awvalid is
                                                                 high, 00 otherwise
axi_awprot[2]                           Constant 0               Constant 0
axi_wdata[22:21]                        From w_data_q, 0 in      Constant 0
                                        practice
======================================  =======================  ==========================

No register is added in the AXI unit, because w_data_q also serves as the AW
attribute register (Section 2.5). The attribute crosses from clk_div2 to
clk_core in db_prot_q beside db_addr_q. The 24 doorbell_prot_q flops are new
sinks on the routers' gated clk_core and capture from db_prot_q as doorbell_q
captures from db_addr_q, a clk_div2 to clk_core crossing of Table 21 that is
held for whole clk_div2 cycles and taken on ph_div2. Both crossings are timed
as single-cycle paths. No timing exception covers them, and none is added. The
attribute then reaches the AXI unit through the FIFO macros with the rest of
the message. axi_awprot[1:0] now launch from w_data_q[22:21] through the
axi_awvalid gate and are timed against the output budget of the AXI port.

axi_awprot[1:0] switch, so the ECO inserts a new port buffer on each of them,
a BUFx2 as the flow's port buffering gave the other AXI outputs. The tie-fed
buffers that synthesis left on these two bits lose their load and are swept.
The existing port buffers of axi_wdata[22:21] are fed from a tie cell.
axi_awprot[2] keeps its tie-fed buffer and is the only bit of that port that
stays a constant output, and axi_wdata[22:21] become constant outputs. The 26
new flops are scan flops. Each is inserted in a chain just ahead of a sibling
register on the same clock leaf net, so that no lockup latch is added, and
the chain list that the scan shift simulation reads is written again with
them.

A write refused for its attribute is handled by the error rule of Section
2.6, unchanged from release 1.0. As for a collapsed target, the rule rests on
the interconnect, which must answer a write refused for its attribute with
SLVERR or DECERR (Voussoir-IAG Integration Notes, section 5). An OKAY to a
refused write, for example from a firewall that ignores the write, counts as
a delivery, and the event is lost. After an error response the line is
parked again and, after the next wake handshake, sent with the attribute
current when it enters the FIFO again. Once software has written an
attribute that the target accepts, the line's message is delivered within two
wake handshakes of its target after the error response of the last write that
carried the old attribute.

While the attribute stays refused, the line is sent again after every wake
handshake of its target, as with a doorbell address that decodes to no
target. The rule is kept because a retry limit would need a count carried
with each line through the re-park and a rule for the event it drops,
whereas a refused attribute is a configuration error that software corrects
with one WRITE_DOORBELL. The Voussoir-IAG Interface, section 6.4, gives the
behaviour at the port and bounds the loop's cost to other targets.

For the sign-off's comparison of the release 1.1 layout with layout r10, this
section sets two goals: at most 316 cells added, and no cell moved. Table 4b
derives the bound. It counts the cells that each function of the change needs
in simple gates of the kit and doubles the count, to cover sizing, fan-out
and the hold buffers that the new paths from clk_div2 to clk_core may take.

===================================  =====  ==========================================
Function                             Cells  Count
===================================  =====  ==========================================
New flops                            26     24 doorbell_prot_q, 2 db_prot_q
Flop output inverters                26     One a flop, because the kit's flops have
                                            only an inverted output (Section 8.1)
Load and hold mux, reset gate        52     Two a flop. The load enables exist
                                            already.
FIFO pick of the attribute           46     2 bits, 12 AND2 and 11 OR2 each
Fan-out of db_prot to the routers    4      2 buffers a bit
Port buffers of axi_awprot[1:0]      2      One BUFx2 a bit
Tie cells of axi_wdata[22:21]        2      One a bit, feeding the existing port
                                            buffer
Count                                158
Bound on cells added                 316    Twice the count
===================================  =====  ==========================================

The bound is 0.24% of the 131,041 cells placed in run r10. The two tie-fed
buffers that the new port buffers replace are removed and do not count
against it. The count leaves out the two AND2 gates of the axi_awvalid gate
on axi_awprot[1:0], which the doubling covers. Synthesis of the release 1.1
sources (``make eco-synth``) gives 116,541 cells, 22,174 of them flops,
against 116,398 and 22,148 in the synthesis of run r10. That is 143 cells
and 26 flops more, within the bound. Both are whole syntheses, which
restructure logic away from the change, so the 143 cells show the scale of
the change and not the ECO's own count, which is 217 cells added on layout
r11 (run record r11). The new cells must
go into free sites, so that no cell of layout r10 moves. The sign-off's
placement and clock-tree comparison with layout r10 lists the added clock
sinks, and any cell that the change leaves without a load, as exceptions,
each with its reason.

Release 1.1 is verified on the patched sources with the runs of Section 11
and the five tests of Table 4c. The reference model checks axi_awprot with
axi_awaddr as one pair on every message of every run. The AW hold check
covers axi_awprot, so a message whose W is taken while AW stalls with the
next message waiting must keep its pair. The model's check of the axi_wdata fields stays as it is
and must pass, which shows the data format unchanged. Table 4c gives the five
tests.

============  ================================================================
Test          Checks
============  ================================================================
prot_rate     All four attributes over the 12 targets at the port rate, each
              message with its target's pair. Pairs rewritten under traffic
              with both channels stalled at random.
prot_rewrite  The pair of a target rewritten while 96 of its messages wait
              behind a held port. Each message leaves with the old or the new
              pair, and the port rules of the Voussoir-IAG Interface, section
              5.1, hold for each target in AW order.
prot_reset    rst_core_n of 40 and 16 core cycles in mid-traffic with
              attributes set. Targets not written again send to address 0
              with attribute 00. rst_aon_n alone keeps every attribute.
prot_ignored  WRITE_DOORBELL to targets 12 to 31 with other attributes, 11
              among them, while messages wait, and valid writes right after
              ignored ones. Only the valid writes change a pair.
prot_refused  SLVERR for a non-secure write to a secure doorbell and for an
              unprivileged write to a privileged one. Each line is refused at
              least twice, then delivered once with the corrected attribute,
              within the bound above.
============  ================================================================

The sign-off allows at most 12 runs. The five tests therefore run in the
order of Table 4c as one run (prot), on seeds 13 to 17 in turn. Before each
test after the first, every target is powered, the bus partners return to
their defaults and rst_core_n is applied for 16 core cycles, with every line
lowered while it is held. The random run of Section 11 takes seeds 11 and 12
as two rounds of one run in the same way, which gives 12 runs.

The four-state reset simulation runs on the release 1.1 netlist with
axi_awprot among the outputs that it watches, and the scan shift simulation
passes a pattern through all 16 chains of that netlist. The ECO's sign-off
times both modes at every corner, and the own clock report (insertion, skew,
crossing skew and clock slew) runs on the ECO layout.

2.9 Release 1.2, the 1 GHz grade
--------------------------------

Release 1.2 is a faster speed grade of release 1.1 for a premium part of
the same SoC. It has the function of release 1.1 with clk_core at
1,000 MHz, and the outline, pins and pin order of release 1.1, so that it
drops into the same place at the SoC top. It uses the same 16 memories and
the same clock-tree targets and is laid out afresh from synthesis. Its RTL
is release 1.1's sources with the grade's RTL patch, which mends three
defects that releases 1.0 and 1.1 carry (Table 4e). Releases 1.0 and 1.1
keep their RTL, constraints, block files and layouts. Table 4d gives what
differs in timing.

=================================  ========================  ========================
Item                               Release 1.1               Release 1.2
=================================  ========================  ========================
clk_core, clk_div2, clk_div4       850, 425, 212.5 MHz       1,000, 500, 250 MHz
Setup uncertainty (ps)             35.3, 70.6, 141.2         35.3, 70.6, 141.2
Asynchronous bounds (one core      1,176.47 ps               1,000 ps
period)
Scan port budget in func (40% of   470.6 ps                  400 ps
the core period)
Write-response bound for the       35.3 ns                   30.0 ns
port rate (15 clk_div2 cycles)
Power at the workload, TT          at most 125 mW            at most 125 mW
Constraints                        iag_func.sdc,             iag_1g_func.sdc,
                                   iag_shift.sdc             iag_1g_shift.sdc
Block files                        flow/iag                  flow/iag_1g
=================================  ========================  ========================

The setup uncertainties stay at the figures of Table 20, which are the
specification's floor. 3.5% of the grade's periods (35.0, 70.0 and
140.0 ps) lies below them. Hold uncertainty stays 8 ps. The port budgets
are given in picoseconds and stay as they are: external delays of 1,173 ps
on the AXI outputs and 940 ps on its inputs, and 1,293 ps on the link
output and 1,180 ps on its inputs, all from the clk_div2_out edge. The wake
ports keep 40% of clk_aon and the scan ports 40% of scan_clk in shift.
clk_aon, scan_clk, the modes, the multicycle path and its phase enable are
unchanged.

What the rules count in cycles stays in cycles: one message per clk_div2
cycle, line edge to axi_awvalid within 32 core cycles, an edge on every
line absorbed within 80 core cycles and the status read-modify-write in
one core cycle. No path that these rules count gains a cycle. At 1 GHz the
read-modify-write leaves 669.9 ps for bypass select, merge and wiring
(1,000 ps less 35.3 ps of uncertainty, 239.8 ps of derated read and 55 ps
of write setup, as in Table 16).

Timed with the grade's constraints at SS, release 1.1's layout fails in 18
path classes, by up to 137.9 ps (run record r12, run r12a). The grade's own
layout closed every class on release 1.1's RTL (run r12f), and closes them
with the repairs too (runs r13, r14 and r17, run records r13, r14 and
r15). Repair picks SLVT on the paths that need it, within the 25% share, and the memories are placed on
the M4 track grid in the floorplan, so that no stage moves them later.
Section 8.1 gives the grade's size.

Table 4e gives the rules that the grade's RTL patch changes. Each defect is
seen at the ports of releases 1.0 and 1.1 at 850 MHz and at 1 GHz, and at 12
and 24 targets, and each has a test of the testbench that fails on their
sources and passes on the grade's (Section 11).

=============================  ============================  ============================
Rule                           Releases 1.0 and 1.1          Release 1.2
=============================  ============================  ============================
Hand-back after a write error  Takes any free router entry.  The last free entry is kept
                               With every entry holding a    for it (Section 2.5), so it
                               message and every ID a        never waits for the port.
                               refused write, the port
                               stops for good.
Router table                   4 entries, grants up to the   8 entries, one grant a
                               free entries                  cycle, last entry kept
Message FIFO write             Every other core cycle        Every core cycle
Status queue of a group        One in-order queue of 4       4 slots, each bank takes
                                                             its oldest
Port rate from one target      987 to 997 (each line         1,000
(messages per 1,000 clk_div2   falling after its message),
cycles)                        530 to 605 (three lines
                               toggling each core cycle)
Port rate from one group,      966 to 996                    1,000
three lines toggling
db_valid and rp_valid across   Not gated. A doorbell taken   Gated by the clk_div2
rst_core_n                     less than two core cycles     synchronizer output
                               before rst_core_n is loaded   (Section 6.2)
                               after it, and an unknown one
                               at power-up.
Recheck answers to a router    An event_id path for each     One event_id path. A stage
                               stage and entry; a stage      that holds a RECHECK of the
                               that answers is refused a     same router as a lower
                               grant in that cycle           stage waits, so a router
                                                             takes one answer a cycle
                                                             (Section 3.4)
=============================  ============================  ============================

The last row is no defect of releases 1.0 and 1.1: it keeps release 1.2's
single event_id path correct, and the recheck_ids test (Section 11) fails
on release 1.2's RTL without it, where two answers in one cycle gave both
entries the OR of both event_ids.

The grade is judged by release 1.1's testbench with the grade's testbench
patch, run at the grade's period. The patch fills router 11 with
N_ENTRY - 1 lines in one phase of the order run, since the last entry is
kept. The sign-off configuration of the grade (iag-1g) takes its design
file, which gives clk_core 1.0 ns, so every bench run and the power workload
run at 1 GHz. Its config run also carries the repair tests
(``+test=config:repairs``), so the design file keeps the sign-off's 12
runs. The config run measures no figure of Table 17 and is not the power
workload.

==================
3 Line-state rules
==================

3.1 Status and definitions
--------------------------

Each line has 8 bits in its status word. Table 5 gives them.

======  =======  ========================================================
Bits    Name     Meaning
======  =======  ========================================================
[7]     P        Pending: changes are recorded and not yet classified
[6]     A        Active: the line is parked for its target
[5]     L        Level last recorded
[4:0]   C        Count of recorded changes, saturating at 31
======  =======  ========================================================

The configuration word is given in the Voussoir-IAG Interface, section 4. The
rules below use these terms:

* A line is disabled when its enable bit is 0 or its target is N_TARGET or
  above. A disabled line is classified without a router grant.
* A line is at its active level when L equals its polarity.
* A line is armed when P = 0, A = 0 and C = 1. A line whose event was sent at
  its active level is left armed, so that its return to the inactive level is
  recorded without a dispatch and a message costs one configuration read.
* v is the scanner's change count of the line (Section 2.3).
* The event rule is met in edge mode when C is 2 or more, or C is 1 and the
  line is at its active level. In level mode it is met when the line is at its
  active level.

3.2 RECORD
----------

The scanner issues a RECORD for one status word with the counts v of its 8
lines. For each line with v not 0, L is inverted when v is odd, and the rest
of the status changes as Table 6 gives. The first row that applies is used. A
dispatch bit is set only when P goes from 0 to 1.

=======================  ===================  ========  =============
State before             C after              P after   Dispatch bit
=======================  ===================  ========  =============
A = 1                    C + v, saturating    1         not set
Armed, v = 1             0                    0         not set
Armed, v = 2 or 3        v - 1                1         set
Otherwise                C + v, saturating    1         set if P was 0
=======================  ===================  ========  =============

3.3 CLASSIFY
------------

A dispatch stage issues a CLASSIFY after a router grant, or with no router for
a disabled line. It carries the line's enable, target check, mode, polarity
and the router's park flag. Table 7 gives the outcome. The first row that
applies is used.

=========================  ==========  ====================================
Condition                  Result      Status after
=========================  ==========  ====================================
P = 0 or A = 1             NOEVENT     Unchanged
Disabled                   NOEVENT     P = 0, C = 0
Event rule, park flag 1    PARKED      A = 1, P and C kept
Event rule                 EVENT       P = 0, C = 1 at the active level,
                                       else C = 0
No event                   NOEVENT     P = 0, C = 0
=========================  ==========  ====================================

An EVENT carries the count C from before the operation.

3.4 RECHECK
-----------

A router issues a RECHECK for a parked line after its target woke, through the
line's dispatch stage, which reads the configuration word. The RECHECK
carries the word's enable, mode and polarity, and whether its target is the
router's own. Table 8 gives the outcome. The first row that applies is used.
The stage answers with the word's event_id, which the router entry of the
line takes for its message. In release 1.2 a stage that holds a RECHECK of
the same router as a lower stage waits, so that a router receives at most
one answer a cycle.

=============================  ==========  ================================
Condition                      Result      Status after
=============================  ==========  ================================
A = 0, or target not router    NOEVENT     Unchanged
Disabled                       NOEVENT     A = 0, P = 0, C = 0
Event rule                     EVENT       A = 0, P = 0, C = 1 at the
                                           active level, else C = 0
No event                       NOEVENT     A = 0, P = 0, C = 0
=============================  ==========  ================================

3.5 PARK
--------

A router issues a PARK for the line of a write that ended in SLVERR or DECERR,
through the line's dispatch stage. The stage reads the configuration word as
for a RECHECK, so the PARK carries whether the line is disabled and whether
its target is still the router's own (D1 in Section 12.4). Table 9 gives the
outcome. The first row that applies is used.

=========================  ==========  ========================  ===========
Condition                  Result      Status after              Dispatch
                                                                 bit
=========================  ==========  ========================  ===========
Disabled                   NOEVENT     A = 0, P = 0, C = 0       not set
Target not router (moved)  NOEVENT     A = 0, P = 1, C + 2       set
                                       saturating
Target is router           PARKED      A = 1, P = 1, C + 2       not set
                                       saturating
=========================  ==========  ========================  ===========

On PARKED the router queues the line in its deferred region, and on NOEVENT
it frees the entry. The stage sets the dispatch bit of a moved line when it
queues the PARK, so the line is dispatched to its new target. PARK adds 2 to
the count so that an edge line finds an event at its next recheck or
classify. A disabled line drops the failed message.

3.6 CFG, SWEEP and RELEASE
--------------------------

Table 10 gives the remaining operations.

========  ===================  ============================================
Op        Issued by            Effect
========  ===================  ============================================
CFG       Configuration write  A = 0, P = 1, C kept if P or A was 1, else
                               C = 0. The stage sets the dispatch bit.
SWEEP     Router sweep         Read only. Returns the 8 A bits of a word.
RELEASE   Configuration write  Status unchanged. NOEVENT frees the router
                               entry of a cancelled CLASSIFY or RECHECK.
========  ===================  ============================================

CFG keeps the count of a pending or parked line. An edge recorded before the
write therefore still makes its event under the new word. A level line that is
already at its active level when it is enabled is sent, because CFG sets P.

3.7 Dispatch stage rules
------------------------

A line is in flight from its dispatch pick until its CLASSIFY, or the RELEASE
that replaced it, leaves the status queue, or until its slot ends without an
operation. A link write meets the operations of its line that have read the
configuration bank and are not yet applied. Table 11 gives the rules of the
dispatch stage for these cases, with the protocol model's rule (Section 12.4)
where one applies.

=================================  ============================================
Case                               Rule
=================================  ============================================
Dispatch bit set for a line in     The bit stays set. The pick passes over the
flight (D4)                        line until it leaves flight.
Lowest chunk with a set bit holds  No pick until one of them leaves flight.
only lines in flight (D4)          Higher chunks wait.
Refused grant                      The dispatch bit is set again and the same
                                   line is retried.
Link write, CLASSIFY of the line   Becomes a RELEASE, which frees the router
queued or granted                  entry.
Link write, dispatch slot of the   Dropped, with no retry. The write's own
line not granted or disabled       dispatch bit replaces it.
Link write, RECHECK of the line    Becomes a RELEASE, which frees the router
read and not yet queued (D3)       entry. A RECHECK met in its first cycle
                                   sends no event_id to the router.
Link write, PARK of the line read  Takes the written word's disabled and
and not yet queued (D2)            target match.
Link write, RECHECK or PARK        Kept. It is ahead of the CFG and is applied
already queued                     under the old word.
Link write, the line itself        CFG queued three cycles after the write,
                                   dispatch bit set.
PARK of a moved line (D1)          Dispatch bit set when the PARK is queued.
=================================  ============================================

Each rule marked D1 to D4 has an RTL assertion in the dispatch stage or the
status bank.

3.8 Worked cases
----------------

Table 12 gives cases that the testbench checks, for an edge line of polarity 1
that starts idle (P = 0, A = 0, L = 0, C = 0).

==============================================  ===========================
Sequence of changes                             Messages
==============================================  ===========================
Rise, recorded and classified                   1, count 1, line armed
Rise and fall merged before the RECORD (v = 2)  1, count 2
Rise, fall, rise merged (v = 3)                 1, count 3, line armed
Armed line falls (v = 1)                        0, line idle
Armed line falls and rises (v = 2)              1, count 1
Armed line falls, rises, falls (v = 3)          1, count 2
Change while the CLASSIFY waits                 1, the change in its count
==============================================  ===========================

=====================
4 Budgets
=====================

4.1 Latency
-----------

The latency from a line edge at the pin to axi_awvalid is at most 32 core
cycles without contention. Table 13 allots it to the pipeline steps, with the
edge arriving just after a clk_div4 sampling edge. A first synchronizer stage
that resolves late gives the same count, because the edge is then taken at the
next sample.

===  ==================================================  ======  =====
No.  Step                                                Cycles  Total
===  ==================================================  ======  =====
1    Wait for the sampling edge, first stage             4       4
2    Second stage, change vector valid                   4       8
3    Capture into the scanner on ph_div4                 4       12
4    Word pick                                           1       13
5    RECORD read-modify-write                            1       14
6    Dispatch bit set                                    1       15
7    Bitmap pick, configuration read                     1       16
8    Configuration word registered, router request       1       17
9    Grant registered by the router                      1       18
10   CLASSIFY queued                                     1       19
11   CLASSIFY issued to its bank and written             2       21
12   Result bus, router entry ready                      1       22
13   Rank registered, FIFO pick and write                2       24
14   Write pointer seen at a clk_div2 edge, FIFO read    2       26
15   AW and W registered, axi_awvalid high               2       28
===  ==================================================  ======  =====

The budget leaves 4 cycles against the limit of 32. The latency run measures
28 core cycles at worst, over 48 single edges of edge and level lines in every
group and bank at 24 sampling phases.

4.2 Absorption
--------------

An edge on all 2,048 lines at once must be recorded within 80 core cycles,
counted from the pins. The edge dirties all 256 status words, 64 in each bank,
and each bank records one word a cycle. Table 14 gives the count.

============================================  ========================
Step                                          Core cycle
============================================  ========================
Edge at the pins                              0
Change vectors valid, worst sampling phase    8
Captured by the scanner                       12
First pick in each bank                       13
64th pick in each bank                        76
Last RECORD written, budget                   77
Last RECORD written, measured                 78
Limit                                         80
============================================  ========================

The unit bench absorb measures 78 core cycles at worst, over eight trials at
different sampling phases with rising and falling edges. It drives the
samplers, scanner and status banks with the dispatch stages idle.

The guarantee holds when the scanner's credit is full, which is the case
after 272 cycles without a scanner win over a waiting stage (Section 2.4).
Stages that wait when the pass begins take its first two cycles, which the
limit still covers (78 + 2 = 80). A scanner that has spent its credit, for
example on chattering lines under full traffic, gets one cycle in four while
stages wait, and an edge on all lines then takes longer than 80 cycles to
record. No change is lost in that case, because changes that merge while a
word waits keep their events through the change count.

The scanner must start on the cycle after its capture. Round-robin picks
within a bank keep a full pass at 64 cycles when a few words are dirtied again
at each capture. An RTL assertion checks that no dirty word waits longer than
66 core cycles while its bank accepts records.

4.3 Port rate
-------------

The AXI port sustains one message per clk_div2 cycle. Table 15 gives the load
that this rate puts on each resource.

===============================  =====================  ===================
Resource                         Load at the port rate  Capacity
===============================  =====================  ===================
AXI AW and W                     1 a clk_div2 cycle     1 a clk_div2 cycle
Message FIFO write               0.5 a core cycle       1 a core cycle
Status banks (CLASSIFY)          0.5 a core cycle       4 a core cycle
Configuration bank, one group    0.5 a core cycle       1 a core cycle
Router table, one target         0.5 a core cycle       7 entries over their
                                                        time in the table
Status queue, one group          0.5 a core cycle       4 slots, each bank
                                                        served apart
AXI IDs                          16 in flight           16
===============================  =====================  ===================

A router's entry is held from its grant through the CLASSIFY to the FIFO
write, about 8 core cycles while the banks are free and about 15 when every
line changes and the CLASSIFYs wait behind the scanner's RECORDs. The 7
entries that grants may take therefore carry the port rate from one target,
where 4 entries carried it with no margin. The FIFO takes a message in every
core cycle, twice the port rate, so it refills after the banks have held a
router's CLASSIFYs. A group's queue slot waits only for its own bank, so the
stage keeps picking while one bank records. The rate tests of Section 11
measure 1,000 messages in every window of 1,000 clk_div2 cycles from one
target and from one group, at 12 and 24 targets and at both periods.

Each message costs one configuration read and one CLASSIFY, so traffic from a
single group uses half of its configuration bank, and link writes fit in the
rest. A line left armed at its active level needs no second read for its
return. An ID whose OKAY or EXOKAY is taken at a clk_div2 edge can be
presented by the write that starts at that edge. With 16 IDs and one write a
clk_div2 cycle the port therefore keeps its full rate when each B response
comes back within 15 clk_div2 cycles of its AW handshake, which is 35.3 ns at
850 MHz and 30.0 ns in the 1 GHz grade. Table 15a gives the rate of the
workload run with the slave's response held at one latency (``make grade-b-latency``, grade's sources at
1 GHz, runs r12 and r13, which give the same figures).

========================  =======================  =====================
B handshake after AW      At 1 GHz                 Messages per 1,000
(clk_div2 cycles)                                  clk_div2 cycles
========================  =======================  =====================
15                        30.0 ns                  1,000
16                        32.0 ns                  941
19                        38.0 ns                  800
========================  =======================  =====================

Beyond the bound, each ID returns every N + 1 cycles for a response after N
cycles, and the rate falls to 16 / (N + 1) messages per cycle.

4.4 Status read-modify-write
----------------------------

The status read-modify-write is fixed at one core cycle. The macros have a
typical-only timing view, and their read and setup times carry a 10% derate.
Table 16 gives the budget at the slow corner.

==========================================  ==========
Item                                        ps
==========================================  ==========
clk_core period                             1,176.47
Setup uncertainty                           -35.30
Macro read, 218 ps + 10%                    -239.80
Macro write setup, 50 ps + 10%              -55.00
Left for bypass select, merge and wiring    846.37
==========================================  ==========

The bank drives the macro's read address from its grant and compares the
bypass address a cycle early, from registers. The merge of the 8 lines and the
write data and mask wiring use the remaining 846 ps, less the on-chip
variation derate at sign-off. The slack is confirmed by sign-off timing.

4.5 Measured figures
--------------------

Table 17 gives the figures that the testbench measures, with the run that
measures each. The testbench is run as sign-off runs it and in the simulator,
and every run passes in both. Rates are messages accepted by the AXI port per
1,000 clk_div2 cycles.

===================================  ==============  ========  ================
Figure                               Measured        Limit     Run
===================================  ==============  ========  ================
Sustained rate, all groups           1,000           1,000     workload
Rate from one group alone            1,000           1,000     one_group
Pin edge to axi_awvalid, worst       28 core cycles  32        latency
All-lines edge, pins to last         78 core cycles  80        unit bench
status write                                                   absorb
Probe edge to its message taken at   80 core cycles  150       burst
the port, every stage waiting at
its bank
Port rate with 16 chattering lines   1,000           1,000     chatter
on the four banks
Share of the other lines in that     about 500 to    none      chatter
rate                                 540
===================================  ==============  ========  ================

The probe figure is the worst of the four banks: 79 core cycles in the
project's simulator (``make bench``) and 80 as the sign-off runs the bench
(run b20), at 850 MHz, and 79 in release 1.2's bench at 1 GHz (``make
grade-bench``). Stages wait at the bank from before the
probes' edge until after their records, so the figure rests on the scanner's
grant of Table 4.

In the workload and one_group runs the port is always ready and each B
response is due 2 to 6 clk_div2 cycles after its write is taken. In the chatter run the
chattering lines are enabled, so their events share the port with the other
lines by line number. Events wait at the end of each window, so the port is
the limit being measured.

=============
5 Memories
=============

The block uses 16 of the kit's abstract macros. Table 18 lists them.

===================  =================  =====  ==========  ====================
Use                  Macro              Count  Size (um)   Clocks
===================  =================  =====  ==========  ====================
Status banks         fakeregfile_64x64  4      8.36 x 28   clk_core, both ports
Message FIFO         fakeregfile_64x64  2      8.36 x 28   Write clk_core, read
                                                           clk_div2
Configuration banks  fakeram_256x64     8      16.72 x 42  clk_core
Deferred queue       fakeram7_256x32    2      8.36 x 42   clk_core
===================  =================  =====  ==========  ====================

Status bank b holds the words with word mod 4 = b, 8 lines a word.
Configuration bank g holds group g, one line a word. The FIFO holds an
address word and a data word for each message, one in each macro, written in
the same core cycle. The address word holds the doorbell address in [63:16],
the target in [15:11] and the line in [10:0], and has no bit to spare. The
data word holds the message data of the Voussoir-IAG Interface, section 6.1,
and carries the target's attribute in bits [22:21] of its zero field [31:21].
The AXI unit clears these bits before axi_wdata (Section 2.5), so the data on
the port keeps its format. In release 1.0 the bits are 0 in the macro as well.

The macros have a typical-only timing view (read 218 ps, setup 50 ps), so their
timing carries a 10% derate and the figures that rest on them are estimates.

Simulation models written for the project replace the kit's. A read samples
the address on the rising edge and drives the word after that edge, holding it
until the next read. A write sampled on the same edge writes the array at that
edge. A read and a write of the same word on one edge return the old word.
Contents power up unknown.

The deferred queue gives each router a region of 2^floor(log2(1024/N_TARGET))
lines, two lines a 32-bit word. Table 19 gives the sizes over the allowed
range of N_TARGET. The block is built with 12 routers, so each region holds 64
lines in 32 words.

========  ==============  ============  ============  ============
N_TARGET  1024/N_TARGET   Region lines  Region words  Words used
========  ==============  ============  ============  ============
12        85.3            64            32            384 of 512
16        64              64            32            512 of 512
24        42.7            32            16            384 of 512
========  ==============  ============  ============  ============

A region is sized so that all regions fit the 512 words of the two macros.
Lines beyond a full region are parked in place and found by the sweep.

=======================
6 Clocks and resets
=======================

6.1 Clocks
----------

Table 20 gives the clocks. The setup uncertainty is 3% of each period, and the
hold uncertainty is 8 ps on all clocks.

========  ========================  =========  ===========  ===============
Clock     Source                    Frequency  Period (ps)  Setup unc. (ps)
========  ========================  =========  ===========  ===============
clk_core  Port, SoC PLL             850 MHz    1,176.47     35.3
clk_div2  clk_core divided by 2     425 MHz    2,352.94     70.6
clk_div4  clk_core divided by 4     212.5 MHz  4,705.88     141.2
clk_aon   Port, asynchronous        19.2 MHz   52,083.3     1,562.5
scan_clk  Port, shift only          100 MHz    10,000       300
========  ========================  =========  ===========  ===============

Both dividers are registers on clk_core at the clock root, outside the scan
chains. div2_q toggles on each core edge and div4_q toggles on the edges where
div2_q was 0. Each clk_div4 rising edge is therefore a clk_div2 rising edge,
and both are clk_core rising edges. Each divided clock is defined on the
output of its clock mux, a kit cell inside ``iag_clock_mux``. The phase
counter on clk_core follows {div4_q, div2_q} and gives two registered enables.
ph_div2 is 1 in the core cycles that end on a clk_div2 rising edge, and
ph_div4 in those that end on a clk_div4 rising edge.

clk_core, clk_div2 and clk_div4 are timed as synchronous clocks, with no false
path or clock group among them. Table 21 gives the crossings.

=========================  ===================================================
Crossing                   Rule
=========================  ===================================================
Sampler to scanner         Multicycle setup 4, hold 3, captured on ph_div4
clk_div2 to clk_core       Held for whole clk_div2 cycles, taken on ph_div2
clk_core to clk_div2,      Single-cycle paths from flip-flops that load only
handshakes                 on core edges that are not clk_div2 edges
clk_core to clk_div2,      Ordinary single-cycle paths
other signals
clk_aon to the rest        Two-stage synchronizers, bounded by set_max_delay
=========================  ===================================================

Four signals that the clk_div2 side samples are handshakes: lw_ready of each
dispatch stage, sweep_done, rp_ready of each router and the FIFO's copy of its
write pointer. Each changes only on a core edge that is not a clk_div2 edge
(ph_div2 = 0), so it is stable at every clk_div2 edge. In a netlist the
divided clock rises after the core flip-flops have switched on a shared edge,
and a value that changed there would be sampled one edge early. A netlist
simulation and the hardware therefore see the same values. A dispatch stage
decides lw_ready one cycle ahead. While a link word is held, it admits a slot
in the cycle before ph_div2 only with a spare place in its queue, so the room
it saw still holds when the word is taken.

Each multicycle path has an RTL assertion on its enable, and an assertion in
each dispatch stage checks that lw_ready and sweep_done hold across every
clk_div2 edge. The FIFO pointers cross between clk_core and clk_div2
directly, without Gray code.

6.2 Resets
----------

rst_core_n resets the clk_core, clk_div2 and clk_div4 domains, and rst_aon_n
resets the clk_aon domain. Each asserts at once through a two-stage reset
synchronizer, and the logic behind it resets synchronously, because the ASAP7
scan flops have no asynchronous reset. The port qualifiers cfg_ready,
axi_awvalid, axi_wvalid, axi_bready and aon_wake_req are gated by the
synchronizer output of their domain, so they fall as soon as the reset asserts
and no port accepts a transfer while the logic behind it is in reset. The two
clk_div2 strobes into the clk_core domain, the doorbell write (db_valid) and
the hand-back request (rp_valid), are gated by the clk_div2 synchronizer
output in the same way. clk_div2 stops during rst_core_n, so their registers
keep their last value (or power up unknown) until the first clk_div2 edge,
which is the routers' first load edge (Table 22). rst_core_n is also the ARESETn of the AXI port and of the configuration link.

The dividers are held at 0 while the core synchronizer holds. clk_div2,
clk_div4 and clk_div2_out therefore stop low during rst_core_n. Table 22 gives
the release, counted in clk_core rising edges after rst_core_n rises.

=====  ===========================================================
Edge   Event
=====  ===========================================================
2      Core synchronizer releases, the clk_core domain runs
3      First clk_div2 and clk_div4 rising edges
5      clk_div2 synchronizer releases after two clk_div2 edges
7      clk_div4 synchronizer releases after two clk_div4 edges
258    Reset sweep ends after 256 cycles
261    cfg_ready rises, the second clk_div2 edge after the sweep
=====  ===========================================================

The divided domains see two of their own edges with reset asserted before they
run. The figures hold with clk_core running through the release.

The samplers' change vector is held at 0 while the clk_div4 reset
synchronizer output is asserted, from the moment rst_core_n asserts. The
samplers' own flip-flops clear only once clk_div4 runs again, after the
scanner has left reset. Without the hold the scanner could capture a change
frozen in them and store a level opposite to the pin.

Table 23 gives the minimum reset lengths and what they cover.

==========  ========================  ========================================
Reset       Minimum length            Covers
==========  ========================  ========================================
rst_core_n  16 clk_core cycles, with  One clk_core edge clears the core
            clk_core running          domain. The divided domains are cleared
                                      after the release (Table 22). The
                                      length gives the AXI and link partners,
                                      which take rst_core_n as ARESETn, 8
                                      clk_div2 periods of reset.
rst_aon_n   4 clk_aon cycles, with    One clk_aon edge clears the wake
            clk_aon running           state machines and their synchronizers.
                                      The length lets the power controller
                                      see aon_wake_req low through a
                                      synchronizer before the release.
==========  ========================  ========================================

6.3 Reset of one domain alone
-----------------------------

A rst_core_n alone clears all line status, configuration words, doorbell
addresses and attributes, router tables, deferred regions, FIFO entries and
outstanding-write records, and sets the group-enable register to ff. Events
not yet sent are lost, and the AXI and link partners are reset with the
block. The wake interface keeps running on clk_aon. It sees each router's post
fall, lowers aon_wake_req and completes the handshake with the power
controller on its own. The aon_tgt_off synchronizers on clk_core restart from
0 and show the power controller's level within two core cycles.

A rst_aon_n alone clears the wake state machines. aon_wake_req falls at once.
The core side keeps its parked lines and keeps posting. After the release each
state machine whose router still posts waits until aon_wake_ack is low, raises
aon_wake_req again and completes the handshake. No parked line is lost. A
grant that falls in the middle of a drain does not lose a line, because a line
sent to a target that is off is answered with an error and parked again.

Resets of both domains may overlap in any order.

==========
7 Modes
==========

The block has two modes. Table 24 gives them.

=====  =========  =======  ========================  =========  ============
Mode   scan_mode  scan_en  Clocks in the SDC         Dividers   clk_div2_out
=====  =========  =======  ========================  =========  ============
func   0          0        clk_core, clk_div2,       Running    clk_div2
                           clk_div4, clk_aon
shift  1          1        scan_clk                  Held       Low
=====  =========  =======  ========================  =========  ============

In shift mode all clock muxes pass scan_clk, the reset synchronizer outputs
follow the raw reset ports, and the clock gates are held open by scan_en.
scan_mode is static in either mode.

=========================
8 Floorplan and size
=========================

8.1 Size
--------

Table 25 compares the first synthesis of the whole RTL at 16 routers (run
r01) and the second at 12 routers (run r03) with the plan.

=========================  ==========  =============  =============
Figure                     Plan        16 routers     12 routers
=========================  ==========  =============  =============
Cells                      50,000      135,449        117,285
Flip-flops                 18,300      24,680         21,764
Standard-cell area (um2)   9,800       18,417         not recorded
=========================  ==========  =============  =============

Both router counts tried gave more than twice the first estimate of 50,000
cells, and the count grows with the routers, so N_TARGET was set to the
lowest, 12. No router count reached the estimate, so the planned size of the
level is the one that trial synthesis at 12 routers supports: 117,000 cells
in synthesis and 132,000 once placed and repaired for releases 1.0 to 1.1,
and 138,000 and 158,000 for release 1.2 with its repairs, as Table 25a
shows.

========================  =================  ===========  =============
Build                     Run                Synthesis    Final layout
========================  =================  ===========  =============
Release 1.0               r10                116,398      131,041
Release 1.1 (ECO)         r11                116,541      131,254
Release 1.2, 1 GHz grade  r12f               117,013      132,218
Release 1.2, repairs      r13                138,442      157,944
Release 1.2, repairs      r14                138,442      157,864
Release 1.2, repairs      r17                135,135      157,774
Planned size, 1.0 to 1.1                     117,000      132,000
Planned size, 1.2                            138,000      158,000
========================  =================  ===========  =============

The synthesis counts include the 16 memories, and the final counts are the
placed cells without taps and fill. The repairs add 3,747 flip-flops and
18,122 synthesized cells in r17 (21,429 in r13, whose RTL lacked only the
stages' yield and gave 3,307 more cells, for a reason not traced), most of
them in the routers' eight entries. The
sign-off's size check holds the synthesized netlist, buffers and ties aside, to 1.5 times the 100,000
cells of the locked limits, which is 150,000.
Three items account for most of the excess. In run r01 about 21,000 cells were
inverters on flip-flop outputs, because the kit's scan flops and their
functional twins have only an inverted output and the registers keep the
polarity of the RTL. The scanner's 2,048 two-bit change counts with their
adders and pick logic are nearly three times their estimate. Each router keeps
a line, a count and a 32-bit event_id in each of its entries (four in
releases 1.0 and 1.1, eight in release 1.2), which makes a router more than
four times its estimate.

Table 26 gives the unit trials of run r01, in which each unit is synthesized
alone at 16 routers. Their sum differs from the full synthesis, which
optimizes across units.

======================================  ===========  ========================
Units                                   Plan cells   Unit trials (cells)
======================================  ===========  ========================
Samplers (8)                            9,000        16,440 (2,055 each)
Scanner                                 8,500        23,696
Status banks (4), dispatch stages (8)   8,500        35,568 (1,428 and
                                                     3,732 each)
Routers (16)                            15,000       66,704 (4,169 each)
FIFO, AXI, link, wake, clocks           4,500        not trialled
======================================  ===========  ========================

The router was later trimmed from 4,324 to 3,620 cells in its unit trial
(run r01), with one event_id source for each stage and fewer sweep states.

Table 27 derives the macro area from the macro sizes in their LEF views.

=================  =====  ============  ============  ============
Macro              Count  Size (um)     Each (um2)    Total (um2)
=================  =====  ============  ============  ============
fakeram_256x64     8      16.72 x 42    702.24        5,617.92
fakeregfile_64x64  6      8.36 x 28     234.08        1,404.48
fakeram7_256x32    2      8.36 x 42     351.12        702.24
Total              16                                 7,724.64
=================  =====  ============  ============  ============

8.2 Outline
-----------

The floorplan sizes the core from the synthesized cell area and the macro
area at a utilization of 46%, because sampling is bound by wiring rather than
by cells. The core is 1.2 times as wide as it is high, and a 2 um inset on
each side leaves room for the pins. Table 28 derives the outline from the
cell area of the first synthesis.

==================================  ==============  ===========================
Quantity                            Value           Derivation
==================================  ==============  ===========================
Cell area                           18,417 um2      Run r01, 16 routers
Cell and macro area                 26,142 um2      18,417 + 7,725
Core area at 46%                    56,830 um2      26,142 / 0.46
Core height                         217.6 um        sqrt(56,830 / 1.2)
Core width                          261.1 um        height x 1.2
Die                                 265 x 221 um    Core and inset
Macro share of the core             13.6%           7,725 / 56,830
Cell density outside the macros     37.5%           18,417 / 49,105
Root to far sampler corner          348 um          261.1 / 2 + 217.6
==================================  ==============  ===========================

The RTL is frozen at commit 36efda5. Table 29 gives the outline that the
floorplan derives from its synthesis (run r06) at the 46% starting
utilization, with each flop counted at the area of its scan twin. After the
freeze an RTL change needs a reason from a report, a review or a failing
test.

==================================  ===========================  ================
Quantity                            Value                        Source
==================================  ===========================  ================
Die                                 260.280 x 217.350 um         Run r06
Die area                            56,572 um2                   Run r06
Core                                256.284 x 213.570 um         Run r06
Core area                           54,735 um2                   Run r06
Starting utilization                46.4%                        Run r06, own check
==================================  ===========================  ================

This outline is part of the specification: the sign-off limits carry its
die area as a goal, at most 56,600 um2 (260.28 x 217.35 um at 46% starting
utilization and 1.2:1), and the block holds it from run r06 on.

The layout figures in Sections 8.3 and 8.4 are from the routed runs.

8.3 Placement
-------------

The floorplan follows the data flow. The samplers form bands along the west,
south and east edges, and each group's synchronizers sit beside its pins. The
scanner, status banks and dispatch bitmaps sit at the centre, where the change
vectors from the three edges meet over rows that no macro blocks. All other
macros lie in the northern half. The eight configuration banks form two rows
of four on either side of the north-south centre line, with their pins facing
the dispatch and router logic between them. The routers, FIFO macros and
deferred-queue macros lie along the north edge beside the AXI pins. The clock
root, dividers and clock muxes sit under the clk_core pin.

Table 30 gives the pins by edge at N_TARGET = 12, with their density over the
span that each edge's pins occupy in run r10 (``scripts/pin_sides.py`` on the
LEF abstract).

=====  ====================================================  =====  ===========  ==========
Edge   Ports                                                 Pins   Per um       Layers
=====  ====================================================  =====  ===========  ==========
West   irq_line groups 0 to 2, from the north-west corner    768    3.64         M4, M6
South  irq_line groups 3 to 5, west to east                  768    3.02         M5, M7
East   Wake ports (36), clk_aon, rst_aon_n at the south      550    2.61         M4, M6
       end, then irq_line groups 6 and 7 northwards
North  AXI (166), link (66), clk_div2_out, clk_core,         270    1.11         M5, M7
       rst_core_n, scan ports (35)
=====  ====================================================  =====  ===========  ==========

The pins of an edge alternate between its two layers. On the west edge, 384
pins on each of M4 and M6 share 211 um, one pin every 0.55 um, which is 11.5
M4 tracks or 8.6 M6 tracks. On the south edge the spacing is 0.66 um, 13.8
M5 tracks or 10.3 M7 tracks. Signals route on M2 to M7. Signal wires on M1
broke a cut rule of the kit's deck beside the cells' own M1 in run r05, so
M1 carries only the cells and the rails.

8.4 Clock trees
---------------

The clock trees are measured at the SS corner from the clk_core port, at
each sink midway between its early and late arrival, so that the 5% derates
do not count twice. Table 31 gives the targets: the insertion figures of the
requirements, which match the neighbouring blocks at the SoC top, and the
80 ps skew within each domain and between synchronous clocks at crossing
flops.

=================================  ==============  ============  ==========  =============================
Sinks                              Insertion (ps)  Statistic     Skew (ps)   Measured by
=================================  ==============  ============  ==========  =============================
clk_core                           350 +- 10       Mean          80          Own clock report, SS and FF
clk_div2                           At most 420     Latest sink   80          Own clock report, SS and FF
clk_div4                           At most 420     Latest sink   80          Own clock report, SS and FF
Crossing flops                                                   80          Own clock report, SS and FF
=================================  ==============  ============  ==========  =============================

The tolerance on the clk_core mean comes from the SoC-level figures. The
neighbours' divided sinks sit 70 ps after their clk_core sinks (420 against
350 ps), under the 80 ps crossing skew, which leaves 10 ps for this block's
clk_core sinks to sit away from 350 ps on average. The divided figure is a
ceiling: the divided trees must reach their sinks within 420 ps and within
80 ps of clk_core at the crossings. Crossing skew is taken over the register
pairs of every setup path between two synchronous clocks. The own clock
report applies this rule; on the final layout of run r09 (clk_core mean
370.7 ps) it fails.

The clock-tree tool builds one tree for each clock. The dividers are then
moved onto the clk_core mux output, the clk_div4 divider, mux and trunk
buffers become SLVT, and clk_div2 is padded at its root by one BUFx4 between
its clock mux and the tree, which puts it between clk_core and clk_div4.
clk_core and clk_div4 have no root buffer, and the memory clock pins hang on
the tool's own memory tree. Table 32 gives the result of run r10 at SS with
extracted parasitics.

==========  ======  ==========  =========  ==========  ==========
Clock       Sinks   Least (ps)  Mean (ps)  Most (ps)   Skew (ps)
==========  ======  ==========  =========  ==========  ==========
clk_core    15,261  335.5       350.7      366.2       30.6
clk_div2    659     349.6       355.9      363.7       14.1
clk_div4    6,154   388.2       398.7      406.9       18.7
==========  ======  ==========  =========  ==========  ==========

The worst crossing skew is 15 ps (clk_core to clk_div2), 27 ps (clk_div2 to
clk_core), 51 ps (clk_div2 to clk_div4) and 64 ps (clk_div4 to clk_core) at
SS, and 55 ps at most at FF. At FF the means are 211 ps (clk_core), 199 ps
(clk_div2) and 248 ps (clk_div4). The SLVT share is 56 cells, 0.04% (own
check on run r10). Run r09 had root buffers of 1, 3 and 1 and a buffer at
each memory clock pin, with clk_core at a mean of 370.7 ps and its latest
sink, a memory clock pin, at 413.4 ps.

===================
9 Power and IR drop
===================

Table 33 gives the macro powers that the IR-drop analysis uses.

=================  =====  ============  ==========  =============
Macro              Count  Each (mW)     Total (mW)  At 0.7 V (mA)
=================  =====  ============  ==========  =============
fakeram_256x64     8      1.4           11.2        16.0
fakeregfile_64x64  6      0.9           5.4         7.7
fakeram7_256x32    2      0.8           1.6         2.3
Total              16                   18.2        26.0
=================  =====  ============  ==========  =============

The static IR drop is at most 3% on each rail, which is 21 mV at the nominal
0.7 V and 18.9 mV at the slow corner's 0.63 V. In the whole sign-off run on
run r10 the block drew 97.2 mW at the typical corner with the activity of
the workload run, 68.6 mW of it in the memories (50.4 mW by their Liberty
power and the 18.2 mW of Table 33, which the sign-off adds per macro and
also draws in its IR-drop analysis), and the static drop was 0.85% on VDD
and 0.89% on VSS.

The power grid has rails on M1 and M2, straps on M5 and M6 every 5.4 um, and
straps on M7, M8 and M9 every 10.8 um. The M9 straps are the block's supply
pins. Over each macro, M5 straps every 1.08 um cross its M4 supply pins, which
are only 0.096 um wide. With one strap every 5.4 um over the macros and a
21.6 um pitch above M6, run r05 dropped 3.72% at the message FIFO memory. The
3% is the block's share. The drop of the SoC grid to the block's supply pins
adds to it.

================
10 Test and scan
================

All registers are scan flops except the eight reset synchronizer flops and the
two divider registers. The scan flops form 16 chains, stitched by location
after placement, from scan_in[15:0] to scan_out[15:0]. A chain passes through
the stages of a synchronizer in order and never ends on a first stage. Once
the clock trees exist, each run of flops between two lockup latches is
reordered so that the flops of one clock leaf net follow each other; a scan
hop between two leaf nets sees their skew with almost no data delay, and
such hops took most of the scan-input hold buffers (run r10 record). Clock
gates are ICGx1 cells with SE on scan_en, one for each sampler group and each
router, and wherever synthesis infers them.

Table 34 gives the chains of run r10, as the scan shift simulation of the
final netlist reads them.

================================  ===============  =========================
Quantity                          Value            Derivation
================================  ===============  =========================
Scan flops                        22,138           Run r10, 16 chains
Flops a chain                     1,383 or 1,384   22,138 / 16
Lockup latches                    3                Chains 11 and 15
Shift time a load at 100 MHz      13.84 us         1,384 x 10 ns
================================  ===============  =========================

The scan ports are timed in shift mode with 40% of the scan_clk period each
way, as are all other inputs and outputs but the clocks and the interrupt
lines. The lines stay asynchronous in shift mode and keep their func bound of
one core period with no hold check. The scan shift simulation passes a
pattern through each chain.

=====================
11 Verification plan
=====================

The self-checking top-level testbench is written from this specification, not
from the RTL. It drives lines, the link, the AXI responses and the power
controller, and checks each message against its
reference model. Each event must give one message with its line, event_id,
count and doorbell address, and no message may be sent without an event. The
testbench also checks the line order within a router and that no port accepts
a transfer in reset. Table 35 gives its runs and the unit bench.

=========================  ==================================================
Run                        Checks
=========================  ==================================================
workload                   Every line, edge and level, at full traffic with
                           an always-ready port. Measures the sustained rate
                           and gives the activity for power.
latency                    48 single edges of edge and level lines in every
                           group and bank, both polarities, at 24
                           sampling phases. Measures pin to axi_awvalid.
burst                      All 2,048 lines rise together and fall 20 to 24
                           ns later, and armed lines change three times
                           while their words wait. One message for each
                           line. Disabled lines of all eight groups flood
                           each bank in turn, and one enabled probe of each
                           group must leave within 150 core cycles. Then,
                           150 core cycles into a second flood of each
                           bank, with every stage waiting there, the probes
                           rise again and must leave within 150 core cycles
                           of their edge (Table 4).
order                      One target from eight groups against a stalled
                           port, line order, a late higher-priority line,
                           refused ranks, a glitch between dispatch and
                           classify, a retarget of a pending line. Three
                           lines of one capture enter the FIFO in rank
                           order, and refused low lines on four routers
                           keep the line order.
config                     Enable, mask and unmask of an asserted level
                           line, polarity changes, a level line raised with
                           the write that enables it, quick rewrites,
                           CEX_DOUBLE_DISPATCH, targets of N_TARGET and
                           above, group enables, a packet that wraps from
                           2047 to 0.
reset_core                 rst_core_n alone in mid-traffic, at the minimum
                           length in every core cycle of the clk_div4
                           period, and while a wake handshake is open.
reset_aon                  rst_aon_n alone in each phase of the handshake
                           and in mid-traffic, an access in the first cycle
                           after it, and both resets together at their
                           minimum lengths.
collapse                   Targets collapsing with messages in the FIFO and
                           SLVERR answers, regions that overflow, level
                           lines dropping while parked, and the protocol
                           model's parking cases (Section 12.6). Sixteen
                           refused writes in flight at once, one for each
                           AXI ID, and regions filled to exactly 64 lines,
                           which no sweep may follow.
chatter                    Four lines toggling at every sample in bank 0,
                           then 16 on the four banks under full traffic.
                           Measures the port rate and the other lines'
                           share.
one_group                  One group alone at the port rate.
random, seeds 11 and 12    Mixed modes and targets, port stalls, B errors,
                           collapses and rewrites.
hand_back                  Lines of target r and of target r + 1, B 60
                           clk_div2 cycles after AW, target r collapsing
                           with the FIFO full of its messages. Target
                           r + 1 must be sent within 4,000 core cycles, and
                           every refused line after r's wake.
hand_back_attr             The same with every target on and the attribute
                           of target r refused behind a held port.
doorbell_reset             A doorbell taken 0.06 to 1.9 core cycles before
                           rst_core_n. A line of that target sends to
                           address 0 with attribute 00 after the reset.
rate_target                All lines for one target, each falling after its
                           message. 1,000 messages in every window of 1,000
                           clk_div2 cycles.
rate_target_toggle         The same with three lines toggling each core
                           cycle.
rate_group                 One group's lines over all targets, three
                           toggling each core cycle. 1,000 in every window.
recheck_ids                Six rounds of 32 lines of target 2, four in each
                           group, parked while the target is off and
                           drained after its wake, with the group changing
                           from each drained line to the next, while 48
                           disabled lines change four a core cycle. Each
                           message carries its own line's event_id
                           (release 1.2).
unit bench absorb          Samplers, scanner and status banks. An edge on
                           all lines at eight sampling phases, timed from
                           the pins to the last status write (80 at most).
=========================  ==================================================

Every run and the unit bench pass, and Section 4.5 gives their figures.

Several tests can share one run, given as ``+test=A:B:C``, and ``repairs``
stands for every repair test of the testbench (hand_back, hand_back_attr
where the testbench drives axi_awprot, doorbell_reset, rate_target,
rate_target_toggle, rate_group and recheck_ids). Each test after the first starts as its
own run would. Both resets are asserted with the clocks stopped, the
reference model is made anew, the bus partners, line drivers, power
controller and counters return to their start values, and the seed of the
run is set again. The later tests then draw the random choices of their own
runs in the project's simulator, but not in a Verilator build, where they
take the same steps and checks with other choices. The first test runs from power-on and logs exactly what
it logs alone. The run prints BENCH PASS only if every test passes, and
otherwise names each test that failed.

Beside the runs, RTL assertions cover the scanner wait of 66 cycles, the bank
arbitration (no more than 68 scanner wins in a row over a waiting stage and
no more than 136 in any aligned block of 272 cycles), the rules D1 to D4, the
phase counter against the dividers and the enable of each multicycle path. A
four-state simulation checks that no control output is unknown after reset.
The scan shift simulation covers all chains. Sign-off runs the testbench on
the RTL and on the netlists, with coverage and mutants, and checks
equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners, the port budgets, the physical checks and the static IR drop.

Four mutants of the sign-off's main draw and two of its control draw survive
the bench (the sign-off runs on r08, r09 and r10), and none of them breaks a rule
that this specification states. Bit 4 of the dispatch stage's target is read only for
lines that are not disabled, whose target is below 12, so it is always 0
there. The stage's kind bit in the disabled branch reaches only the park bit,
which a sweep slot never sets and a bank reads only for CLASSIFY. The
clk_div4 clock mux select stuck at the scan clock changes nothing while
scan_mode is low. The deferred-queue write arbitration, the queue's read and
write preference and the phase of the bank credit refill change only the
order or the cycle of memory writes and bank accesses, which Sections 2.4
and 2.6 leave open.

Release 1.2's RTL gives the mutant draw other sites. In its whole sign-off
run w14, mutants 4, 9 and 10 of the main draw and 99 of the control draw
are the survivors above. Mutant 108 of the control draw shifts the phase of
the bank credit refill by one cycle after reset, which no rule states.
Two break a stated rule (Section 2.5). Mutant 100 stops router 3 from
registering a refusal, so its refused line does not lower its rank; it
survived because the order run's refusal phases, written for four entries,
no longer fill a router of eight. The order run now ends with two phases
for routers of N_ENTRY entries: seven routers full with N_ENTRY - 1 high
lines refuse a low line each while four others hold ready middle lines, and
then the same routers hold high lines with no refusal, which must leave
after every middle line. The first catches mutant 100 (run m14). The
second fails when router 10 keeps its refused rank, but mutant 23, a
refused rank kept after its hold time in router 10, still survives it, for
a reason not traced; it stays a listed survivor.

On release 1.2 with the stages' yield (whole runs w18 and w19 on r17, which
drew the same mutants) the draw catches 26 of 30 main mutants, a 31st being
equivalent, and 18 of 20 control mutants. The survivors are 4, 9, 10 and 23
of the main draw, as above, and two of the control draw: 101, the deferred
queue's start preference, which is 99 of w14's draw, and 91, which makes
dispatch stage 7 wait behind a lower stage's held recheck of the same
router with a PARK or a sweep as well as with a RECHECK. That only delays
the stage's slot; no rule states that a PARK or a sweep never waits, so it
breaks no rule that a run could check, and it stays a listed survivor.

.. include:: protocol_model.rst
