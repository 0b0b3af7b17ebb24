// ============================================================================
// iag_aon_if.sv    Four-phase wake handshakes on the always-on clock
// ============================================================================

module iag_aon_if
  import iag_pkg::*;
#(
  parameter int N_TARGET = TARGETS
) (
  input  logic                clk_aon,
  input  logic                rst_aon_n,
  input  logic                clk_core,
  input  logic                rst_core_n,

  // routers, clk_core
  input  logic [N_TARGET-1:0] wake_post,
  output logic [N_TARGET-1:0] wake_grant,
  output logic [N_TARGET-1:0] tgt_off,

  // power controller, clk_aon
  output logic [N_TARGET-1:0] aon_wake_req,
  input  logic [N_TARGET-1:0] aon_wake_ack,
  input  logic [N_TARGET-1:0] aon_tgt_off
);

  // ==========================================================================
  // Into clk_aon
  // ==========================================================================

  logic [N_TARGET-1:0] post_aon;
  logic [N_TARGET-1:0] ack_aon;

  iag_sync #(
    .WIDTH (N_TARGET)
  ) u_sync_post (
    .clk   (clk_aon),
    .rst_n (rst_aon_n),
    .d     (wake_post),
    .q     (post_aon)
  );

  iag_sync #(
    .WIDTH (N_TARGET)
  ) u_sync_ack (
    .clk   (clk_aon),
    .rst_n (rst_aon_n),
    .d     (aon_wake_ack),
    .q     (ack_aon)
  );

  // ==========================================================================
  // Handshake state
  // ==========================================================================

  // The synchronized acknowledge reads 0 for two cycles after reset whatever
  // the pin does, so the release wait also counts three cycles first.
  logic [1:0]          settle_q;
  logic                settled;
  logic [N_TARGET-1:0] req_q;
  logic [N_TARGET-1:0] grant_q;
  logic [N_TARGET-1:0] release_q;
  logic [N_TARGET-1:0] req_d;
  logic [N_TARGET-1:0] grant_d;
  logic [N_TARGET-1:0] release_d;

  assign settled = (settle_q == 2'd3);

  always_comb begin
    req_d     = req_q;
    grant_d   = grant_q;
    release_d = release_q;
    for (int t = 0; t < N_TARGET; t++) begin
      if (release_q[t]) begin
        if (settled && !ack_aon[t])
          release_d[t] = 1'b0;
      end else if (!req_q[t]) begin
        if (post_aon[t])
          req_d[t] = 1'b1;
      end else if (!grant_q[t]) begin
        if (ack_aon[t])
          grant_d[t] = 1'b1;
      end else if (!post_aon[t]) begin
        req_d[t]     = 1'b0;
        grant_d[t]   = 1'b0;
        release_d[t] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_aon) begin
    if (!rst_aon_n) begin
      settle_q  <= '0;
      req_q     <= '0;
      grant_q   <= '0;
      release_q <= '1;
    end else begin
      if (!settled)
        settle_q <= settle_q + 2'd1;
      req_q     <= req_d;
      grant_q   <= grant_d;
      release_q <= release_d;
    end
  end

  assign aon_wake_req = rst_aon_n ? req_q : '0;

  // ==========================================================================
  // Into clk_core
  // ==========================================================================

  iag_sync #(
    .WIDTH (N_TARGET)
  ) u_sync_grant (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (grant_q),
    .q     (wake_grant)
  );

  iag_sync #(
    .WIDTH (N_TARGET)
  ) u_sync_off (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (aon_tgt_off),
    .q     (tgt_off)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar t = 0; t < N_TARGET; t++) begin : g_assert
    a_req_rise : assert property (@(posedge clk_aon) disable iff (!rst_aon_n)
      (!req_q[t] && req_d[t]) |-> !aon_wake_ack[t]);
  end

endmodule
