// ============================================================================
// iag_axi_slave.sv    AXI4 write slave with stalls, B latency, errors
// ============================================================================

`timescale 1ns/1ps

module iag_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // master outputs as they stood before the edge
  input  logic        awvalid,
  input  logic [3:0]  awid,
  input  logic        wvalid,
  input  logic        bready,
  input  logic        aw_to_off,

  output logic        awready,
  output logic        wready,
  output logic        bvalid,
  output logic [3:0]  bid,
  output logic [1:0]  bresp
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int       aw_stall_pct = 0;
  int       w_stall_pct  = 0;
  bit       hold_aw      = 1'b0;
  bit       hold_w       = 1'b0;
  bit       hold_b       = 1'b0;
  int       b_min        = 1;
  int       b_max        = 4;
  int       err_pct      = 0;
  realtime  drive_ns     = 0.25;

  int       errors_sent  = 0;

  // An ID set here is answered SLVERR at its response, whatever its write
  // met at the AW handshake, as by a target that stops taking writes while
  // the write is on its way
  bit       refuse_id [16];

  task automatic set_stalls(int aw_pct, int w_pct);
    aw_stall_pct = aw_pct;
    w_stall_pct  = w_pct;
  endtask

  task automatic set_b(int lat_min, int lat_max, int error_pct);
    b_min   = lat_min;
    b_max   = lat_max;
    err_pct = error_pct;
  endtask

  task automatic hold(bit aw, bit w, bit b);
    hold_aw = aw;
    hold_w  = w;
    hold_b  = b;
  endtask

  // ==========================================================================
  // Write tracking
  // ==========================================================================

  typedef struct {
    int          id;
    logic [1:0]  resp;
    longint      due;
  } resp_t;

  resp_t   aw_queue [$];
  int      w_count;
  resp_t   b_queue  [$];
  int      b_current;
  longint  cycle;

  initial
    restart();

  // Also the start of each part of a combined run
  task automatic restart();
    aw_stall_pct = 0;
    w_stall_pct  = 0;
    hold_aw      = 1'b0;
    hold_w       = 1'b0;
    hold_b       = 1'b0;
    b_min        = 1;
    b_max        = 4;
    err_pct      = 0;
    drive_ns     = 0.25;
    errors_sent  = 0;
    foreach (refuse_id[i])
      refuse_id[i] = 1'b0;
    aw_queue.delete();
    b_queue.delete();
    awready   = 1'b0;
    wready    = 1'b0;
    bvalid    = 1'b0;
    bid       = '0;
    bresp     = '0;
    w_count   = 0;
    cycle     = 0;
    b_current = -1;
  endtask

  // AXI asks the slave to drop BVALID while ARESETn is low. The divided
  // clock stops in reset, so the state is cleared here and not at an edge.
  always @(negedge rst_n) begin
    bvalid    = 1'b0;
    awready   = 1'b0;
    wready    = 1'b0;
    aw_queue.delete();
    b_queue.delete();
    w_count   = 0;
    b_current = -1;
  end

  always @(posedge clk) begin
    logic        next_awready;
    logic        next_wready;
    logic        next_bvalid;
    logic [3:0]  next_bid;
    logic [1:0]  next_bresp;
    resp_t       item;

    cycle++;
    next_bvalid = bvalid;
    next_bid    = bid;
    next_bresp  = bresp;

    if (!rst_n) begin
      aw_queue.delete();
      b_queue.delete();
      w_count      = 0;
      b_current    = -1;
      next_awready = 1'b0;
      next_wready  = 1'b0;
      next_bvalid  = 1'b0;
    end else begin

      // handshakes at this edge
      if (awvalid && awready) begin
        item.id   = int'(awid);
        item.due  = 0;
        item.resp = 2'b00;
        if (aw_to_off) begin
          item.resp = 2'b10;
        end else if (err_pct > 0 && $urandom_range(99) < err_pct) begin
          item.resp = ($urandom_range(1) == 0) ? 2'b10 : 2'b11;
        end
        if (item.resp != 2'b00)
          errors_sent++;
        aw_queue.push_back(item);
      end
      if (wvalid && wready)
        w_count++;
      if (bvalid && bready) begin
        b_queue.delete(b_current);
        b_current   = -1;
        next_bvalid = 1'b0;
      end

      // a write is complete once both halves are in
      while (aw_queue.size() > 0 && w_count > 0) begin
        item     = aw_queue.pop_front();
        w_count--;
        item.due = cycle + longint'($urandom_range(b_max, b_min));
        b_queue.push_back(item);
      end

      // next response, any due one
      if (!next_bvalid && !hold_b) begin
        int due[$];
        due.delete();
        foreach (b_queue[i])
          if (b_queue[i].due <= cycle)
            due.push_back(i);
        if (due.size() > 0) begin
          b_current   = due[$urandom_range(due.size() - 1)];
          next_bvalid = 1'b1;
          next_bid    = b_queue[b_current].id[3:0];
          next_bresp  = b_queue[b_current].resp;
          if (refuse_id[b_queue[b_current].id] && next_bresp == 2'b00) begin
            next_bresp = 2'b10;
            errors_sent++;
          end
        end
      end

      next_awready = !hold_aw && ($urandom_range(99) >= aw_stall_pct);
      next_wready  = !hold_w  && ($urandom_range(99) >= w_stall_pct);
    end

    #(drive_ns);
    awready = next_awready && rst_n;
    wready  = next_wready && rst_n;
    bvalid  = next_bvalid && rst_n;
    bid     = next_bid;
    bresp   = next_bresp;
  end

  function automatic int busy();
    return aw_queue.size() + b_queue.size() + w_count;
  endfunction

endmodule
