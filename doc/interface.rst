.. ===========================================================================
.. interface.rst    Voussoir-IAG ports, registers and packets
.. ===========================================================================

######################
Voussoir-IAG Interface
######################

Voussoir-IAG has five interfaces: the 2,048 wired lines, an AXI4 write port
for messages, a configuration link, one wake pair for each target, and the
clock, reset and test ports. Software sees the block only through the
configuration link, which writes the configuration words, the doorbell
registers and the group-enable register, and through the messages. No register
can be read back. N_TARGET, the number of targets, is 12 in this build.

This document describes release 1.1. It differs from release 1.0 in one
function: each target's doorbell register also holds an AXI protection
attribute, which its messages carry on axi_awprot (section 5.1). Each place
that release 1.0 does otherwise says so. Release 1.2, the 1 GHz grade, has
the ports, registers and packets of release 1.1 and takes clk_core at
1,000 MHz; its write responses are due within 30.0 ns for the full message
rate (Voussoir-IAG Integration Notes, section 15).

=========
1 Ports
=========

The tables below give every port. Reset value is the value driven while the
reset of the port's clock domain is asserted. A reset value of "any" marks a
payload that is not reset and is meaningful only while its valid is high.
Ports on clk_div2 are timed against the forwarded clock clk_div2_out.

1.1 Clocks, resets and test
---------------------------

Table 1 gives the clock, reset and test ports.

============  ===  =====  ==========  ======  ==================================
Port          Dir  Width  Clock       Reset   Function
============  ===  =====  ==========  ======  ==================================
clk_core      in   1                  n/a     Core clock, 850 MHz (1,000 MHz in
                                              release 1.2), from the SoC PLL
rst_core_n    in   1      async       n/a     Reset of the clk_core, clk_div2 and
                                              clk_div4 domains, active low.
                                              ARESETn of the AXI port and link.
clk_aon       in   1                  n/a     Always-on clock, 19.2 MHz
rst_aon_n     in   1      async       n/a     Reset of the clk_aon domain,
                                              active low
scan_clk      in   1                  n/a     Shift clock, 100 MHz
scan_mode     in   1      static      n/a     1 passes scan_clk to every clock
                                              and the raw resets to the logic
scan_en       in   1      scan_clk    n/a     1 shifts the chains and opens the
                                              clock gates
scan_in       in   16     scan_clk    n/a     Chain inputs
scan_out      out  16     scan_clk    n/a     Chain outputs
clk_div2_out  out  1      forwarded   0       clk_div2 forwarded. Low in reset
                                              and in shift mode.
============  ===  =====  ==========  ======  ==================================

1.2 Lines
---------

Table 2 gives the line port.

============  ===  =====  ==========  ======  ==================================
Port          Dir  Width  Clock       Reset   Function
============  ===  =====  ==========  ======  ==================================
irq_line      in   2048   async       n/a     Interrupt lines. Group g holds
                                              lines 256g to 256g + 255.
============  ===  =====  ==========  ======  ==================================

Each line is synchronized on clk_div4. A level held for longer than one
clk_div4 period (4,705.88 ps) is sampled at least once. Shorter pulses can be
missed.

1.3 AXI write port
------------------

Table 3 gives the AXI write port. Its reset is rst_core_n.

============  ===  =====  ==========  ======  ==================================
Port          Dir  Width  Clock       Reset   Function
============  ===  =====  ==========  ======  ==================================
axi_awvalid   out  1      clk_div2    0       Write address valid
axi_awready   in   1      clk_div2    n/a     Write address ready
axi_awid      out  4      clk_div2    any     Lowest free ID
axi_awaddr    out  48     clk_div2    any     Doorbell address of the target
axi_awlen     out  8      clk_div2    0       Constant 0, one beat
axi_awsize    out  3      clk_div2    3       Constant 3, eight bytes
axi_awburst   out  2      clk_div2    01      Constant 01, INCR
axi_awlock    out  1      clk_div2    0       Constant 0
axi_awcache   out  4      clk_div2    0000    Constant 0000, device
                                              non-bufferable
axi_awprot    out  3      clk_div2    000     [2] 0, data access. [1:0] the
                                              attribute of the message (section
                                              5.1) while axi_awvalid is high,
                                              00 while it is low. Constant 000
                                              in release 1.0.
