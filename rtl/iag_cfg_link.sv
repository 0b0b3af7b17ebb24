// ============================================================================
// iag_cfg_link.sv    Configuration link packet decoder
// ============================================================================

module iag_cfg_link
  import iag_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sweep_done,

  // link port
  input  logic                cfg_valid,
  output logic                cfg_ready,
  input  logic [63:0]         cfg_data,

  // sampler group enables
  output logic [N_GROUP-1:0]  group_en,

  // line writes to the dispatch stages
  output logic                lw_valid,
  output logic [LINE_W-1:0]   lw_line,
  output logic [63:0]         lw_data,
  input  logic                lw_ready,

  // doorbell writes to the routers
  output logic                db_valid,
  output logic [TGT_W-1:0]    db_target,
  output logic [ADDR_W-1:0]   db_addr
);

  localparam logic [3:0] OP_WRITE_LINES    = 4'h1;
  localparam logic [3:0] OP_WRITE_DOORBELL = 4'h2;
  localparam logic [3:0] OP_WRITE_ENABLE   = 4'h3;

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  logic              ready_q;
  logic              take;
  logic              in_data_q;
  logic [7:0]        words_left_q;
  logic [LINE_W-1:0] next_line_q;
  logic [3:0]        header_op;
  logic              push;

  // The port qualifier drops with the asynchronous reset assertion.
  assign cfg_ready = ready_q && rst_n;
  assign take      = cfg_valid && ready_q;
  assign header_op = cfg_data[63:60];
  assign push      = take && in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_data_q    <= 1'b0;
      words_left_q <= '0;
      next_line_q  <= '0;
    end else if (take) begin
      if (in_data_q) begin
        next_line_q  <= next_line_q + 1'b1;
        words_left_q <= words_left_q - 8'd1;
        if (words_left_q == 8'd0)
          in_data_q <= 1'b0;
      end else if (header_op == OP_WRITE_LINES) begin
        in_data_q    <= 1'b1;
        next_line_q  <= cfg_data[LINE_W-1:0];
        words_left_q <= cfg_data[23:16];
      end
    end
  end

  // ==========================================================================
  // Group enables and doorbells
  // ==========================================================================

  logic [N_GROUP-1:0] group_en_q;
  logic               db_valid_q;
  logic [TGT_W-1:0]   db_target_q;
  logic [ADDR_W-1:0]  db_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_en_q  <= '1;
      db_valid_q  <= 1'b0;
      db_target_q <= '0;
      db_addr_q   <= '0;
    end else begin
      db_valid_q <= take && !in_data_q && header_op == OP_WRITE_DOORBELL;
      if (take && !in_data_q && header_op == OP_WRITE_DOORBELL) begin
        db_target_q <= cfg_data[52:48];
        db_addr_q   <= cfg_data[ADDR_W-1:0];
      end
      if (take && !in_data_q && header_op == OP_WRITE_ENABLE)
        group_en_q <= cfg_data[N_GROUP-1:0];
    end
  end

  assign group_en  = group_en_q;
  assign db_valid  = db_valid_q;
  assign db_target = db_target_q;
  assign db_addr   = db_addr_q;

  // ==========================================================================
  // Line write buffer
  // ==========================================================================

  // Two entries, so the link keeps one word a clk_div2 cycle while the
  // dispatch stage answers in every ph_div2 cycle, with cfg_ready registered.
  logic              head_valid_q;
  logic [LINE_W-1:0] head_line_q;
  logic [63:0]       head_data_q;
  logic              tail_valid_q;
  logic [LINE_W-1:0] tail_line_q;
  logic [63:0]       tail_data_q;
  logic              pop;
  logic [1:0]        fill_next;

  assign pop       = head_valid_q && lw_ready;
  assign fill_next = {1'b0, head_valid_q} + {1'b0, tail_valid_q} + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      ready_q <= sweep_done && (fill_next < 2'd2);
      if (!head_valid_q || pop) begin
        head_valid_q <= tail_valid_q || push;
        tail_valid_q <= tail_valid_q && push;
      end else if (push) begin
        tail_valid_q <= 1'b1;
      end
    end
  end

  // buffer payloads are datapath, qualified by the valid bits
  always_ff @(posedge clk) begin
    if (!head_valid_q || pop) begin
      head_line_q <= tail_valid_q ? tail_line_q : next_line_q;
      head_data_q <= tail_valid_q ? tail_data_q : cfg_data;
    end
    if (push && (tail_valid_q || (head_valid_q && !pop))) begin
      tail_line_q <= next_line_q;
      tail_data_q <= cfg_data;
    end
  end

  assign lw_valid = head_valid_q;
  assign lw_line  = head_line_q;
  assign lw_data  = head_data_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_no_push_when_full : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && head_valid_q && tail_valid_q && !pop));

  // sweep_done never falls outside reset
  a_ready_after_sweep : assert property (@(posedge clk) disable iff (!rst_n)
    ready_q |-> sweep_done);

endmodule
