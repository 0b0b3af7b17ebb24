// ============================================================================
// iag_clk_rst.sv    Clock muxes, dividers, phase enables, reset synchronizers
// ============================================================================

module iag_clk_rst (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_aon,
  input  logic rst_aon_n,
  input  logic scan_clk,
  input  logic scan_mode,

  output logic clk_core_m,
  output logic clk_div2,
  output logic clk_div4,
  output logic clk_aon_m,
  output logic clk_div2_out,

  // Async reset of the dividers, synchronous reset of the phase counter
  /* verilator lint_off SYNCASYNCNET */
  output logic rst_core_sync_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic rst_div2_sync_n,
  output logic rst_div4_sync_n,
  output logic rst_aon_sync_n,

  output logic ph_div2,
  output logic ph_div4
);

  // ==========================================================================
  // Test clock muxes
  // ==========================================================================

  iag_clock_mux u_mux_core (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_core_m)
  );

  iag_clock_mux u_mux_aon (
    .clk0    (clk_aon),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_aon_m)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // Index 0 core, 1 div2, 2 div4, 3 aon. Each pair asserts at once from the
  // raw port and releases after two edges of its own clock.
  logic [3:0] sync_clk;
  logic [3:0] sync_rst_n;
  logic [3:0] sync_out_n;

  assign sync_clk   = {clk_aon_m, clk_div4, clk_div2, clk_core_m};
  assign sync_rst_n = {rst_aon_n, rst_core_n, rst_core_n, rst_core_n};

  for (genvar i = 0; i < 4; i++) begin : g_rst_sync
    logic [1:0] sync_q;

    always_ff @(posedge sync_clk[i] or negedge sync_rst_n[i]) begin
      if (!sync_rst_n[i]) begin
        sync_q <= 2'b00;
      end else begin
        sync_q <= {sync_q[0], 1'b1};
      end
    end

    assign sync_out_n[i] = sync_q[1];
  end

  // Test control takes the raw ports
  assign rst_core_sync_n = scan_mode ? rst_core_n : sync_out_n[0];
  assign rst_div2_sync_n = scan_mode ? rst_core_n : sync_out_n[1];
  assign rst_div4_sync_n = scan_mode ? rst_core_n : sync_out_n[2];
  assign rst_aon_sync_n  = scan_mode ? rst_aon_n  : sync_out_n[3];

  // ==========================================================================
  // Clock dividers
  // ==========================================================================

  // The dividers sit in reset while the core synchronizer holds, so clk_div2
  // and clk_div4 stop then. They restart on its release, which gives the div2
  // and div4 synchronizers two of their own edges with reset still asserted
  // before they let go (core first, then div2 three core cycles later and div4
  // five).
  //
  // Blocking assignments on purpose: the divided clocks then rise in the same
  // simulation step as clk_core_m, ahead of every nonblocking update, so a
  // crossing between the synchronous domains samples the pre-edge value as the
  // hardware does. Synthesis still sees two plain flip-flops. div4_q is
  // computed first because it toggles on the old div2_q. Both hold while
  // scan_mode is high.
  logic div2_q;
  logic div4_q;

  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_core_m or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      div4_q = 1'b0;
      div2_q = 1'b0;
    end else if (!scan_mode) begin
      div4_q = div4_q ^ ~div2_q;
      div2_q = ~div2_q;
    end
  end
  /* verilator lint_on BLKSEQ */

  iag_clock_mux u_mux_div2 (
    .clk0    (div2_q),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_div2)
  );

  iag_clock_mux u_mux_div4 (
    .clk0    (div4_q),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_div4)
  );

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================

  // A plain AND keeps the forwarded clock low in test; an ICG held open
  // passes no rising edge in STA.
  logic scan_mode_n;

  assign scan_mode_n = ~scan_mode;

  AND2x2_ASAP7_75t_R u_fwd_and (
    .A (clk_div2),
    .B (scan_mode_n),
    .Y (clk_div2_out)
  );

  // ==========================================================================
  // Phase enables
  // ==========================================================================

  // phase_q follows {div4_q, div2_q} as 00, 11, 10, 01. ph_div2 is high in
  // a cycle whose closing edge raises clk_div2 (div2 at 0), ph_div4 in one
  // whose closing edge raises clk_div4 (phase 00).
  logic [1:0] phase_q;
  logic [1:0] phase_next;
  logic       ph_div2_q;
  logic       ph_div4_q;

  assign phase_next[0] = ~phase_q[0];
  assign phase_next[1] = phase_q[1] ^ ~phase_q[0];

  always_ff @(posedge clk_core_m) begin
    if (!rst_core_sync_n) begin
      phase_q   <= 2'b00;
      ph_div2_q <= 1'b1;
      ph_div4_q <= 1'b1;
    end else begin
      phase_q   <= phase_next;
      ph_div2_q <= ~phase_next[0];
      ph_div4_q <= (phase_next == 2'b00);
    end
  end

  assign ph_div2 = ph_div2_q;
  assign ph_div4 = ph_div4_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The phase counter tracks the dividers outside test
  assert property (@(posedge clk_core_m) disable iff (!rst_core_sync_n || scan_mode)
                   phase_q == {div4_q, div2_q});

endmodule