axi_awqos     out  4      clk_div2    0       Constant 0
axi_awregion  out  4      clk_div2    0       Constant 0
axi_wvalid    out  1      clk_div2    0       Write data valid
axi_wready    in   1      clk_div2    n/a     Write data ready
axi_wdata     out  64     clk_div2    any     Message data (section 6)
axi_wstrb     out  8      clk_div2    ff      Constant ff
axi_wlast     out  1      clk_div2    1       Constant 1
axi_bvalid    in   1      clk_div2    n/a     Write response valid
axi_bready    out  1      clk_div2    0       1 whenever out of reset
axi_bid       in   4      clk_div2    n/a     Response ID
axi_bresp     in   2      clk_div2    n/a     Response (section 6.4)
============  ===  =====  ==========  ======  ==================================

1.4 Configuration link
----------------------

Table 4 gives the configuration link. Its reset is rst_core_n.

============  ===  =====  ==========  ======  ==================================
Port          Dir  Width  Clock       Reset   Function
============  ===  =====  ==========  ======  ==================================
cfg_valid     in   1      clk_div2    n/a     Word valid
cfg_ready     out  1      clk_div2    0       Word taken. Low until the reset
                                              sweep ends.
cfg_data      in   64     clk_div2    n/a     Packet word (section 3)
============  ===  =====  ==========  ======  ==================================

1.5 Wake port
-------------

Table 5 gives the wake port. Bit r of each bus belongs to target r, so with
N_TARGET = 12 each bus is [11:0]. Its reset is rst_aon_n.

============  ===  ========  ========  ======  ==================================
Port          Dir  Width     Clock     Reset   Function
============  ===  ========  ========  ======  ==================================
aon_wake_req  out  12        clk_aon   0       Wake request (section 7)
aon_wake_ack  in   12        clk_aon   n/a     Wake acknowledge
aon_tgt_off   in   12        clk_aon   n/a     1 while the target is collapsed.
                                               Read on clk_core through
                                               synchronizers.
============  ===  ========  ========  ======  ==================================

=====================
2 Resets at the ports
=====================

2.1 Lengths
-----------

Both resets assert asynchronously and may release at any time, because the
block synchronizes each of them. Table 6 gives the minimum lengths, which are
derived in the Voussoir-IAG Specification, section 6.2.

==========  ==========================================================
Reset       Minimum length
==========  ==========================================================
rst_core_n  16 clk_core cycles, with clk_core running
rst_aon_n   4 clk_aon cycles, with clk_aon running
==========  ==========================================================

2.2 Ports during and after reset
--------------------------------

Table 7 gives what each port does while its reset is asserted and after it is
released. The qualifiers fall as soon as the reset asserts, so no port accepts
a transfer while the logic behind it is in reset.

========================  ====================  ============================================
Ports                     During reset          After release
========================  ====================  ============================================
cfg_ready                 0                     0 until the reset sweep of 256 core cycles
                                                ends. It rises on the 261st clk_core
                                                rising edge after rst_core_n rises, the
                                                second clk_div2 edge after the sweep, and
                                                is then 1 whenever the link can take a
                                                word
axi_awvalid, axi_wvalid   0                     0 until a message is ready. No message can
                                                be sent before a line is enabled.
axi_bready                0                     1 from the release of the clk_div2 domain
clk_div2_out              0                     First rising edge on the third clk_core
                                                rising edge after rst_core_n rises
aon_wake_req              0 (rst_aon_n)         0 until a router posts, and after rst_aon_n
                                                alone until aon_wake_ack is seen low
AXI and link inputs       Ignored               Sampled at clk_div2 edges
aon_wake_ack              Ignored (rst_aon_n)   Synchronized on clk_aon
aon_tgt_off               Ignored (rst_core_n)  Synchronized on clk_core
irq_line                  Not sampled           Stored levels are 0, so a line that is high
                                                is recorded as one change
========================  ====================  ============================================

After rst_core_n all configuration words are 0, which disables all lines. The
doorbell addresses and attributes are 0 and the group-enable register is ff. A
line that is high at the release is recorded as a change of a disabled line
and sends nothing. Enabling it later in level mode at its active level sends
one message. Enabling it in edge mode sends nothing until its next edge.

