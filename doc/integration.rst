.. ===========================================================================
.. integration.rst    Voussoir-IAG integration notes for the SoC
.. ===========================================================================

##############################
Voussoir-IAG Integration Notes
##############################

================
1 Block
================

Voussoir-IAG is a flat hard block with the top module ``iag_top``. It takes
2,048 asynchronous interrupt lines on its west, south and east edges and sends
one AXI4 write for each event on its north edge, to the doorbell address of
one of N_TARGET targets (12 in this build). The ports, registers and packets
are specified in the Voussoir-IAG Interface, and the function in the
Voussoir-IAG Specification. These notes give what the SoC must provide around
the block.

=================================
2 Clocks and the forwarded clock
=================================

Table 1 gives the clock ports.

=============  ======================  ==========  ==================================
Clock          Pin                     Frequency   Note
=============  ======================  ==========  ==================================
clk_core       North edge, middle      850 MHz     From the SoC PLL. Insertion 350 ps
                                                   to clk_core sinks and 420 ps to
                                                   divided sinks.
clk_aon        East edge, south end    19.2 MHz    Asynchronous to every other clock
scan_clk       North edge              100 MHz     Shift mode only
clk_div2_out   North edge, between     425 MHz     Output. clk_core divided by 2.
               link and AXI pins
=============  ======================  ==========  ==================================

The insertion figures are measured from the clk_core pin, at each sink
midway between its early and late arrival. The specification holds the
clk_core sinks to a mean of 350 ps +- 10 ps at SS, the figure of the
neighbouring blocks at the SoC top, and the divided sinks to at most
420 ps at their latest. Table 2 gives run r10 (layout built from commit
266a6cb), with extracted parasitics.

==========  ======  ================  ================  ================
Clock       Sinks   SS mean (ps)      SS latest (ps)    FF mean (ps)
==========  ======  ================  ================  ================
clk_core    15,261  350.7             366.2             211.2
clk_div2    659     355.9             363.7             198.6
clk_div4    6,154   398.7             406.9             248.2
==========  ======  ================  ================  ================

The skew between synchronous clocks at crossing registers is at most
63.5 ps at SS and 55.1 ps at FF (``runs/r10_clock_pairs.txt``). The block
divides clk_core by 2 and by 4 inside, and every divided edge is a clk_core
rising edge.

clk_div2 leaves the block on clk_div2_out. The SoC defines it as a generated
clock on that pin, divided by 2 from clk_core, and times the AXI and link
partners against it. The port budgets of Section 4 count from its edge at the
pin. The partners take clk_div2_out as their port clock, or a clock that the
SoC derives from it, because the block sets the phase of clk_div2 anew at
every rst_core_n. clk_div2_out is low while rst_core_n is asserted and in
shift mode. Its first rising edge after a reset comes on the third clk_core
rising edge after rst_core_n rises.

=========
3 Resets
=========

Both resets are active low, assert asynchronously and may release at any time.
The block synchronizes each of them, and its reset ports need no timing
relation to any clock. Table 3 gives the minimum lengths.

==========  ==========================================  ======================
Reset       Minimum length                              Also resets
==========  ==========================================  ======================
rst_core_n  16 clk_core cycles, with clk_core running   AXI and link partners
rst_aon_n   4 clk_aon cycles, with clk_aon running      Nothing outside
==========  ==========================================  ======================

rst_core_n is the ARESETn of the AXI port and of the configuration link, so
the SoC routes the same reset to the interconnect port and to the link
partner. Writes outstanding at the reset are abandoned, and a link packet cut
by it is dropped. Because clk_div2_out stops during the reset and restarts on
the third clk_core edge after the release, a partner clocked by clk_div2_out
sees ARESETn rise at least two clk_core cycles before its next clock edge.
Such a partner gets no clock edge while rst_core_n is asserted, so it resets
asynchronously on ARESETn. After the release, cfg_ready stays low for the
reset sweep of 256 core cycles.

rst_aon_n resets only the wake interface. It may be asserted alone. The
aon_wake_req outputs fall at once, and each request whose router still has
parked lines is raised again after aon_wake_ack is seen low. A rst_core_n
alone leaves the wake interface running, and it completes each open handshake
on its own. The Voussoir-IAG Interface, section 2, gives the port behaviour in
full.

=======================
4 Port timing budgets
=======================

Table 4 gives the port budgets in the func mode, with the delays that the
block's constraints set. Output delay is the clk_div2 period (2,352.94 ps)
less the valid time. Hold is checked with 0 ps external delay both ways. Every
port is constrained with a BUFx2_ASAP7_75t_R driver and a 5 fF load.

==================  =============  =================  ==========  =============  ===========
Interface           Reference      Outputs valid      Inputs by   Output delay   Input delay
==================  =============  =================  ==========  =============  ===========
AXI write port      clk_div2_out   1,180 ps           940 ps      1,172.9 ps     940 ps
Configuration link  clk_div2_out   1,060 ps           1,180 ps    1,292.9 ps     1,180 ps
Wake port           clk_aon        40%, 20,833 ps     40%         20,833 ps      20,833 ps
Scan, shift mode    scan_clk       40%, 4,000 ps      40%         4,000 ps       4,000 ps
==================  =============  =================  ==========  =============  ===========

Table 5 gives what the budgets leave inside the block, after the setup
uncertainty of clk_div2 (70.6 ps).

==============  ============================================================
Path            Budget inside the block
==============  ============================================================
AXI inputs      2,352.94 - 940 - 70.6 = 1,342 ps from the pin to the first
                register
