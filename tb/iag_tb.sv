// ============================================================================
// iag_tb.sv    Self-checking top-level testbench of iag_top
// ============================================================================

`timescale 1ns/1ps

module iag_tb;

  import iag_pkg::*;
  import iag_ref_pkg::*;

  localparam int NT = TARGETS;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real      core_ns  = 1.17647;
  real      aon_ns   = 52.0833;
  real      aon_phase_ns;

  logic     clk_core   = 1'b0;
  logic     clk_aon    = 1'b0;
  logic     scan_clk   = 1'b0;
  logic     rst_core_n = 1'b1;
  logic     rst_aon_n  = 1'b1;
  bit       clocks_on  = 1'b0;

  // Between the parts of a combined run the clocks stop, and each starts
  // again from its own phase when clocks_on rises
  initial begin
    realtime edge_at;
    forever begin
      wait (clocks_on);
      edge_at = $realtime;
      while (clocks_on) begin
        edge_at += core_ns / 2.0;
        #(edge_at - $realtime);
        if (clocks_on)
          clk_core = !clk_core;
      end
    end
  end

  initial begin
    realtime edge_at;
    forever begin
      wait (clocks_on);
      edge_at = $realtime + aon_phase_ns;
      while (clocks_on) begin
        edge_at += aon_ns / 2.0;
        #(edge_at - $realtime);
        if (clocks_on)
          clk_aon = !clk_aon;
      end
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [N_LINE-1:0]  irq_line;
  logic               clk_div2_out;
  logic [15:0]        scan_out;

  logic               axi_awvalid;
  logic               axi_awready;
  logic [3:0]         axi_awid;
  logic [ADDR_W-1:0]  axi_awaddr;
  logic [7:0]         axi_awlen;
  logic [2:0]         axi_awsize;
  logic [1:0]         axi_awburst;
  logic               axi_awlock;
  logic [3:0]         axi_awcache;
  logic [2:0]         axi_awprot;
  logic [3:0]         axi_awqos;
  logic [3:0]         axi_awregion;
  logic               axi_wvalid;
  logic               axi_wready;
  logic [63:0]        axi_wdata;
  logic [7:0]         axi_wstrb;
  logic               axi_wlast;
  logic               axi_bvalid;
  logic               axi_bready;
  logic [3:0]         axi_bid;
  logic [1:0]         axi_bresp;

  logic               cfg_valid;
  logic               cfg_ready;
  logic [63:0]        cfg_data;

  logic [NT-1:0]      aon_wake_req;
  logic [NT-1:0]      aon_wake_ack;
  logic [NT-1:0]      aon_tgt_off;

  iag_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_aon      (clk_aon),
    .rst_aon_n    (rst_aon_n),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .irq_line     (irq_line),
    .clk_div2_out (clk_div2_out),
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
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_data     (cfg_data),
    .aon_wake_req (aon_wake_req),
    .aon_wake_ack (aon_wake_ack),
    .aon_tgt_off  (aon_tgt_off)
  );

  // ==========================================================================
  // Output samples
  // ==========================================================================

  // Outputs of the divided domains are sampled half a core cycle before each
  // clk_div2_out edge, which keeps the bench clear of delta races with the
  // device's own clock tree in RTL and in netlists alike.
  logic               s_cfg_ready;
  logic               s_awvalid;
  logic [3:0]         s_awid;
  logic [ADDR_W-1:0]  s_awaddr;
  logic [31:0]        s_aw_fixed;
  logic               s_wvalid;
  logic [63:0]        s_wdata;
  logic [8:0]         s_w_fixed;
  logic               s_bready;
  logic [NT-1:0]      s_wake_req;

  always @(negedge clk_core) begin
    s_cfg_ready = cfg_ready;
    s_awvalid   = axi_awvalid;
    s_awid      = axi_awid;
    s_awaddr    = axi_awaddr;
    s_aw_fixed  = {axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache,
                   axi_awprot, axi_awqos, axi_awregion, 3'b000};
    s_wvalid    = axi_wvalid;
    s_wdata     = axi_wdata;
    s_w_fixed   = {axi_wstrb, axi_wlast};
    s_bready    = axi_bready;
  end

  always @(negedge clk_aon)
    s_wake_req = aon_wake_req;

  // ==========================================================================
  // Bus partners and line drivers
  // ==========================================================================

  logic [47:0]  doorbell [32];
  logic         aw_to_off;

  always_comb begin
    aw_to_off = 1'b0;
    for (int t = 0; t < NT; t++)
      if (s_awaddr == doorbell[t] && aon_tgt_off[t])
        aw_to_off = 1'b1;
  end

  iag_axi_slave u_axi (
    .clk       (clk_div2_out),
    .rst_n     (rst_core_n),
    .awvalid   (s_awvalid),
    .awid      (s_awid),
    .wvalid    (s_wvalid),
    .bready    (s_bready),
    .aw_to_off (aw_to_off),
    .awready   (axi_awready),
    .wready    (axi_wready),
    .bvalid    (axi_bvalid),
    .bid       (axi_bid),
    .bresp     (axi_bresp)
  );

  iag_cfg_driver u_cfg (
    .clk   (clk_div2_out),
    .rst_n (rst_core_n),
    .ready (s_cfg_ready),
    .valid (cfg_valid),
    .data  (cfg_data)
  );

  iag_pmc_model #(
    .N (NT)
  ) u_pmc (
    .clk      (clk_aon),
    .wake_req (s_wake_req),
    .wake_ack (aon_wake_ack),
    .tgt_off  (aon_tgt_off)
  );

  iag_line_driver #(
    .LINES (N_LINE)
  ) u_lines (
    .irq_line (irq_line)
  );

  // ==========================================================================
  // Reference model and run state
  // ==========================================================================

  iag_ref_model  m;
  string         test_name;
  int unsigned   seed;
  bit            checks_on    = 1'b0;
  realtime       core_rel_at  = 0.0;
  realtime       aon_rel_at   = 0.0;
  realtime       aon_rst_at   = 0.0;
  int            tb_errors    = 0;
  int            checks_done  = 0;
  bit            trace        = 1'b0;
  int            trace_line   = -1;

  task automatic fail(string msg);
    tb_errors++;
    if (tb_errors <= 30)
      $display("BENCH FAIL %t ns: %s", $realtime, msg);
  endtask

  function automatic int total_errors();
    return tb_errors + ((m == null) ? 0 : m.errors);
  endfunction

  task automatic note_check(string what);
    checks_done++;
    $display("CHECK %t ns: %s", $realtime, what);
  endtask

  // ==========================================================================
  // Line monitor
  // ==========================================================================

  logic [N_LINE-1:0] lines_seen = '0;

  always @(irq_line) begin
    logic [N_LINE-1:0] diff;
    diff       = irq_line ^ lines_seen;
    lines_seen = irq_line;
    if (m != null) begin
      for (int l = 0; l < N_LINE; l++) begin
        if (diff[l]) begin
          if (l == trace_line)
            $display("LINE %t line %0d -> %b (rst_core_n %b)", $realtime, l, irq_line[l], rst_core_n);
          if (rst_core_n)
            m.pin_change(l, irq_line[l], $realtime);
          else
            m.pin[l] = irq_line[l];
        end
      end
    end
  end

  // ==========================================================================
  // Configuration link monitor
  // ==========================================================================

  int           pkt_left  = 0;
  int           pkt_line  = 0;
  int           cfg_words = 0;

  always @(posedge clk_div2_out) begin
    if (!rst_core_n) begin
      pkt_left = 0;
    end else if (cfg_valid && s_cfg_ready && m != null) begin
      cfg_words++;
      if (pkt_left > 0) begin
        m.cfg_write(pkt_line, cfg_data, $realtime);
        pkt_line = (pkt_line + 1) % N_LINE;
        pkt_left--;
      end else begin
        case (cfg_data[63:60])
          4'h1: begin
            pkt_line = int'(cfg_data[10:0]);
            pkt_left = int'(cfg_data[23:16]) + 1;
          end
          4'h2: begin
            m.doorbell_write(int'(cfg_data[52:48]), cfg_data[47:0], $realtime);
            if (int'(cfg_data[52:48]) < NT)
              doorbell[cfg_data[52:48]] = cfg_data[47:0];
          end
          4'h3: m.group_enable(cfg_data[7:0], $realtime);
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // AXI monitor
  // ==========================================================================

  typedef struct {
    logic [3:0]   id;
    logic [47:0]  addr;
    realtime      at;
  } aw_seen_t;

  aw_seen_t      aw_seen [$];
  logic [63:0]   w_seen  [$];
  realtime       w_at    [$];
  int            msgs_accepted = 0;
  int            line_msgs [N_LINE];
  int            b_seen        = 0;
  realtime       last_aw_at    = 0.0;
  logic          aw_wait       = 1'b0;
  logic          w_wait        = 1'b0;
  logic [51:0]   aw_held;
  logic [63:0]   w_held;
  aw_seen_t      aw_item;

  always @(posedge clk_div2_out) begin
    if (!rst_core_n || !checks_on) begin
      aw_seen.delete();
      w_seen.delete();
      w_at.delete();
      aw_wait = 1'b0;
      w_wait  = 1'b0;
    end else begin

      // payload holds while valid waits for ready
      if (aw_wait && !(s_awvalid && {s_awid, s_awaddr} == aw_held))
        fail($sformatf("AW changed or dropped before awready (held id %0d addr %h)",
                       aw_held[51:48], aw_held[47:0]));
      if (w_wait && !(s_wvalid && s_wdata == w_held))
        fail($sformatf("W changed or dropped before wready (held %h)", w_held));
      aw_wait = s_awvalid && !axi_awready;
      w_wait  = s_wvalid && !axi_wready;
      aw_held = {s_awid, s_awaddr};
      w_held  = s_wdata;

      if (s_awvalid && axi_awready) begin
        if (s_aw_fixed != {8'd0, 3'd3, 2'b01, 1'b0, 4'd0, 3'd0, 4'd0, 4'd0, 3'b000})
          fail($sformatf("AW constant fields wrong: len/size/burst/lock/cache/prot/qos/region = %h",
                         s_aw_fixed));
        aw_item.id   = s_awid;
        aw_item.addr = s_awaddr;
        aw_item.at   = $realtime;
        aw_seen.push_back(aw_item);
        last_aw_at = $realtime;
      end
      if (s_wvalid && axi_wready) begin
        if (s_w_fixed != {8'hff, 1'b1})
          fail($sformatf("W constant fields wrong: wstrb %h wlast %b", s_w_fixed[8:1], s_w_fixed[0]));
        w_seen.push_back(s_wdata);
        w_at.push_back($realtime);
      end
      while (aw_seen.size() > 0 && w_seen.size() > 0) begin
        aw_seen_t aw;
        logic [63:0] data;
        realtime at;
        aw   = aw_seen.pop_front();
        data = w_seen.pop_front();
        at   = w_at.pop_front();
        if (at < aw.at)
          at = aw.at;
        msgs_accepted++;
        line_msgs[data[10:0]]++;
        if (trace)
          $display("MSG %t id %0d addr %h line %0d event_id %h count %0d", at, aw.id, aw.addr,
                   data[10:0], data[63:32], data[20:16]);
        if (m != null)
          m.message(int'(aw.id), aw.addr, data, at);
      end
      if (axi_bvalid && s_bready) begin
        b_seen++;
        if (trace)
          $display("B   %t id %0d resp %0d", $realtime, axi_bid, axi_bresp);
        if (m != null)
          m.response(int'(axi_bid), axi_bresp, $realtime);
      end
    end
  end

  // ==========================================================================
  // Reset and port rules
  // ==========================================================================

  // No port may take a transfer while the logic behind it is in reset.
  task automatic check_quiet_ports();
    if (!rst_core_n && (cfg_ready !== 1'b0 || axi_awvalid !== 1'b0 ||
                        axi_wvalid !== 1'b0 || axi_bready !== 1'b0))
      fail($sformatf("port qualifier high in core reset: cfg_ready %b awvalid %b wvalid %b bready %b",
                     cfg_ready, axi_awvalid, axi_wvalid, axi_bready));
    if (!rst_aon_n && aon_wake_req !== '0)
      fail($sformatf("aon_wake_req %h high in aon reset", aon_wake_req));
  endtask

  always @(negedge clk_core)
    if (checks_on)
      check_quiet_ports();

  always @(negedge rst_core_n or negedge rst_aon_n) begin
    #0.01;
    if (checks_on)
      check_quiet_ports();
  end

  // bready is high outside reset, and clk_div2_out runs at half clk_core
  int core_edges = 0;
  int core_edges_at_div2 = 0;

  always @(posedge clk_core)
    core_edges++;

  always @(posedge clk_div2_out) begin
    if (checks_on && rst_core_n && $realtime - core_rel_at > 24.0 * core_ns) begin
      if (s_bready !== 1'b1)
        fail("axi_bready low outside reset");
      if (core_edges - core_edges_at_div2 != 2)
        fail($sformatf("clk_div2_out edges %0d core cycles apart", core_edges - core_edges_at_div2));
    end
    core_edges_at_div2 = core_edges;
  end

  // ==========================================================================
  // Wake handshake monitor
  // ==========================================================================

  logic [NT-1:0] req_prev = '0;
  logic [NT-1:0] ack_prev = '0;
  logic [NT-1:0] off_prev = '0;
  logic [NT-1:0] ack_seen = '0;

  always @(negedge clk_aon) begin
    if (checks_on) begin
      for (int t = 0; t < NT; t++) begin
        bit aon_reset_near;
        aon_reset_near = !rst_aon_n || ($realtime - aon_rel_at < 3.0 * aon_ns);
        if (s_wake_req[t] && !req_prev[t] && ack_prev[t])
          fail($sformatf("aon_wake_req[%0d] rose while aon_wake_ack was high", t));
        if (!s_wake_req[t] && req_prev[t] && !ack_prev[t] && !aon_reset_near)
          fail($sformatf("aon_wake_req[%0d] fell before aon_wake_ack", t));
        if (aon_wake_ack[t] && aon_tgt_off[t])
          fail($sformatf("bench power controller: target %0d off while acknowledged", t));
      end
    end
    req_prev = s_wake_req;
    ack_prev = aon_wake_ack;
  end

  always @(aon_wake_ack or aon_tgt_off) begin
    if (m != null) begin
      for (int t = 0; t < NT; t++) begin
        if (aon_tgt_off[t] != off_prev[t])
          m.power_off(t, aon_tgt_off[t], $realtime);
        if (aon_wake_ack[t] && !ack_seen[t])
          m.wake_ack(t, $realtime);
      end
    end
    off_prev = aon_tgt_off;
    ack_seen = aon_wake_ack;
  end

  // ==========================================================================
  // Reset control
  // ==========================================================================

  // rst_core_n is also ARESETn of the AXI port and the link, so the model
  // forgets every event and write in flight.
  task automatic core_reset_on();
    rst_core_n = 1'b0;
    aw_seen.delete();
    w_seen.delete();
    w_at.delete();
    aw_wait  = 1'b0;
    w_wait   = 1'b0;
    pkt_left = 0;
    if (m != null)
      m.reset_core($realtime);
    for (int t = 0; t < 32; t++)
      doorbell[t] = 48'hffff_ffff_ffff;
  endtask

  task automatic core_reset_off();
    rst_core_n  = 1'b1;
    core_rel_at = $realtime;
    if (m != null)
      m.core_released($realtime);
  endtask

  task automatic aon_reset_on();
    rst_aon_n  = 1'b0;
    aon_rst_at = $realtime;
  endtask

  task automatic aon_reset_off();
    rst_aon_n  = 1'b1;
    aon_rel_at = $realtime;
  endtask

  // Minimum lengths: 16 clk_core cycles, 4 clk_aon cycles
  task automatic core_reset(int cycles);
    core_reset_on();
    #(cycles * core_ns);
    core_reset_off();
  endtask

  task automatic aon_reset(int cycles);
    aon_reset_on();
    #(cycles * aon_ns);
    aon_reset_off();
  endtask

  // ==========================================================================
  // Parts of a run
  // ==========================================================================

  // +test=A:B:C runs A, B and C in turn, each from power-on as far as the
  // bench can bring it back, and passes only if every part passes
  string    part_names   [$];
  string    parts_failed [$];
  int       parts_run    = 0;
  realtime  part_origin  = 0.0;

  function automatic void split_parts(string spec);
    int first;
    first = 0;
    for (int i = 0; i <= spec.len(); i++) begin
      if (i == spec.len() || spec[i] == ":") begin
        add_part(spec.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // Each part of a combined run moves the limit to its own start. The loop
  // stops half a picosecond short, since the limit need not fall on the
  // time grid.
  real     watchdog_us = 80.0;
  realtime watchdog_at;

  initial begin
    wait (clocks_on);
    while (watchdog_at - $realtime > 0.0005)
      #(watchdog_at - $realtime);
    $display("BENCH FAIL %t ns: watchdog after %0.1f us in test %s", $realtime, watchdog_us, test_name);
    if (part_names.size() > 1) begin
      parts_failed.push_back(test_name);
      parts_run++;
      finish_parts();
    end else begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Restart and verdict
  // ==========================================================================

  // Both resets asserted and the clocks stopped until every pending delay of
  // the bench has run out (half an aon period at most), then every partner,
  // monitor and counter is set back to its start state with both resets
  // released. Block state that no reset clears is left as the last part had
  // it, where power-on gives random values.
  task automatic restart_bench();
    watchdog_at = $realtime + watchdog_us * 1000.0;
    checks_on  = 1'b0;
    m          = null;
    rst_core_n = 1'b0;
    rst_aon_n  = 1'b0;
    clocks_on  = 1'b0;
    u_lines.restart();
    restart_tests();
    #(4.0 * aon_ns);

    clk_core = 1'b0;
    clk_aon  = 1'b0;
    u_axi.restart();
    u_cfg.restart();
    u_pmc.restart();
    rst_core_n = 1'b1;
    rst_aon_n  = 1'b1;
    #(aon_ns);

    part_origin = $realtime;
    core_rel_at = part_origin;
    aon_rel_at  = part_origin;
    aon_rst_at  = part_origin;
    last_aw_at  = part_origin;
    tb_errors   = 0;
    checks_done = 0;
    lines_seen  = '0;
    pkt_left    = 0;
    pkt_line    = 0;
    cfg_words   = 0;
    aw_seen.delete();
    w_seen.delete();
    w_at.delete();
    msgs_accepted      = 0;
    b_seen             = 0;
    aw_wait            = 1'b0;
    w_wait             = 1'b0;
    aw_held            = 'x;
    w_held             = 'x;
    req_prev           = '0;
    ack_prev           = '0;
    off_prev           = '0;
    ack_seen           = '0;
    core_edges         = 0;
    core_edges_at_div2 = 0;
    s_cfg_ready = 'x;
    s_awvalid   = 'x;
    s_awid      = 'x;
    s_awaddr    = 'x;
    s_aw_fixed  = 'x;
    s_wvalid    = 'x;
    s_wdata     = 'x;
    s_w_fixed   = 'x;
    s_bready    = 'x;
    s_wake_req  = 'x;
  endtask

  // The start of every part, from the reseed to the end of both resets
  task automatic start_part();
    void'($urandom(seed));
    aon_phase_ns = real'($urandom_range(50000)) / 1000.0;
    for (int t = 0; t < 32; t++)
      doorbell[t] = 48'hffff_ffff_ffff;
    for (int l = 0; l < N_LINE; l++)
      line_msgs[l] = 0;

    m = new(NT, core_ns);
    m.trace_line = trace_line;
    $display("RUN test %s seed %0d clk_core %0.5f ns targets %0d", test_name, seed, core_ns, NT);

    // Both resets from the start state, at their minimum lengths. They fall
    // after time 0 so that the asynchronous clears see an edge.
    #0.02;
    rst_core_n  = 1'b0;
    rst_aon_n   = 1'b0;
    watchdog_at = $realtime + watchdog_us * 1000.0;
    clocks_on   = 1'b1;
    #0.08;
    checks_on  = 1'b1;
    fork
      core_reset(16);
      aon_reset(4);
    join
    note_check("both resets at minimum length from the start state");
  endtask

  // Verdict of a combined run, naming every part that failed or never ran
  task automatic finish_parts();
    string failed;
    string skipped;
    failed  = "";
    skipped = "";
    foreach (parts_failed[i])
      failed = {failed, (i > 0) ? ", " : "", parts_failed[i]};
    for (int k = parts_run; k < part_names.size(); k++)
      skipped = {skipped, (k > parts_run) ? ", " : "", part_names[k]};
    $display("PARTS %0d of %0d passed", parts_run - parts_failed.size(), part_names.size());
    if (parts_failed.size() == 0 && skipped == "") begin
      $display("BENCH PASS");
    end else begin
      if (parts_failed.size() > 0)
        $display("BENCH FAIL %s %s failed", (parts_failed.size() > 1) ? "parts" : "part", failed);
      if (skipped != "")
        $display("BENCH FAIL not run: %s", skipped);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "iag_tb_tests.svh"

  initial begin
    real   period;
    string spec;
    if (!$value$plusargs("test=%s", spec))
      spec = "workload";
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_line=%d", trace_line));
    $timeformat(-9, 3, "", 0);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      core_ns = period;
    split_parts(spec);

    // $finish ends a Verilator run only after the current time step, so
    // nothing may follow it here
    if (part_names.size() == 1) begin
      test_name = part_names[0];
      start_part();
      run_test();
      finish_run();
    end else begin
      foreach (part_names[k]) begin
        if (k > 0) begin
          $display("RESTART %t ns: both resets, bench at its start state, part %0d of %0d next",
                   $realtime, k + 1, part_names.size());
          restart_bench();
        end
        test_name = part_names[k];
        start_part();
        run_test();
        finish_part();
        parts_run++;
      end
      finish_parts();
    end
  end

endmodule