2.3 A reset of one domain alone
-------------------------------

A rst_core_n alone resets the whole core side and, because rst_core_n is their
ARESETn, the AXI and link partners. Writes outstanding at the reset are
abandoned, and their B responses must not be returned after it. A link packet
cut by the reset is dropped, and the partner begins again with a header.
Events not yet sent are lost. The wake interface keeps running. For each
router that was posting it completes the handshake with the power controller
and lowers aon_wake_req. A post seen before the reset can still raise
aon_wake_req within two clk_aon cycles after rst_core_n asserts. That
handshake completes as usual.

A rst_aon_n alone lowers every aon_wake_req at once and resets the wake state
machines. The AXI port and the link are not affected, and parked lines are
kept. After the release each state machine whose router still posts waits
until aon_wake_ack is low, raises aon_wake_req and completes the handshake.

2.4 The first cycle after a reset
---------------------------------

A cfg_valid offered in the first cycle after rst_core_n is held by the partner
until cfg_ready rises. The AXI partner, reset with the block, starts with
axi_bvalid low. An aon_wake_ack still high in the first cycle after rst_aon_n
delays the next request until it falls.

======================
3 Configuration link
======================

3.1 Transfers
-------------

A word is transferred at a rising edge of clk_div2_out where cfg_valid and
cfg_ready are both 1. Once cfg_valid is high, the partner holds it and
cfg_data stable until the transfer. The partner must not wait for cfg_ready
before raising cfg_valid. cfg_ready is low in reset, until the reset sweep
ends, and while the link holds a word that its destination has not taken. A
line word can wait while its dispatch stage's status queue is full.

3.2 Packets
-----------

A packet is a header word followed by its data words. The operation is
header[63:60]. Table 8 gives the packets. Header bits that the table does not
name are reserved, ignored, and written as 0.

=======  ==================  =====  ========================  ==========================
Op       Name                Words  Header fields             Effect
=======  ==================  =====  ========================  ==========================
1        WRITE_LINES         1 + n  [10:0] first line,        n configuration words, for
                                    [23:16] n - 1             consecutive lines from the
                                                              first
2        WRITE_DOORBELL      1      [57] non-secure, [56]     Doorbell register of the
                                    privileged, [52:48]       target, address and
                                    target, [47:0] address    attribute
3        WRITE_GROUP_ENABLE  1      [7:0] mask                Group-enable register
0, 4-15  Reserved            1                                Ignored
=======  ==================  =====  ========================  ==========================

A WRITE_LINES packet carries 1 to 256 configuration words. Line numbers wrap
from 2047 to 0, so a packet with first line 2040 and 16 words writes lines
2040 to 2047 and 0 to 7. A packet may cross groups, and its words are written
in order. A WRITE_DOORBELL with a target of N_TARGET or above is taken and
ignored, attribute included. In release 1.0 the WRITE_DOORBELL header bits
[57:56] are reserved. Table 9 gives example headers.

===============================  ==================================================
Header                           Meaning
===============================  ==================================================
0x1000_0000_000F_07F8            WRITE_LINES, 16 words from line 2040
0x2003_0000_4000_1000            WRITE_DOORBELL, target 3, address 0x0000_4000_1000,
                                 attribute 00 (axi_awprot 000, as in release 1.0)
0x2205_0000_8000_2000            WRITE_DOORBELL, target 5, address 0x0000_8000_2000,
                                 attribute 10, non-secure (axi_awprot 010)
0x3000_0000_0000_000F            WRITE_GROUP_ENABLE, groups 0 to 3 on
===============================  ==================================================

Packets take effect in the order of their transfer. A line word is written to
its configuration bank within a few core cycles of its transfer, and every
dispatch or recheck of the line that reads the bank afterwards uses it.

=======================
4 Configuration word
=======================

Each line has one 64-bit configuration word. Table 10 gives its layout. The
reset value is 0.

=======  ===========  ===================================================
Bits     Field        Meaning
=======  ===========  ===================================================
[31:0]   event_id     Sent in axi_wdata[63:32]
[36:32]  target       Router and doorbell. N_TARGET or above disables
                      the line.