AXI outputs     1,180 - 70.6 = 1,109 ps from the clk_div2_out edge at its
                pin to the data at the pin
Link inputs     2,352.94 - 1,180 - 70.6 = 1,102 ps from the pin to the first
                register
Link outputs    1,060 - 70.6 = 989 ps from the clk_div2_out edge at its pin
                to the data at the pin
==============  ============================================================

The irq_line inputs are asynchronous and have no budget at the SoC. Inside the
block, the path from each line pin to its first synchronizer stage is bounded
by set_max_delay. The reset ports are bounded in the same way.

Table 6 gives the worst slack at the pins in the whole sign-off run on run
r10, in the func mode with the budgets above, setup at SS and hold at FF
(``scripts/port_slack.py`` on the run's timing files).

==============  ================  ===============  ================================
Interface       Setup at SS (ps)  Hold at FF (ps)  Worst pins (setup, hold)
==============  ================  ===============  ================================
AXI inputs      418.2             54.6             axi_bid[0], axi_wready
AXI outputs     683.5             39.0             axi_awvalid, axi_wdata[6]
Link inputs     591.5             50.9             cfg_data[63], cfg_data[53]
Link output     677.8             83.9             cfg_ready
Wake inputs     633.3             18.2             aon_tgt_off[8], aon_wake_ack[6]
Wake outputs    29,121.7          69.5             aon_wake_req[9]
==============  ================  ===============  ================================

=================================
5 Interconnect obligations
=================================

The block relies on the interconnect to tell it when a message did not reach
its target. Table 7 gives the obligations.

====  ==================================================================
Rule  Interconnect obligation
====  ==================================================================
1     Answer a write to a collapsed target, or to one that is
      collapsing, with SLVERR or DECERR. Never stall the write and never
      drop its response, because a stall blocks the messages of every
      target.
2     Return B only from the target, as awcache 0000 (device
      non-bufferable) requires. An early OKAY would hide a collapse and
      lose the event.
3     Accept AW and W independently, with up to 16 writes outstanding on
      16 IDs, and return B responses of different IDs in any order.
4     Return each B within 15 clk_div2 cycles of its AW handshake, to
      keep the port at one message a clk_div2 cycle. A slower response
      lowers the rate but loses nothing.
5     Return no B for an ID that is not outstanding, and none after
      rst_core_n for a write taken before it.
6     Answer a write refused for its protection attribute (axi_awprot)
      with SLVERR or DECERR. An OKAY to a refused write, as from a
      firewall that ignores it, counts as a delivery and loses the event.
====  ==================================================================

A doorbell address that decodes to no target is answered with DECERR. The line
is then parked again and sent once more after every wake handshake, so
software must write a valid doorbell for each target that it uses.

=======================================
6 Power controller obligations
=======================================

The power controller runs one four-phase handshake for each target on
aon_wake_req[r] and aon_wake_ack[r], and reports the collapse of target r on
aon_tgt_off[r]. Table 8 gives its obligations. The handshake is specified in
the Voussoir-IAG Interface, section 7.

====  ==================================================================
Rule  Power controller obligation
====  ==================================================================
1     Answer every aon_wake_req[r] with aon_wake_ack[r], also for a
      target that is already on.
2     Lower aon_tgt_off[r] no later than it raises aon_wake_ack[r], and
      keep it low while aon_wake_ack[r] is high.
3     Lower aon_wake_ack[r] only after aon_wake_req[r] has fallen.
4     Raise aon_tgt_off[r] before the target stops taking writes, so
      that new lines are parked rather than answered with errors.
5     Drive aon_wake_ack and aon_tgt_off from clk_aon registers, within
      40% of the clk_aon period.
====  ==================================================================

The block treats its grant as target on while it sends the parked lines, and
withdraws aon_wake_req[r] when it is done. The target may collapse again after
aon_wake_ack[r] has fallen. A message already on its way then gets an error
response and its line is parked again.

===========
7 Lines
===========

Lines 0 to 767 (groups 0 to 2) enter on the west edge from the north-west
corner, lines 768 to 1535 (groups 3 to 5) on the south edge from west to east,
and lines 1536 to 2047 (groups 6 and 7) on the east edge northwards, above the
wake pins. Each line is synchronized beside its pin.

Priority is the line number, and line 0 is the highest, so the most urgent
sources are wired to the lowest lines. A line must hold each level for longer
than one clk_div4 period (4.71 ns) to be seen for certain. Every glitch that
is sampled counts as two changes, its rise and its fall, which may be recorded
together or apart. Unused lines are tied to a constant and left
disabled.

===============
8 Scan hookup
===============

The block has 16 scan chains from scan_in[15:0] to scan_out[15:0], stitched by
location after placement and reordered by clock leaf once the clock trees
are built. The chains hold 1,383 or 1,384 flops each in run r10, and
``4_cts.scan_chains.txt`` of the flow gives each chain's order, its clock
domains and its three lockup latches; every flop drives the next SI from
QN, so each position inverts once. The test
controller drives the pins as follows:

* scan_mode is 1 for the whole test and 0 in functional operation. It passes
  scan_clk to every internal clock, holds the dividers and clk_div2_out, and
  passes rst_core_n and rst_aon_n straight to the logic.
* scan_en is 1 to shift. It also opens every clock gate.
* scan_clk runs at up to 100 MHz. The scan ports are timed with 40% of its
  period each way.
* rst_core_n and rst_aon_n are held high during the shift.

The reset synchronizers and the two divider registers are the only registers
outside the chains.

=================
9 Power supply
=================

The block's supply pins are on its M8 and M9 mesh. The static IR drop inside
the block is at most 3% on each rail, with each SRAM macro at its stated power
(1.4 mW for 256x64, 0.9 mW for 64x64, 0.8 mW for 256x32, 18.2 mW in all). The
drop of the SoC grid to the block's pins adds to this and is budgeted by the
SoC. SLVT cells are at most 25% of the block's cells (0.04% in run r10).

Table 9 gives the block's power and drop in the whole sign-off run on run
r10, at the typical corner with the activity of the workload run (12.9 us,
every pin annotated), and the static drop with ideal supplies at the M9
supply pins.

==============================  ==============================================
Figure                          Run r10 sign-off
==============================  ==============================================
Total power                     97.2 mW
Memories                        68.6 mW: 50.4 mW from their Liberty power
                                and 18.2 mW stated in Table 33 of the
                                specification, added per macro
Clock network                   7.9 mW
Registers, logic                16.5 mW, 4.3 mW
Leakage                         2.1 mW
Static IR drop, VDD             0.85% (5.98 mV, at the message FIFO's address
                                memory)
Static IR drop, VSS             0.89% (6.25 mV, at status bank 0's memory)
==============================  ==============================================

The sign-off's power check gives each memory the power of its Liberty view
at the workload's activity and adds the power that the specification states
for it (Table 33 there), and its IR-drop analysis draws the same per-macro
figure (4.48 to 5.61 mW for each 64x64 register file, 3.83 to 3.86 mW for each
256x64, 3.22 mW for each 256x32, read from that run's power and IR scripts).
So the drop in Table 9 holds every memory at more than its stated power. The
kit's memories are abstracts, so the memory figure is an estimate. Glitch power is left out, because the
activity comes from a simulation without cell delays.

=================
10 Software
=================

After a reset, software waits for cfg_ready before it relies on the link. It
writes the doorbell of each target it uses, then the configuration words of
its lines. Every line is disabled after reset and every group is enabled. A
level line already at its active level when it is enabled sends one message.
A line may be moved to another target at any time. If a write of the line to
its old target is then answered with an error, the line is classified again
for its new target, and a line disabled meanwhile sends nothing more.

=================
11 Hand-off views
=================

``make views`` builds the hand-off views from the final database into
``build/flow/views/``, and ``make final`` gives the GDS. Table 10 gives
them. Timing in every view rests on the SRAM macros' typical-only timing
model with a 10% derate, and its figures are estimates.

==========  ================================================================
View        Contents
==========  ================================================================
GDS         ``6_final.gds``, the routed layout. The SRAM macros are the
            kit's abstracts and carry no layout of their own.
LEF         ``iag_top.lef``, outline and pins with their layers; every
            layer in use is blocked over the die
Liberty     ``iag_top_ss.lib`` and ``iag_top_ff.lib``, timing models of the
            ports in the func mode, each written in a session that loaded
            only its own corner
Netlist     ``iag_top.v``, routed Verilog netlist with the scan chains
            stitched
SPEF        ``iag_top.spef``, parasitics extracted from the routed layout
SDC         ``iag_top.MODE.CORNER.standalone.sdc`` for the func and shift
            modes at ss and ff, the constraints that integration reads;
            ``iag_top.func.sdc`` and ``iag_top.shift.sdc``, the constraints
            as the final stage read them, for the flow only
==========  ================================================================

Table 11 says what each view of run r10 was read or checked with
(``make check-views`` for the LEF and Liberty, one session a corner), and
what it leaves out.

==========  ==============================================  ==============================================
View        Read or checked with                            Leaves out
==========  ==============================================  ==============================================
GDS         The sign-off's DRC and LVS read it              Layout of the SRAM macros (abstracts only)
LEF         Read back into the timer: its 2,356 signal      Every layer in use is blocked over the die;
            pins are exactly the routed netlist's port      no antenna figures
            bits
Liberty     Read back with the netlist of an empty          Exceptions with -through or -to (tighter
            wrapper, linked, and timed: the clock-to-       than the block on the scanner's multicycle
            output arrival at 147 outputs lies within       path); the 5% and 10% derates, which the
            1.1 ps (SS) and 0.6 ps (FF) of the block's      SoC applies; the divided capture clocks
            own timing at the same ports, and the setup     (inputs are timed against the next clk_core
            and hold figures of the 73 AXI and link         edge); the wake, reset, scan and line
            inputs lie 12.6 to 53.0 ps above the            inputs, which the block bounds by
            block's (never below), both without derates     set_max_delay, were not compared
Netlist     The scan shift simulation reads the final       Power pins
            netlist it is written from, with the chain
            order of ``4_cts.scan_chains.txt``
SPEF        Read by the Liberty check's block session       Coupling capacitance (grounded caps only);
                                                            one set of extraction rules
SDC         Each standalone file read back beside the       Comments, so the reasons of the exceptions;
            sign-off constraints (``make check-handoff-     the choice of the register that the port
            sdc``), every path group and port group of      budgets count from, which each file holds
            its mode and corner keeping its worst setup     fixed for its corner
            and hold slack within 0.5 ps
==========  ==============================================  ==============================================

The timing models are written from the func constraints without their
``set_driving_cell`` line (``iag_top.model.sdc``), so that the top's own
drivers are not counted twice. They carry the cells' nominal delays: the
writer leaves out the constraints' derates, so the SoC's own derates on the
block's arcs apply to them. Exceptions with ``-through`` or ``-to``,
such as the scanner's multicycle path, are left out of the models, which
are therefore tighter than the block on those paths. For the views of run
r10 the slow model gives axi_awvalid 553 to 1,115 ps after a rising
clk_core edge and the fast model 294 to 550 ps, over its clk_core arcs and
the load range.

The AXI and link inputs are captured by clk_div2 registers, and the models
give their setup and hold arcs against clk_core at the block's pin. Timed
against the next clk_core edge, as the model must be, an input has one
core period where the block gives it two, so the models are tighter than
the block there by a core period. Against the capturing edge, the check on
the views of run r10 (``runs/r10_views_check.txt``) finds the models' setup
figures 23.3 to 53.0 ps (SS) and 12.6 to 27.2 ps (FF) above the block's and
their hold figures 20.8 to 26.1 ps (SS) and 11.3 to 14.0 ps (FF) above it:
the models are pessimistic, never optimistic. The block asks an AXI or
link input to hold 175.7 to 282.3 ps (SS) and 108.6 to 166.2 ps (FF) after
the clk_core edge at its pin (axi_wready the most at SS), because the inputs'
paths are short against the tree's 350 ps of insertion; a SoC top whose
launching registers sit at the same insertion meets that by construction.

Time the models with a propagated clock, as a routed SoC top does. With an
ideal clock at the block's pin, the timer takes the model's clock-tree
path off the capturing edge, the latest sink's for hold, and every input's
hold figure reads 399.0 ps lower at SS and 252.2 ps lower at FF (the same
check, printed and not judged): the model then hides hold misses at the
inputs.

The SoC reads the standalone SDC of the mode and corner that it times
(``iag_top.func.ss.standalone.sdc`` for the func mode at SS). The sign-off
constraints under ``constraints/`` source a helper from the sign-off
install, which sets each clocked port's delay from the register whose
clock arrival is nearest the mean, chosen while the file is read. The
views stage reads them once more in a session of its own for each mode
and corner, with the final database and the views' SPEF as a consumer
reads them, and the timer writes them back with that register named as
the delay's ``-reference_pin``. The pick is near a tie among many
registers and follows the session's state: made in the views session
with both modes loaded, it chose another clk_core register on the release
1.1 layout than a plain session, and the hold figure of scan_out[4] moved
by 15.5 ps, so each file now comes from a plain session. The file then sources nothing, names no file on this
machine and names leaf pins only, as the sign-off reads the layout flat.
Because the register is chosen from one corner's delays, each corner has
a file of its own: in run r10 the clk_core ports count from
``g_dispatch[4].u_dispatch.bitmap_q[170]$_SDFF_PP0_/CLK`` at SS and from
``u_scanner.acc_q[3936]$_SDFF_PP0_/CLK`` at FF.

The standalone file holds the same constraints in the timer's own form.
The driving cell (with zero input transition), the 5 fF load and the
port delays are set port by port, the derates are one early and one late
line for cells and nets with the macros' derates on their Liberty cells,
and every clock is propagated. The exceptions keep their ``-from`` and
``-to`` objects (none uses ``-through``), and no clock latency is set.
The writer drops every comment, so the reasons of the exceptions are
found in the constraints under ``constraints/`` only.

Read back on run r10 (``make check-handoff-sdc RUN=r10``, the final
database with the views' SPEF, ``runs/r10_handoff_sdc.txt``), every path
group and port group kept its worst setup and hold slack to within
0.001 ps in each of the four files, 72 figures against a tolerance of
0.5 ps. The func mode's worst figures at SS were 36.4 ps of setup and
33.5 ps of hold, both in clk_core. Each file also equals, line by line,
the timer's writing of the sign-off constraints read in the check.

The equality holds for the views' parasitics. With the sign-off's own
extraction (the same check with ``HANDOFF_SPEF`` set to the SS or FF
SPEF of the whole sign-off run on r10), the helper picks other registers
while the standalone files keep theirs, and the figures moved by up to
7.3 ps (shift mode at SS, setup at aon_wake_req[9]). Do not turn the
reference pins into plain numbers by adding the register's arrival. The
timer then gives the output paths no reconvergence credit, and the
crossing bound from clk_aon (``set_max_delay -ignore_clock_latency``),
which leaves a reference register's arrival out, keeps it once it is part
of the number. In a trial of that form on layout r10 with the same check,
the outputs read up to 33.5 ps worse than with the sign-off constraints
at SS, and scan_out[15], which that bound times, 323.5 ps better.

The final stage's ``iag_top.func.sdc`` and ``iag_top.shift.sdc`` are
written with both corners loaded and before extraction. Their
``set_driving_cell`` names the slow library, so a session with only the
fast Liberty cannot read them, and at SS they gave port slack up to
7.4 ps away from the sign-off constraints (the same check on run r10).

=================
12 Pins by edge
=================

Table 12 gives the block's signal pins by die edge in run r10, as
``scripts/pin_sides.py`` reads them from the LEF abstract of ``make
views``. Positions run from the die's south-west corner, west to east on
the north and south edges and south to north on the east and west edges.
The die is 260.28 x 217.35 um. The pins of an edge alternate between its
two layers; supply pins are on the M8 and M9 mesh (Section 9).

=====  =====  ===============  ======  ======  ==============================================
Edge   Pins   Span (um)        Per um  Layers  Ports, in the order the edge meets them
=====  =====  ===============  ======  ======  ==============================================
North  270    8.2 to 252.1     1.11    M5, M7  cfg_valid, cfg_ready, cfg_data[63:0],
                                               scan_in[15:0] and scan_out[15:0] interleaved,
                                               scan_en, scan_mode, scan_clk, rst_core_n,
                                               clk_div2_out, clk_core, the AXI write port
                                               (axi_aw*, axi_b*, axi_w*, 166 pins)
East   550    3.2 to 214.2     2.61    M4, M6  aon_wake_req[11:0], aon_wake_ack[11:0] and
                                               aon_tgt_off[11:0] interleaved, clk_aon,
                                               rst_aon_n, irq_line[2047:1536]
South  768    3.2 to 257.1     3.02    M5, M7  irq_line[1535:768]
West   768    3.2 to 214.2     3.64    M4, M6  irq_line[767:0]
=====  =====  ===============  ======  ======  ==============================================

=====================
13 Instantiating
=====================

The block is one hard macro, ``iag_top``, with N_TARGET = 12 fixed in its
netlist. The SoC places it from the LEF abstract, connects VDD and VSS to
its M8 and M9 mesh, and times it with the Liberty model of each corner in
a session of its own. A Verilog instance names every port::

    iag_top u_iag (
      .clk_core     (clk_core),      .rst_core_n (rst_core_n),
      .clk_aon      (clk_aon),       .rst_aon_n  (rst_aon_n),
      .irq_line     (irq_line),      // [2047:0], asynchronous
      .cfg_valid    (cfg_valid),     .cfg_ready  (cfg_ready),
      .cfg_data     (cfg_data),      // [63:0], on clk_div2_out
      .clk_div2_out (clk_div2_out),
      .axi_awvalid  (axi_awvalid),   .axi_awready (axi_awready),
      .axi_awid     (axi_awid),      .axi_awaddr  (axi_awaddr),
      .axi_awlen    (axi_awlen),     .axi_awsize  (axi_awsize),
      .axi_awburst  (axi_awburst),   .axi_awlock  (axi_awlock),
      .axi_awcache  (axi_awcache),   .axi_awprot  (axi_awprot),
      .axi_awqos    (axi_awqos),     .axi_awregion (axi_awregion),
      .axi_wvalid   (axi_wvalid),    .axi_wready  (axi_wready),
      .axi_wdata    (axi_wdata),     .axi_wstrb   (axi_wstrb),
      .axi_wlast    (axi_wlast),
      .axi_bvalid   (axi_bvalid),    .axi_bready  (axi_bready),
      .axi_bid      (axi_bid),       .axi_bresp   (axi_bresp),
      .aon_wake_req (aon_wake_req),  .aon_wake_ack (aon_wake_ack),
      .aon_tgt_off  (aon_tgt_off),   // [11:0] each, on clk_aon
      .scan_clk     (scan_clk),      .scan_mode  (scan_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in),       .scan_out   (scan_out)  // [15:0]
    );

In functional operation scan_mode and scan_en are tied low (Section 8).


=================
14 Release 1.1
=================

Release 1.1 adds an AXI protection attribute to the doorbell register of
each target. Software writes it with the doorbell address, in header bits
[57:56] of WRITE_DOORBELL, and every message to that target carries it on
axi_awprot[1:0] (Voussoir-IAG Interface, section 5.1). The attribute resets
to 00, which gives the writes of release 1.0. The change is a functional ECO
on the routed database of layout r10: every cell of release 1.0 keeps its
place, and the pins, their order and the outline do not change. The figures
of this section are from the release 1.1 ECO layout built by ``make
eco-layout`` at commit 6d0cc7e, unless they name another run.

14.1 Pins
---------

Table 13 gives the pins whose behaviour changes. Every other pin behaves as
in release 1.0.

================  ===========================  ============================================
Pin               Release 1.0                  Release 1.1
================  ===========================  ============================================
axi_awprot[1:0]   Constant 00                  Attribute of the message while axi_awvalid
                                               is high, 00 while it is low and from reset.
                                               Each bit has a new BUFx2 port buffer.
axi_awprot[2]     Constant 0                   Constant 0
axi_wdata[22:21]  Message data, 0 in practice  Constant 0, the port buffers fed from a tie
                                               cell
================  ===========================  ============================================

axi_awprot[1:0] launch from clk_div2 registers through the axi_awvalid gate
and are held to the AXI output budget of Table 4, as the other AXI outputs
are. axi_wdata keeps the format of release 1.0 whatever the attribute.

14.2 Registers and scan chains
------------------------------

Table 14 gives the registers that release 1.1 adds, 26 flops in all.

=====================================  =====  ========================  =======  ===============================
Register                               Flops  Clock                     Chains   Holds
=====================================  =====  ========================  =======  ===============================
u_cfg_link.db_prot_q[1:0]              2      clk_div2                  15       Attribute of the last
                                                                                 WRITE_DOORBELL, beside
                                                                                 db_addr_q
g_router[r].u_router.doorbell_prot_q   24     clk_core, gated by the    4 to 11  Attribute of target r, loaded
[1:0], r = 0 to 11                            router's clock gate                with doorbell_q
=====================================  =====  ========================  =======  ===============================

rst_core_n sets every attribute to 00, and rst_aon_n alone keeps them. The
attribute crosses from clk_div2 to clk_core beside the doorbell address, as
a single-cycle path with no timing exception.

Each new flop is a scan flop (SDFHx1), inserted in its chain just ahead of a
sibling register on the same clock leaf net, so no lockup latch is added and
the chains keep their three. The ECO also joins the synchronizer pair of
u_aon_if.u_sync_post bit 8 in chain 15, which the clock-tree order of
release 1.0 had split, so stage2_q[8] now follows stage1_q[8]. The chains
hold 1,383 to 1,387 flops each, and ``build/eco_flow/7_patch.scan_chains.txt``
gives their order in the format of Section 8. The scan shift simulation
passed a pattern through all 16 chains of the release 1.1 netlist with that
order (own checks on the ECO layout, ``build/eco_checks``).

14.3 Clocks and timing
----------------------

The 26 flops add 24 sinks to clk_core and 2 to clk_div2. Table 15 gives the
insertion of release 1.1 in the own clock report on the ECO layout, with
extracted parasitics, measured as Table 2 is.

==========  ======  ================  ================  ================
Clock       Sinks   SS mean (ps)      SS latest (ps)    FF mean (ps)
==========  ======  ================  ================  ================
clk_core    15,285  350.9             366.5             211.4
clk_div2    661     355.6             363.5             198.5
clk_div4    6,154   398.7             407.1             248.2
==========  ======  ================  ================  ================

The skew between synchronous clocks at crossing registers is at most
63.6 ps at SS and 55.3 ps at FF in the same report.

Table 16 gives the timing of release 1.1 beside release 1.0. The router's
timer figures are from the timing report of each layout's final stage, with
the flow's extraction. The sign-off figures of release 1.0 are from the
whole sign-off run on r10 (Table 6), and those of release 1.1 from the
whole sign-off run of its configuration (run w11, commit 6d0cc7e).

==================================  ========================  ========================
Figure                              Release 1.0 (layout r10)  Release 1.1
==================================  ========================  ========================
Router's timer, func setup at SS,   +36.4 ps                  +34.9 ps
clk_core
Router's timer, shift hold at FF    +13.5 ps                  +13.5 ps
Sign-off, func setup at SS          +44.2 ps                  +40.8 ps
Sign-off, shift hold at FF          +10.6 ps                  +10.6 ps
Port skew (sign-off)                285.1 ps                  285.3 ps
Power, IR drop (sign-off)           97.2 mW, 0.89%            97.3 mW, 0.89%
==================================  ========================  ========================

14.4 Hand-off views
-------------------

``make eco-layout`` places the change on the final database of release 1.0
(``build/flow/6_final.odb``) in ``build/eco_flow/``. Its patch stage
(``7_patch``) adds the cones of the changed endpoints with every released
cell held and routes the changed nets. The released hold ECO stage
(``7_eco``) and final stage (``8_final``) then pad, fill and check it, and
``8_final.gds`` is the GDS. ``make eco-views`` writes the hand-off views of
that layout into ``build/eco_flow/views/``, one session a corner, as ``make
views`` does for release 1.0 into ``build/flow/views/``. The files have the
names of Table 10. Table 17 gives what differs from the views of release
1.0.

==========  ================================================================
View        Release 1.1 against release 1.0
==========  ================================================================
GDS         ``build/eco_flow/8_final.gds``. 217 cells added and 4 swept,
            362 nets routed again.
LEF         The same file, byte for byte
Liberty     Clock-to-output arcs on axi_awprot[1:0], as on axi_awvalid. No
            arcs on axi_wdata[22:21], which are constant.
Netlist     The 26 flops and their cones, the two port buffers, the tie
            cell and 14 buffers of the new nets' design-rule repair, with
            the chains stitched in the order of
            ``7_patch.scan_chains.txt``
SPEF        Extracted from the ECO layout
SDC         Standalone files written again on the ECO layout, with the
            reference registers of Table 18
==========  ================================================================

The hand-off SDC of release 1.1 is the standalone one, as for release 1.0.
The SoC reads ``iag_top.MODE.CORNER.standalone.sdc`` of the mode and corner
that it times, and Section 11 applies to it in full. The constraints under
``constraints/`` are the same for both releases, but the views stage picks
each port delay's reference register again on the ECO layout, so the files
of the two releases name other registers. Table 18 gives them. clk_aon
counts from u_aon_if.u_sync_ack.stage1_q[7] in both.

=======================  =====================================  =======================================
Mode, corner, clock      Release 1.0 (run r10)                  Release 1.1
=======================  =====================================  =======================================
func, SS, clk_core       g_dispatch[4].u_dispatch.bitmap_q      g_dispatch[1].u_dispatch.s2_line_q[6]
                         [170]
func, FF, clk_core       u_scanner.acc_q[3936]                  g_dispatch[7].u_dispatch.bitmap_q[85]
shift, SS, scan_clk      u_scanner.acc_q[1410]                  g_router[11].u_router.ent_event_id_q
                                                                [109]
shift, FF, scan_clk      g_dispatch[5].u_dispatch.s3_router_q   u_scanner.acc_q[2361]
                         [1]
=======================  =====================================  =======================================

Take the SDC, SPEF, netlist and Liberty of one release together. Read back
on the ECO layout (``make check-handoff-sdc`` with ``FINAL_DIR`` and
``FINAL_STAGE`` set to the ECO's files, report
``build/eco_checks/handoff_sdc/eco_handoff_sdc.txt``), every path group and
port group kept its worst setup and hold slack to within 0.001 ps in each
of the four files, 72 figures against a tolerance of 0.5 ps.

14.5 What integration does differently
--------------------------------------

Table 19 gives what a chip that takes release 1.1 must do beyond Sections 1
to 13.

====  ==================================================================
Item  Change for release 1.1
====  ==================================================================
1     Connect axi_awprot[2:0] to the AWPROT of the interconnect port.
      An AWPROT tied to 000 at the SoC top, which the constant pins of
      release 1.0 allowed, must be connected.
2     Time axi_awprot[1:0] as AXI outputs against clk_div2_out, with the
      budget of Table 4. A case analysis or false path that the SoC's
      constraints set on them for release 1.0 must be removed.
3     Make every firewall and target on the path of the messages meet
      rule 6 of Section 5, since a write refused for its attribute and
      answered with OKAY loses the event.
4     Make the scan patterns again from the release 1.1 netlist with the
      chain order of ``build/eco_flow/7_patch.scan_chains.txt``.
5     Have software write each target's attribute with its doorbell
      address (Section 10). A rewrite of the address alone must repeat
      the attribute.
====  ==================================================================

14.6 Checks of release 1.1
--------------------------

Table 20 gives the checks that have run on release 1.1. The own checks ran
on the ECO layout into ``build/eco_checks``.

================================  ==============================================  ===========================
Check                             Result                                          Run
================================  ==============================================  ===========================
Equivalence                       Final netlist equivalent to the patched RTL     ``make eco-equivalence``
Clock report                      Passed, both modes at SS and FF                 Own checks
SLVT share                        0.04%                                           Own checks
Reset from X                      7 control outputs known, axi_awprot among them  Own checks, release 1.1
                                                                                  synthesis netlist
Scan shift                        Passed, 16 chains                               Own checks
Floorplan and scan targets        19 of 19, with 137 keep-out faults inherited    ``make eco-check-floorplan``
                                  from layout r10's routed DEF
Views, hand-off SDC               Passed, read-back 4 of 4                        Own checks
Sign-off lock, design, bench      Passed, 17 bench items                          Partial sign-off runs
Sign-off frozen layout            6 of 6                                          Partial sign-off run
Sign-off structure                7 of 7                                          Partial sign-off run
Whole sign-off                    SIGNOFF PASS                                    ``make signoff-1.1``, w11
================================  ==============================================  ===========================

14.7 Release 1.0
----------------

Release 1.0 stays buildable from the frozen RTL, and its layout r10 is
untouched by the ECO. A chip that does not take release 1.1 keeps the views
of Section 11 from ``build/flow/views/`` with the figures of Sections 2 to
12, and they stay valid for it. Both releases share the LEF, so the SoC
floorplan is the same for either.

===============================
15 Release 1.2, the 1 GHz grade
===============================

Release 1.2 is the 1 GHz speed grade of release 1.1 (Voussoir-IAG
Specification, section 2.9). It has the registers and software view of
release 1.1 and its function with three defects repaired (Section 15.5),
takes clk_core at 1,000 MHz, and drops into the same
place at the SoC top: its outline, pins and pin order are release 1.1's,
and its LEF view is release 1.1's byte for byte. It is laid out afresh, so
its GDS, netlist, SPEF, timing models and scan chain order are its own.
The figures of this section are from the grade's layout built by ``make
grade-final`` (run r17), and from sign-off runs where they name one.

15.1 Clocks and port budgets
----------------------------

clk_core runs at 1,000 MHz, clk_div2 and the forwarded clk_div2_out at
500 MHz and clk_div4 at 250 MHz. clk_aon and scan_clk are unchanged. The
external delays of Table 4 stay as they are in picoseconds, so the budgets
inside the block shrink with the clk_div2 period. Table 21 gives them after
the setup uncertainty of clk_div2 (70.6 ps).

==============  ============================================================
Path            Budget inside the block at 500 MHz
==============  ============================================================
AXI inputs      2,000 - 940 - 70.6 = 989.4 ps from the pin to the first
                register
AXI outputs     2,000 - 1,173 - 70.6 = 756.4 ps from the clk_div2_out edge
                at its pin to the data at the pin
Link inputs     2,000 - 1,180 - 70.6 = 749.4 ps from the pin to the first
                register
Link outputs    2,000 - 1,293 - 70.6 = 636.4 ps from the clk_div2_out edge
                at its pin to the data at the pin
==============  ============================================================

The bounds on the asynchronous inputs (irq_line and the resets into their
synchronizers) and the func-mode scan port budgets follow the core period:
1,000 ps and 400 ps. With 16 AXI IDs the port keeps one message per
clk_div2 cycle only while each B response comes back within 15 clk_div2
cycles of its AW handshake, which is 30.0 ns at 500 MHz (35.3 ns for
releases 1.0 and 1.1). An interconnect that answers later lowers the rate
to 16 messages in N + 1 cycles for a response after N cycles, for example
941 per 1,000 cycles at 16 and 800 at 19 (Voussoir-IAG Specification,
section 4.3).

Table 21a gives the worst slack at the pins in the grade's whole sign-off
runs w18 and w19 on layout r17, which gave the same figures, in the func
mode with these budgets, setup at SS and hold at FF
(``scripts/port_slack.py`` on the runs' timing files).

==============  ================  ===============  ================================
Interface       Setup at SS (ps)  Hold at FF (ps)  Worst pins (setup, hold)
==============  ================  ===============  ================================
AXI inputs      262.0             48.8             axi_bid[2], axi_wready
AXI outputs     386.7             40.9             axi_awprot[0], axi_awid[2]
Link inputs     255.7             39.3             cfg_valid, cfg_data[59]
Link output     327.7             54.0             cfg_ready
Wake inputs     419.5             21.7             aon_tgt_off[3], aon_wake_ack[9]
Wake outputs    29,092.1          65.5             aon_wake_req[0], aon_wake_req[8]
Scan inputs     121.8             25.1             scan_in[13], scan_in[7]
Scan outputs    173.7             100.6            scan_out[1], scan_out[11]
==============  ================  ===============  ================================

15.2 Hand-off views
-------------------

``make grade-views`` writes the views of the grade's final layout into
``build/grade_flow/views/`` with the names of Table 10, one session a
corner, as for the releases. Table 22 gives what differs from release 1.1.

==========  ================================================================
View        Release 1.2 against release 1.1
==========  ================================================================
GDS         ``build/grade_flow/6_final.gds``, a new layout in the same
            outline
LEF         The same file, byte for byte
Liberty     Timing models written with the grade's constraints, so their
            arcs are timed for clk_core at 1,000 ps
Netlist     The grade's netlist, with its own scan chain order
            (``build/grade_flow/4_cts.scan_chains.txt``)
SPEF        Extracted from the grade's layout
SDC         Standalone files of the grade's constraints, with the reference
            registers of Table 23
==========  ================================================================

Table 23 gives the register from which each standalone SDC counts the port
budgets of its clock. As for the releases, the files of one release go
together with that release's netlist, SPEF and Liberty.

=======================  ===============================================
Mode, corner, clock      Reference register of the port budgets
=======================  ===============================================
func, SS, clk_core       g_router[1].u_router.ent_event_id_q[18]
func, FF, clk_core       g_dispatch[0].u_dispatch.bitmap_q[1]
shift, SS, scan_clk      g_router[11].u_router.ent_event_id_q[137]
shift, FF, scan_clk      g_router[9].u_router.ent_event_id_q[43]
=======================  ===============================================

clk_aon counts from u_aon_if.u_sync_post.stage2_q[9] at SS and from
u_aon_if.release_q[0] at FF (run r17's views). Read back on r17 (``make
grade-own-checks``), every path group and port group of the four
standalone files kept its worst setup and hold slack within 0.5 ps of the
sign-off constraints, 72 figures (run record r15, section 5), as on r12f
(``runs/r12_handoff_sdc.txt``).

15.3 What integration does differently
--------------------------------------

Table 24 gives what a chip that takes release 1.2 must do beyond what
release 1.1 asks (Section 14.5).

====  ==================================================================
Item  Change for release 1.2
====  ==================================================================
1     Drive clk_core at 1,000 MHz with the setup uncertainty of Table
      20 and time the AXI and link ports against clk_div2_out at
      500 MHz with the external delays of Table 4.
2     Make the interconnect answer every message write within 15
      clk_div2 cycles of its AW handshake, 30.0 ns, where the full
      message rate is needed.
3     Read the grade's timing models and standalone SDC; those of
      release 1.1 are timed for 850 MHz.
4     Make the scan patterns from the grade's netlist with its chain
      order.
5     Budget at most 125 mW for the block at the workload at TT.
====  ==================================================================

15.4 Checks of release 1.2
--------------------------

Table 25 gives the checks that have run on release 1.2, on layout r17
unless the run says otherwise.

================================  ==============================================  ===========================
Check                             Result                                          Run
================================  ==============================================  ===========================
RTL                               Release 1.1's patched sources with the grade's  ``make grade-src``
                                  RTL patch, byte for byte
Equivalence                       Placed netlist equivalent to the RTL            ``make grade-equivalence``,
                                                                                  CI
Clock report                      Passed: clk_core mean insertion 353.3 ps at     Own checks
                                  SS (350 +- 10), crossing skew 38.3 ps at most
SLVT share                        11.55%                                          Own checks
Starting utilization              Missed: 52.45% against 46% +- 1                 Own checks
Reset from X                      7 control outputs known                         Own checks, grade's
                                                                                  synthesis netlist
Scan shift                        Passed, 16 chains of 1,619 to 1,621 flops       Own checks
Floorplan and scan targets        19 of 19 on the placed, routed and final        Own checks
                                  layouts, no cell in a keep-out
Views check                       Passed at SS and FF                             Own checks
Bench, unit bench at 1 GHz        12 runs and the absorption bench pass (78       ``make grade-bench``,
                                  core cycles)                                    ``make grade-unit``, CI
Repair tests                      Seven tests pass at 12 and 24 targets, 850      ``make repair-tests``, CI
                                  and 1,000 MHz
Write-response latency            1,000 messages per 1,000 clk_div2 cycles at     ``make grade-b-latency``
                                  15 cycles, 941 at 16, 800 at 19
Whole sign-off                    No verdict: 23 checks had passed when the       ``make signoff-1.2``, w18
                                  session ended during the port audit.
                                  SIGNOFF PASS, 29 passed (about seven hours)     ``make signoff-1.2``, w19
================================  ==============================================  ===========================

15.5 Defects of releases 1.0 and 1.1
------------------------------------

Releases 1.0 and 1.1 carry three defects that release 1.2 repairs in its
RTL (Voussoir-IAG Specification, section 2.9, Table 4e). Table 25a gives
each with what a chip that keeps release 1.0 or 1.1 can do about it.

===================================  =========================================
Defect in releases 1.0 and 1.1       What a chip that keeps them can do
===================================  =========================================
The port stops for good when every   Nothing in the interconnect avoids it for
ID holds a write refused with        certain, since a collapse or a refused
SLVERR or DECERR and the line's      attribute can meet a full FIFO. A
router holds only built messages.    rst_core_n clears it, and the events not
Other targets are blocked too.       yet sent are lost.
A WRITE_DOORBELL transferred less    Software writes every doorbell again
than two clk_core cycles before      after cfg_ready rises, before it enables
rst_core_n is loaded after the       a line.
reset, and an unknown one can be
loaded at power-up.
The rate falls below one message     Spread the busy lines over several
per clk_div2 cycle when the lines    targets and groups. The rate from all
of one target, or one group's lines  lines over all targets is 1,000.
toggling, carry the load (987 to
997 and 530 to 605 from one target,
966 to 996 from one group).
===================================  =========================================
