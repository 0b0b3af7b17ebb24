// ============================================================================
// iag_defer_queue.sv    Deferred line regions on two 256x32 memories
// ============================================================================

module iag_defer_queue
  import iag_pkg::*;
#(
  parameter int N_TARGET = TARGETS
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // word writes
  input  logic [N_TARGET-1:0]                wr_valid,
  input  logic [N_TARGET-1:0][DQ_ADDR_W-1:0] wr_addr,
  input  logic [N_TARGET-1:0][31:0]          wr_data,
  output logic [N_TARGET-1:0]                wr_ready,

  // word reads
  input  logic [N_TARGET-1:0]                rd_valid,
  input  logic [N_TARGET-1:0][DQ_ADDR_W-1:0] rd_addr,
  output logic [N_TARGET-1:0]                rd_ready,
  output logic [N_TARGET-1:0]                rd_rvalid,
  output logic [31:0]                        rd_data
);

  // ==========================================================================
  // Region map
  // ==========================================================================

  localparam int REGION_WORDS = region_lines(N_TARGET) / 2;
  localparam int WORD_W       = $clog2(REGION_WORDS);
  localparam int N_RAM        = 2;

  // region r holds words r*REGION_WORDS up, so it never straddles a macro
  function automatic logic [N_TARGET-1:0] routers_on(input int ram);
    logic [N_TARGET-1:0] mask;
    for (int r = 0; r < N_TARGET; r++)
      mask[r] = (((r * REGION_WORDS) / 256) == ram);
    return mask;
  endfunction

  function automatic logic [7:0] region_base(input int r);
    return 8'((r * REGION_WORDS) % 256);
  endfunction

  localparam logic [N_TARGET-1:0] ON_HI = routers_on(1);

  // ==========================================================================
  // Round-robin picks
  // ==========================================================================

  // first request above the last winner, else the lowest
  function automatic logic [N_TARGET-1:0] rr_pick(
    input logic [N_TARGET-1:0] request,
    input logic [N_TARGET-1:0] above
  );
    logic [N_TARGET-1:0] upper;
    logic [N_TARGET-1:0] pool;
    logic [N_TARGET-1:0] pick;
    upper = request & above;
    pool  = (upper != '0) ? upper : request;
    pick  = '0;
    for (int r = N_TARGET - 1; r >= 0; r--) begin
      if (pool[r]) begin
        pick    = '0;
        pick[r] = 1'b1;
      end
    end
    return pick;
  endfunction

  // positions above a one-hot winner
  function automatic logic [N_TARGET-1:0] above_of(input logic [N_TARGET-1:0] onehot);
    logic [N_TARGET-1:0] mask;
    logic                seen;
    seen = 1'b0;
    for (int r = 0; r < N_TARGET; r++) begin
      mask[r] = seen;
      seen    = seen || onehot[r];
    end
    return mask;
  endfunction

  logic [N_TARGET-1:0]              rd_above_q;
  logic [N_RAM-1:0][N_TARGET-1:0]   wr_above_q;
  logic                             prefer_read_q;

  logic [N_TARGET-1:0]              rd_pick;
  logic                             rd_any;
  logic                             rd_ram;
  logic [N_RAM-1:0][N_TARGET-1:0]   wr_pick;
  logic [N_RAM-1:0]                 wr_any;
  logic [N_RAM-1:0]                 do_read;
  logic [N_RAM-1:0]                 do_write;

  assign rd_pick = rr_pick(rd_valid, rd_above_q);
  assign rd_any  = (rd_valid != '0);
  assign rd_ram  = ((rd_pick & ON_HI) != '0);

  // A macro serves one access a cycle. When a read and a write meet at one
  // macro they take turns, so neither side waits more than a cycle.
  always_comb begin
    for (int k = 0; k < N_RAM; k++) begin
      logic [N_TARGET-1:0] on_ram;
      logic                read_here;
      on_ram      = (k == 1) ? ON_HI : ~ON_HI;
      wr_pick[k]  = rr_pick(wr_valid & on_ram, wr_above_q[k]);
      wr_any[k]   = ((wr_valid & on_ram) != '0);
      read_here   = rd_any && (rd_ram == k[0]);
      do_read[k]  = read_here && (!wr_any[k] || prefer_read_q);
      do_write[k] = wr_any[k] && !do_read[k];
    end
  end

  assign rd_ready = (do_read != '0) ? rd_pick : '0;
  assign wr_ready = (do_write[0] ? wr_pick[0] : '0) | (do_write[1] ? wr_pick[1] : '0);

  // ==========================================================================
  // Macro commands, registered
  // ==========================================================================

  logic [N_RAM-1:0][7:0]     rd_word;
  logic [N_RAM-1:0][7:0]     wr_word;
  logic [N_RAM-1:0][31:0]    wr_word_data;

  always_comb begin
    rd_word      = '0;
    wr_word      = '0;
    wr_word_data = '0;
    for (int r = 0; r < N_TARGET; r++) begin
      for (int k = 0; k < N_RAM; k++) begin
        if (rd_pick[r])
          rd_word[k] = rd_word[k] | region_base(r) | 8'(rd_addr[r][WORD_W-1:0]);
        if (wr_pick[k][r]) begin
          wr_word[k]      = wr_word[k] | region_base(r) | 8'(wr_addr[r][WORD_W-1:0]);
          wr_word_data[k] = wr_word_data[k] | wr_data[r];
        end
      end
    end
  end

  logic [N_RAM-1:0]          ram_en_q;
  logic [N_RAM-1:0]          ram_we_q;
  logic [N_RAM-1:0][7:0]     ram_addr_q;
  logic [N_RAM-1:0][31:0]    ram_wdata_q;
  logic [N_RAM-1:0][31:0]    ram_rdata;

  logic                      rd1_valid_q;
  logic                      rd1_ram_q;
  logic [N_TARGET-1:0]       rd1_router_q;
  logic                      rd2_valid_q;
  logic                      rd2_ram_q;
  logic [N_TARGET-1:0]       rd2_router_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_above_q    <= '0;
      wr_above_q    <= '0;
      prefer_read_q <= 1'b0;
      ram_en_q      <= '0;
      ram_we_q      <= '0;
      ram_addr_q    <= '0;
      rd1_valid_q   <= 1'b0;
      rd1_ram_q     <= 1'b0;
      rd1_router_q  <= '0;
      rd2_valid_q   <= 1'b0;
      rd2_ram_q     <= 1'b0;
      rd2_router_q  <= '0;
    end else begin
      prefer_read_q <= !prefer_read_q;
      if (do_read != '0)
        rd_above_q <= above_of(rd_pick);
      for (int k = 0; k < N_RAM; k++) begin
        if (do_write[k])
          wr_above_q[k] <= above_of(wr_pick[k]);
        ram_en_q[k]   <= do_read[k] || do_write[k];
        ram_we_q[k]   <= do_write[k];
        ram_addr_q[k] <= do_write[k] ? wr_word[k] : rd_word[k];
      end
      rd1_valid_q  <= (do_read != '0);
      rd1_ram_q    <= rd_ram;
      rd1_router_q <= rd_pick;
      rd2_valid_q  <= rd1_valid_q;
      rd2_ram_q    <= rd1_ram_q;
      rd2_router_q <= rd1_router_q;
    end
  end

  // pure datapath, used only with ram_we_q
  always_ff @(posedge clk) begin
    for (int k = 0; k < N_RAM; k++) begin
      if (do_write[k])
        ram_wdata_q[k] <= wr_word_data[k];
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  iag_sram_256x32 u_ram_lo (
    .clk     (clk),
    .en      (ram_en_q[0]),
    .we      (ram_we_q[0]),
    .addr    (ram_addr_q[0]),
    .wr_data (ram_wdata_q[0]),
    .rd_data (ram_rdata[0])
  );

  iag_sram_256x32 u_ram_hi (
    .clk     (clk),
    .en      (ram_en_q[1]),
    .we      (ram_we_q[1]),
    .addr    (ram_addr_q[1]),
    .wr_data (ram_wdata_q[1]),
    .rd_data (ram_rdata[1])
  );

  // ==========================================================================
  // Read return, two cycles after acceptance
  // ==========================================================================

  assign rd_rvalid = rd2_valid_q ? rd2_router_q : '0;
  assign rd_data   = ram_rdata[rd2_ram_q];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_one_read : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(rd_ready));

endmodule