[39:37]  reserved     Stored and ignored
[40]     enable       1 enables the line
[41]     level_mode   0 edge, 1 level
[42]     polarity     1 active high, 0 active low
[63:43]  reserved     Stored and ignored
=======  ===========  ===================================================

An edge line makes an event on a change to its active level. A level line
makes an event while it is at its active level when it is classified. The full
rules are in the Voussoir-IAG Specification, section 3. For example, the word
0x0000_0703_0000_1234 enables a level line, active high, for target 3 with
event_id 0x1234.

=============
5 Registers
=============

Table 11 gives the registers that the link writes.

=====================  =========  =========  ======  ==============================
Register               Count      Width      Reset   Written by
=====================  =========  =========  ======  ==============================
Configuration word     2,048      64         0       WRITE_LINES
Doorbell address       N_TARGET   48         0       WRITE_DOORBELL [47:0]
Doorbell attribute     N_TARGET   2          00      WRITE_DOORBELL [57:56]
Group enable           1          8          ff      WRITE_GROUP_ENABLE
=====================  =========  =========  ======  ==============================

5.1 Doorbell registers
----------------------

The doorbell register of target r holds the 48-bit address of its messages
and their 2-bit protection attribute. Attribute bit 0, from header bit 56,
marks the writes privileged and drives axi_awprot[0]. Attribute bit 1, from
header bit 57, marks them non-secure and drives axi_awprot[1]. axi_awprot[2]
is always 0, for a data access. The attribute resets to 00, so software that
never sets the bits sees the writes of release 1.0.

Every WRITE_DOORBELL writes the address and the attribute together. A rewrite
replaces both, so a header with bits [57:56] at 0 clears an attribute written
before, and a rewrite of the address alone must repeat the attribute. A
WRITE_DOORBELL with a target of N_TARGET or above changes no register,
attribute included.

A message takes the address and the attribute of its target when it enters
the message FIFO, and keeps them until its write is taken. Messages that
entered the FIFO before the write, or in the same core cycle, keep the old
address and attribute, and later messages take the new ones. When software
rewrites the address and attribute of a target while messages of that target
are queued, each message therefore leaves with the old pair or the new pair,
never with the address of one write and the attribute of another. Software
writes the doorbell of a target before it enables any line of that target.

At the port this gives two rules for the messages of each target, taken in
AW order. The pair changes at most once for each WRITE_DOORBELL of the target,
so the messages never show the old pair, then the new, then the old again. An
event whose line edge comes after the transfer of the WRITE_DOORBELL on the
link carries the new pair.

In release 1.0 the register holds only the address, and axi_awprot is the
constant 000.

5.2 Group-enable register
-------------------------

Bit g enables the sampling of group g (lines 256g to 256g + 255). A change of
the register takes effect within two clk_div4 periods of its transfer. While a
group is disabled its lines are not sampled and make no change, and their
status and configuration are kept. When the group is enabled again, a line
whose level differs from its level when sampling stopped is recorded as one
change. Pulses that begin and end while the group is disabled are not seen.

=============
6 Messages
=============

6.1 Format
----------

Each message is one single-beat write of 64 bits. Table 12 gives the fields
that vary. The other AW and W fields are the constants of Table 3.

===============  ============  ==============================================
Field            Bits          Value
===============  ============  ==============================================
axi_awaddr       [47:0]        Doorbell address of the line's target when the
                               message entered the FIFO
axi_awprot       [2]           0, data access
axi_awprot       [1:0]         Doorbell attribute of the line's target when
                               the message entered the FIFO
axi_awid         [3:0]         Lowest ID free when the write is presented
axi_wdata        [63:32]       event_id of the line
axi_wdata        [31:21]       0
axi_wdata        [20:16]       count, the line's recorded changes
axi_wdata        [15:11]       0
axi_wdata        [10:0]        Line number
===============  ============  ==============================================

The address and the attribute of a message come from the same write of the
doorbell register (section 5.1). axi_wdata has the format of release 1.0,
whatever the attribute.

For example, an event of line 261 with event_id 0x1234 and count 1 writes
0x0000_1234_0001_0105. The count follows the rules of the Voussoir-IAG
Specification, section 3. An edge event carries 1 for a single edge and more
when changes merged. A level event carries the changes recorded since the line
was last classified, which can be 0.

6.2 Channels
------------

