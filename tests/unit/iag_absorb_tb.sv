// ============================================================================
// iag_absorb_tb.sv    Edge on every line, pins to last status write
// ============================================================================

`timescale 1ns/1ps

module iag_absorb_tb;

  import iag_pkg::*;
  import iag_ref_pkg::*;

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  real   core_ns = 1.17647;
  logic  clk_core   = 1'b0;
  logic  clk_aon    = 1'b0;
  logic  rst_core_n = 1'b0;
  logic  rst_aon_n  = 1'b0;

  initial begin
    realtime edge_at;
    edge_at = 0.0;
    forever begin
      edge_at += core_ns / 2.0;
      #(edge_at - $realtime);
      clk_core = !clk_core;
    end
  end

  always #26.04165 clk_aon = !clk_aon;

  // ==========================================================================
  // Samplers, scanner and status banks
  // ==========================================================================

  logic        clk_core_m;
  logic        clk_div2;
  logic        clk_div4;
  logic        clk_aon_m;
  logic        clk_div2_out;
  logic        rst_core_sync_n;
  logic        rst_div2_sync_n;
  logic        rst_div4_sync_n;
  logic        rst_aon_sync_n;
  logic        ph_div2;
  logic        ph_div4;

  iag_clk_rst u_clk_rst (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_aon         (clk_aon),
    .rst_aon_n       (rst_aon_n),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .clk_core_m      (clk_core_m),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .clk_aon_m       (clk_aon_m),
    .clk_div2_out    (clk_div2_out),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_div2_sync_n (rst_div2_sync_n),
    .rst_div4_sync_n (rst_div4_sync_n),
    .rst_aon_sync_n  (rst_aon_sync_n),
    .ph_div2         (ph_div2),
    .ph_div4         (ph_div4)
  );

  logic [N_LINE-1:0] irq_line = '0;
  logic [N_LINE-1:0] chg;

  for (genvar g = 0; g < N_GROUP; g++) begin : g_sampler
    iag_sampler u_sampler (
      .clk      (clk_div4),
      .rst_n    (rst_div4_sync_n),
      .scan_en  (1'b0),
      .group_en (1'b1),
      .irq_line (irq_line[g*GROUP_LINES +: GROUP_LINES]),
      .chg      (chg[g*GROUP_LINES +: GROUP_LINES])
    );
  end

  logic [N_BANK-1:0]       rec_valid;
  logic [N_BANK-1:0][5:0]  rec_index;
  logic [N_BANK-1:0][15:0] rec_v;
  logic [N_BANK-1:0]       rec_ready;
  logic [N_BANK-1:0]       bank_sweep_done;
  logic                    sweep_done;

  assign sweep_done = &bank_sweep_done;

  iag_scanner u_scanner (
    .clk        (clk_core_m),
    .rst_n      (rst_core_sync_n),
    .ph_div4    (ph_div4),
    .sweep_done (sweep_done),
    .chg        (chg),
    .rec_valid  (rec_valid),
    .rec_index  (rec_index),
    .rec_v      (rec_v),
    .rec_ready  (rec_ready)
  );

  // dispatch channels stay idle: only the scanner records
  status_req_t [N_GROUP-1:0] no_req;

  assign no_req = '0;

  for (genvar b = 0; b < N_BANK; b++) begin : g_bank
    logic [N_GROUP-1:0] st_ready;
    logic               set_valid;
    logic [7:0]         set_word;
    logic [7:0]         set_mask;
    logic               res_valid;
    status_res_t        res;

    iag_status_bank #(
      .BANK (b)
    ) u_status_bank (
      .clk        (clk_core_m),
      .rst_n      (rst_core_sync_n),
      .rec_valid  (rec_valid[b]),
      .rec_index  (rec_index[b]),
      .rec_v      (rec_v[b]),
      .rec_ready  (rec_ready[b]),
      .st_valid   ('0),
      .st_req     (no_req),
      .st_ready   (st_ready),
      .set_valid  (set_valid),
      .set_word   (set_word),
      .set_mask   (set_mask),
      .res_valid  (res_valid),
      .res        (res),
      .sweep_done (bank_sweep_done[b])
    );
  end

  // ==========================================================================
  // Status writes
  // ==========================================================================

  // The write enable is sampled half a cycle before the edge that writes
  logic [N_BANK-1:0] write_next;
  int                writes [N_BANK];
  int                edges_since;
  int                last_write_edge;
  bit                counting = 1'b0;

  always @(negedge clk_core) begin
    write_next[0] = g_bank[0].u_status_bank.u_ram.wr_en;
    write_next[1] = g_bank[1].u_status_bank.u_ram.wr_en;
    write_next[2] = g_bank[2].u_status_bank.u_ram.wr_en;
    write_next[3] = g_bank[3].u_status_bank.u_ram.wr_en;
  end

  always @(posedge clk_core) begin
    if (counting) begin
      edges_since++;
      for (int b = 0; b < N_BANK; b++) begin
        if (write_next[b]) begin
          writes[b]++;
          last_write_edge = edges_since;
        end
      end
    end
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  int          errors = 0;
  int          worst  = 0;
  line_state_t expect_state [N_LINE];

  task automatic fail(string msg);
    errors++;
    $display("BENCH FAIL %t ns: %s", $realtime, msg);
  endtask

  function automatic logic [7:0] stored(int line);
    int          word;
    logic [63:0] data;
    word = line >> 3;
    case (word & 3)
      0: data = g_bank[0].u_status_bank.u_ram.u_macro.mem[word >> 2];
      1: data = g_bank[1].u_status_bank.u_ram.u_macro.mem[word >> 2];
      2: data = g_bank[2].u_status_bank.u_ram.u_macro.mem[word >> 2];
      default: data = g_bank[3].u_status_bank.u_ram.u_macro.mem[word >> 2];
    endcase
    return data[(line & 7) * 8 +: 8];
  endfunction

  // Every line changes at one instant; the banks must have written all 256
  // words within 80 core cycles of it, counted at the writing edge.
  task automatic trial(int phase, bit value);
    bit dispatch;
    int bad;

    @(posedge clk_div2_out);
    #(real'(phase) * core_ns / 2.0 + 0.05);
    for (int b = 0; b < N_BANK; b++)
      writes[b] = 0;
    edges_since     = 0;
    last_write_edge = 0;
    counting        = 1'b1;
    irq_line        = {N_LINE{value}};
    for (int l = 0; l < N_LINE; l++)
      expect_state[l] = op_record(expect_state[l], 2'd1, dispatch);

    repeat (200) @(posedge clk_core);
    counting = 1'b0;
    for (int b = 0; b < N_BANK; b++)
      if (writes[b] != 64)
        fail($sformatf("phase %0d: bank %0d wrote %0d words, expected 64", phase, b, writes[b]));
    $display("TRIAL phase %0d/8 edge to %0d: last status write %0d core cycles after the pins",
             phase, value, last_write_edge);
    if (last_write_edge > worst)
      worst = last_write_edge;

    bad = 0;
    for (int l = 0; l < N_LINE; l++) begin
      if (stored(l) !== expect_state[l]) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("phase %0d: line %0d status %h, expected %h", phase, l, stored(l),
                         expect_state[l]));
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, "", 0);
    for (int l = 0; l < N_LINE; l++)
      expect_state[l] = '0;

    #(16.5 * core_ns);
    rst_core_n = 1'b1;
    rst_aon_n  = 1'b1;
    wait (sweep_done === 1'b1);
    repeat (20) @(posedge clk_core);

    for (int phase = 0; phase < 8; phase++)
      trial(phase, !(phase % 2));

    $display("FIGURE absorb_cycles %0d", worst);
    if (worst > 80)
      fail($sformatf("last status write %0d core cycles after the pins, more than 80", worst));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(20000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
