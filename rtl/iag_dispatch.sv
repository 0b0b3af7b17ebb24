// ============================================================================
// iag_dispatch.sv    Dispatch bitmap, configuration bank and status queue
// ============================================================================

module iag_dispatch
  import iag_pkg::*;
#(
  parameter int GROUP    = 0,
  parameter int N_TARGET = TARGETS
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   ph_div2,

  // link writes
  input  logic                                   lw_valid,
  input  logic [7:0]                             lw_line,
  input  logic [63:0]                            lw_data,
  output logic                                   lw_ready,

  // dispatch-bit sets from the status banks
  input  logic [N_BANK-1:0]                      set_valid,
  input  logic [N_BANK-1:0][7:0]                 set_word,
  input  logic [N_BANK-1:0][7:0]                 set_mask,

  // router requests and answers
  output logic                                   rq_valid,
  output logic [TGT_W-1:0]                       rq_target,
  output logic [LINE_W-1:0]                      rq_line,
  output logic [31:0]                            rq_event_id,
  input  logic                                   gnt,
  input  logic [1:0]                             gnt_entry,
  input  logic                                   gnt_park,

  // recheck, park and sweep requests from the routers
  input  logic        [N_TARGET-1:0]             rc_valid,
  input  recheck_op_e [N_TARGET-1:0]             rc_op,
  input  logic        [N_TARGET-1:0][LINE_W-1:0] rc_line,
  input  logic        [N_TARGET-1:0][1:0]        rc_entry,
  output logic        [N_TARGET-1:0]             rc_ready,

  // recheck answers
  output logic                                   rr_valid,
  output logic [TGT_W-1:0]                       rr_router,
  output logic [1:0]                             rr_entry,
  output logic [31:0]                            rr_event_id,

  // status channel
  output logic                                   ch_valid,
  output status_req_t                            ch_req,
  input  logic                                   ch_ready,

  output logic                                   sweep_done
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    SLOT_DISPATCH = 3'd0,
    SLOT_WRITE    = 3'd1,
    SLOT_RECHECK  = 3'd2,
    SLOT_PARK     = 3'd3,
    SLOT_SWEEP    = 3'd4
  } slot_e;

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  logic [7:0] sweep_index_q;
  logic       sweep_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index_q <= '0;
      sweep_done_q  <= 1'b0;
    end else if (!sweep_done_q) begin
      sweep_index_q <= sweep_index_q + 8'd1;
      if (sweep_index_q == 8'd255)
        sweep_done_q <= 1'b1;
    end
  end

  // The link samples sweep_done on clk_div2, so the flag rises only on a
  // core edge that is not a clk_div2 edge (see the link handshake below).
  logic sweep_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_out_q <= 1'b0;
    else if (!ph_div2)
      sweep_out_q <= sweep_done_q;
  end

  assign sweep_done = sweep_out_q;

  // ==========================================================================
  // Slot admission
  // ==========================================================================

  // Every bank cycle (link write, router request or dispatch read) becomes
  // a slot that leaves the pipeline three cycles later with at most one
  // status op. A slot is admitted only while the queue has room for all
  // slots in flight, so the queue never overflows.
  logic [2:0] queue_count_q;
  logic       s1_valid_q;
  logic       s2_valid_q;
  logic       s3_valid_q;
  logic [2:0] slots_used;
  logic       room;
  logic       room_spare;
  logic       lw_take;
  logic       lw_ready_q;
  logic       slot_free;

  assign slots_used = queue_count_q + {2'b0, s1_valid_q} + {2'b0, s2_valid_q} + {2'b0, s3_valid_q};
  assign room       = (slots_used < 3'(QUEUE_DEPTH));
  assign room_spare = (slots_used < 3'(QUEUE_DEPTH - 1));

  // lw_ready is sampled by clk_div2 flops. In a netlist the divided clock
  // rises after the core flops have switched on the same edge, so lw_ready
  // comes from a flop that loads only on the middle core edge and holds
  // through the clk_div2 edge. It is decided one cycle ahead: with a link
  // word held, the cycle before ph_div2 admits a slot only with a spare
  // credit, so room now means room in the ph_div2 cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lw_ready_q <= 1'b0;
    else if (!ph_div2)
      lw_ready_q <= sweep_done_q && lw_valid && room;
  end

  assign lw_take  = lw_ready_q && lw_valid && ph_div2;
  assign lw_ready = lw_ready_q;

  // A held link word keeps one credit free for its ph_div2 cycle.
  assign slot_free = sweep_done_q && (lw_valid ? (!ph_div2 && room_spare) : room);

  // ==========================================================================
  // Router requests
  // ==========================================================================

  logic                   hold_valid_q;
  logic [TGT_W-1:0]       hold_router_q;
  recheck_op_e            hold_op_q;
  logic [7:0]             hold_line_q;
  logic [1:0]             hold_entry_q;
  logic                   hold_take;
  logic                   rc_accept;
  logic [N_TARGET-1:0]    rc_above;
  logic [N_TARGET-1:0]    rc_masked;
  logic [N_TARGET-1:0]    rc_pick;
  logic [TGT_W-1:0]       rc_index;
  recheck_op_e            rc_pick_op;
  logic [7:0]             rc_pick_line;
  logic [1:0]             rc_pick_entry;
  logic [TGT_W-1:0]       rc_pointer_q;

  assign hold_take = hold_valid_q && slot_free;
  assign rc_accept = sweep_done_q && (!hold_valid_q || hold_take);

  // round robin among the routers
  always_comb begin
    for (int r = 0; r < N_TARGET; r++)
      rc_above[r] = (r[TGT_W-1:0] >= rc_pointer_q);
    rc_masked = rc_valid & rc_above;
    if (|rc_masked)
      rc_pick = rc_masked & (~rc_masked + 1'b1);
    else
      rc_pick = rc_valid & (~rc_valid + 1'b1);
  end

  always_comb begin
    rc_index      = '0;
    rc_pick_op    = RC_RECHECK;
    rc_pick_line  = '0;
    rc_pick_entry = '0;
    for (int r = 0; r < N_TARGET; r++) begin
      if (rc_pick[r]) begin
        rc_index      = r[TGT_W-1:0];
        rc_pick_op    = rc_op[r];
        rc_pick_line  = rc_line[r][7:0];
        rc_pick_entry = rc_entry[r];
      end
    end
  end

  assign rc_ready = rc_accept ? rc_pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q  <= 1'b0;
      hold_router_q <= '0;
      hold_op_q     <= RC_RECHECK;
      hold_line_q   <= '0;
      hold_entry_q  <= '0;
      rc_pointer_q  <= '0;
    end else begin
      if (rc_accept && |rc_valid) begin
        hold_valid_q  <= 1'b1;
        hold_router_q <= rc_index;
        hold_op_q     <= rc_pick_op;
        hold_line_q   <= rc_pick_line;
        hold_entry_q  <= rc_pick_entry;
        rc_pointer_q  <= (rc_index == TGT_W'(N_TARGET - 1)) ? '0 : rc_index + 1'b1;
      end else if (hold_take) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Dispatch bitmap and pick
  // ==========================================================================

  logic [15:0][15:0] bitmap_q;
  logic [15:0]       summary_q;
  logic [15:0]       chunk_pick;
  logic [15:0]       chunk;
  logic [15:0]       chunk_open;
  logic [15:0]       flight_mask;
  logic [15:0]       bit_pick;
  logic [3:0]        chunk_index;
  logic [3:0]        bit_index;
  logic              chunk_single;
  logic              pick_take;
  logic [7:0]        pick_line;

  // lowest set summary bit, then the lowest set bit of that chunk
  assign chunk_pick = summary_q & (~summary_q + 1'b1);

  always_comb begin
    chunk       = '0;
    chunk_index = '0;
    for (int k = 0; k < 16; k++) begin
      if (chunk_pick[k]) begin
        chunk       = bitmap_q[k];
        chunk_index = k[3:0];
      end
    end
  end

  // A picked line stays in flight until its classify, or the release that
  // replaced it, leaves the status queue. The pick skips such lines in its
  // chunk, and their bits stay set. A chunk that holds only lines in flight
  // is not passed over: its lines leave flight within the queue's drain.
  localparam int TRACKERS = 3 + QUEUE_DEPTH;

  logic [TRACKERS-1:0]      track_valid;
  logic [TRACKERS-1:0][7:0] track_line;

  always_comb begin
    flight_mask = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      if (track_valid[t] && chunk_pick[track_line[t][7:4]])
        flight_mask[track_line[t][3:0]] = 1'b1;
    end
  end

  assign chunk_open   = chunk & ~flight_mask;
  assign bit_pick     = chunk_open & (~chunk_open + 1'b1);
  assign chunk_single = ((chunk & (chunk - 1'b1)) == 16'h0);

  always_comb begin
    bit_index = '0;
    for (int j = 0; j < 16; j++) begin
      if (bit_pick[j])
        bit_index = j[3:0];
    end
  end

  assign pick_line = {chunk_index, bit_index};
  assign pick_take = slot_free && !hold_valid_q && (chunk_open != 16'h0);

  // ==========================================================================
  // Configuration bank
  // ==========================================================================

  logic        cfg_en;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [63:0] cfg_wr_data;
  logic [63:0] cfg_rd_data;

  assign cfg_en      = !sweep_done_q || lw_take || (hold_take && hold_op_q != RC_SWEEP) || pick_take;
  assign cfg_we      = !sweep_done_q || lw_take;
  assign cfg_wr_data = sweep_done_q ? lw_data : '0;

  always_comb begin
    if (!sweep_done_q)
      cfg_addr = sweep_index_q;
    else if (lw_take)
      cfg_addr = lw_line;
    else if (hold_valid_q)
      cfg_addr = hold_line_q;
    else
      cfg_addr = pick_line;
  end

  iag_sram_256x64 u_cfg_ram (
    .clk     (clk),
    .en      (cfg_en),
    .we      (cfg_we),
    .addr    (cfg_addr),
    .wr_data (cfg_wr_data),
    .rd_data (cfg_rd_data)
  );

  // ==========================================================================
  // Slot pipeline
  // ==========================================================================

  // stage 1: configuration word on the bank output
  slot_e            s1_kind_q;
  logic [7:0]       s1_line_q;
  logic [TGT_W-1:0] s1_router_q;
  logic [1:0]       s1_entry_q;

  // stage 2: configuration fields registered, router request out
  slot_e            s2_kind_q;
  logic [7:0]       s2_line_q;
  logic [TGT_W-1:0] s2_router_q;
  logic [1:0]       s2_entry_q;
  logic             s2_cancel_q;
  logic [31:0]      s2_event_id_q;
  logic [TGT_W-1:0] s2_target_q;
  logic             s2_disabled_q;
  logic             s2_level_q;
  logic             s2_polarity_q;
  logic             s2_match_q;
  logic             rq_valid_q;
  logic             rr_valid_q;

  // stage 3: router answer, status op out
  slot_e            s3_kind_q;
  logic [7:0]       s3_line_q;
  logic [TGT_W-1:0] s3_router_q;
  logic [1:0]       s3_entry_q;
  logic             s3_cancel_q;
  logic [TGT_W-1:0] s3_target_q;
  logic             s3_disabled_q;
  logic             s3_level_q;
  logic             s3_polarity_q;
  logic             s3_match_q;
  logic             s3_asked_q;

  slot_e            s0_kind;
  logic             s0_valid;
  logic [TGT_W-1:0] cfg_target;
  logic             cfg_disabled;
  logic [TGT_W-1:0] lw_target;
  logic             lw_disabled;
  logic             lw_same_s1;
  logic             lw_same_s2;
  logic             lw_same_s3;
  logic             park_fresh_s1;
  logic             park_fresh_s2;

  always_comb begin
    s0_valid = lw_take || hold_take || pick_take;
    if (lw_take)
      s0_kind = SLOT_WRITE;
    else if (hold_take && hold_op_q == RC_PARK)
      s0_kind = SLOT_PARK;
    else if (hold_take && hold_op_q == RC_SWEEP)
      s0_kind = SLOT_SWEEP;
    else if (hold_take)
      s0_kind = SLOT_RECHECK;
    else
      s0_kind = SLOT_DISPATCH;
  end

  assign cfg_target   = cfg_rd_data[CFG_TARGET_LO +: TGT_W];
  assign cfg_disabled = !cfg_rd_data[CFG_ENABLE] || (cfg_target >= TGT_W'(N_TARGET));
  assign lw_target    = lw_data[CFG_TARGET_LO +: TGT_W];
  assign lw_disabled  = !lw_data[CFG_ENABLE] || (lw_target >= TGT_W'(N_TARGET));

  // A link write reaches every slot of its line that has read the bank but
  // is not yet queued. A classify or recheck turns into a release, and a
  // park takes the written word's disabled and target match.
  assign lw_same_s1 = lw_take && s1_valid_q && s1_line_q == lw_line;
  assign lw_same_s2 = lw_take && s2_valid_q && s2_line_q == lw_line;
  assign lw_same_s3 = lw_take && s3_valid_q && s3_line_q == lw_line;

  assign park_fresh_s1 = lw_same_s1 && s1_kind_q == SLOT_PARK;
  assign park_fresh_s2 = lw_same_s2 && s2_kind_q == SLOT_PARK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      rq_valid_q <= 1'b0;
      rr_valid_q <= 1'b0;
      s3_asked_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_valid;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      rq_valid_q <= s1_valid_q && s1_kind_q == SLOT_DISPATCH && !cfg_disabled && !lw_same_s1;
      rr_valid_q <= s1_valid_q && s1_kind_q == SLOT_RECHECK && !lw_same_s1;
      s3_asked_q <= rq_valid_q;
    end
  end

  // Slot payloads are datapath, written with the valid bit and read under it.
  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_kind_q   <= s0_kind;
      s1_line_q   <= lw_take ? lw_line : (hold_take ? hold_line_q : pick_line);
      s1_router_q <= hold_router_q;
      s1_entry_q  <= hold_entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q) begin
      s2_kind_q     <= s1_kind_q;
      s2_line_q     <= s1_line_q;
      s2_router_q   <= s1_router_q;
      s2_entry_q    <= s1_entry_q;
      s2_cancel_q   <= lw_same_s1;
      s2_event_id_q <= cfg_rd_data[31:0];
      s2_target_q   <= cfg_target;
      s2_level_q    <= cfg_rd_data[CFG_LEVEL];
      s2_polarity_q <= cfg_rd_data[CFG_POLARITY];
      s2_disabled_q <= park_fresh_s1 ? lw_disabled : cfg_disabled;
      s2_match_q    <= (park_fresh_s1 ? lw_target : cfg_target) == s1_router_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      s3_kind_q     <= s2_kind_q;
      s3_line_q     <= s2_line_q;
      s3_router_q   <= s2_router_q;
      s3_entry_q    <= s2_entry_q;
      s3_cancel_q   <= s2_cancel_q || lw_same_s2;
      s3_target_q   <= s2_target_q;
      s3_level_q    <= s2_level_q;
      s3_polarity_q <= s2_polarity_q;
      s3_disabled_q <= park_fresh_s2 ? lw_disabled : s2_disabled_q;
      s3_match_q    <= park_fresh_s2 ? (lw_target == s2_router_q) : s2_match_q;
    end
  end

  assign rq_valid    = rq_valid_q;
  assign rq_target   = s2_target_q;
  assign rq_line     = {3'(GROUP), s2_line_q};
  assign rq_event_id = s2_event_id_q;

  assign rr_valid    = rr_valid_q;
  assign rr_router   = s2_router_q;
  assign rr_entry    = s2_entry_q;
  assign rr_event_id = s2_event_id_q;

  // ==========================================================================
  // Stage 3 exit
  // ==========================================================================

  logic        s3_cancel;
  logic        s3_park_disabled;
  logic        s3_park_match;
  logic        s3_dispatch;
  logic        enq_valid;
  status_req_t enq_req;
  logic        retry;
  logic        park_moved;

  assign s3_cancel        = s3_cancel_q || lw_same_s3;
  assign s3_park_disabled = lw_same_s3 ? lw_disabled : s3_disabled_q;
  assign s3_park_match    = lw_same_s3 ? (lw_target == s3_router_q) : s3_match_q;
  assign s3_dispatch      = s3_valid_q && s3_kind_q == SLOT_DISPATCH;

  always_comb begin
    enq_valid          = 1'b0;
    retry              = 1'b0;
    park_moved         = 1'b0;
    enq_req            = '0;
    enq_req.op         = OP_CLASSIFY;
    enq_req.line       = {3'(GROUP), s3_line_q};
    enq_req.disabled   = s3_disabled_q;
    enq_req.level_mode = s3_level_q;
    enq_req.polarity   = s3_polarity_q;
    enq_req.router     = s3_router_q;
    enq_req.entry      = s3_entry_q;

    if (s3_valid_q) begin
      case (s3_kind_q)
        SLOT_DISPATCH: begin
          if (s3_disabled_q) begin
            enq_valid = !s3_cancel;
          end else if (gnt) begin
            enq_valid          = 1'b1;
            enq_req.op         = s3_cancel ? OP_RELEASE : OP_CLASSIFY;
            enq_req.park       = gnt_park;
            enq_req.has_router = 1'b1;
            enq_req.router     = s3_target_q;
            enq_req.entry      = gnt_entry;
          end else begin
            retry = !s3_cancel;
          end
        end
        SLOT_WRITE: begin
          enq_valid  = 1'b1;
          enq_req.op = OP_CFG;
        end
        SLOT_RECHECK: begin
          enq_valid            = 1'b1;
          enq_req.op           = s3_cancel ? OP_RELEASE : OP_RECHECK;
          enq_req.target_match = s3_match_q;
          enq_req.has_router   = 1'b1;
        end
        SLOT_PARK: begin
          enq_valid            = 1'b1;
          enq_req.op           = OP_PARK;
          enq_req.disabled     = s3_park_disabled;
          enq_req.target_match = s3_park_match;
          enq_req.has_router   = 1'b1;
          park_moved           = !s3_park_disabled && !s3_park_match;
        end
        SLOT_SWEEP: begin
          enq_valid          = 1'b1;
          enq_req.op         = OP_SWEEP;
          enq_req.has_router = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Bitmap update
  // ==========================================================================

  // Bank b only sets lines with line[4:3] = b, so a set names its chunk by
  // set_word[4:2] and b[1], and its half chunk by b[0].
  logic [N_BANK-1:0]      bank_take;
  logic [N_BANK-1:0][7:0] bank_mask;
  logic                   s3_set;
  logic [15:0][15:0]      set_all;
  logic [15:0]            set_chunk;
  logic [15:0]            summary_next;

  always_comb begin
    for (int b = 0; b < N_BANK; b++) begin
      bank_take[b] = set_valid[b] && set_word[b][7:5] == 3'(GROUP);
      bank_mask[b] = bank_take[b] ? set_mask[b] : 8'h00;
    end
  end

  assign s3_set = retry || park_moved;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 16; i++) begin
        set_all[k][i] = ((set_word[{k[0], i[3]}][4:2] == 3'(k >> 1)) && bank_mask[{k[0], i[3]}][i % 8])
                        || (lw_take && lw_line == 8'(16 * k + i))
                        || (s3_set && s3_line_q == 8'(16 * k + i));
      end
      set_chunk[k] = ((set_word[{k[0], 1'b0}][4:2] == 3'(k >> 1)) && (bank_mask[{k[0], 1'b0}] != 8'h00))
                     || ((set_word[{k[0], 1'b1}][4:2] == 3'(k >> 1)) && (bank_mask[{k[0], 1'b1}] != 8'h00))
                     || (lw_take && lw_line[7:4] == 4'(k))
                     || (s3_set && s3_line_q[7:4] == 4'(k));
    end

    // summary_q mirrors the bitmap, so only the picked chunk can empty
    for (int k = 0; k < 16; k++)
      summary_next[k] = set_chunk[k] || (summary_q[k] && !(pick_take && chunk_pick[k] && chunk_single));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_q  <= '0;
      summary_q <= '0;
    end else begin
      for (int k = 0; k < 16; k++)
        bitmap_q[k] <= (bitmap_q[k] & ~((pick_take && chunk_pick[k]) ? bit_pick : 16'h0)) | set_all[k];
      summary_q <= summary_next;
    end
  end

  // ==========================================================================
  // Status queue
  // ==========================================================================

  status_req_t [QUEUE_DEPTH-1:0] queue_q;
  status_req_t [QUEUE_DEPTH-1:0] queue_kept;
  logic        [QUEUE_DEPTH-1:0] queue_flight_q;
  logic                          deq;
  logic [2:0]                    enq_slot;

  assign ch_valid = (queue_count_q != 3'd0);
  assign ch_req   = queue_q[0];
  assign deq      = ch_valid && ch_ready;
  assign enq_slot = deq ? queue_count_q - 3'd1 : queue_count_q;

  // classifies of a rewritten line turn into releases
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_kept[i] = queue_q[i];
      if (lw_take && queue_q[i].op == OP_CLASSIFY && queue_q[i].line[7:0] == lw_line)
        queue_kept[i].op = OP_RELEASE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_q        <= '0;
      queue_flight_q <= '0;
      queue_count_q  <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (enq_valid && enq_slot == 3'(i)) begin
          queue_q[i]        <= enq_req;
          queue_flight_q[i] <= s3_dispatch;
        end else if (deq && i < QUEUE_DEPTH - 1) begin
          queue_q[i]        <= queue_kept[i+1];
          queue_flight_q[i] <= queue_flight_q[i+1];
        end else begin
          queue_q[i]        <= queue_kept[i];
          queue_flight_q[i] <= queue_flight_q[i] && !deq;
        end
      end
      queue_count_q <= queue_count_q + {2'b0, enq_valid} - {2'b0, deq};
    end
  end

  // lines in flight: dispatch slots in the pipeline and their queued ops
  always_comb begin
    track_valid[0] = s1_valid_q && s1_kind_q == SLOT_DISPATCH;
    track_valid[1] = s2_valid_q && s2_kind_q == SLOT_DISPATCH;
    track_valid[2] = s3_dispatch;
    track_line[0]  = s1_line_q;
    track_line[1]  = s2_line_q;
    track_line[2]  = s3_line_q;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      track_valid[3+i] = queue_flight_q[i];
      track_line[3+i]  = queue_q[i].line[7:0];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [15:0][15:0] bit_rise;
  logic [15:0][15:0] bit_cause;

  always_comb begin
    bit_cause = '0;
    for (int b = 0; b < N_BANK; b++) begin
      if (set_valid[b] && set_word[b][7:5] == 3'(GROUP)) begin
        for (int j = 0; j < 8; j++) begin
          if (set_mask[b][j])
            bit_cause[set_word[b][4:1]][{set_word[b][0], 3'(j)}] = 1'b1;
        end
      end
    end
    if (lw_take)
      bit_cause[lw_line[7:4]][lw_line[3:0]] = 1'b1;
    if (s3_dispatch && s3_asked_q && !gnt && !s3_cancel)
      bit_cause[s3_line_q[7:4]][s3_line_q[3:0]] = 1'b1;
    if (s3_valid_q && s3_kind_q == SLOT_PARK && !enq_req.disabled && !enq_req.target_match)
      bit_cause[s3_line_q[7:4]][s3_line_q[3:0]] = 1'b1;
    for (int k = 0; k < 16; k++)
      bit_rise[k] = ~bitmap_q[k] & ((bitmap_q[k] & ~((pick_take && chunk_pick[k]) ? bit_pick : 16'h0)) | set_all[k]);
  end

  a_bit_set_cause : assert property (@(posedge clk) disable iff (!rst_n)
    (bit_rise & ~bit_cause) == '0);

  a_summary_mirror : assert property (@(posedge clk) disable iff (!rst_n)
    summary_q == {|bitmap_q[15], |bitmap_q[14], |bitmap_q[13], |bitmap_q[12],
                  |bitmap_q[11], |bitmap_q[10], |bitmap_q[9],  |bitmap_q[8],
                  |bitmap_q[7],  |bitmap_q[6],  |bitmap_q[5],  |bitmap_q[4],
                  |bitmap_q[3],  |bitmap_q[2],  |bitmap_q[1],  |bitmap_q[0]});

  // each bank sets only its own words
  for (genvar b = 0; b < N_BANK; b++) begin : g_bank_word
    a_set_own_bank : assert property (@(posedge clk) disable iff (!rst_n)
      set_valid[b] |-> (set_word[b][1:0] == 2'(b)));
  end

  a_queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(enq_valid && !deq && queue_count_q == 3'(QUEUE_DEPTH)));

  a_grant_answers_request : assert property (@(posedge clk) disable iff (!rst_n)
    gnt |-> (s3_asked_q && s3_valid_q));

  a_request_target_range : assert property (@(posedge clk) disable iff (!rst_n)
    rq_valid |-> (rq_target < TGT_W'(N_TARGET)));

  a_link_take_on_phase : assert property (@(posedge clk) disable iff (!rst_n)
    lw_take |-> (lw_valid && ph_div2 && room));

  // lw_ready and sweep_done hold across every clk_div2 edge
  a_link_ready_steady : assert property (@(posedge clk) disable iff (!rst_n)
    ph_div2 |=> $stable(lw_ready_q) && $stable(sweep_out_q));

  // a park of a line whose target moved sends the line on to the new one
  a_park_moved_sets_bit : assert property (@(posedge clk) disable iff (!rst_n)
    (enq_valid && enq_req.op == OP_PARK && !enq_req.disabled && !enq_req.target_match)
    |=> bitmap_q[$past(s3_line_q[7:4])][$past(s3_line_q[3:0])]);

  // Link writes of the last two cycles and this one: a slot in stage 3 read
  // the bank two cycles ago, so these are the writes it missed.
  logic [1:0]        write_seen_q;
  logic [1:0][7:0]   write_line_q;
  logic [1:0][63:0]  write_data_q;
  logic              missed_write;
  logic [63:0]       missed_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen_q <= '0;
    end else begin
      write_seen_q <= {write_seen_q[0], lw_take};
      write_line_q <= {write_line_q[0], lw_line};
      write_data_q <= {write_data_q[0], lw_data};
    end
  end

  always_comb begin
    missed_write = 1'b0;
    missed_data  = '0;
    for (int d = 1; d >= 0; d--) begin
      if (write_seen_q[d] && write_line_q[d] == s3_line_q) begin
        missed_write = 1'b1;
        missed_data  = write_data_q[d];
      end
    end
    if (lw_take && lw_line == s3_line_q) begin
      missed_write = 1'b1;
      missed_data  = lw_data;
    end
  end

  // D2: a park read before a link write of its line takes the written word
  a_park_takes_write : assert property (@(posedge clk) disable iff (!rst_n)
    (enq_valid && enq_req.op == OP_PARK && missed_write)
    |-> (enq_req.disabled == (!missed_data[CFG_ENABLE]
                              || missed_data[CFG_TARGET_LO +: TGT_W] >= TGT_W'(N_TARGET))
         && enq_req.target_match == (missed_data[CFG_TARGET_LO +: TGT_W] == s3_router_q)));

  // D3: a recheck read before a link write of its line is released, and
  // sends no answer when the write came before the answer
  a_recheck_released : assert property (@(posedge clk) disable iff (!rst_n)
    (enq_valid && s3_kind_q == SLOT_RECHECK && missed_write) |-> (enq_req.op == OP_RELEASE));

  a_recheck_no_answer : assert property (@(posedge clk) disable iff (!rst_n)
    rr_valid |-> !(write_seen_q[0] && write_line_q[0] == s2_line_q));

  // D4: the pick never takes a line in flight
  logic [TRACKERS-1:0] pick_in_flight;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++)
      pick_in_flight[t] = track_valid[t] && track_line[t] == pick_line;
  end

  a_pick_not_in_flight : assert property (@(posedge clk) disable iff (!rst_n)
    pick_take |-> (pick_in_flight == '0));

endmodule