AW and W of a message are presented in the same clk_div2 cycle. Each channel
holds its valid and payload until its own handshake, in either order. The AW
payload includes axi_awprot, which carries the message's attribute while
axi_awvalid is high and reads 000 while it is low, from reset on.
The next message is presented on both channels once both have taken the
current one. The block does not wait for B before the next write. With
axi_awready and axi_wready high, the port sends one message every clk_div2
cycle.

6.3 IDs
-------

An ID is in use from the cycle its write is presented until its OKAY or EXOKAY
response, or after an error until its line has been handed back to the router.
An ID whose OKAY or EXOKAY is taken at a clk_div2 edge can be presented by the
write that starts at that edge. At most 16 writes are outstanding, one for each ID, and with 16
outstanding no write is presented. The port therefore keeps its full rate when
each B response comes back within 15 clk_div2 cycles of its AW handshake.

6.4 Responses
-------------

axi_bready is 1 whenever the clk_div2 domain is out of reset. Table 13 gives
the outcome of each response.

========  ========  ==================================================
bresp     Name      Outcome
========  ========  ==================================================
00        OKAY      ID freed. The message is delivered.
01        EXOKAY    Treated as OKAY. Not expected for these writes.
10        SLVERR    The line is handed back to the router of the
                    write's target, which reads its configuration. A
                    line still configured for that target is parked
                    again and a wake is requested for it. A line
                    moved to another target is dispatched to that
                    target, and a disabled line is dropped. The ID is
                    freed when the line has been handed back.
11        DECERR    As SLVERR
========  ========  ==================================================

A line parked again after an error is rechecked after the wake handshake and
sent again if it has an event. A line moved to another target since its
message was built is dispatched to the new target at once. In both cases the
new message carries the event_id current at that time and the doorbell address
and attribute current when it enters the FIFO again. Its count includes 2
added by the re-park, so an edge line is always sent again. A level line is
sent again only if it is still at its active level. A B response with an ID
that is not outstanding is a protocol error of the partner, and its outcome is
not specified.

A write refused for its attribute, for example a non-secure write to a secure
doorbell, must be answered with SLVERR or DECERR, as a write to a collapsed
target must (Voussoir-IAG Integration Notes, section 5). It then follows the
same rule. An OKAY to a refused write, for example from a firewall that
ignores the write, frees the ID as a delivery, and the event is lost. After
an error response the line is parked again, and after the next wake handshake
it is sent with the attribute current at its new FIFO entry. Software that
writes a suitable attribute for the target therefore sees the message
delivered, with the event kept, within the bound that the Voussoir-IAG
Specification, section 2.8, gives. While the attribute stays refused, the
line is parked and sent again after every wake handshake of its target,
without limit, in the same way as a write to a doorbell address that decodes
to no target. An edge line repeats until software rewrites the doorbell,
disables the line or moves it to another target. A level line also stops
when it leaves its active level.

Each round of this loop takes at most one refused write for each parked line
of the target, and the target has one round for each of its wake handshakes.
Other targets keep the port meanwhile, because the FIFO takes messages by
router rank and the ID of each refused write is freed once its line has been
handed back.

==================
7 Wake handshake
==================

Each target has a four-phase handshake on aon_wake_req and aon_wake_ack, with
aon_tgt_off telling the block whether the target is collapsed. Outputs are
driven from clk_aon registers and inputs pass two-stage synchronizers. Table
14 gives the phases for target r.

=====  ================  ===================================================
Phase  Side              Action
=====  ================  ===================================================
1      Block             Raises aon_wake_req[r] when its router has parked
                         lines
2      Power controller  Powers the target, lowers aon_tgt_off[r], and
                         raises aon_wake_ack[r]
3      Block             Rechecks the parked lines, then lowers
                         aon_wake_req[r]. Their messages can still be
                         queued, and one refused after a new collapse is
                         parked again (section 6.4).
4      Power controller  Lowers aon_wake_ack[r]
=====  ================  ===================================================

The power controller must lower aon_tgt_off[r] no later than it raises
aon_wake_ack[r], and keep it low while aon_wake_ack[r] is high. It may raise
aon_tgt_off[r] again only after aon_wake_ack[r] has fallen. It must answer
every request, also for a target that is already on, because a line can be
parked after an error response. The block raises aon_wake_req[r] again only
after it has seen aon_wake_ack[r] low.

