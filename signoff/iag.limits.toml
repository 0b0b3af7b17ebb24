# ---------------------------------------------------------------------------
# iag.limits.toml    Voussoir-IAG sign-off limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                     # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 1.4, fakeregfile_64x64 = 0.9, fakeram7_256x32 = 0.8 }

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.17647           # 850 MHz
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name           = ["clk_div2"]
modes          = ["func"]
period_ns      = 2.35294           # 425 MHz
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name           = ["clk_div4"]
modes          = ["func"]
period_ns      = 4.70588           # 212.5 MHz
uncertainty_ns = [0.008, 0.1412]

[[timing.clock]]
name           = ["clk_aon"]
modes          = ["func"]
period_ns      = 52.0833           # 19.2 MHz
uncertainty_ns = [0.008, 1.5625]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0              # 100 MHz
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# AXI write port on clk_div2: outputs valid 1,180 ps after the edge, inputs by 940 ps
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 1.1730]

# configuration link on clk_div2: outputs valid 1,060 ps after the edge, inputs by 1,180 ps
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.180]
output_ns = [0.0, 1.2930]

# wake pairs on clk_aon: 40% of the period each way
[[timing.port]]
name       = ["aon_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan ports in shift: 40% of the scan_clk period each way
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# sustained rate: one message per clk_div2 cycle, printed by the workload run
[[goal]]
figure = "bench_axi_msgs_per_kcycle"
min    = 1000

# line edge to axi_awvalid without contention, in clk_core cycles
[[goal]]
figure = "bench_edge_to_awvalid_cycles"
max    = 32

# outline at RTL freeze: 260.28 x 217.35 um, 46% starting utilization, 1.2:1
[[goal]]
figure = "die_area_um2"
max    = 56600
