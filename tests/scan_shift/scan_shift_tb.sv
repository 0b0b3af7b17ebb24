// ============================================================================
// scan_shift_tb.sv    Pattern through every scan chain in shift mode
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int TARGETS = 12;

  `include "chain_plan.svh"

  localparam int      PATTERN     = 96;
  localparam realtime SCAN_PERIOD = 10ns;

  // ==========================================================================
  // Block in shift mode
  // ==========================================================================

  logic                 scan_clk     = 1'b0;
  logic                 clk_core     = 1'b0;
  logic                 clk_aon      = 1'b0;
  logic                 rst_core_n   = 1'b1;
  logic                 rst_aon_n    = 1'b1;
  logic                 scan_mode    = 1'b1;
  logic                 scan_en      = 1'b1;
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
  // Pattern
  // ==========================================================================

  // A different pseudo-random bit sequence on each chain, so a chain that
  // is one flop short or long, or that reads a neighbour, disagrees within
  // a few bits
  function automatic bit pattern_bit(int chain, int index);
    logic [31:0] value;
    value = (index + 1) * 32'h9e37_79b1 ^ (chain + 1) * 32'h85eb_ca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b_3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int longest;
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    int failures;
    bit expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end

    // Edge t loads bit t - 1 into the first flop, so bit b reaches scan_out
    // after edge b + LENGTH, where it is read half a period later.
    for (int edge_count = 0; edge_count <= longest + PATTERN; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_count);
      end
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_count + 1 - LENGTH[chain];
        if (index >= 0 && index < PATTERN) begin
          expected = pattern_bit(chain, index) ^ INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_bad[chain] = index;
            mismatches[chain]++;
          end
        end
      end
      #(SCAN_PERIOD / 4) scan_clk = 1'b0;
    end

    // ========================================================================
    // Result
    // ========================================================================

    failures = 0;
    $display("");
    $display("%5s %7s %8s %8s %9s %11s %10s", "chain", "length", "lockups", "inverts",
             "compared", "mismatches", "first bad");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %7d %8d %8s %9d %11d %10s", chain, LENGTH[chain], LOCKUPS[chain],
               INVERT[chain] ? "yes" : "no", compared[chain], mismatches[chain],
               first_bad[chain] < 0 ? "-" : $sformatf("%0d", first_bad[chain]));
      if (compared[chain] != PATTERN || mismatches[chain] != 0) failures++;
    end
    $display("");

    if (failures != 0) begin
      $error("SCAN_SHIFT FAIL: %0d of %0d chains broken", failures, CHAINS);
    end else begin
      $display("SCAN_SHIFT PASS: %0d chains, %0d bits each after exactly the chain length",
               CHAINS, PATTERN);
    end
    $finish;
  end

endmodule
