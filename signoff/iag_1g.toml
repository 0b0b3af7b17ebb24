# ============================================================================
# iag_1g.toml    Sign-off of release 1.2, the 1 GHz grade
# ============================================================================

include = "signoff/iag.limits.toml"
name    = "iag-1g"
design  = "grade/design.json"
# The grade's design file gives clk_core 1.0 ns, the grade's period, which
# every bench run receives and the power check reads the workload at.
# Timing at about 160,000 placed cells takes long in the sign-off's timer.
# Its port audit searches from every input twice; on layout r13 a search
# took 2.7 s measured apart from the sign-off (run record r14, section 5), about 200
# minutes for the func mode, against 1.6 s on release 1.1's layout, and
# whole run w14 stopped at the 240 minutes of patience 4. On layout r17
# the func audit passed about 16 ports a minute, about five hours in all
# (whole run w19, run record r15, section 6). Every tool time-out is six
# times the default.
patience = 6

[files]
synth = "build/grade_flow/1_synth.v"
def   = "build/grade_flow/6_final.def"
gds   = "build/grade_flow/6_final.gds"

# ---------------------------------------------------------------------------
# Drop-in: release 1.1's outline, pins and pin order
# ---------------------------------------------------------------------------

[frozen]
start  = "build/eco_flow/8_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the 1 GHz grade is laid out afresh but drops into release 1.1's place at the SoC top, so its outline, pins and pin order are release 1.1's"

# Bounds of the grade's specification
[[goal]]
figure = "period_ns"
max    = 1.0

[[goal]]
figure = "power_mw"
max    = 125

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iag_1g_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iag_1g_shift.sdc"]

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
period_ns      = 2.0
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
