// ============================================================================
// iag_axi_wr.sv    AXI4 message writes, ID table and error re-park
// ============================================================================

module iag_axi_wr
  import iag_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // FIFO head
  input  logic               ff_valid,
  output logic               ff_ready,
  input  logic [ADDR_W-1:0]  ff_addr,
  input  logic [TGT_W-1:0]   ff_target,
  input  logic [LINE_W-1:0]  ff_line,
  input  logic [63:0]        ff_data,

  // write address
  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [3:0]         axi_awid,
  output logic [ADDR_W-1:0]  axi_awaddr,
  output logic [7:0]         axi_awlen,
  output logic [2:0]         axi_awsize,
  output logic [1:0]         axi_awburst,
  output logic               axi_awlock,
  output logic [3:0]         axi_awcache,
  output logic [2:0]         axi_awprot,
  output logic [3:0]         axi_awqos,
  output logic [3:0]         axi_awregion,

  // write data
  output logic               axi_wvalid,
  input  logic               axi_wready,
  output logic [63:0]        axi_wdata,
  output logic [7:0]         axi_wstrb,
  output logic               axi_wlast,

  // write response
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic [3:0]         axi_bid,
  // bresp[1] alone tells SLVERR and DECERR from OKAY and EXOKAY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // re-park to the router
  output logic               rp_valid,
  output logic [LINE_W-1:0]  rp_line,
  output logic [TGT_W-1:0]   rp_target,
  input  logic               rp_ready
);

  localparam int N_ID = 16;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                          aw_valid_q;
  logic [3:0]                    aw_id_q;
  logic [ADDR_W-1:0]             aw_addr_q;
  logic                          w_valid_q;
  logic [63:0]                   w_data_q;

  logic [N_ID-1:0]               busy_q;
  logic [N_ID-1:0]               error_q;
  logic [N_ID-1:0][LINE_W-1:0]   id_line_q;
  logic [N_ID-1:0][TGT_W-1:0]    id_target_q;

  logic                          rp_valid_q;
  logic [3:0]                    rp_id_q;

  // ==========================================================================
  // Issue: AW and W of one message load together
  // ==========================================================================

  // An ID freed by an OKAY response this cycle can go out again at once, so
  // the port keeps its full rate with a response 15 cycles after the AW
  // handshake. An errored ID is freed at the edge that hands its line back,
  // which keeps the router's ready out of the load path.
  logic              aw_open;
  logic              w_open;
  logic              id_open;
  logic [N_ID-1:0]   id_release;
  logic [N_ID-1:0]   busy_now;
  logic [3:0]        alloc_id;
  logic              load;

  assign aw_open = !aw_valid_q || axi_awready;
  assign w_open  = !w_valid_q || axi_wready;

  always_comb begin
    id_release = '0;
    if (axi_bvalid && axi_bready && !axi_bresp[1])
      id_release[axi_bid] = 1'b1;
  end

  assign busy_now = busy_q & ~id_release;
  assign id_open  = (busy_now != '1);

  always_comb begin
    alloc_id = '0;
    for (int i = N_ID - 1; i >= 0; i--) begin
      if (!busy_now[i])
        alloc_id = i[3:0];
    end
  end

  assign load     = rst_n && ff_valid && aw_open && w_open && id_open;
  assign ff_ready = load;

  // ==========================================================================
  // Responses
  // ==========================================================================

  // An errored ID stays busy until its line is handed back to the router,
  // so up to 16 failed writes wait without a separate queue.
  logic        b_take;
  logic        b_error;
  logic        rp_done;
  logic        error_any;
  logic [3:0]  error_id;

  assign b_take    = axi_bvalid && axi_bready;
  assign b_error   = axi_bresp[1];
  assign rp_done   = rp_valid_q && rp_ready;
  assign error_any = (error_q != '0);

  always_comb begin
    error_id = '0;
    for (int i = N_ID - 1; i >= 0; i--) begin
      if (error_q[i])
        error_id = i[3:0];
    end
  end

  // ==========================================================================
  // Register update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_id_q    <= '0;
      w_valid_q  <= 1'b0;
      busy_q     <= '0;
      error_q    <= '0;
      rp_valid_q <= 1'b0;
      rp_id_q    <= '0;
    end else begin
      if (load) begin
        aw_valid_q <= 1'b1;
        aw_id_q    <= alloc_id;
      end else if (axi_awready) begin
        aw_valid_q <= 1'b0;
      end

      if (load)
        w_valid_q <= 1'b1;
      else if (axi_wready)
        w_valid_q <= 1'b0;

      busy_q <= busy_now;
      if (rp_done)
        busy_q[rp_id_q] <= 1'b0;
      if (load)
        busy_q[alloc_id] <= 1'b1;

      for (int i = 0; i < N_ID; i++) begin
        if (b_take && b_error && axi_bid == i[3:0])
          error_q[i] <= 1'b1;
        else if (rp_done && rp_id_q == i[3:0])
          error_q[i] <= 1'b0;
      end

      if (rp_valid_q) begin
        if (rp_ready)
          rp_valid_q <= 1'b0;
      end else if (error_any) begin
        rp_valid_q <= 1'b1;
        rp_id_q    <= error_id;
      end
    end
  end

  // pure datapath, written at load before AW or W is valid
  always_ff @(posedge clk) begin
    if (load) begin
      aw_addr_q              <= ff_addr;
      w_data_q               <= ff_data;
      id_line_q[alloc_id]    <= ff_line;
      id_target_q[alloc_id]  <= ff_target;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign axi_awvalid  = aw_valid_q && rst_n;
  assign axi_awid     = aw_id_q;
  assign axi_awaddr   = aw_addr_q;
  assign axi_awlen    = 8'd0;
  assign axi_awsize   = 3'd3;
  assign axi_awburst  = 2'b01;
  assign axi_awlock   = 1'b0;
  assign axi_awcache  = 4'b0000;
  assign axi_awprot   = 3'b000;
  assign axi_awqos    = 4'd0;
  assign axi_awregion = 4'd0;

  assign axi_wvalid   = w_valid_q && rst_n;
  assign axi_wdata    = w_data_q;
  assign axi_wstrb    = 8'hff;
  assign axi_wlast    = 1'b1;

  assign axi_bready   = rst_n;

  assign rp_valid     = rp_valid_q;
  assign rp_line      = id_line_q[rp_id_q];
  assign rp_target    = id_target_q[rp_id_q];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // at most 16 writes outstanding: a new write always takes an idle ID
  a_id_idle : assert property (@(posedge clk) disable iff (!rst_n)
    load |-> !busy_now[alloc_id]);

  a_b_known : assert property (@(posedge clk) disable iff (!rst_n)
    axi_bvalid |-> busy_q[axi_bid] && !error_q[axi_bid]);

endmodule
