// ============================================================================
// iag_status_bank.sv    Line status bank, one update a cycle
// ============================================================================

module iag_status_bank
  import iag_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // scanner records
  input  logic                      rec_valid,
  input  logic [5:0]                rec_index,
  input  logic [15:0]               rec_v,
  output logic                      rec_ready,

  // dispatch channels
  input  logic        [N_GROUP-1:0] st_valid,
  input  status_req_t [N_GROUP-1:0] st_req,
  output logic        [N_GROUP-1:0] st_ready,

  // dispatch-bit sets
  output logic                      set_valid,
  output logic [7:0]                set_word,
  output logic [7:0]                set_mask,

  // results
  output logic                      res_valid,
  output status_res_t               res,

  output logic                      sweep_done
);

  localparam int RUN_LIMIT    = 68;
  localparam int SHARE_PERIOD = 4;
  localparam int EARLY_CYCLES = 2;
  localparam int BLOCK_CYCLES = RUN_LIMIT * SHARE_PERIOD;

  // status byte of one line
  typedef struct packed {
    logic       pending;
    logic       active;
    logic       level;
    logic [4:0] count;
  } line_status_t;

  function automatic logic [4:0] sat_add(input logic [4:0] count, input logic [1:0] step);
    logic [5:0] sum;
    sum = {1'b0, count} + {4'b0, step};
    return sum[5] ? 5'd31 : sum[4:0];
  endfunction

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  logic [5:0] sweep_index_q;
  logic       sweep_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index_q <= '0;
      sweep_done_q  <= 1'b0;
    end else if (!sweep_done_q) begin
      sweep_index_q <= sweep_index_q + 6'd1;
      if (sweep_index_q == 6'd63)
        sweep_done_q <= 1'b1;
    end
  end

  assign sweep_done = sweep_done_q;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic               any_channel;
  logic               scan_first;
  logic               grant_scan;
  logic               grant_channel;
  logic               contest_win;
  logic [N_GROUP-1:0] above_pointer;
  logic [N_GROUP-1:0] masked_valid;
  logic [N_GROUP-1:0] channel_pick;
  logic [2:0]         pick_index;
  status_req_t        pick_req;

  logic [1:0]         burst_q;
  logic               burst_early;
  logic [6:0]         credit_q;
  logic [6:0]         run_q;
  logic [1:0]         tick_q;
  logic               refill;
  logic [2:0]         pointer_q;

  assign any_channel = |st_valid;
  assign burst_early = (burst_q < 2'(EARLY_CYCLES));
  assign scan_first  = !burst_early && (credit_q != 7'd0) && (run_q != 7'(RUN_LIMIT));

  assign grant_scan    = sweep_done_q && rec_valid && (!any_channel || scan_first);
  assign grant_channel = sweep_done_q && any_channel && !grant_scan;
  assign contest_win   = grant_scan && any_channel;

  // round robin, first valid channel at or above the pointer
  always_comb begin
    for (int g = 0; g < N_GROUP; g++)
      above_pointer[g] = (g[2:0] >= pointer_q);
    masked_valid = st_valid & above_pointer;
    if (|masked_valid)
      channel_pick = masked_valid & (~masked_valid + 1'b1);
    else
      channel_pick = st_valid & (~st_valid + 1'b1);
  end

  always_comb begin
    pick_index = '0;
    pick_req   = '0;
    for (int g = 0; g < N_GROUP; g++) begin
      if (channel_pick[g]) begin
        pick_index = g[2:0];
        pick_req   = pick_req | st_req[g];
      end
    end
  end

  assign rec_ready = grant_scan;
  assign st_ready  = grant_channel ? channel_pick : '0;

  // A waiting channel goes first in the first EARLY_CYCLES cycles of a
  // scanner burst. The short bursts that follow every capture hit all banks
  // at once and would otherwise block the head of a busy group's queue in
  // half of all cycles. A long pass (an edge on every line) is delayed by at
  // most those cycles.
  always_ff @(posedge clk) begin
    if (!rst_n || !rec_valid)
      burst_q <= '0;
    else if (burst_early)
      burst_q <= burst_q + 2'd1;
  end

  // Each scanner win over a waiting channel spends one credit, and one
  // credit comes back every SHARE_PERIOD cycles up to RUN_LIMIT. A full
  // credit covers a pass over all 64 words. Once it is spent the scanner
  // takes one cycle in four while channels wait, however often its bursts
  // end and restart, so chattering lines leave the channels room for
  // messages. A run of wins over a waiting channel also ends at RUN_LIMIT.
  assign refill = (tick_q == 2'(SHARE_PERIOD - 1)) && (credit_q != 7'(RUN_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q  <= 7'(RUN_LIMIT);
      run_q     <= '0;
      tick_q    <= '0;
      pointer_q <= '0;
    end else begin
      tick_q   <= tick_q + 2'd1;
      credit_q <= credit_q + {6'd0, refill} - {6'd0, contest_win};

      if (contest_win)
        run_q <= run_q + 7'd1;
      else
        run_q <= '0;

      if (grant_channel)
        pointer_q <= pick_index + 3'd1;
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  // The grant drives the read port directly, so an op is read on the edge
  // that grants it and updated in the cycle after.
  logic        grant;
  logic [5:0]  rd_addr;
  logic [63:0] rd_data;
  logic        wr_en;
  logic [5:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;
  logic        update_write;
  logic [63:0] update_mask;
  logic [63:0] new_word;

  logic        update_valid_q;
  logic        update_record_q;
  logic [5:0]  update_index_q;
  logic [15:0] update_v_q;
  status_req_t update_req_q;
  logic        bypass_q;
  logic [63:0] bypass_word_q;

  assign grant   = grant_scan || grant_channel;
  assign rd_addr = grant_scan ? rec_index : pick_req.line[10:5];

  assign wr_en   = !sweep_done_q || update_write;
  assign wr_addr = sweep_done_q ? update_index_q : sweep_index_q;
  assign wr_data = sweep_done_q ? new_word : '0;
  assign wr_mask = sweep_done_q ? update_mask : '1;

  iag_sram_64x64_2p u_ram (
    .rd_clk  (clk),
    .rd_en   (grant),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_clk  (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  // ==========================================================================
  // Update stage
  // ==========================================================================

  // A read on the edge that writes the same word returns the old word, so
  // the update one ahead is forwarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      bypass_q       <= 1'b0;
    end else begin
      update_valid_q <= grant;
      bypass_q       <= grant && update_valid_q && (rd_addr == update_index_q);
    end
  end

  // Payload registers are datapath, written with their valid bit and read
  // only under it.
  always_ff @(posedge clk) begin
    if (grant) begin
      update_record_q <= grant_scan;
      update_index_q  <= rd_addr;
      update_v_q      <= rec_v;
      update_req_q    <= pick_req;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid_q)
      bypass_word_q <= new_word;
  end

  logic [63:0]  old_word;
  line_status_t old_line [8];
  line_status_t rec_line [8];
  logic [7:0]   rec_set;
  logic [7:0]   rec_touch;

  assign old_word = bypass_q ? bypass_word_q : rd_data;

  // record, all eight lines
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [1:0] v;
      old_line[j]  = old_word[8*j +: 8];
      rec_line[j]  = old_line[j];
      rec_set[j]   = 1'b0;
      v            = update_v_q[2*j +: 2];
      rec_touch[j] = (v != 2'd0);
      if (v != 2'd0) begin
        rec_line[j].level = old_line[j].level ^ v[0];
        if (old_line[j].active) begin
          rec_line[j].count = sat_add(old_line[j].count, v);
        end else if (!old_line[j].pending && old_line[j].count == 5'd1) begin
          if (v == 2'd1) begin
            rec_line[j].count = 5'd0;
          end else begin
            rec_line[j].count   = {3'b0, v - 2'd1};
            rec_line[j].pending = 1'b1;
            rec_set[j]          = 1'b1;
          end
        end else begin
          rec_line[j].count = sat_add(old_line[j].count, v);
          if (!old_line[j].pending) begin
            rec_line[j].pending = 1'b1;
            rec_set[j]          = 1'b1;
          end
        end
      end
    end
  end

  // one line from a channel
  line_status_t cur;
  line_status_t nxt;
  logic [2:0]   position;
  logic         at_level;
  logic         event_hit;
  result_e      kind;
  logic         op_writes;
  logic [7:0]   active_bits;

  assign position = update_req_q.line[2:0];

  always_comb begin
    cur       = old_line[position];
    nxt       = cur;
    kind      = RES_NOEVENT;
    op_writes = 1'b0;
    at_level  = (cur.level == update_req_q.polarity);
    if (update_req_q.level_mode)
      event_hit = at_level;
    else
      event_hit = (cur.count >= 5'd2) || (cur.count == 5'd1 && at_level);

    case (update_req_q.op)
      OP_CLASSIFY: begin
        if (cur.pending && !cur.active) begin
          op_writes = 1'b1;
          if (update_req_q.disabled) begin
            nxt.pending = 1'b0;
            nxt.count   = 5'd0;
          end else if (event_hit && update_req_q.park) begin
            nxt.active = 1'b1;
            kind       = RES_PARKED;
          end else if (event_hit) begin
            nxt.pending = 1'b0;
            nxt.count   = {4'b0, at_level};
            kind        = RES_EVENT;
          end else begin
            nxt.pending = 1'b0;
            nxt.count   = 5'd0;
          end
        end
      end
      OP_RECHECK: begin
        if (cur.active && update_req_q.target_match) begin
          op_writes   = 1'b1;
          nxt.active  = 1'b0;
          nxt.pending = 1'b0;
          nxt.count   = 5'd0;
          if (!update_req_q.disabled && event_hit) begin
            nxt.count = {4'b0, at_level};
            kind      = RES_EVENT;
          end
        end
      end
      OP_CFG: begin
        op_writes   = 1'b1;
        nxt.active  = 1'b0;
        nxt.pending = 1'b1;
        nxt.count   = (cur.pending || cur.active) ? cur.count : 5'd0;
      end
      OP_PARK: begin
        op_writes = 1'b1;
        if (update_req_q.disabled) begin
          nxt.active  = 1'b0;
          nxt.pending = 1'b0;
          nxt.count   = 5'd0;
        end else if (update_req_q.target_match) begin
          nxt.active  = 1'b1;
          nxt.pending = 1'b1;
          nxt.count   = sat_add(cur.count, 2'd2);
          kind        = RES_PARKED;
        end else begin
          nxt.active  = 1'b0;
          nxt.pending = 1'b1;
          nxt.count   = sat_add(cur.count, 2'd2);
        end
      end
      OP_SWEEP: begin
        kind = RES_SWEEP;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int j = 0; j < 8; j++)
      active_bits[j] = old_line[j].active;
  end

  // merged word and byte mask
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (update_record_q) begin
        new_word[8*j +: 8]    = rec_line[j];
        update_mask[8*j +: 8] = {8{rec_touch[j]}};
      end else if (position == j[2:0]) begin
        new_word[8*j +: 8]    = nxt;
        update_mask[8*j +: 8] = {8{op_writes}};
      end else begin
        new_word[8*j +: 8]    = old_line[j];
        update_mask[8*j +: 8] = 8'h00;
      end
    end
  end

  assign update_write = update_valid_q && (update_record_q ? (|rec_touch) : op_writes);

  // ==========================================================================
  // Results and dispatch-bit sets
  // ==========================================================================

  logic        set_valid_q;
  logic [7:0]  set_word_q;
  logic [7:0]  set_mask_q;
  logic        res_valid_q;
  status_res_t res_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid_q <= 1'b0;
      res_valid_q <= 1'b0;
    end else begin
      set_valid_q <= update_valid_q && update_record_q && (|rec_set);
      res_valid_q <= update_valid_q && !update_record_q;
    end
  end

  // datapath, qualified by the valid bits above
  always_ff @(posedge clk) begin
    if (update_valid_q) begin
      set_word_q       <= {update_index_q, 2'(BANK)};
      set_mask_q       <= rec_set;
      res_q.kind       <= kind;
      res_q.has_router <= update_req_q.has_router;
      res_q.router     <= update_req_q.router;
      res_q.entry      <= update_req_q.entry;
      res_q.line       <= (update_req_q.op == OP_SWEEP) ? {update_index_q, 2'(BANK), 3'b000}
                                                        : update_req_q.line;
      res_q.count      <= cur.count;
      res_q.abits      <= active_bits;
    end
  end

  assign set_valid = set_valid_q;
  assign set_word  = set_word_q;
  assign set_mask  = set_mask_q;
  assign res_valid = res_valid_q;
  assign res       = res_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [7:0] pending_rise;
  logic       classify_idle;
  logic [6:0] scan_streak_q;

  always_comb begin
    for (int j = 0; j < 8; j++)
      pending_rise[j] = !old_line[j].pending && rec_line[j].pending;
  end

  assign classify_idle = (update_req_q.op == OP_CLASSIFY) && !cur.pending;

  // independent count of scanner wins over a waiting channel in blocks
  logic [8:0] block_cycle_q;
  logic [8:0] block_wins_q;
  logic [8:0] block_wins;

  always_ff @(posedge clk) begin
    if (!rst_n || block_cycle_q == 9'(BLOCK_CYCLES - 1)) begin
      block_cycle_q <= '0;
      block_wins_q  <= '0;
    end else begin
      block_cycle_q <= block_cycle_q + 9'd1;
      block_wins_q  <= block_wins;
    end
  end

  assign block_wins = block_wins_q + {8'd0, rec_ready && any_channel};

  // independent count of scanner wins in a row over a waiting channel
  always_ff @(posedge clk) begin
    if (!rst_n)
      scan_streak_q <= '0;
    else if (grant_scan && any_channel)
      scan_streak_q <= scan_streak_q + 7'd1;
    else
      scan_streak_q <= '0;
  end

  a_classify_idle_no_event : assert property (@(posedge clk) disable iff (!rst_n)
    (update_valid_q && !update_record_q && classify_idle) |-> (kind == RES_NOEVENT && !op_writes));

  a_set_on_pending_rise : assert property (@(posedge clk) disable iff (!rst_n)
    (update_valid_q && update_record_q) |-> ((rec_set & ~pending_rise) == 8'h00));

  a_scan_run_limit : assert property (@(posedge clk) disable iff (!rst_n)
    scan_streak_q <= 7'(RUN_LIMIT));

  a_channel_one_hot : assert property (@(posedge clk) disable iff (!rst_n)
    ((st_ready & (st_ready - 1'b1)) == '0) && !(rec_ready && |st_ready));

  // park: dropped when disabled, parked for its own target, sent on otherwise
  a_park_disabled : assert property (@(posedge clk) disable iff (!rst_n)
    (update_valid_q && !update_record_q && update_req_q.op == OP_PARK && update_req_q.disabled)
    |-> (kind == RES_NOEVENT && !nxt.active && !nxt.pending && nxt.count == 5'd0));

  a_park_own_target : assert property (@(posedge clk) disable iff (!rst_n)
    (update_valid_q && !update_record_q && update_req_q.op == OP_PARK && !update_req_q.disabled
     && update_req_q.target_match)
    |-> (kind == RES_PARKED && nxt.active && nxt.pending && nxt.count == sat_add(cur.count, 2'd2)));

  a_park_moved : assert property (@(posedge clk) disable iff (!rst_n)
    (update_valid_q && !update_record_q && update_req_q.op == OP_PARK && !update_req_q.disabled
     && !update_req_q.target_match)
    |-> (kind == RES_NOEVENT && !nxt.active && nxt.pending && nxt.count == sat_add(cur.count, 2'd2)));

  // a block holds at most one full credit and its refills
  a_scan_share : assert property (@(posedge clk) disable iff (!rst_n)
    block_wins <= 9'(2 * RUN_LIMIT));

  a_no_grant_in_sweep : assert property (@(posedge clk) disable iff (!rst_n)
    !sweep_done_q |-> !(rec_ready || |st_ready));

endmodule
