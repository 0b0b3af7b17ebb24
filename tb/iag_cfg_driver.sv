// ============================================================================
// iag_cfg_driver.sv    Configuration link master, one word a cycle
// ============================================================================

`timescale 1ns/1ps

module iag_cfg_driver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,      // as it stood before the edge
  output logic        valid,
  output logic [63:0] data
);

  int            gap_pct  = 0;
  realtime       drive_ns = 0.25;
  logic [63:0]   words [$];
  int            accepted = 0;

  initial
    restart();

  // Also the start of each part of a combined run
  task automatic restart();
    gap_pct  = 0;
    drive_ns = 0.25;
    accepted = 0;
    words.delete();
    valid = 1'b0;
    data  = '0;
  endtask

  task automatic push(logic [63:0] word);
    words.push_back(word);
  endtask

  function automatic bit idle();
    return (words.size() == 0) && !valid;
  endfunction

  // The link partner is reset with rst_core_n: a cut packet is dropped.
  always @(negedge rst_n) begin
    valid = 1'b0;
    words.delete();
  end

  always @(posedge clk) begin
    logic        next_valid;
    logic [63:0] next_data;

    next_valid = valid;
    next_data  = data;
    if (!rst_n) begin
      words.delete();
      next_valid = 1'b0;
    end else begin
      if (valid && ready) begin
        void'(words.pop_front());
        accepted++;
        next_valid = 1'b0;
      end
      if (!next_valid && words.size() > 0 &&
          (gap_pct == 0 || $urandom_range(99) >= gap_pct)) begin
        next_valid = 1'b1;
        next_data  = words[0];
      end
    end

    #(drive_ns);
    if (rst_n) begin
      valid = next_valid;
      data  = next_valid ? next_data : {$urandom, $urandom};
    end
  end

endmodule
