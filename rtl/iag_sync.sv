// ============================================================================
// iag_sync.sv    Multi-stage flip-flop synchronizer
// ============================================================================

module iag_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // STAGES must be 2 or more. The crossing lists name stage1_q and stage2_q,
  // so those two keep their names whatever the depth.
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  // ==========================================================================
  // Extra stages
  // ==========================================================================

  if (STAGES > 2) begin : g_extra
    logic [STAGES-3:0][WIDTH-1:0] stage_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_q <= '0;
      end else begin
        for (int i = 0; i < STAGES - 2; i++) begin
          stage_q[i] <= (i == 0) ? stage2_q : stage_q[i-1];
        end
      end
    end

    assign q = stage_q[STAGES-3];
  end else begin : g_two
    assign q = stage2_q;
  end

endmodule
