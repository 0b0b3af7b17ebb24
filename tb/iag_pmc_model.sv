// ============================================================================
// iag_pmc_model.sv    Power controller, four-phase wake per target
// ============================================================================

`timescale 1ns/1ps

module iag_pmc_model #(
  parameter int N = 16
) (
  input  logic          clk,
  input  logic [N-1:0]  wake_req,   // as it stood before the edge
  output logic [N-1:0]  wake_ack,
  output logic [N-1:0]  tgt_off
);

  typedef enum int {
    IDLE,
    WAKING,
    AWAKE,
    RELEASING
  } pmc_state_e;

  int          ack_min    = 1;
  int          ack_max    = 3;
  realtime     drive_ns   = 3.0;
  bit          hold_wake  [N];
  bit          sleep_after[N];
  bit          collapse_req[N];
  bit          restore_req[N];
  pmc_state_e  state      [N];
  int          countdown  [N];
  int          wakes      [N];

  initial
    restart();

  // Also the start of each part of a combined run
  task automatic restart();
    ack_min  = 1;
    ack_max  = 3;
    drive_ns = 3.0;
    wake_ack = '0;
    tgt_off  = '0;
    for (int t = 0; t < N; t++) begin
      hold_wake[t]    = 1'b0;
      sleep_after[t]  = 1'b0;
      collapse_req[t] = 1'b0;
      restore_req[t]  = 1'b0;
      state[t]        = IDLE;
      countdown[t]    = 0;
      wakes[t]        = 0;
    end
  endtask

  // A target is collapsed only between handshakes
  task automatic collapse(int target);
    collapse_req[target] = 1'b1;
  endtask

  // Power returns without a handshake, also only between handshakes
  task automatic restore(int target);
    restore_req[target] = 1'b1;
  endtask

  function automatic bit quiet(int target);
    return state[target] == IDLE && !collapse_req[target];
  endfunction

  always @(posedge clk) begin
    logic [N-1:0] next_ack;
    logic [N-1:0] next_off;

    next_ack = wake_ack;
    next_off = tgt_off;
    for (int t = 0; t < N; t++) begin
      case (state[t])
        IDLE: begin
          if (wake_req[t]) begin
            state[t]     = WAKING;
            countdown[t] = $urandom_range(ack_max, ack_min);
          end else if (collapse_req[t]) begin
            next_off[t]     = 1'b1;
            collapse_req[t] = 1'b0;
          end else if (restore_req[t]) begin
            next_off[t]    = 1'b0;
            restore_req[t] = 1'b0;
          end
        end
        WAKING: begin
          if (!wake_req[t]) begin
            state[t] = IDLE;
          end else if (!hold_wake[t]) begin
            // power comes up before the acknowledge
            if (countdown[t] <= 1)
              next_off[t] = 1'b0;
            if (countdown[t] == 0 && !tgt_off[t]) begin
              next_ack[t] = 1'b1;
              state[t]    = AWAKE;
              wakes[t]++;
            end else if (countdown[t] > 0) begin
              countdown[t]--;
            end
          end
        end
        AWAKE: begin
          if (!wake_req[t]) begin
            state[t]     = RELEASING;
            countdown[t] = $urandom_range(ack_max, ack_min) - 1;
          end
        end
        RELEASING: begin
          if (countdown[t] <= 0) begin
            next_ack[t] = 1'b0;
            state[t]    = IDLE;
            if (sleep_after[t])
              collapse_req[t] = 1'b1;
          end else begin
            countdown[t]--;
          end
        end
      endcase
    end

    #(drive_ns);
    wake_ack = next_ack;
    tgt_off  = next_off;
  end

endmodule
