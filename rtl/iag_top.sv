// ============================================================================
// iag_top.sv    Voussoir-IAG interrupt aggregator top level
// ============================================================================

module iag_top
  import iag_pkg::*;
#(
  parameter int N_TARGET = TARGETS
) (
  // clocks and resets
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 clk_aon,
  input  logic                 rst_aon_n,
  input  logic                 scan_clk,

  // test
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  // wired lines
  input  logic [N_LINE-1:0]    irq_line,

  // forwarded clock
  output logic                 clk_div2_out,

  // AXI4 write port
  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [3:0]           axi_awid,
  output logic [ADDR_W-1:0]    axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic                 axi_awlock,
  output logic [3:0]           axi_awcache,
  output logic [2:0]           axi_awprot,
  output logic [3:0]           axi_awqos,
  output logic [3:0]           axi_awregion,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [63:0]          axi_wdata,
  output logic [7:0]           axi_wstrb,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [3:0]           axi_bid,
  input  logic [1:0]           axi_bresp,

  // configuration link
  input  logic                 cfg_valid,
  output logic                 cfg_ready,
  input  logic [63:0]          cfg_data,

  // wake handshakes
  output logic [N_TARGET-1:0]  aon_wake_req,
  input  logic [N_TARGET-1:0]  aon_wake_ack,
  input  logic [N_TARGET-1:0]  aon_tgt_off
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core_m;
  logic clk_div2;
  logic clk_div4;
  logic clk_aon_m;
  logic rst_core_sync_n;
  logic rst_div2_sync_n;
  logic rst_div4_sync_n;
  logic rst_aon_sync_n;
  logic ph_div2;
  logic ph_div4;

  iag_clk_rst u_clk_rst (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_aon         (clk_aon),
    .rst_aon_n       (rst_aon_n),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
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

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Configuration link
  // ==========================================================================

  logic                  sweep_done;
  logic [N_GROUP-1:0]    group_en;
  logic                  lw_valid;
  logic [LINE_W-1:0]     lw_line;
  logic [63:0]           lw_data;
  logic                  lw_ready;
  logic                  db_valid;
  logic [TGT_W-1:0]      db_target;
  logic [ADDR_W-1:0]     db_addr;

  iag_cfg_link u_cfg_link (
    .clk        (clk_div2),
    .rst_n      (rst_div2_sync_n),
    .sweep_done (sweep_done),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_data   (cfg_data),
    .group_en   (group_en),
    .lw_valid   (lw_valid),
    .lw_line    (lw_line),
    .lw_data    (lw_data),
    .lw_ready   (lw_ready),
    .db_valid   (db_valid),
    .db_target  (db_target),
    .db_addr    (db_addr)
  );

  // ==========================================================================
  // Samplers and scanner
  // ==========================================================================

  logic [N_LINE-1:0] chg;

  for (genvar g = 0; g < N_GROUP; g++) begin : g_sampler
    iag_sampler u_sampler (
      .clk      (clk_div4),
      .rst_n    (rst_div4_sync_n),
      .scan_en  (scan_en),
      .group_en (group_en[g]),
      .irq_line (irq_line[g*GROUP_LINES +: GROUP_LINES]),
      .chg      (chg[g*GROUP_LINES +: GROUP_LINES])
    );
  end

  logic [N_BANK-1:0]       rec_valid;
  logic [N_BANK-1:0][5:0]  rec_index;
  logic [N_BANK-1:0][15:0] rec_v;
  logic [N_BANK-1:0]       rec_ready;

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

  // ==========================================================================
  // Status banks
  // ==========================================================================

  // dispatch channel heads
  logic        [N_GROUP-1:0] ch_valid;
  status_req_t [N_GROUP-1:0] ch_req;
  logic        [N_GROUP-1:0] ch_ready;

  // per bank views
  logic        [N_BANK-1:0][N_GROUP-1:0] st_valid;
  logic        [N_BANK-1:0][N_GROUP-1:0] st_ready;
  logic        [N_BANK-1:0]              set_valid;
  logic        [N_BANK-1:0][7:0]         set_word;
  logic        [N_BANK-1:0][7:0]         set_mask;
  logic        [N_BANK-1:0]              res_valid;
  status_res_t [N_BANK-1:0]              res;
  logic        [N_BANK-1:0]              bank_sweep_done;

  for (genvar b = 0; b < N_BANK; b++) begin : g_bank
    for (genvar g = 0; g < N_GROUP; g++) begin : g_route
      assign st_valid[b][g] = ch_valid[g] && (ch_req[g].line[4:3] == b[1:0]);
    end

    iag_status_bank #(
      .BANK (b)
    ) u_status_bank (
      .clk        (clk_core_m),
      .rst_n      (rst_core_sync_n),
      .rec_valid  (rec_valid[b]),
      .rec_index  (rec_index[b]),
      .rec_v      (rec_v[b]),
      .rec_ready  (rec_ready[b]),
      .st_valid   (st_valid[b]),
      .st_req     (ch_req),
      .st_ready   (st_ready[b]),
      .set_valid  (set_valid[b]),
      .set_word   (set_word[b]),
      .set_mask   (set_mask[b]),
      .res_valid  (res_valid[b]),
      .res        (res[b]),
      .sweep_done (bank_sweep_done[b])
    );
  end

  for (genvar g = 0; g < N_GROUP; g++) begin : g_ready
    assign ch_ready[g] = st_ready[ch_req[g].line[4:3]][g];
  end

  // ==========================================================================
  // Dispatch stages and routers
  // ==========================================================================

  // dispatch to router requests
  logic [N_GROUP-1:0]              rq_valid;
  logic [N_GROUP-1:0][TGT_W-1:0]   rq_target;
  logic [N_GROUP-1:0][LINE_W-1:0]  rq_line;
  logic [N_GROUP-1:0][31:0]        rq_event_id;

  // router grants, per router and stage
  logic [N_TARGET-1:0][N_GROUP-1:0]       rt_gnt;
  logic [N_TARGET-1:0][N_GROUP-1:0][1:0]  rt_gnt_entry;
  logic [N_TARGET-1:0]                    rt_gnt_park;

  // grants folded per stage
  logic [N_GROUP-1:0]       gnt;
  logic [N_GROUP-1:0][1:0]  gnt_entry;
  logic [N_GROUP-1:0]       gnt_park;

  // router to dispatch recheck, park and sweep requests
  logic        [N_TARGET-1:0]              rc_valid;
  recheck_op_e [N_TARGET-1:0]              rc_op;
  logic        [N_TARGET-1:0][LINE_W-1:0]  rc_line;
  logic        [N_TARGET-1:0][1:0]         rc_entry;
  logic        [N_GROUP-1:0][N_TARGET-1:0] rc_valid_g;
  logic        [N_GROUP-1:0][N_TARGET-1:0] rc_ready_g;
  logic        [N_TARGET-1:0]              rc_ready;

  // dispatch answers to rechecks: the configuration word's event_id
  logic [N_GROUP-1:0]              rr_valid;
  logic [N_GROUP-1:0][TGT_W-1:0]   rr_router;
  logic [N_GROUP-1:0][1:0]         rr_entry;
  logic [N_GROUP-1:0][31:0]        rr_event_id;

  logic [N_GROUP-1:0] disp_sweep_done;
  logic [N_GROUP-1:0] lw_ready_g;

  always_comb begin
    gnt       = '0;
    gnt_entry = '0;
    gnt_park  = '0;
    for (int g = 0; g < N_GROUP; g++) begin
      for (int r = 0; r < N_TARGET; r++) begin
        if (rt_gnt[r][g]) begin
          gnt[g]       = 1'b1;
          gnt_entry[g] = rt_gnt_entry[r][g];
          gnt_park[g]  = rt_gnt_park[r];
        end
      end
    end
  end

  always_comb begin
    rc_ready = '0;
    for (int r = 0; r < N_TARGET; r++) begin
      for (int g = 0; g < N_GROUP; g++) begin
        rc_valid_g[g][r] = rc_valid[r] && (rc_line[r][10:8] == g[2:0]);
        if (rc_ready_g[g][r])
          rc_ready[r] = 1'b1;
      end
    end
  end

  for (genvar g = 0; g < N_GROUP; g++) begin : g_dispatch
    iag_dispatch #(
      .GROUP    (g),
      .N_TARGET (N_TARGET)
    ) u_dispatch (
      .clk         (clk_core_m),
      .rst_n       (rst_core_sync_n),
      .ph_div2     (ph_div2),
      .lw_valid    (lw_valid && (lw_line[10:8] == g[2:0])),
      .lw_line     (lw_line[7:0]),
      .lw_data     (lw_data),
      .lw_ready    (lw_ready_g[g]),
      .set_valid   (set_valid),
      .set_word    (set_word),
      .set_mask    (set_mask),
      .rq_valid    (rq_valid[g]),
      .rq_target   (rq_target[g]),
      .rq_line     (rq_line[g]),
      .rq_event_id (rq_event_id[g]),
      .gnt         (gnt[g]),
      .gnt_entry   (gnt_entry[g]),
      .gnt_park    (gnt_park[g]),
      .rc_valid    (rc_valid_g[g]),
      .rc_op       (rc_op),
      .rc_line     (rc_line),
      .rc_entry    (rc_entry),
      .rc_ready    (rc_ready_g[g]),
      .rr_valid    (rr_valid[g]),
      .rr_router   (rr_router[g]),
      .rr_entry    (rr_entry[g]),
      .rr_event_id (rr_event_id[g]),
      .ch_valid    (ch_valid[g]),
      .ch_req      (ch_req[g]),
      .ch_ready    (ch_ready[g]),
      .sweep_done  (disp_sweep_done[g])
    );
  end

  assign lw_ready   = |lw_ready_g;
  assign sweep_done = (&bank_sweep_done) && (&disp_sweep_done);

  // message, deferred queue, wake and re-park wiring
  logic [N_TARGET-1:0]                 msg_valid;
  logic [N_TARGET-1:0][LINE_W-1:0]     msg_rank;
  logic [N_TARGET-1:0][LINE_W-1:0]     msg_line;
  logic [N_TARGET-1:0][31:0]           msg_event_id;
  logic [N_TARGET-1:0][4:0]            msg_count;
  logic [N_TARGET-1:0][ADDR_W-1:0]     msg_addr;
  logic [N_TARGET-1:0]                 msg_pop;

  logic [N_TARGET-1:0]                 dq_wr_valid;
  logic [N_TARGET-1:0][DQ_ADDR_W-1:0]  dq_wr_addr;
  logic [N_TARGET-1:0][31:0]           dq_wr_data;
  logic [N_TARGET-1:0]                 dq_wr_ready;
  logic [N_TARGET-1:0]                 dq_rd_valid;
  logic [N_TARGET-1:0][DQ_ADDR_W-1:0]  dq_rd_addr;
  logic [N_TARGET-1:0]                 dq_rd_ready;
  logic [N_TARGET-1:0]                 dq_rd_rvalid;
  logic [31:0]                         dq_rd_data;

  logic [N_TARGET-1:0] wake_post;
  logic [N_TARGET-1:0] wake_grant;
  logic [N_TARGET-1:0] tgt_off;

  logic                rp_valid;
  logic [LINE_W-1:0]   rp_line;
  logic [TGT_W-1:0]    rp_target;
  logic [N_TARGET-1:0] rp_ready_r;
  logic                rp_ready;

  for (genvar r = 0; r < N_TARGET; r++) begin : g_router
    iag_router #(
      .TARGET   (r),
      .N_TARGET (N_TARGET)
    ) u_router (
      .clk          (clk_core_m),
      .rst_n        (rst_core_sync_n),
      .scan_en      (scan_en),
      .ph_div2      (ph_div2),
      .rq_valid     (rq_valid),
      .rq_target    (rq_target),
      .rq_line      (rq_line),
      .rq_event_id  (rq_event_id),
      .gnt          (rt_gnt[r]),
      .gnt_entry    (rt_gnt_entry[r]),
      .gnt_park     (rt_gnt_park[r]),
      .res_valid    (res_valid),
      .res          (res),
      .rc_valid     (rc_valid[r]),
      .rc_op        (rc_op[r]),
      .rc_line      (rc_line[r]),
      .rc_entry     (rc_entry[r]),
      .rc_ready     (rc_ready[r]),
      .rr_valid     (rr_valid),
      .rr_router    (rr_router),
      .rr_entry     (rr_entry),
      .rr_event_id  (rr_event_id),
      .msg_valid    (msg_valid[r]),
      .msg_rank     (msg_rank[r]),
      .msg_line     (msg_line[r]),
      .msg_event_id (msg_event_id[r]),
      .msg_count    (msg_count[r]),
      .msg_addr     (msg_addr[r]),
      .msg_pop      (msg_pop[r]),
      .db_valid     (db_valid && (db_target == r[TGT_W-1:0])),
      .db_addr      (db_addr),
      .dq_wr_valid  (dq_wr_valid[r]),
      .dq_wr_addr   (dq_wr_addr[r]),
      .dq_wr_data   (dq_wr_data[r]),
      .dq_wr_ready  (dq_wr_ready[r]),
      .dq_rd_valid  (dq_rd_valid[r]),
      .dq_rd_addr   (dq_rd_addr[r]),
      .dq_rd_ready  (dq_rd_ready[r]),
      .dq_rd_rvalid (dq_rd_rvalid[r]),
      .dq_rd_data   (dq_rd_data),
      .wake_post    (wake_post[r]),
      .wake_grant   (wake_grant[r]),
      .tgt_off      (tgt_off[r]),
      .rp_valid     (rp_valid && (rp_target == r[TGT_W-1:0])),
      .rp_line      (rp_line),
      .rp_ready     (rp_ready_r[r])
    );
  end

  assign rp_ready = |rp_ready_r;

  // ==========================================================================
  // Deferred queue
  // ==========================================================================

  iag_defer_queue #(
    .N_TARGET (N_TARGET)
  ) u_defer_queue (
    .clk       (clk_core_m),
    .rst_n     (rst_core_sync_n),
    .wr_valid  (dq_wr_valid),
    .wr_addr   (dq_wr_addr),
    .wr_data   (dq_wr_data),
    .wr_ready  (dq_wr_ready),
    .rd_valid  (dq_rd_valid),
    .rd_addr   (dq_rd_addr),
    .rd_ready  (dq_rd_ready),
    .rd_rvalid (dq_rd_rvalid),
    .rd_data   (dq_rd_data)
  );

  // ==========================================================================
  // Message FIFO and AXI write port
  // ==========================================================================

  logic                ff_valid;
  logic                ff_ready;
  logic [ADDR_W-1:0]   ff_addr;
  logic [TGT_W-1:0]    ff_target;
  logic [LINE_W-1:0]   ff_line;
  logic [63:0]         ff_data;

  iag_msg_fifo #(
    .N_TARGET (N_TARGET)
  ) u_msg_fifo (
    .wr_clk       (clk_core_m),
    .wr_rst_n     (rst_core_sync_n),
    .rd_clk       (clk_div2),
    .rd_rst_n     (rst_div2_sync_n),
    .msg_valid    (msg_valid),
    .msg_rank     (msg_rank),
    .msg_line     (msg_line),
    .msg_event_id (msg_event_id),
    .msg_count    (msg_count),
    .msg_addr     (msg_addr),
    .msg_pop      (msg_pop),
    .ff_valid     (ff_valid),
    .ff_ready     (ff_ready),
    .ff_addr      (ff_addr),
    .ff_target    (ff_target),
    .ff_line      (ff_line),
    .ff_data      (ff_data)
  );

  iag_axi_wr u_axi_wr (
    .clk          (clk_div2),
    .rst_n        (rst_div2_sync_n),
    .ff_valid     (ff_valid),
    .ff_ready     (ff_ready),
    .ff_addr      (ff_addr),
    .ff_target    (ff_target),
    .ff_line      (ff_line),
    .ff_data      (ff_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awlock   (axi_awlock),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awqos    (axi_awqos),
    .axi_awregion (axi_awregion),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .rp_valid     (rp_valid),
    .rp_line      (rp_line),
    .rp_target    (rp_target),
    .rp_ready     (rp_ready)
  );

  // ==========================================================================
  // Wake handshakes
  // ==========================================================================

  iag_aon_if #(
    .N_TARGET (N_TARGET)
  ) u_aon_if (
    .clk_aon      (clk_aon_m),
    .rst_aon_n    (rst_aon_sync_n),
    .clk_core     (clk_core_m),
    .rst_core_n   (rst_core_sync_n),
    .wake_post    (wake_post),
    .wake_grant   (wake_grant),
    .tgt_off      (tgt_off),
    .aon_wake_req (aon_wake_req),
    .aon_wake_ack (aon_wake_ack),
    .aon_tgt_off  (aon_tgt_off)
  );

endmodule
