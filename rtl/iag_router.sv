// ============================================================================
// iag_router.sv    Per-target candidate table, parking and wake drain
// ============================================================================

module iag_router
  import iag_pkg::*;
#(
  parameter int TARGET   = 0,
  parameter int N_TARGET = TARGETS
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             ph_div2,

  // dispatch requests and grants
  input  logic [N_GROUP-1:0]               rq_valid,
  input  logic [N_GROUP-1:0][TGT_W-1:0]    rq_target,
  input  logic [N_GROUP-1:0][LINE_W-1:0]   rq_line,
  input  logic [N_GROUP-1:0][31:0]         rq_event_id,
  output logic [N_GROUP-1:0]               gnt,
  output logic [N_GROUP-1:0][1:0]          gnt_entry,
  output logic                             gnt_park,

  // status results
  input  logic [N_BANK-1:0]                res_valid,
  input  status_res_t [N_BANK-1:0]         res,

  // recheck, park and sweep requests
  output logic                             rc_valid,
  output recheck_op_e                      rc_op,
  output logic [LINE_W-1:0]                rc_line,
  output logic [1:0]                       rc_entry,
  input  logic                             rc_ready,
  input  logic [N_GROUP-1:0]               rr_valid,
  input  logic [N_GROUP-1:0][TGT_W-1:0]    rr_router,
  input  logic [N_GROUP-1:0][1:0]          rr_entry,
  input  logic [N_GROUP-1:0][31:0]         rr_event_id,

  // message to the FIFO
  output logic                             msg_valid,
  output logic [LINE_W-1:0]                msg_rank,
  output logic [LINE_W-1:0]                msg_line,
  output logic [31:0]                      msg_event_id,
  output logic [4:0]                       msg_count,
  output logic [ADDR_W-1:0]                msg_addr,
  input  logic                             msg_pop,

  // doorbell write
  input  logic                             db_valid,
  input  logic [ADDR_W-1:0]                db_addr,

  // deferred region
  output logic                             dq_wr_valid,
  output logic [DQ_ADDR_W-1:0]             dq_wr_addr,
  output logic [31:0]                      dq_wr_data,
  input  logic                             dq_wr_ready,
  output logic                             dq_rd_valid,
  output logic [DQ_ADDR_W-1:0]             dq_rd_addr,
  input  logic                             dq_rd_ready,
  input  logic                             dq_rd_rvalid,
  // the queue word pads each line number to 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                      dq_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // wake handshake
  output logic                             wake_post,
  input  logic                             wake_grant,
  input  logic                             tgt_off,

  // re-park after a write error
  input  logic                             rp_valid,
  input  logic [LINE_W-1:0]                rp_line,
  output logic                             rp_ready
);

  // ==========================================================================
  // Sizes and states
  // ==========================================================================

  localparam int                REGION_WORDS = region_lines(N_TARGET) / 2;
  localparam int                WORD_W       = $clog2(REGION_WORDS);
  localparam int                REFUSE_HOLD  = 8;
  localparam logic [TGT_W-1:0]  OWN          = TGT_W'(TARGET);

  typedef enum logic [1:0] {
    E_FREE  = 2'd0,
    E_WAIT  = 2'd1,
    E_READY = 2'd2,
    E_PUSH  = 2'd3
  } entry_state_e;

  typedef enum logic [2:0] {
    W_IDLE  = 3'd0,
    W_POST  = 3'd1,
    W_DRAIN = 3'd2,
    W_ISSUE = 3'd3,
    W_WAIT  = 3'd4,
    W_BITS  = 3'd5,
    W_DONE  = 3'd6
  } wake_state_e;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                                    gclk;
  logic                                    clock_enable;

  // candidate table
  entry_state_e [N_ENTRY-1:0]              ent_state_q;
  logic         [N_ENTRY-1:0][LINE_W-1:0]  ent_line_q;
  logic         [N_ENTRY-1:0][31:0]        ent_event_id_q;
  logic         [N_ENTRY-1:0][4:0]         ent_count_q;
  logic         [N_ENTRY-1:0]              ent_parked_q;

  // grant answer
  logic [N_GROUP-1:0]                      gnt_q;
  logic [N_GROUP-1:0][1:0]                 gnt_entry_q;
  logic                                    gnt_park_q;

  // message presentation
  logic                                    msg_valid_q;
  logic [1:0]                              msg_entry_q;
  logic [LINE_W-1:0]                       msg_rank_q;
  logic                                    refuse_any_q;
  logic [LINE_W-1:0]                       refuse_line_q;
  logic [LINE_W-1:0]                       refused_line_q;
  logic [3:0]                              refused_timer_q;
  logic [ADDR_W-1:0]                       doorbell_q;

  // re-park holding register
  logic                                    rp_ready_q;
  logic                                    rp_hold_valid_q;
  logic [LINE_W-1:0]                       rp_hold_line_q;

  // request to the dispatch stages
  logic                                    rc_valid_q;
  recheck_op_e                             rc_op_q;
  logic [LINE_W-1:0]                       rc_line_q;
  logic [1:0]                              rc_entry_q;

  // deferred region
  logic [WORD_W-1:0]                       tail_word_q;
  logic [WORD_W-1:0]                       head_word_q;
  logic [WORD_W:0]                         used_q;
  logic [WORD_W:0]                         ram_words_q;
  logic [LINE_W-1:0]                       tail_half_q;
  logic                                    tail_half_valid_q;
  logic [LINE_W-1:0]                       tail_second_q;
  logic [1:0][LINE_W-1:0]                  head_line_q;
  logic [1:0]                              head_count_q;
  logic                                    dq_wr_valid_q;
  logic                                    dq_rd_valid_q;
  logic                                    rd_wait_q;
  logic                                    overflow_q;

  // wake, drain and sweep
  wake_state_e                             wake_q;
  logic                                    wake_post_q;
  logic [7:0]                              sweep_word_q;
  logic [7:0]                              abits_q;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  iag_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Table views
  // ==========================================================================

  logic [N_ENTRY-1:0] free_q;
  logic [N_ENTRY-1:0] wait_q;
  logic [N_ENTRY-1:0] ready_q;
  logic [N_ENTRY-1:0] push_q;
  logic               park_pending;
  logic               region_busy;
  logic               sweeping;

  always_comb begin
    for (int e = 0; e < N_ENTRY; e++) begin
      free_q[e]  = (ent_state_q[e] == E_FREE);
      wait_q[e]  = (ent_state_q[e] == E_WAIT);
      ready_q[e] = (ent_state_q[e] == E_READY);
      push_q[e]  = (ent_state_q[e] == E_PUSH);
    end
  end

  // A parked classify still in flight keeps later lines behind it
  assign park_pending = (push_q != '0) || ((wait_q & ent_parked_q) != '0);
  assign region_busy  = (used_q != '0) || (head_count_q != 2'd0);
  assign sweeping     = (wake_q == W_ISSUE) || (wake_q == W_WAIT) || (wake_q == W_BITS);

  // ==========================================================================
  // Status results
  // ==========================================================================

  logic    [N_BANK-1:0]        res_hit;
  logic    [N_ENTRY-1:0]       ent_res_hit;
  result_e [N_ENTRY-1:0]       ent_res_kind;
  logic    [N_ENTRY-1:0][4:0]  ent_res_count;
  logic                        sweep_hit;
  logic    [7:0]               sweep_abits;

  always_comb begin
    sweep_hit     = 1'b0;
    sweep_abits   = '0;
    ent_res_hit   = '0;
    ent_res_kind  = {N_ENTRY{RES_NOEVENT}};
    ent_res_count = '0;
    for (int b = 0; b < N_BANK; b++) begin
      res_hit[b] = res_valid[b] && res[b].has_router && (res[b].router == OWN);
      if (res_hit[b] && res[b].kind == RES_SWEEP) begin
        sweep_hit   = 1'b1;
        sweep_abits = res[b].abits;
      end
      for (int e = 0; e < N_ENTRY; e++) begin
        if (res_hit[b] && res[b].kind != RES_SWEEP && res[b].entry == e[1:0]) begin
          ent_res_hit[e]   = 1'b1;
          ent_res_kind[e]  = res[b].kind;
          ent_res_count[e] = res[b].count;
        end
      end
    end
  end

  // ==========================================================================
  // Pusher: parked results into the region
  // ==========================================================================

  logic               push_any;
  logic [1:0]         push_entry;
  logic [LINE_W-1:0]  push_line;
  logic               push_fire;
  logic               push_alloc;
  logic               push_drop;
  logic               push_write;

  // Parked results leave in arrival order: push_ahead_q[e][f] says that
  // entry e became a push before entry f.
  logic [N_ENTRY-1:0][N_ENTRY-1:0] push_ahead_q;
  logic [N_ENTRY-1:0]              push_enter;
  logic [N_ENTRY-1:0]              push_oldest;

  always_comb begin
    for (int e = 0; e < N_ENTRY; e++) begin
      push_enter[e] = wait_q[e] && ent_res_hit[e] && (ent_res_kind[e] == RES_PARKED);
      push_oldest[e] = push_q[e];
      for (int f = 0; f < N_ENTRY; f++) begin
        if (f != e && push_q[f] && push_ahead_q[f][e])
          push_oldest[e] = 1'b0;
      end
    end
  end

  always_comb begin
    push_any   = (push_q != '0);
    push_entry = '0;
    for (int e = N_ENTRY - 1; e >= 0; e--) begin
      if (push_oldest[e])
        push_entry = e[1:0];
    end
  end

  // The half word of the tail stays in tail_half_q until its queue write is
  // accepted, so the pusher waits while a write is pending.
  assign push_line  = ent_line_q[push_entry];
  assign push_fire  = push_any && !dq_wr_valid_q;
  assign push_write = push_fire && tail_half_valid_q;
  assign push_alloc = push_fire && !tail_half_valid_q && (used_q != (WORD_W+1)'(REGION_WORDS));
  assign push_drop  = push_fire && !tail_half_valid_q && (used_q == (WORD_W+1)'(REGION_WORDS));

  // ==========================================================================
  // Internal requests: re-park, sweep and drain
  // ==========================================================================

  logic               rc_open;
  logic               any_free;
  logic [1:0]         take_entry;
  logic               rp_accept;
  logic               rp_take;
  logic               sweep_issue;
  logic               sweep_recheck;
  logic [2:0]         sweep_bit;
  logic               drain_head;
  logic               drain_tail;
  logic               drain_read;
  logic               own_take_any;
  logic [N_ENTRY-1:0] own_take;
  logic [LINE_W-1:0]  own_line;

  assign rc_open  = !rc_valid_q;
  assign any_free = (free_q != '0);

  always_comb begin
    take_entry = '0;
    for (int e = N_ENTRY - 1; e >= 0; e--) begin
      if (free_q[e])
        take_entry = e[1:0];
    end
  end

  always_comb begin
    sweep_bit = '0;
    for (int j = 7; j >= 0; j--) begin
      if (abits_q[j])
        sweep_bit = j[2:0];
    end
  end

  // A re-park enters the holding register at a clk_div2 edge and leaves it
  // from there, so the request path starts at a flip-flop of this clock.
  assign rp_accept     = rp_valid && rp_ready_q && ph_div2;
  assign rp_take       = rp_hold_valid_q && rc_open && any_free;

  assign sweep_issue   = (wake_q == W_ISSUE) && wake_grant && rc_open && !rp_take;
  assign sweep_recheck = (wake_q == W_BITS) && wake_grant && (abits_q != '0)
                         && rc_open && any_free && !rp_take;
  assign drain_head    = (wake_q == W_DRAIN) && wake_grant && (head_count_q != 2'd0)
                         && rc_open && any_free && !rp_take;
  assign drain_tail    = (wake_q == W_DRAIN) && wake_grant && (head_count_q == 2'd0) && (ram_words_q == '0)
                         && !dq_rd_valid_q && !rd_wait_q && !dq_wr_valid_q && tail_half_valid_q && !push_fire
                         && rc_open && any_free && !rp_take;
  assign drain_read    = (wake_q == W_DRAIN) && wake_grant && (head_count_q == 2'd0) && (ram_words_q != '0)
                         && !dq_rd_valid_q && !rd_wait_q;

  assign own_take_any  = rp_take || sweep_recheck || drain_head || drain_tail;

  always_comb begin
    own_take = '0;
    if (own_take_any)
      own_take[take_entry] = 1'b1;
  end

  always_comb begin
    own_line = tail_half_q;
    if (rp_take)
      own_line = rp_hold_line_q;
    else if (sweep_recheck)
      own_line = {sweep_word_q, sweep_bit};
    else if (drain_head)
      own_line = head_line_q[0];
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  // Stage g only asks for lines of group g, so a lower stage index is a lower
  // line number and the sort reduces to a priority count.
  logic [N_GROUP-1:0]         req;
  logic [N_GROUP-1:0]         rr_own;
  logic [N_GROUP-1:0]         req_open;
  logic [N_ENTRY-1:0]         grant_free;
  logic [2:0]                 free_count;
  logic [N_ENTRY-1:0][1:0]    slot;
  logic [N_GROUP-1:0]         grant;
  logic [N_GROUP-1:0][1:0]    grant_entry;
  logic [3:0]                 ahead;
  logic                       refuse_any;
  logic [LINE_W-1:0]          refuse_line;
  logic                       park_now;

  // A stage that answers a recheck of this router in the same cycle is
  // refused, because the two share one event_id path into the table.
  always_comb begin
    for (int g = 0; g < N_GROUP; g++) begin
      req[g]      = rq_valid[g] && (rq_target[g] == OWN);
      rr_own[g]   = rr_valid[g] && (rr_router[g] == OWN);
      req_open[g] = req[g] && !rr_own[g];
    end
  end

  assign grant_free = free_q & ~own_take;

  always_comb begin
    free_count = '0;
    slot       = '0;
    for (int e = 0; e < N_ENTRY; e++) begin
      if (grant_free[e]) begin
        slot[free_count[1:0]] = e[1:0];
        free_count            = free_count + 3'd1;
      end
    end
  end

  always_comb begin
    ahead       = '0;
    grant       = '0;
    grant_entry = '0;
    for (int g = 0; g < N_GROUP; g++) begin
      grant[g]       = req_open[g] && (ahead < {1'b0, free_count});
      grant_entry[g] = slot[ahead[1:0]];
      ahead          = ahead + {3'b000, req_open[g]};
    end
  end

  always_comb begin
    refuse_any  = 1'b0;
    refuse_line = '0;
    for (int g = N_GROUP - 1; g >= 0; g--) begin
      if (req[g] && !grant[g]) begin
        refuse_any  = 1'b1;
        refuse_line = rq_line[g];
      end
    end
  end

  assign park_now = tgt_off || region_busy || overflow_q || park_pending
                    || (wake_q == W_DRAIN) || sweeping;

  // ==========================================================================
  // Table loads
  // ==========================================================================

  // One event_id source per stage: the grant request or the recheck answer.
  logic [N_GROUP-1:0][31:0]         stage_id;
  logic [N_ENTRY-1:0][N_GROUP-1:0]  grant_to;
  logic [N_ENTRY-1:0][N_GROUP-1:0]  id_take;
  logic [N_ENTRY-1:0]               granted;
  logic [N_ENTRY-1:0]               id_load;
  logic [N_ENTRY-1:0][31:0]         id_in;
  logic [N_ENTRY-1:0][7:0]          grant_line;

  always_comb begin
    for (int g = 0; g < N_GROUP; g++)
      stage_id[g] = rr_own[g] ? rr_event_id[g] : rq_event_id[g];
  end

  always_comb begin
    for (int e = 0; e < N_ENTRY; e++) begin
      granted[e]    = 1'b0;
      id_in[e]      = '0;
      grant_line[e] = '0;
      for (int g = 0; g < N_GROUP; g++) begin
        grant_to[e][g] = grant[g] && (grant_entry[g] == e[1:0]);
        id_take[e][g]  = grant_to[e][g] || (rr_own[g] && (rr_entry[g] == e[1:0]) && wait_q[e]);
        if (grant_to[e][g])
          grant_line[e] = grant_line[e] | rq_line[g][7:0];
        if (id_take[e][g])
          id_in[e] = id_in[e] | stage_id[g];
      end
      granted[e] = (grant_to[e] != '0);
      id_load[e] = (id_take[e] != '0);
    end
  end

  // the group number is the top of the line, so only the low byte is muxed
  function automatic logic [2:0] group_of(input logic [N_GROUP-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int g = 0; g < N_GROUP; g++) begin
      if (onehot[g])
        index = index | g[2:0];
    end
    return index;
  endfunction

  // ==========================================================================
  // Table next state
  // ==========================================================================

  entry_state_e [N_ENTRY-1:0]              ent_state_d;
  logic         [N_ENTRY-1:0][LINE_W-1:0]  ent_line_d;
  logic         [N_ENTRY-1:0][31:0]        ent_event_id_d;
  logic         [N_ENTRY-1:0][4:0]         ent_count_d;
  logic         [N_ENTRY-1:0]              ent_parked_d;
  logic         [N_ENTRY-1:0]              pop_entry;

  always_comb begin
    pop_entry = '0;
    if (msg_pop && msg_valid_q)
      pop_entry[msg_entry_q] = 1'b1;
  end

  always_comb begin
    ent_state_d    = ent_state_q;
    ent_line_d     = ent_line_q;
    ent_count_d    = ent_count_q;
    ent_parked_d   = ent_parked_q;
    for (int e = 0; e < N_ENTRY; e++) begin
      ent_event_id_d[e] = id_load[e] ? id_in[e] : ent_event_id_q[e];
      unique case (ent_state_q[e])
        E_FREE: begin
          if (granted[e]) begin
            ent_state_d[e]  = E_WAIT;
            ent_line_d[e]   = {group_of(grant_to[e]), grant_line[e]};
            ent_parked_d[e] = park_now;
          end
          if (own_take[e]) begin
            ent_state_d[e]  = E_WAIT;
            ent_line_d[e]   = own_line;
            ent_parked_d[e] = rp_take;
          end
        end
        E_WAIT: begin
          if (ent_res_hit[e]) begin
            unique case (ent_res_kind[e])
              RES_EVENT: begin
                ent_state_d[e] = E_READY;
                ent_count_d[e] = ent_res_count[e];
              end
              RES_PARKED: ent_state_d[e] = E_PUSH;
              default:    ent_state_d[e] = E_FREE;
            endcase
          end
        end
        E_READY: begin
          if (pop_entry[e])
            ent_state_d[e] = E_FREE;
        end
        E_PUSH: begin
          if (push_fire && push_entry == e[1:0])
            ent_state_d[e] = E_FREE;
        end
        default: ent_state_d[e] = E_FREE;
      endcase
    end
  end

  // ==========================================================================
  // Next message: lowest-line ready entry and the rank
  // ==========================================================================

  // Line order among entries and against the refused line comes from
  // registers only. The late pop from the FIFO picks one of two prepared
  // answers at the end.
  logic [N_ENTRY-1:0][N_ENTRY-1:0] line_order;
  logic [N_ENTRY-1:0]              refused_lower;
  logic                            refused_live;
  logic [N_ENTRY-1:0]              ready_keep;
  logic [N_ENTRY-1:0]              ready_pop;

  assign refused_live = (refused_timer_q != 4'd0);

  // one comparator a pair, ties to the lower entry
  always_comb begin
    line_order = '0;
    for (int e = 0; e < N_ENTRY; e++) begin
      refused_lower[e] = refused_live && (refused_line_q < ent_line_q[e]);
      line_order[e][e] = 1'b1;
      for (int f = e + 1; f < N_ENTRY; f++) begin
        line_order[e][f] = (ent_line_q[e] <= ent_line_q[f]);
        line_order[f][e] = !line_order[e][f];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N_ENTRY; e++)
      ready_keep[e] = ready_q[e] || (wait_q[e] && ent_res_hit[e] && ent_res_kind[e] == RES_EVENT);
    ready_pop = ready_keep;
    if (msg_valid_q)
      ready_pop[msg_entry_q] = 1'b0;
  end

  function automatic logic [N_ENTRY-1:0] lowest_ready(
    input logic [N_ENTRY-1:0]              mask,
    input logic [N_ENTRY-1:0][N_ENTRY-1:0] order
  );
    logic [N_ENTRY-1:0] win;
    for (int e = 0; e < N_ENTRY; e++) begin
      win[e] = mask[e];
      for (int f = 0; f < N_ENTRY; f++) begin
        if (f != e && mask[f] && !order[e][f])
          win[e] = 1'b0;
      end
    end
    return win;
  endfunction

  logic [N_ENTRY-1:0] win_keep;
  logic [N_ENTRY-1:0] win_pop;
  logic               next_valid_keep;
  logic               next_valid_pop;
  logic [1:0]         next_entry_keep;
  logic [1:0]         next_entry_pop;
  logic [LINE_W-1:0]  next_rank_keep;
  logic [LINE_W-1:0]  next_rank_pop;

  assign win_keep        = lowest_ready(ready_keep, line_order);
  assign win_pop         = lowest_ready(ready_pop, line_order);
  assign next_valid_keep = (ready_keep != '0);
  assign next_valid_pop  = (ready_pop != '0);

  always_comb begin
    next_entry_keep = '0;
    next_entry_pop  = '0;
    next_rank_keep  = '0;
    next_rank_pop   = '0;
    for (int e = 0; e < N_ENTRY; e++) begin
      if (win_keep[e]) begin
        next_entry_keep = e[1:0];
        next_rank_keep  = refused_lower[e] ? refused_line_q : ent_line_q[e];
      end
      if (win_pop[e]) begin
        next_entry_pop = e[1:0];
        next_rank_pop  = refused_lower[e] ? refused_line_q : ent_line_q[e];
      end
    end
  end

  // ==========================================================================
  // Region and sequencer next state
  // ==========================================================================

  logic                     sweep_last;
  logic                     drain_empty;

  assign sweep_last  = (wake_q == W_BITS) && (abits_q == '0) && (sweep_word_q == 8'hff);
  assign drain_empty = !region_busy && !park_pending;

  // ==========================================================================
  // Register update
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ent_state_q     <= {N_ENTRY{E_FREE}};
      gnt_q           <= '0;
      gnt_entry_q     <= '0;
      gnt_park_q      <= 1'b0;
      msg_valid_q     <= 1'b0;
      msg_entry_q     <= '0;
      msg_rank_q      <= '0;
      refuse_any_q    <= 1'b0;
      refused_timer_q <= '0;
      doorbell_q      <= '0;
      push_ahead_q    <= '0;
    end else begin
      for (int e = 0; e < N_ENTRY; e++) begin
        for (int f = 0; f < N_ENTRY; f++) begin
          if (push_enter[e] && push_enter[f])
            push_ahead_q[e][f] <= (e < f);
          else if (push_enter[e])
            push_ahead_q[e][f] <= 1'b0;
          else if (push_enter[f])
            push_ahead_q[e][f] <= 1'b1;
        end
      end

      ent_state_q <= ent_state_d;
      gnt_q       <= grant;
      gnt_entry_q <= grant_entry;
      gnt_park_q  <= park_now;

      if (msg_pop) begin
        msg_valid_q <= next_valid_pop;
        msg_entry_q <= next_entry_pop;
        msg_rank_q  <= next_rank_pop;
      end else begin
        msg_valid_q <= next_valid_keep;
        msg_entry_q <= next_entry_keep;
        msg_rank_q  <= next_rank_keep;
      end

      refuse_any_q <= refuse_any;
      if (refuse_any_q)
        refused_timer_q <= 4'(REFUSE_HOLD);
      else if (refused_live)
        refused_timer_q <= refused_timer_q - 4'd1;

      if (db_valid && ph_div2)
        doorbell_q <= db_addr;
    end
  end

  // Pure datapath, read only under the entry state, refuse_any_q or
  // refused_live. The refusal is registered first to keep the grant path
  // short.
  always_ff @(posedge gclk) begin
    ent_line_q     <= ent_line_d;
    ent_event_id_q <= ent_event_id_d;
    ent_count_q    <= ent_count_d;
    ent_parked_q   <= ent_parked_d;
    refuse_line_q  <= refuse_line;
    if (refuse_any_q && (!refused_live || refuse_line_q < refused_line_q))
      refused_line_q <= refuse_line_q;
  end

  // Re-park handshake. rp_ready_q changes only at clk_core edges that are
  // not clk_div2 edges, so the AXI unit samples a settled value even in a
  // netlist simulation, where clk_div2 rises after this clock's flops.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rp_ready_q      <= 1'b0;
      rp_hold_valid_q <= 1'b0;
    end else begin
      if (!ph_div2)
        rp_ready_q <= rp_valid && (!rp_hold_valid_q || rp_take);

      if (rp_accept)
        rp_hold_valid_q <= 1'b1;
      else if (rp_take)
        rp_hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rp_accept)
      rp_hold_line_q <= rp_line;
  end

  // request register to the dispatch stages
  logic rc_load;

  assign rc_load = rc_open && (rp_take || sweep_issue || sweep_recheck || drain_head || drain_tail);

  always_ff @(posedge gclk) begin
    if (!rst_n)
      rc_valid_q <= 1'b0;
    else if (rc_load)
      rc_valid_q <= 1'b1;
    else if (rc_ready)
      rc_valid_q <= 1'b0;
  end

  // pure datapath, read only under rc_valid_q
  always_ff @(posedge gclk) begin
    if (rc_load) begin
      rc_line_q  <= own_line;
      rc_entry_q <= take_entry;
      if (rp_take)
        rc_op_q <= RC_PARK;
      else if (sweep_issue)
        rc_op_q <= RC_SWEEP;
      else
        rc_op_q <= RC_RECHECK;
      if (sweep_issue && !rp_take)
        rc_line_q <= {sweep_word_q, 3'b000};
    end
  end

  // region pointers and pairing registers
  logic dq_wr_done;

  assign dq_wr_done = dq_wr_valid_q && dq_wr_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tail_word_q       <= '0;
      head_word_q       <= '0;
      used_q            <= '0;
      ram_words_q       <= '0;
      tail_half_valid_q <= 1'b0;
      head_count_q      <= '0;
      dq_wr_valid_q     <= 1'b0;
      dq_rd_valid_q     <= 1'b0;
      rd_wait_q         <= 1'b0;
      overflow_q        <= 1'b0;
    end else begin
      // slot count: one word is taken when its first line arrives
      used_q <= used_q + (WORD_W+1)'(push_alloc)
                       - (WORD_W+1)'(drain_tail)
                       - (WORD_W+1)'(dq_rd_rvalid);

      ram_words_q <= ram_words_q + (WORD_W+1)'(dq_wr_done)
                                 - (WORD_W+1)'(dq_rd_valid_q && dq_rd_ready);

      if (push_alloc)
        tail_half_valid_q <= 1'b1;
      else if (push_write || drain_tail)
        tail_half_valid_q <= 1'b0;

      if (push_write) begin
        dq_wr_valid_q <= 1'b1;
      end else if (dq_wr_done) begin
        dq_wr_valid_q <= 1'b0;
        tail_word_q   <= tail_word_q + WORD_W'(1);
      end

      if (drain_read) begin
        dq_rd_valid_q <= 1'b1;
      end else if (dq_rd_valid_q && dq_rd_ready) begin
        dq_rd_valid_q <= 1'b0;
        rd_wait_q     <= 1'b1;
        head_word_q   <= head_word_q + WORD_W'(1);
      end

      if (dq_rd_rvalid) begin
        rd_wait_q    <= 1'b0;
        head_count_q <= 2'd2;
      end else if (drain_head) begin
        head_count_q <= head_count_q - 2'd1;
      end

      if (push_drop)
        overflow_q <= 1'b1;
      else if (wake_q == W_DRAIN && drain_empty && overflow_q)
        overflow_q <= 1'b0;
    end
  end

  // pure datapath, read only under tail_half_valid_q, dq_wr_valid_q and
  // head_count_q
  always_ff @(posedge gclk) begin
    if (push_alloc)
      tail_half_q <= push_line;
    if (push_write)
      tail_second_q <= push_line;
    if (dq_rd_rvalid) begin
      head_line_q[0] <= dq_rd_data[LINE_W-1:0];
      head_line_q[1] <= dq_rd_data[16+LINE_W-1:16];
    end else if (drain_head) begin
      head_line_q[0] <= head_line_q[1];
    end
  end

  // wake handshake, drain and sweep
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wake_q <= W_IDLE;
    end else begin
      unique case (wake_q)
        W_IDLE: begin
          if (region_busy || overflow_q)
            wake_q <= W_POST;
        end
        W_POST: begin
          if (wake_grant)
            wake_q <= W_DRAIN;
        end
        W_DRAIN: begin
          if (drain_empty)
            wake_q <= overflow_q ? W_ISSUE : W_DONE;
        end
        W_ISSUE: begin
          if (sweep_issue)
            wake_q <= W_WAIT;
        end
        W_WAIT: begin
          if (sweep_hit)
            wake_q <= W_BITS;
        end
        W_BITS: begin
          if (sweep_last)
            wake_q <= W_DRAIN;
          else if (abits_q == '0)
            wake_q <= W_ISSUE;
        end
        W_DONE: begin
          if (!wake_grant)
            wake_q <= W_IDLE;
        end
        default: wake_q <= W_IDLE;
      endcase
    end
  end

  // sweep position and A bits, set before each use
  always_ff @(posedge gclk) begin
    if (wake_q == W_DRAIN)
      sweep_word_q <= '0;
    else if (wake_q == W_BITS && abits_q == '0)
      sweep_word_q <= sweep_word_q + 8'd1;

    if (wake_q == W_WAIT)
      abits_q <= sweep_abits;
    else if (sweep_recheck)
      abits_q[sweep_bit] <= 1'b0;
  end

  // ==========================================================================
  // Clock enable
  // ==========================================================================

  assign clock_enable = !rst_n
                        || (req != '0)
                        || (rr_own != '0)
                        || (gnt_q != '0)
                        || (free_q != '1)
                        || msg_valid_q
                        || refused_live
                        || refuse_any_q
                        || (db_valid && ph_div2)
                        || rp_valid
                        || rp_ready_q
                        || rp_hold_valid_q
                        || rc_valid_q
                        || region_busy
                        || tail_half_valid_q
                        || dq_wr_valid_q
                        || dq_rd_valid_q
                        || rd_wait_q
                        || overflow_q
                        || (wake_q != W_IDLE)
                        || wake_grant;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign gnt          = gnt_q;
  assign gnt_entry    = gnt_entry_q;
  assign gnt_park     = gnt_park_q;

  assign rc_valid     = rc_valid_q;
  assign rc_op        = rc_op_q;
  assign rc_line      = rc_line_q;
  assign rc_entry     = rc_entry_q;

  assign msg_valid    = msg_valid_q;
  assign msg_rank     = msg_rank_q;
  assign msg_line     = ent_line_q[msg_entry_q];
  assign msg_event_id = ent_event_id_q[msg_entry_q];
  assign msg_count    = ent_count_q[msg_entry_q];
  assign msg_addr     = doorbell_q;

  assign dq_wr_valid  = dq_wr_valid_q;
  assign dq_wr_addr   = DQ_ADDR_W'(tail_word_q);
  assign dq_wr_data   = {{(16-LINE_W){1'b0}}, tail_second_q, {(16-LINE_W){1'b0}}, tail_half_q};
  assign dq_rd_valid  = dq_rd_valid_q;
  assign dq_rd_addr   = DQ_ADDR_W'(head_word_q);

  assign wake_post    = wake_post_q;

  assign rp_ready     = rp_ready_q;

  // The wake interface samples wake_post on clk_aon, so it leaves from a
  // flip-flop: a decode of the three state bits could glitch into the
  // synchronizer. It runs on the ungated clock, so that it follows the last
  // state change even when the router's clock gate closes with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_post_q <= 1'b0;
    end else begin
      wake_post_q <= (wake_q == W_POST) || (wake_q == W_DRAIN) || sweeping;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar g = 0; g < N_GROUP; g++) begin : g_assert_group
    // the grant sort relies on stage g asking only for lines of group g
    a_group_line : assert property (@(posedge clk) disable iff (!rst_n)
      rq_valid[g] |-> (rq_line[g][10:8] == g[2:0]));

    a_grant_free : assert property (@(posedge clk) disable iff (!rst_n)
      grant[g] |-> free_q[grant_entry[g]] && !own_take[grant_entry[g]]);

    for (genvar h = g + 1; h < N_GROUP; h++) begin : g_pair
      a_one_grant : assert property (@(posedge clk) disable iff (!rst_n)
        !(gnt_q[g] && gnt_q[h] && gnt_entry_q[g] == gnt_entry_q[h]));
    end
  end

  a_msg_ready : assert property (@(posedge clk) disable iff (!rst_n)
    msg_valid_q |-> ready_q[msg_entry_q]);

  a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n)
    msg_pop |-> msg_valid_q);

  a_region_count : assert property (@(posedge clk) disable iff (!rst_n)
    used_q <= (WORD_W+1)'(REGION_WORDS));

  a_hold_free : assert property (@(posedge clk) disable iff (!rst_n)
    rp_accept |-> !rp_hold_valid_q);

endmodule
