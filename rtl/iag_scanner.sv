// ============================================================================
// iag_scanner.sv    Change accumulators and per-bank round-robin word picks
// ============================================================================

module iag_scanner
  import iag_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ph_div4,
  input  logic                         sweep_done,
  input  logic [N_LINE-1:0]            chg,

  output logic [N_BANK-1:0]            rec_valid,
  output logic [N_BANK-1:0][5:0]       rec_index,
  output logic [N_BANK-1:0][15:0]      rec_v,
  input  logic [N_BANK-1:0]            rec_ready
);

  localparam int N_WORD    = N_LINE / 8;
  localparam int BANK_WORD = N_WORD / N_BANK;

  // Longest wait of a dirty word while its bank takes a record every cycle
  localparam int MAX_WAIT  = 66;

  // ==========================================================================
  // Prefix OR
  // ==========================================================================

  // Log-depth (Kogge-Stone) so that the 64-way pick stays within one cycle.
  // Bit i of the result is the OR of bits 0..i of the input.
  function automatic logic [BANK_WORD-1:0] prefix_or(input logic [BANK_WORD-1:0] x);
    logic [BANK_WORD-1:0] p;
    p = x;
    for (int span = 1; span < BANK_WORD; span = span * 2) begin
      p = p | (p << span);
    end
    return p;
  endfunction

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Two bits a line, word-major: line j of word w at acc_q[w][2j+1:2j].
  // A change steps 0, 1, 2, 3 and then 2, 3, 2, 3, so the parity survives.
  logic [N_WORD-1:0][15:0] acc_q;
  logic [N_WORD-1:0]       take;

  for (genvar w = 0; w < N_WORD; w++) begin : g_acc
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acc_q[w] <= '0;
      end else begin
        for (int j = 0; j < 8; j++) begin
          logic [1:0] base;
          base = take[w] ? 2'b00 : acc_q[w][2*j +: 2];

          // chg is only read in ph_div4 cycles (multicycle 4/3)
          if (ph_div4 && chg[8*w + j]) begin
            acc_q[w][2*j +: 2] <= {base[1] | base[0], ~base[0]};
          end else begin
            acc_q[w][2*j +: 2] <= base;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Per bank: a registered one-hot grant picked round-robin among the dirty
  // words, and an AND-OR read-out of the granted word as the record. The
  // word's accumulators clear on the edge that hands it to the bank. Word
  // index i of bank b is global word 4i+b.
  for (genvar b = 0; b < N_BANK; b++) begin : g_bank

    logic [BANK_WORD-1:0] dirty;

    for (genvar i = 0; i < BANK_WORD; i++) begin : g_dirty
      assign dirty[i] = |acc_q[N_BANK*i + b];
    end

    // ------------------------------------------------------------------ pick
    logic [BANK_WORD-1:0] grant_q;
    logic                 grant_valid_q;
    logic [BANK_WORD-1:0] above_q;
    logic                 pop;
    logic                 pick_en;
    logic [BANK_WORD-1:0] request;
    logic [BANK_WORD-1:0] request_hi;
    logic [BANK_WORD-1:0] prefix_all;
    logic [BANK_WORD-1:0] prefix_hi;
    logic [BANK_WORD-1:0] first_all;
    logic [BANK_WORD-1:0] first_hi;
    logic                 use_hi;
    logic [BANK_WORD-1:0] grant_next;
    logic [BANK_WORD-1:0] above_next;

    assign pop     = grant_valid_q & rec_ready[b];
    assign pick_en = sweep_done & (~grant_valid_q | pop);

    // The granted word is still dirty until it leaves, so leave it out
    assign request    = dirty & ~grant_q;
    assign request_hi = request & above_q;
    assign prefix_all = prefix_or(request);
    assign prefix_hi  = prefix_or(request_hi);
    assign first_all  = request & ~(prefix_all << 1);
    assign first_hi   = request_hi & ~(prefix_hi << 1);
    assign use_hi     = prefix_hi[BANK_WORD-1];
    assign grant_next = use_hi ? first_hi : first_all;

    // Words after the new grant get the next turn
    assign above_next = use_hi ? (prefix_hi << 1) : (prefix_all << 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_q       <= '0;
        grant_valid_q <= 1'b0;
        above_q       <= '0;
      end else if (pick_en) begin
        grant_q       <= grant_next;
        grant_valid_q <= prefix_all[BANK_WORD-1];
        if (prefix_all[BANK_WORD-1]) begin
          above_q <= above_next;
        end
      end
    end

    for (genvar i = 0; i < BANK_WORD; i++) begin : g_take
      assign take[N_BANK*i + b] = pop & grant_q[i];
    end

    // ------------------------------------------------------------------ record
    // The bank reads the word's live accumulators, so changes captured while
    // the grant waits travel with it.
    logic [15:0] grant_v;
    logic [5:0]  grant_index;

    always_comb begin
      grant_v     = '0;
      grant_index = '0;
      for (int i = 0; i < BANK_WORD; i++) begin
        grant_v     = grant_v | (acc_q[N_BANK*i + b] & {16{grant_q[i]}});
        grant_index = grant_index | (grant_q[i] ? 6'(i) : 6'd0);
      end
    end

    assign rec_valid[b] = grant_valid_q;
    assign rec_index[b] = grant_index;
    assign rec_v[b]     = grant_v;

    // ------------------------------------------------------------------ checks
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_q));

    assert property (@(posedge clk) disable iff (!rst_n) !(grant_valid_q && !(|(grant_q & dirty))));

    assert property (@(posedge clk) disable iff (!rst_n) !(sweep_done == 1'b0 && pop));

    // Waiting time of every dirty word while the bank takes a record each
    // cycle. The counters load nothing, so synthesis drops them.
    for (genvar i = 0; i < BANK_WORD; i++) begin : g_wait
      logic [6:0] wait_q;
      logic       waiting;

      assign waiting = dirty[i] & ~take[N_BANK*i + b];

      always_ff @(posedge clk) begin
        if (!rst_n || !sweep_done || !rec_ready[b] || !waiting) begin
          wait_q <= '0;
        end else if (wait_q != 7'd127) begin
          wait_q <= wait_q + 7'd1;
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n) wait_q <= 7'(MAX_WAIT));
    end
  end

  // ==========================================================================
  // Multicycle check
  // ==========================================================================

  // The samplers change chg only on clk_div4 edges, which end ph_div4 cycles
  assert property (@(posedge clk) disable iff (!rst_n) !ph_div4 |=> $stable(chg));

endmodule
