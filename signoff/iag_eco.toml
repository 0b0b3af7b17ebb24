# ============================================================================
# iag_eco.toml    Sign-off of release 1.1, the functional ECO
# ============================================================================

include = "signoff/iag.limits.toml"
name    = "iag-eco"
design  = "eco/design.json"
# Timing at 144,000 placed cells takes about half an hour a corner and mode
# with one thread. The timer's port audit of the func mode at SS takes
# longer: in the whole run on r09 of 2026-12-26 it stopped at its 120-minute
# limit (patience 2) after 1,320 ports, while the shift mode's audit
# finished with 2,313 in 106 minutes; an earlier whole run of r09 had
# reached 2,072 func ports after 118 minutes. Every tool time-out is
# therefore four times the default.
patience = 4

[files]
synth = "build/eco_flow/1_synth.v"
def   = "build/eco_flow/8_final.def"
gds   = "build/eco_flow/8_final.gds"

# ---------------------------------------------------------------------------
# Start of the ECO: release 1.0's final layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The 26 registers that the change adds are new sinks on existing leaf
# nets. The swept cells are the tied drivers that the change replaces: two
# tie cells on the FIFO data memory's bits 22:21 and the two tie-fed
# buffers of axi_awprot[1:0], whose new port buffers are added cells.
except = ["*doorbell_prot_q*", "u_cfg_link.db_prot_q*",
          "u_msg_fifo.u_ram_data.u_macro_14620", "u_msg_fifo.u_ram_data.u_macro_14621",
          "_211609_", "_211610_"]
reason = "release 1.1 is a functional ECO on the released layout r10: its 26 new registers join the clock tree as added sinks on existing leaves, and four tied drivers that the change replaces are removed"

# Bounds that the specification derives for the change
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 316

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iag_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iag_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Scan, inserted after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------------------
# Timing entries that the locked limits leave out
# ---------------------------------------------------------------------------

# The forwarded clock on clk_div2_out carries clk_div2's period and margins
[[timing.clock]]
name           = ["clk_div2_out"]
modes          = ["func"]
period_ns      = 2.35294
uncertainty_ns = [0.008, 0.0706]

# Scan ports in func mode: after stitching the chain heads and tails are
# ordinary clk_core endpoints, held to the same 40% as in shift
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what   = "constant_output"
names  = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot[2]", "axi_awqos", "axi_awregion", "axi_wstrb", "axi_wlast"]
reason = "AXI fields that the message format fixes: single-beat INCR writes of 8 bytes, device non-bufferable data access, no lock, QoS or region"

[[allow]]
what   = "constant_output"
names  = ["axi_wdata[21]", "axi_wdata[22]"]
reason = "the data word's bits 22:21 carry the target's attribute through the FIFO and are cleared on axi_wdata, where the message format holds them at 0"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp[0]"]
reason = "SLVERR and DECERR both re-park the line and EXOKAY counts as OKAY, so only bresp[1] decides"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["irq_line"]
to     = ["g_sampler[*].u_sampler.u_sync.stage1_q"]
reason = "wired interrupt lines, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from   = ["aon_tgt_off"]
to     = ["u_aon_if.u_sync_off.stage1_q"]
reason = "the power controller's target-off flags, read on clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon_if.grant_q"]
to     = ["u_aon_if.u_sync_grant.stage1_q"]
reason = "wake grants from clk_aon to the routers on clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["g_router[*].u_router.wake_post_q"]
to     = ["u_aon_if.u_sync_post.stage1_q"]
reason = "wake posts from the routers on clk_core to the handshakes on clk_aon"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_aon_n"]
to     = ["u_clk_rst.g_rst_sync[*].sync_q"]
modes  = ["func"]
reason = "each reset is asserted asynchronously through a two-stage synchronizer per domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_aon_n"]
modes  = ["func"]
reason = "the synchronizers' outputs assert at once and release on their clock; the dividers clear on them asynchronously and all other registers reset synchronously, so a register that sees the assertion between edges takes its reset value at the next edge, while the reset is still held"

# The last scan chain ends on the wake interface's second synchronizer
# stage, on clk_aon. In func mode scan_out carries that flop's value only
# because the chain is stitched there; no function reads the port.
[[crossing]]
scheme = "other"
from   = ["u_aon_if.u_sync_post.stage2_q"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan_out is only read in shift mode, where every chain runs on scan_clk"
