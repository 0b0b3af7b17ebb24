# ============================================================================
# iag.toml    Sign-off configuration of the iag level
# ============================================================================

include = "signoff/iag.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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
names  = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos", "axi_awregion", "axi_wstrb", "axi_wlast"]
reason = "AXI fields that the message format fixes: single-beat INCR writes of 8 bytes, device non-bufferable, no lock, QoS or region"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp[0]"]
reason = "SLVERR and DECERR both re-park the line and EXOKAY counts as OKAY, so only bresp[1] decides"
