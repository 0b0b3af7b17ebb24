// ============================================================================
// iag_msg_fifo.sv    Router pick and 64-entry message FIFO
// ============================================================================

module iag_msg_fifo
  import iag_pkg::*;
#(
  parameter int N_TARGET = TARGETS
) (
  input  logic                              wr_clk,
  input  logic                              wr_rst_n,
  input  logic                              rd_clk,
  input  logic                              rd_rst_n,

  // router messages
  input  logic [N_TARGET-1:0]               msg_valid,
  input  logic [N_TARGET-1:0][LINE_W-1:0]   msg_rank,
  input  logic [N_TARGET-1:0][LINE_W-1:0]   msg_line,
  input  logic [N_TARGET-1:0][31:0]         msg_event_id,
  input  logic [N_TARGET-1:0][4:0]          msg_count,
  input  logic [N_TARGET-1:0][ADDR_W-1:0]   msg_addr,
  output logic [N_TARGET-1:0]               msg_pop,

  // head entry to the AXI port
  output logic                              ff_valid,
  input  logic                              ff_ready,
  output logic [ADDR_W-1:0]                 ff_addr,
  output logic [TGT_W-1:0]                  ff_target,
  output logic [LINE_W-1:0]                 ff_line,
  output logic [63:0]                       ff_data
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int DEPTH    = 64;
  localparam int PTR_W    = 7;
  localparam int QUAD     = 4;
  localparam int N_QUAD   = (N_TARGET + QUAD - 1) / QUAD;
  localparam int N_PADDED = N_QUAD * QUAD;

  // ==========================================================================
  // Write side: two-cycle pick of the lowest rank
  // ==========================================================================

  // The pick alternates: in the quad phase each group of four routers
  // chooses its lowest rank, in the pop phase the lowest group winner is
  // popped. Ranks are router registers, so the pop phase sees ranks that
  // already reflect the previous pop.
  logic                                 pop_phase_q;
  logic [N_QUAD-1:0]                    quad_valid_q;
  logic [N_QUAD-1:0][LINE_W-1:0]        quad_rank_q;
  logic [N_QUAD-1:0][TGT_W-1:0]         quad_index_q;

  logic [N_PADDED-1:0]                  cand_valid;
  logic [N_PADDED-1:0][LINE_W-1:0]      cand_rank;
  logic [N_QUAD-1:0]                    quad_valid_d;
  logic [N_QUAD-1:0][LINE_W-1:0]        quad_rank_d;
  logic [N_QUAD-1:0][TGT_W-1:0]         quad_index_d;

  always_comb begin
    cand_valid = '0;
    cand_rank  = '0;
    for (int r = 0; r < N_TARGET; r++) begin
      cand_valid[r] = msg_valid[r];
      cand_rank[r]  = msg_rank[r];
    end
  end

  // lowest rank of a small set, ties to the lower position
  function automatic logic [QUAD-1:0] lowest_rank4(
    input logic [QUAD-1:0]             valid,
    input logic [QUAD-1:0][LINE_W-1:0] rank
  );
    logic [QUAD-1:0] win;
    for (int i = 0; i < QUAD; i++) begin
      win[i] = valid[i];
      for (int j = 0; j < QUAD; j++) begin
        if (j < i && valid[j] && rank[j] <= rank[i])
          win[i] = 1'b0;
        if (j > i && valid[j] && rank[j] < rank[i])
          win[i] = 1'b0;
      end
    end
    return win;
  endfunction

  always_comb begin
    for (int q = 0; q < N_QUAD; q++) begin
      logic [QUAD-1:0] win;
      win = lowest_rank4(cand_valid[q*QUAD +: QUAD], cand_rank[q*QUAD +: QUAD]);
      quad_valid_d[q] = |cand_valid[q*QUAD +: QUAD];
      quad_rank_d[q]  = '0;
      quad_index_d[q] = '0;
      for (int i = 0; i < QUAD; i++) begin
        if (win[i]) begin
          quad_rank_d[q]  = cand_rank[q*QUAD + i];
          quad_index_d[q] = TGT_W'(q*QUAD + i);
        end
      end
    end
  end

  // final pick among the group winners
  logic [N_QUAD-1:0]   final_win;
  logic [TGT_W-1:0]    pick_index;
  logic [N_TARGET-1:0] pick;

  always_comb begin
    final_win = '0;
    for (int i = 0; i < N_QUAD; i++) begin
      final_win[i] = quad_valid_q[i];
      for (int j = 0; j < N_QUAD; j++) begin
        if (j < i && quad_valid_q[j] && quad_rank_q[j] <= quad_rank_q[i])
          final_win[i] = 1'b0;
        if (j > i && quad_valid_q[j] && quad_rank_q[j] < quad_rank_q[i])
          final_win[i] = 1'b0;
      end
    end
    pick_index = '0;
    for (int i = 0; i < N_QUAD; i++) begin
      if (final_win[i])
        pick_index = quad_index_q[i];
    end
    for (int r = 0; r < N_TARGET; r++)
      pick[r] = (final_win != '0) && (pick_index == TGT_W'(r));
  end

  // ==========================================================================
  // Write side: pop, write stage, pointer
  // ==========================================================================

  logic [PTR_W-1:0]  wr_ptr_q;
  logic [PTR_W-1:0]  rd_ptr_q;
  logic              full;
  logic              pop_fire;
  logic [63:0]       pick_attr;
  logic [63:0]       pick_data;
  logic              stage_valid_q;
  logic [63:0]       stage_attr_q;
  logic [63:0]       stage_data_q;

  assign full     = (PTR_W'(wr_ptr_q - rd_ptr_q) == PTR_W'(DEPTH));
  assign pop_fire = pop_phase_q && !full && ((pick & msg_valid) != '0);
  assign msg_pop  = pop_fire ? pick : '0;

  always_comb begin
    pick_attr = '0;
    pick_data = '0;
    for (int r = 0; r < N_TARGET; r++) begin
      if (pick[r]) begin
        pick_attr = pick_attr | {msg_addr[r], TGT_W'(r), msg_line[r]};
        pick_data = pick_data | {msg_event_id[r], 11'd0, msg_count[r], 5'd0, msg_line[r]};
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      pop_phase_q   <= 1'b0;
      quad_valid_q  <= '0;
      quad_rank_q   <= '0;
      quad_index_q  <= '0;
      stage_valid_q <= 1'b0;
      wr_ptr_q      <= '0;
    end else begin
      pop_phase_q   <= !pop_phase_q;
      if (!pop_phase_q) begin
        quad_valid_q <= quad_valid_d;
        quad_rank_q  <= quad_rank_d;
        quad_index_q <= quad_index_d;
      end
      stage_valid_q <= pop_fire;
      wr_ptr_q      <= wr_ptr_q + PTR_W'(stage_valid_q);
    end
  end

  // pure datapath, written with stage_valid_q
  always_ff @(posedge wr_clk) begin
    if (pop_fire) begin
      stage_attr_q <= pick_attr;
      stage_data_q <= pick_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The macro output holds the last word read, so the head entry stays on
  // ff_* until it is taken and the next read is issued in that same cycle.
  logic        head_valid_q;
  logic        take;
  logic        issue;
  logic [63:0] attr_word;

  assign take  = head_valid_q && ff_ready;
  assign issue = (wr_ptr_q != rd_ptr_q) && (!head_valid_q || take);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      head_valid_q <= 1'b0;
      rd_ptr_q     <= '0;
    end else begin
      head_valid_q <= issue || (head_valid_q && !ff_ready);
      rd_ptr_q     <= rd_ptr_q + PTR_W'(issue);
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  iag_sram_64x64_2p u_ram_addr (
    .rd_clk  (rd_clk),
    .rd_en   (issue),
    .rd_addr (rd_ptr_q[5:0]),
    .rd_data (attr_word),
    .wr_clk  (wr_clk),
    .wr_en   (stage_valid_q),
    .wr_addr (wr_ptr_q[5:0]),
    .wr_data (stage_attr_q),
    .wr_mask ('1)
  );

  iag_sram_64x64_2p u_ram_data (
    .rd_clk  (rd_clk),
    .rd_en   (issue),
    .rd_addr (rd_ptr_q[5:0]),
    .rd_data (ff_data),
    .wr_clk  (wr_clk),
    .wr_en   (stage_valid_q),
    .wr_addr (wr_ptr_q[5:0]),
    .wr_data (stage_data_q),
    .wr_mask ('1)
  );

  assign ff_valid  = head_valid_q;
  assign ff_addr   = attr_word[63:16];
  assign ff_target = attr_word[15:11];
  assign ff_line   = attr_word[10:0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_no_overrun : assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    stage_valid_q |-> (PTR_W'(wr_ptr_q - rd_ptr_q) < PTR_W'(DEPTH)));

endmodule
