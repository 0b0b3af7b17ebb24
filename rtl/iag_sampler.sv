// ============================================================================
// iag_sampler.sv    Line synchronizers and change vectors, one group
// ============================================================================

module iag_sampler
  import iag_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   group_en,
  input  logic [GROUP_LINES-1:0] irq_line,
  output logic [GROUP_LINES-1:0] chg
);

  // ==========================================================================
  // Group enable and clock gate
  // ==========================================================================

  // group_en comes from the div2 domain; every clk_div4 edge is also a
  // clk_div2 edge, so one plain register takes it. It resets to 1 like the
  // link's mask.
  logic group_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_en_q <= 1'b1;
    end else begin
      group_en_q <= group_en;
    end
  end

  // Reset takes two clk_div4 edges: the first sets group_en_q, the second
  // then passes the gate and clears the synchronizers and level_q, even for a
  // group that was off before the reset.
  logic gclk;

  iag_clock_gate u_gate (
    .clk     (clk),
    .enable  (group_en_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Line synchronizers and last level
  // ==========================================================================

  logic [GROUP_LINES-1:0] line_sync;
  logic [GROUP_LINES-1:0] level_q;

  iag_sync #(
    .WIDTH  (GROUP_LINES),
    .STAGES (2)
  ) u_sync (
    .clk   (gclk),
    .rst_n (rst_n),
    .d     (irq_line),
    .q     (line_sync)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      level_q <= '0;
    end else begin
      level_q <= line_sync;
    end
  end

  // ==========================================================================
  // Change vector
  // ==========================================================================

  // Read by the scanner four core cycles later (multicycle 4/3). The reset
  // term holds it at 0 from the moment rst_core_n asserts, because this
  // domain's own flops only clear once the divided clock runs again, after
  // the scanner has already left reset.
  assign chg = (line_sync ^ level_q) & {GROUP_LINES{group_en_q & rst_n}};

endmodule
