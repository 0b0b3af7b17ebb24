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

endmodule
