// ============================================================================
// unit_bench_fails_tb.sv    A unit bench that always fails
// ============================================================================

module unit_bench_fails_tb;

  initial begin
    $display("BENCH FAIL by design: make unit must fail on this bench");
    $finish;
  end

endmodule
