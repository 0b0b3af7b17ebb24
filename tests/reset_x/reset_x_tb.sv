// ============================================================================
// reset_x_tb.sv    Control outputs known after reset, from X
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  parameter int TARGETS = 12;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime CORE_PERIOD = 1.17647ns;
  localparam realtime AON_PERIOD  = 52.0833ns;
  localparam realtime SCAN_PERIOD = 10ns;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AON_RESET_CYCLES  = 4;
  localparam int RUN_CYCLES        = 600;

  logic clk_core = 1'b0;
  logic clk_aon  = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(AON_PERIOD / 2)  clk_aon  = ~clk_aon;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic                 rst_core_n   = 1'b0;
  logic                 rst_aon_n    = 1'b0;
  logic                 scan_mode    = 1'b0;
  logic                 scan_en      = 1'b0;
  logic [15:0]          scan_in      = '0;
  logic [2047:0]        irq_line     = '0;
  logic                 axi_awready  = 1'b0;
  logic                 axi_wready   = 1'b0;
  logic                 axi_bvalid   = 1'b0;
  logic [3:0]           axi_bid      = '0;
  logic [1:0]           axi_bresp    = '0;
  logic                 cfg_valid    = 1'b0;
  logic [63:0]          cfg_data     = '0;
  logic [TARGETS-1:0]   aon_wake_ack = '0;
  logic [TARGETS-1:0]   aon_tgt_off  = '0;

  wire  [15:0]          scan_out;
  wire                  clk_div2_out;
  wire                  axi_awvalid;
  wire  [3:0]           axi_awid;
  wire  [47:0]          axi_awaddr;
  wire  [7:0]           axi_awlen;
  wire  [2:0]           axi_awsize;
  wire  [1:0]           axi_awburst;
  wire                  axi_awlock;
  wire  [3:0]           axi_awcache;
  wire  [2:0]           axi_awprot;
  wire  [3:0]           axi_awqos;
  wire  [3:0]           axi_awregion;
  wire                  axi_wvalid;
  wire  [63:0]          axi_wdata;
  wire  [7:0]           axi_wstrb;
  wire                  axi_wlast;
  wire                  axi_bready;
  wire                  cfg_ready;
  wire  [TARGETS-1:0]   aon_wake_req;

  iag_top dut (.*);

  // ==========================================================================
  // Watched outputs
  // ==========================================================================

  localparam int OUTPUTS = 7;

  string names [OUTPUTS] = '{"cfg_ready", "axi_awvalid", "axi_wvalid", "axi_bready",
                             "aon_wake_req", "axi_awprot", "clk_div2_out"};

  logic     armed       [OUTPUTS] = '{default: 1'b0};
  int       checks      [OUTPUTS] = '{default: 0};
  int       unknowns    [OUTPUTS] = '{default: 0};
  realtime  first_bad   [OUTPUTS];
  realtime  armed_at    [OUTPUTS];

  function automatic logic output_unknown(int index);
    case (index)
      0: return $isunknown(cfg_ready);
      1: return $isunknown(axi_awvalid);
      2: return $isunknown(axi_wvalid);
      3: return $isunknown(axi_bready);
      4: return $isunknown(aon_wake_req);
      5: return $isunknown(axi_awprot);
      6: return $isunknown(clk_div2_out);
      default: return 1'b1;
    endcase
  endfunction

  function automatic string output_value(int index);
    case (index)
      0: return $sformatf("%b", cfg_ready);
      1: return $sformatf("%b", axi_awvalid);
      2: return $sformatf("%b", axi_wvalid);
      3: return $sformatf("%b", axi_bready);
      4: return $sformatf("%h", aon_wake_req);
      5: return $sformatf("%b", axi_awprot);
      6: return $sformatf("%b", clk_div2_out);
      default: return "?";
    endcase
  endfunction

  function automatic string pad(string text);
    while (text.len() < 14) text = {text, " "};
    return text;
  endfunction

  function automatic void sample(int index);
    if (!armed[index]) return;
    checks[index]++;
    if (output_unknown(index)) begin
      if (unknowns[index] == 0) first_bad[index] = $realtime;
      unknowns[index]++;
    end
  endfunction

  function automatic void arm(int index);
    armed[index]    = 1'b1;
    armed_at[index] = $realtime;
    sample(index);
  endfunction

  // Every change is looked at, and each core edge as well, so a value that
  // stays X from the start is counted too.
  always @(cfg_ready)    sample(0);
  always @(axi_awvalid)  sample(1);
  always @(axi_wvalid)   sample(2);
  always @(axi_bready)   sample(3);
  always @(aon_wake_req) sample(4);
  always @(axi_awprot)   sample(5);
  always @(clk_div2_out) sample(6);

  always @(negedge clk_core) begin
    for (int index = 0; index < OUTPUTS; index++) sample(index);
  end

  // ==========================================================================
  // Faults on request
  // ==========================================================================

  // +force_x=NAME drives one watched output to X for a core cycle after
  // reset, to show that the check catches it.
  string force_name;

  initial begin
    if ($value$plusargs("force_x=%s", force_name)) begin
      repeat (CORE_RESET_CYCLES + 40) @(posedge clk_core);
      $display("reset_x: forcing %s to X", force_name);
      case (force_name)
        "cfg_ready":    force cfg_ready    = 1'bx;
        "axi_awvalid":  force axi_awvalid  = 1'bx;
        "axi_wvalid":   force axi_wvalid   = 1'bx;
        "axi_bready":   force axi_bready   = 1'bx;
        "aon_wake_req": force aon_wake_req = 'x;
        "axi_awprot":   force axi_awprot   = 'x;
        "clk_div2_out": force clk_div2_out = 1'bx;
        default:        $fatal(1, "reset_x: no output %s", force_name);
      endcase
      @(posedge clk_core);
      #(CORE_PERIOD / 4);
      release cfg_ready;
      release axi_awvalid;
      release axi_wvalid;
      release axi_bready;
      release aon_wake_req;
      release axi_awprot;
      release clk_div2_out;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets assert at time 0 into a block whose every register is X.
  // The qualified outputs follow the synchronizers' asynchronous assertion,
  // so they are watched from the first core edge on.
  initial begin
    @(posedge clk_core);
    #(CORE_PERIOD / 4);
    for (int index = 0; index < 6; index++) arm(index);
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b1;
    $display("reset_x: rst_core_n released at %.1f ns", $realtime / 1ns);

    // clk_div2 first rises on the third core edge after the release
    repeat (4) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    arm(6);
  end

  initial begin
    repeat (AON_RESET_CYCLES) @(posedge clk_aon);
    #(AON_PERIOD / 4);
    rst_aon_n = 1'b1;
    $display("reset_x: rst_aon_n released at %.1f ns", $realtime / 1ns);
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    int failures;
    int edges;

    repeat (CORE_RESET_CYCLES + RUN_CYCLES) @(posedge clk_core);
    @(posedge clk_aon);
    @(posedge clk_aon);

    edges = 0;
    repeat (8) @(posedge clk_div2_out) edges++;

    failures = 0;
    $display("");
    $display("%s %12s %8s %8s %14s  %s", pad("output"), "watched (ns)", "samples", "unknown",
             "first X (ns)", "last value");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s %12.1f %8d %8d %14s  %s", pad(names[index]), armed_at[index] / 1ns,
               checks[index], unknowns[index],
               unknowns[index] ? $sformatf("%.1f", first_bad[index] / 1ns) : "-",
               output_value(index));
      if (!armed[index] || checks[index] == 0 || unknowns[index] != 0) failures++;
    end
    $display("");

    if (failures != 0) begin
      $error("RESET_X FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    end else begin
      $display("RESET_X PASS: %0d control outputs known after reset, clk_div2_out ran %0d edges",
               OUTPUTS, edges);
    end
    $finish;
  end

  // A divider that never runs leaves the edge count above hanging
  initial begin
    #((CORE_RESET_CYCLES + RUN_CYCLES + 200) * CORE_PERIOD + 4 * AON_PERIOD);
    $error("RESET_X FAIL: time-out, clk_div2_out stopped");
    $finish;
  end

endmodule