While aon_tgt_off[r] is 1, new lines of target r are parked. The router sees a
change of aon_tgt_off a few core cycles later. A message granted just before
the target collapses can still reach the interconnect and be answered with an
error (section 6.4).

=============
8 Ordering
=============

Table 15 gives the outcome wherever requests meet on one line, address or
resource. Rows 2, 3, 4 and 7 are the rules D3, D2, D1 and D4 decided by the
protocol model (Voussoir-IAG Specification, section 12.4).

===  ==============================  ============================================
No.  Case                            Outcome
===  ==============================  ============================================
1    Configuration write to a line   The write wins over every CLASSIFY of the
     against its dispatch, classify  line not yet applied. That CLASSIFY becomes
     or message build                a RELEASE, or is dropped when it holds no
                                     router entry. CFG is then applied, and the
                                     line is dispatched again with the new word.
                                     A CLASSIFY already applied, or a message
                                     already in a router entry or the FIFO,
                                     keeps the old event_id and target. Two
                                     messages of one line in one router leave
                                     in either order.
2    Configuration write to a line   A recheck that has read the old word and is
     against its recheck             not yet queued becomes a RELEASE, which
                                     frees its router entry. A recheck already
                                     queued is applied before CFG under the old
                                     word, and the line is then dispatched again
                                     under the new word.
3    Configuration write to a line   A park that has read the old word and is
     against its re-park             not yet queued takes the new word's enable
                                     and target. A park already queued is
                                     applied before CFG.
4    B error for a line moved or     A moved line is made pending and dispatched
     disabled since its message      to its new target. For a disabled line the
     was built                       failed message is dropped.
5    Two configuration writes to     Applied in transfer order. The last word
     one line                        stays.
6    Status operations of one line   Applied in issue order, through one queue
                                     for each group and one bank for each line.
7    Dispatch bit set again while    The bit stays set, and the pick passes over
     the line is in flight           the line until its CLASSIFY has left the
                                     status queue. While the lowest chunk of 16
                                     lines with a set bit holds only lines in
                                     flight, the stage makes no pick.
8    RECORD, CLASSIFY and RECHECK    One operation for each bank and cycle. A
     on one status word in one       waiting dispatch stage goes first in the
     cycle                           first two cycles of a scanner burst. After
                                     that the scanner goes first while it holds
                                     credit, for at most 68 cycles in a row. The
                                     credit of 68 loses one for each such win
                                     and gains one every four core cycles, so
                                     under steady contention the scanner gets
                                     one cycle in four. Stages are served
                                     round-robin.
9    The same operations back to     Each operation sees the result of the one
     back                            before it through the bypass.
10   Capture and pick of one status  Merged. Changes not in the pick stay for the
     word in one cycle               next pick.
11   Link write against reads at     The link write first, then a read for a
     one configuration bank          recheck, park or sweep, then the dispatch
                                     read. A read waiting behind a write of the
                                     same line gets the new word.
12   Router grants when several      The lowest line is granted, one a cycle,
     groups ask in one cycle         while two entries are free, since the last
                                     is kept for a hand-back. Refused stages
                                     retry the same line, and the lowest
                                     refused line becomes the router's rank.
13   Several routers ready at the    The lowest rank is taken first. Between
     FIFO                            equal ranks the order is free.
14   FIFO full                       Routers keep their ready entries and refuse
                                     grants when only the kept entry is free.
                                     Hand-backs still take it. Dispatch
                                     stages retry and lines keep their dispatch
                                     bits. No event is lost, and held messages
                                     enter the FIFO by router rank.
15   B error                         A line still configured for the write's
                                     target is parked again and sent after that
                                     target's next wake handshake (section 6.4).
                                     Its ID is freed once the router has taken
                                     the line, which never waits for the port,
                                     and other targets keep the port.
16   Doorbell write against a        Messages entering the FIFO in or before the
     message of that target          core cycle of the write use the old address
                                     and attribute, later ones the new pair. No
                                     message mixes the two writes.
17   aon_tgt_off against             The grant counts as on while the router
     aon_wake_ack                    drains. aon_tgt_off must be low from the
                                     rise of aon_wake_ack to its fall.
===  ==============================  ============================================
