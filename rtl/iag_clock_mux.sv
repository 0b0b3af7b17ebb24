// ============================================================================
// iag_clock_mux.sv    Two-input clock multiplexer on a kit cell
// ============================================================================

module iag_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // The kit has no two-input multiplexer cell, so an AO22 does the job with
  // the inverted select on its second pair. The select is static (a test
  // mode), and the generated clocks are defined on u_cell/Y.
  logic sel_n;

  assign sel_n = ~sel;

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
