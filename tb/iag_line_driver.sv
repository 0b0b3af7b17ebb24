// ============================================================================
// iag_line_driver.sv    Wired lines on jittered schedules, not on clocks
// ============================================================================

`timescale 1ns/1ps

module iag_line_driver #(
  parameter int LINES = 2048
) (
  output logic [LINES-1:0] irq_line
);

  logic [LINES-1:0] level_q;

  assign irq_line = level_q;

  initial level_q = '0;

  task automatic set(int line, bit value);
    level_q[line] = value;
  endtask

  task automatic set_all(logic [LINES-1:0] value);
    level_q = value;
  endtask

  function automatic bit get(int line);
    return level_q[line];
  endfunction

  // ==========================================================================
  // Random pulse traffic
  // ==========================================================================

  // Each step of about one nanosecond raises some idle lines of the pool and
  // lowers those whose pulse has ended. A line rests at least rest_ns low.
  bit       traffic_on   = 1'b0;
  int       pool     [$];
  real      pulses_per_ns = 0.5;
  real      width_min_ns  = 10.0;
  real      width_max_ns  = 30.0;
  real      long_min_ns   = 150.0;
  real      long_max_ns   = 300.0;
  real      rest_ns       = 10.0;
  bit       long_pulse [LINES];
  realtime  fall_at    [LINES];
  realtime  rest_until [LINES];
  bit       in_pulse   [LINES];
  int       high_lines [$];
  int       pulses_sent = 0;
  int       line_pulses [LINES];

  real      credit        = 0.0;

  initial begin
    for (int l = 0; l < LINES; l++) begin
      long_pulse[l] = 1'b0;
      in_pulse[l]   = 1'b0;
      rest_until[l] = 0.0;
      fall_at[l]    = 0.0;
      line_pulses[l] = 0;
    end
  end

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'($urandom_range(100000)) / 100000.0;
  endfunction


  task automatic traffic_stop();
    traffic_on = 1'b0;
    wait (high_lines.size() == 0);
  endtask

  initial begin
    real step;
    forever begin
      if (!traffic_on && high_lines.size() == 0)
        wait (traffic_on || high_lines.size() != 0);
      step = uniform(0.6, 1.4);
      #(step);

      // ends of pulses
      for (int i = high_lines.size() - 1; i >= 0; i--) begin
        int l;
        l = high_lines[i];
        if (fall_at[l] <= $realtime) begin
          level_q[l]    = 1'b0;
          in_pulse[l]   = 1'b0;
          rest_until[l] = $realtime + rest_ns;
          high_lines.delete(i);
        end
      end

      // new pulses
      if (traffic_on && pool.size() > 0) begin
        credit += pulses_per_ns * step;
        for (int tries = 0; credit >= 1.0 && tries < 64; tries++) begin
          int l;
          l = pool[$urandom_range(pool.size() - 1)];
          if (!in_pulse[l] && !level_q[l] && rest_until[l] <= $realtime) begin
            level_q[l]  = 1'b1;
            in_pulse[l] = 1'b1;
            fall_at[l]  = $realtime + (long_pulse[l] ? uniform(long_min_ns, long_max_ns)
                                                     : uniform(width_min_ns, width_max_ns));
            high_lines.push_back(l);
            pulses_sent++;
            line_pulses[l]++;
            credit -= 1.0;
          end
        end
        if (credit > 4.0)
          credit = 4.0;
      end
    end
  end

  // ==========================================================================
  // Chattering lines
  // ==========================================================================

  bit   chatter_on     = 1'b0;
  int   chatter_lines [$];
  real  chatter_ns     = 4.7;
  int   chatter_toggles = 0;

  initial begin
    forever begin
      if (!chatter_on)
        wait (chatter_on);
      #(uniform(chatter_ns * 0.9, chatter_ns * 1.1));
      if (chatter_on) begin
        foreach (chatter_lines[i])
          level_q[chatter_lines[i]] = !level_q[chatter_lines[i]];
        chatter_toggles++;
      end
    end
  end

  // ==========================================================================
  // Restart
  // ==========================================================================

  // Every line low and every setting and count at its start value, for the
  // next part of a combined run
  task automatic restart();
    traffic_on = 1'b0;
    chatter_on = 1'b0;
    pool.delete();
    high_lines.delete();
    chatter_lines.delete();
    level_q = '0;
    for (int l = 0; l < LINES; l++) begin
      long_pulse[l]  = 1'b0;
      in_pulse[l]    = 1'b0;
      rest_until[l]  = 0.0;
      fall_at[l]     = 0.0;
      line_pulses[l] = 0;
    end
    pulses_per_ns   = 0.5;
    width_min_ns    = 10.0;
    width_max_ns    = 30.0;
    long_min_ns     = 150.0;
    long_max_ns     = 300.0;
    rest_ns         = 10.0;
    pulses_sent     = 0;
    credit          = 0.0;
    chatter_ns      = 4.7;
    chatter_toggles = 0;
  endtask

endmodule
