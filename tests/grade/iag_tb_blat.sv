// ============================================================================
// iag_tb_blat.sv    The locked bench with a fixed write-response latency
// ============================================================================
//
// Runs the release 1.1 bench unchanged (it is instantiated here, not
// edited) with the AXI slave's write-response latency held at
// +b_latency=N clk_div2 cycles after both halves of a write, whatever the
// test asks of the slave. The specification's port-rate derivation needs B
// within 15 clk_div2 cycles for one message per clk_div2 cycle; the grade's
// workload runs at 15 and at 18 cycles show the rate on both sides of it.

module iag_tb_blat;

  iag_tb tb ();

  int latency = -1;

  initial begin
    if (!$value$plusargs("b_latency=%d", latency) || latency < 1) begin
      $display("BENCH FAIL: +b_latency=N (N at least 1) is required");
      $display("BENCH FAIL");
      $finish;
    end
    $display("RUN write-response latency held at %0d clk_div2 cycles", latency);
    tb.u_axi.b_min = latency;
    tb.u_axi.b_max = latency;
  end

  // A test's own set_b is overridden in the same time step, before the
  // slave's next clock edge draws a response time
  always @(tb.u_axi.b_min or tb.u_axi.b_max) begin
    if (latency > 0 && (tb.u_axi.b_min != latency || tb.u_axi.b_max != latency)) begin
      tb.u_axi.b_min = latency;
      tb.u_axi.b_max = latency;
    end
  end

  // Distance from each AW handshake to the B handshake of its ID, in
  // clk_div2 cycles, as the specification's port-rate bound counts it. The
  // handshakes are sampled between edges, where every signal is settled.
  longint cycle = 0;
  longint aw_cycle [16];
  longint aw_to_b_least = -1;
  longint aw_to_b_most  = -1;

  always @(negedge tb.u_axi.clk) begin
    cycle++;
    if (tb.u_axi.bvalid && tb.u_axi.bready) begin
      longint distance;
      distance = cycle - aw_cycle[tb.u_axi.bid];
      if (aw_to_b_least < 0 || distance < aw_to_b_least)
        aw_to_b_least = distance;
      if (distance > aw_to_b_most)
        aw_to_b_most = distance;
    end
    if (tb.u_axi.awvalid && tb.u_axi.awready)
      aw_cycle[tb.u_axi.awid] = cycle;
  end

  final
    $display("AW to B %0d to %0d clk_div2 cycles at a response latency of %0d",
             aw_to_b_least, aw_to_b_most, latency);

endmodule
