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
  // Write side: lowest rank in two steps
  // ==========================================================================

  // Each group of four routers registers its lowest rank every cycle, and
  // the next cycle pops the lowest group winner. The group registers loaded
  // in a pop cycle still hold the popped router's old rank, so the cycle
  // after a pop pops nothing. That still gives one pop per clk_div2 cycle.
  logic [N_QUAD-1:0]                    quad_valid_q;
  logic [N_QUAD-1:0][LINE_W-1:0]        quad_rank_q;
  logic [N_QUAD-1:0][QUAD-1:0]          quad_win_q;
  logic                                 pop_gap_q;

  logic [N_PADDED-1:0]                  cand_valid;
  logic [N_PADDED-1:0][LINE_W-1:0]      cand_rank;
  logic [N_QUAD-1:0]                    quad_valid_d;
  logic [N_QUAD-1:0][LINE_W-1:0]        quad_rank_d;
  logic [N_QUAD-1:0][QUAD-1:0]          quad_win_d;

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
      quad_win_d[q]   = lowest_rank4(cand_valid[q*QUAD +: QUAD], cand_rank[q*QUAD +: QUAD]);
      quad_valid_d[q] = (cand_valid[q*QUAD +: QUAD] != '0);
      quad_rank_d[q]  = '0;
      for (int i = 0; i < QUAD; i++) begin
        if (quad_win_d[q][i])
          quad_rank_d[q] = quad_rank_d[q] | cand_rank[q*QUAD + i];
      end
    end
  end

  // final pick among the group winners
  logic [N_QUAD-1:0]   final_win;
  logic [N_PADDED-1:0] pick_padded;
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
    for (int i = 0; i < N_QUAD; i++)
      pick_padded[i*QUAD +: QUAD] = final_win[i] ? quad_win_q[i] : '0;
    pick = pick_padded[N_TARGET-1:0];
  end

  // ==========================================================================
  // Write side: pop straight into the memories
  // ==========================================================================

  logic [PTR_W-1:0]  wr_ptr_q;
  logic [PTR_W-1:0]  wr_ptr_d;
  logic [PTR_W-1:0]  wr_seen_q;
  logic [PTR_W-1:0]  rd_ptr_q;
  logic              full;
  logic              pop_fire;
  logic [63:0]       pick_attr;
  logic [63:0]       pick_data;

  assign full     = (PTR_W'(wr_ptr_q - rd_ptr_q) == PTR_W'(DEPTH));
  assign pop_fire = !pop_gap_q && !full && ((pick & msg_valid) != '0);
  assign msg_pop  = pop_fire ? pick : '0;
  assign wr_ptr_d = wr_ptr_q + PTR_W'(pop_fire);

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

  // ==========================================================================
  // Pointer towards the read side
  // ==========================================================================

  // The read side samples wr_seen_q, which is loaded only at clk_core edges
  // that are not clk_div2 edges. In a netlist simulation clk_div2 rises a
  // delta after the clk_core flops have switched, so a pointer that changed
  // on a shared edge would be seen one edge early there. The clk_div2 phase
  // comes from a toggle on the read clock: its clk_core copy differs from it
  // in exactly the cycles that end between clk_div2 edges.
  logic rd_toggle_q;
  logic wr_toggle_q;
  logic mid_div2;

  assign mid_div2 = (rd_toggle_q != wr_toggle_q);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      quad_valid_q <= '0;
      quad_rank_q  <= '0;
      quad_win_q   <= '0;
      pop_gap_q    <= 1'b0;
      wr_ptr_q     <= '0;
      wr_seen_q    <= '0;
      wr_toggle_q  <= 1'b0;
    end else begin
      quad_valid_q <= quad_valid_d;
      quad_rank_q  <= quad_rank_d;
      quad_win_q   <= quad_win_d;
      pop_gap_q    <= pop_fire;
      wr_ptr_q     <= wr_ptr_d;
      wr_toggle_q  <= rd_toggle_q;
      if (mid_div2)
        wr_seen_q <= wr_ptr_d;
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
  assign issue = (wr_seen_q != rd_ptr_q) && (!head_valid_q || take);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      head_valid_q <= 1'b0;
      rd_ptr_q     <= '0;
      rd_toggle_q  <= 1'b0;
    end else begin
      head_valid_q <= issue || (head_valid_q && !ff_ready);
      rd_ptr_q     <= rd_ptr_q + PTR_W'(issue);
      rd_toggle_q  <= !rd_toggle_q;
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
    .wr_en   (pop_fire),
    .wr_addr (wr_ptr_q[5:0]),
    .wr_data (pick_attr),
    .wr_mask ('1)
  );

  iag_sram_64x64_2p u_ram_data (
    .rd_clk  (rd_clk),
    .rd_en   (issue),
    .rd_addr (rd_ptr_q[5:0]),
    .rd_data (ff_data),
    .wr_clk  (wr_clk),
    .wr_en   (pop_fire),
    .wr_addr (wr_ptr_q[5:0]),
    .wr_data (pick_data),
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
    pop_fire |-> (PTR_W'(wr_ptr_q - rd_ptr_q) < PTR_W'(DEPTH)));

  a_one_pop : assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    $onehot0(msg_pop));

  a_read_behind : assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    PTR_W'(wr_seen_q - rd_ptr_q) <= PTR_W'(DEPTH));

endmodule
