// ============================================================================
// iag_tb_tests.svh    Test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Time and stimulus helpers
  // ==========================================================================

  int div2_cycles = 0;

  always @(posedge clk_div2_out)
    div2_cycles++;

  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // A delay off the clock grid, so lines change at arbitrary phases
  task automatic jitter_ns(real base, real spread);
    #(base + spread * real'($urandom_range(1000)) / 1000.0);
  endtask

  function automatic logic [47:0] db_addr(int target);
    return 48'h5a00_0000_0000 + 48'(target) * 48'h0001_0010_0040 + 48'((seed & 255) << 3);
  endfunction

  function automatic logic [63:0] word_for(int target, bit enable, bit level_mode, bit polarity);
    return encode_cfg($urandom, target, enable, level_mode, polarity, 21'($urandom));
  endfunction

  function automatic line_cfg_t cfg_now(int line);
    return m.cfg_of(line);
  endfunction

  // ==========================================================================
  // Configuration link packets
  // ==========================================================================

  task automatic send_lines(int first, logic [63:0] words[$]);
    int done;
    done = 0;
    while (done < words.size()) begin
      int count;
      count = words.size() - done;
      if (count > 256)
        count = 256;
      u_cfg.push({4'h1, 36'd0, 8'(count - 1), 5'd0, 11'((first + done) % N_LINE)});
      for (int i = 0; i < count; i++)
        u_cfg.push(words[done + i]);
      done += count;
    end
  endtask

  task automatic send_line(int line, logic [63:0] word);
    logic [63:0] words[$];
    words.push_back(word);
    send_lines(line, words);
  endtask

  task automatic send_doorbell(int target, logic [47:0] addr);
    u_cfg.push({4'h2, 7'd0, 5'(target), addr});
  endtask

  task automatic send_groups(logic [7:0] mask);
    u_cfg.push({4'h3, 52'd0, mask});
  endtask

  // Waits until the link has taken every queued word
  task automatic link_idle();
    realtime start;
    start = $realtime;
    while (!u_cfg.idle()) begin
      @(posedge clk_div2_out);
      if ($realtime - start > 40000.0) begin
        fail("configuration link took no word for 40 us");
        return;
      end
    end
    repeat (4) @(posedge clk_div2_out);
  endtask

  task automatic wait_cfg_ready();
    realtime start;
    start = $realtime;
    while (s_cfg_ready !== 1'b1) begin
      @(posedge clk_div2_out);
      if ($realtime - start > 5000.0) begin
        fail("cfg_ready stayed low for 5 us after reset");
        return;
      end
    end
  endtask

  task automatic all_doorbells();
    for (int t = 0; t < NT; t++)
      send_doorbell(t, db_addr(t));
  endtask

  // Lines first..first+count-1: target by line unless given, edge mode
  // unless one in level_every is level mode
  task automatic program_range(int first, int count, int target, int level_every, bit polarity);
    logic [63:0] words[$];
    for (int i = 0; i < count; i++) begin
      int  line;
      int  tgt;
      bit  level;
      line  = (first + i) % N_LINE;
      tgt   = (target < 0) ? (line % NT) : target;
      level = (level_every > 0) && ((line % level_every) == level_every - 1);
      words.push_back(word_for(tgt, 1'b1, level, polarity));
      u_lines.long_pulse[line] = level;
    end
    send_lines(first, words);
  endtask

  // ==========================================================================
  // Phases and expectations
  // ==========================================================================

  realtime phase_at;
  string   phase_name;

  task automatic phase(string name);
    phase_name = name;
    phase_at   = $realtime;
    m.clear_counts();
    $display("PHASE %t ns: %s", $realtime, name);
  endtask

  // Waits until every expected event is sent and answered, and the port has
  // been quiet for quiet_cycles, then checks that nothing was lost.
  task automatic drain(real max_us, int quiet_cycles = 400);
    realtime start;
    int      quiet;
    start = $realtime;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      cycles(8);
      if (m.open_must() == 0 && m.outstanding() == 0 && s_awvalid !== 1'b1 &&
          u_axi.busy() == 0 && u_lines.high_lines.size() == 0)
        quiet += 8;
      else
        quiet = 0;
      if ($realtime - start > max_us * 1000.0) begin
        fail($sformatf("%s: not drained after %0.1f us (%0d events open, %0d writes out)",
                       phase_name, max_us, m.open_must(), m.outstanding()));
        break;
      end
    end
    m.check_drained(phase_name);
    m.forget_optional();
  endtask

  task automatic expect_count(int line, int count, string what);
    if (m.delivered[line] != count)
      fail($sformatf("%s: line %0d sent %0d messages, expected %0d", what, line,
                     m.delivered[line], count));
  endtask

  task automatic expect_each(int lines[$], int count, string what);
    int bad;
    bad = 0;
    foreach (lines[i]) begin
      if (m.delivered[lines[i]] != count) begin
        bad++;
        if (bad <= 6)
          fail($sformatf("%s: line %0d sent %0d messages, expected %0d", what, lines[i],
                         m.delivered[lines[i]], count));
      end
    end
    if (bad > 6)
      fail($sformatf("%s: %0d lines sent a wrong number of messages", what, bad));
    if (bad == 0)
      note_check($sformatf("%s: %0d lines, %0d message(s) each", what, lines.size(), count));
  endtask

  function automatic int sent_position(int line);
    foreach (m.sent_log[i])
      if (m.sent_log[i].line == line)
        return i;
    return -1;
  endfunction

  function automatic int sent_target(int line);
    foreach (m.sent_log[i])
      if (m.sent_log[i].line == line)
        return m.sent_log[i].target;
    return -1;
  endfunction

  function automatic realtime sent_time(int line);
    foreach (m.sent_log[i])
      if (m.sent_log[i].line == line)
        return m.sent_log[i].at;
    return -1.0;
  endfunction

  // Lines held together leave in line order. A lower line may still follow
  // a higher one by the pipeline's own delay, taken as the 32-cycle budget.
  task automatic expect_line_order(int lines[$], string what);
    realtime worst;
    int      worst_low;
    int      worst_high;
    int      bad;
    worst = 0.0;
    bad   = 0;
    foreach (lines[i]) begin
      if (sent_time(lines[i]) < 0.0) begin
        fail($sformatf("%s: line %0d never left", what, lines[i]));
        bad++;
        continue;
      end
      foreach (lines[j]) begin
        if (lines[j] > lines[i] && sent_time(lines[j]) >= 0.0 &&
            sent_time(lines[i]) - sent_time(lines[j]) > worst) begin
          worst      = sent_time(lines[i]) - sent_time(lines[j]);
          worst_low  = lines[i];
          worst_high = lines[j];
        end
      end
    end
    if (worst > 32.0 * core_ns)
      fail($sformatf("%s: line %0d left %0.1f core cycles after higher line %0d", what,
                     worst_low, worst / core_ns, worst_high));
    else if (bad == 0)
      note_check($sformatf("%s: %0d lines in line order, worst inversion %0.1f core cycles",
                           what, lines.size(), worst / core_ns));
  endtask

  task automatic pulse_lines(int lines[$], real width_ns);
    foreach (lines[i])
      u_lines.set(lines[i], 1'b1);
    jitter_ns(width_ns, 2.0);
    foreach (lines[i])
      u_lines.set(lines[i], 1'b0);
  endtask

  task automatic set_lines(int lines[$], bit value);
    foreach (lines[i])
      u_lines.set(lines[i], value);
  endtask

  // Rate of accepted messages per 1,000 clk_div2 cycles over a window
  task automatic measure_rate(real window_ns, output int rate, output int msgs);
    int msgs_start;
    int div2_start;
    msgs_start = msgs_accepted;
    div2_start = div2_cycles;
    #(window_ns);
    msgs = msgs_accepted - msgs_start;
    rate = (msgs * 1000) / (div2_cycles - div2_start);
    $display("WINDOW %0.0f ns: %0d messages in %0d clk_div2 cycles, %0d events waiting at its end",
             window_ns, msgs, div2_cycles - div2_start, m.open_must());
  endtask

  // ==========================================================================
  // Start of every test
  // ==========================================================================

  task automatic bring_up();
    wait_cfg_ready();
    all_doorbells();
    link_idle();
  endtask

  // ==========================================================================
  // workload: sustained traffic with an always-ready port
  // ==========================================================================

  task automatic test_workload();
    int rate;
    int msgs;

    phase("workload: every line, edge and level, always-ready port");
    bring_up();
    program_range(0, N_LINE, -1, 8, 1'b1);
    link_idle();
    u_axi.set_b(2, 6, 0);

    for (int l = 0; l < N_LINE; l++)
      u_lines.pool.push_back(l);
    u_lines.pulses_per_ns = 0.75;
    u_lines.traffic_on    = 1'b1;
    #(1500.0);
    measure_rate(4000.0, rate, msgs);
    u_lines.traffic_stop();
    drain(30.0);

    $display("FIGURE axi_msgs_per_kcycle %0d", rate);
    note_check($sformatf("workload: %0d messages in the window, %0d per 1000 clk_div2 cycles, %0d in all",
                         msgs, rate, m.checked_msgs));
  endtask

  // ==========================================================================
  // latency: one edge at a time, every sampling phase
  // ==========================================================================

  task automatic test_latency();
    int lines[$];
    int worst;
    int trials;

    phase("latency: one line edge at a time");
    bring_up();

    // edge and level lines of every group and bank, both polarities
    for (int k = 0; k < 48; k++) begin
      int line;
      line = (k % 8) * 256 + (k % 4) * 8 + (k / 8) * 37 % 200 + 1;
      lines.push_back(line);
    end
    foreach (lines[k]) begin
      bit polarity;
      polarity = (k % 3) != 2;
      if (!polarity)
        u_lines.set(lines[k], 1'b1);
    end
    foreach (lines[k])
      send_line(lines[k], word_for((k * 5) % NT, 1'b1, (k % 4) == 3, (k % 3) != 2));
    link_idle();
    #(500.0);
    drain(5.0, 100);

    worst  = 0;
    trials = 0;
    foreach (lines[k]) begin
      line_cfg_t cfg;
      int        count;
      real       offset;
      cfg    = cfg_now(lines[k]);
      offset = real'(k % 24) * 4.0 * core_ns / 24.0 + real'($urandom_range(40)) / 1000.0;

      @(posedge clk_div2_out);
      #(offset);
      u_lines.set(lines[k], cfg.polarity);
      count = 0;
      while (count < 200) begin
        @(posedge clk_core);
        count++;
        @(negedge clk_core);
        if (axi_awvalid === 1'b1)
          break;
      end
      $display("LATENCY line %0d %s phase %0d/24: %0d core cycles", lines[k],
               cfg.level_mode ? "level" : "edge", k % 24, count);
      if (count > worst)
        worst = count;
      trials++;
      drain(3.0, 40);
      expect_count(lines[k], 1, "latency");

      // back to the inactive level, which sends nothing
      jitter_ns(20.0, 5.0);
      u_lines.set(lines[k], !cfg.polarity);
      drain(3.0, 60);
    end

    // Each dispatch chunk of 16 lines is set from two banks, one for each
    // half. One line of every half chunk of every group rises alone, so no
    // other set in its chunk can hide a lost one.
    phase("latency: one line in every half chunk of every group, one at a time");
    begin
      int halves[$];
      bit used[N_LINE];
      foreach (lines[k])
        used[lines[k]] = 1'b1;
      for (int h = 0; h < 32; h++) begin
        for (int g = 0; g < N_GROUP; g++) begin
          int line;
          line = g * GROUP_LINES + h * 8 + (g + h) % 8;
          if (used[line])
            line = g * GROUP_LINES + h * 8 + (g + h + 4) % 8;
          halves.push_back(line);
        end
      end
      foreach (halves[i])
        send_line(halves[i], word_for(halves[i] % NT, 1'b1, 1'b0, 1'b1));
      link_idle();
      foreach (halves[i]) begin
        u_lines.set(halves[i], 1'b1);
        jitter_ns(35.0, 5.0);
      end
      drain(5.0, 100);
      expect_each(halves, 1, "a lone edge in every half chunk");
      set_lines(halves, 1'b0);
      drain(3.0, 60);
    end

    $display("FIGURE edge_to_awvalid_cycles %0d", worst);
    if (worst > 32)
      fail($sformatf("edge to axi_awvalid took %0d clk_core cycles, more than 32", worst));
    else
      note_check($sformatf("latency: %0d edges over 24 sampling phases, worst %0d core cycles to awvalid",
                           trials, worst));
  endtask

  // ==========================================================================
  // Bank contention: disabled lines of every group flood one bank
  // ==========================================================================

  // With its credit full the scanner records every word of a bank within 80
  // core cycles of an edge, even while all eight stages wait, and a waiting
  // stage is served after at most seven others. A probe that is its group's
  // first record in the pass must therefore leave within flood_limit core
  // cycles: 80 to the record, 14 to awvalid, 7 behind the other stages and
  // 16 behind the other probes at the port, rounded up.
  int flood_limit = 150;

  // Lines that were never written keep the disabled reset word, so each
  // flood line costs a bank cycle and no router. The flood of a bank ends
  // (448 operations at one a cycle) before the next bank's edge.
  task automatic flood_bank(int bank, ref int raised[$]);
    int      probes[$];
    int      flood[$];
    int      last_word_line;
    int      worst_line;
    realtime edge_at;
    realtime worst;

    phase($sformatf("burst: disabled lines of every group flood bank %0d", bank));
    for (int g = 0; g < N_GROUP; g++) begin
      probes.push_back(g * GROUP_LINES + bank * 8);
      for (int w = 1; w < 8; w++)
        for (int j = 0; j < 8; j++)
          flood.push_back(g * GROUP_LINES + w * 32 + bank * 8 + j);
    end
    foreach (probes[g])
      send_line(probes[g], word_for((g * 5 + bank) % NT, 1'b1, 1'b0, 1'b1));
    link_idle();

    // A lone change in the last word of the bank leaves the scanner's
    // pointer at word 0, so each probe word is its group's first record.
    last_word_line = (N_LINE / 8 - N_BANK + bank) * 8;
    u_lines.set(last_word_line, 1'b1);
    jitter_ns(20.0, 5.0);
    u_lines.set(last_word_line, 1'b0);
    drain(2.0, 100);

    edge_at = $realtime;
    set_lines(flood, 1'b1);
    set_lines(probes, 1'b1);
    drain(10.0, 100);
    expect_each(probes, 1, $sformatf("probes beside a flood of bank %0d", bank));

    worst      = 0.0;
    worst_line = -1;
    foreach (probes[g]) begin
      if (m.first_msg_at[probes[g]] - edge_at > worst) begin
        worst      = m.first_msg_at[probes[g]] - edge_at;
        worst_line = probes[g];
      end
    end
    $display("FLOOD bank %0d: worst probe %0d after %0.1f core cycles", bank, worst_line, worst / core_ns);
    if (worst > real'(flood_limit) * core_ns)
      fail($sformatf("flood of bank %0d: probe line %0d left %0.1f core cycles after its edge, more than %0d",
                     bank, worst_line, worst / core_ns, flood_limit));
    else
      note_check($sformatf("flood of bank %0d: every probe left within %0d core cycles", bank, flood_limit));

    if ($realtime < edge_at + 700.0 * core_ns)
      #(edge_at + 700.0 * core_ns - $realtime);
    foreach (flood[i])
      raised.push_back(flood[i]);
    foreach (probes[i])
      raised.push_back(probes[i]);
  endtask

  // The probes fall armed and send nothing. The disabled lines are
  // classified again, and that backlog must end before a later write
  // enables them.
  task automatic flood_banks();
    int raised[$];
    for (int bank = 0; bank < N_BANK; bank++)
      flood_bank(bank, raised);
    phase("burst: flooded lines fall");
    set_lines(raised, 1'b0);
    drain(10.0, 100);
    #(700.0 * core_ns);
  endtask

  // A probe edge while every stage waits at the bank. The flood of a bank's
  // disabled lines keeps the eight stages waiting there for about 448 core
  // cycles. late_probe_cycles after the flood's edge, when the scanner has
  // recorded the flood words, one armed probe line of each group rises in
  // the same bank. By Table 4 the scanner takes the bank after the first two
  // cycles of its burst while it holds credit and has won fewer than 68
  // cycles in a row over a waiting stage, and a run of wins ends with any
  // cycle that it does not win. A scanner with its credit spent still gets
  // one cycle in four. So the probes' eight records wait neither for the end
  // of the flood nor for the scanner's earlier runs of wins: 12 cycles to the
  // capture, 2 early cycles and 8 records at one in four are 46 cycles; the
  // probe's stage then serves at most four queued flood operations at one in
  // eight cycles (32) and its own line, and the port, always ready here,
  // takes the message about 14 cycles after the record. late_probe_limit
  // rounds the sum (about 100) up to 150. The flood drains over about 450
  // cycles, so a probe held until then leaves about 300 cycles after its
  // edge. The time is the port's taking of the message.
  int late_probe_cycles = 150;
  int late_probe_limit  = 150;

  task automatic late_probe_bank(int bank);
    int      probes[$];
    int      flood[$];
    int      worst_line;
    realtime edge_at;
    realtime worst;

    phase($sformatf("burst: probes rise in bank %0d while every stage waits there", bank));
    for (int g = 0; g < N_GROUP; g++) begin
      probes.push_back(g * GROUP_LINES + bank * 8);
      for (int w = 1; w < 8; w++)
        for (int j = 0; j < 8; j++)
          flood.push_back(g * GROUP_LINES + w * 32 + bank * 8 + j);
    end
    set_lines(flood, 1'b1);
    #(real'(late_probe_cycles) * core_ns);
    edge_at = $realtime;
    set_lines(probes, 1'b1);
    drain(10.0, 100);
    expect_each(probes, 1, $sformatf("probes that rise while stages wait at bank %0d", bank));

    worst      = 0.0;
    worst_line = -1;
    foreach (probes[g]) begin
      if (m.first_msg_at[probes[g]] - edge_at > worst) begin
        worst      = m.first_msg_at[probes[g]] - edge_at;
        worst_line = probes[g];
      end
    end
    $display("LATE PROBE bank %0d: worst probe %0d after %0.1f core cycles", bank, worst_line,
             worst / core_ns);
    if (worst > real'(late_probe_limit) * core_ns)
      fail($sformatf("probes while stages wait at bank %0d: probe line %0d left %0.1f core cycles after its edge, more than %0d",
                     bank, worst_line, worst / core_ns, late_probe_limit));
    else
      note_check($sformatf("probes while stages wait at bank %0d: every probe left within %0d core cycles",
                           bank, late_probe_limit));

    // The probes fall armed and send nothing; the flood's fall is classified
    // again and ends before the next bank's flood.
    set_lines(flood, 1'b0);
    set_lines(probes, 1'b0);
    drain(10.0, 100);
    #(700.0 * core_ns);
  endtask

  // ==========================================================================
  // burst: every line pulses at once, then three changes while words wait
  // ==========================================================================

  task automatic test_burst();
    int all[$];
    int probes[$];
    int others[$];
    logic [N_LINE-1:0] mask;

    bring_up();
    u_axi.set_b(1, 8, 0);
    flood_banks();
    for (int bank = 0; bank < N_BANK; bank++)
      late_probe_bank(bank);

    phase("burst: all 2048 lines rise together and fall 20 to 24 ns later");
    program_range(0, N_LINE, -1, 0, 1'b1);
    link_idle();
    for (int l = 0; l < N_LINE; l++)
      all.push_back(l);

    jitter_ns(50.0, 5.0);
    u_lines.set_all({N_LINE{1'b1}});
    #(20.0);
    for (int part = 0; part < 4; part++) begin
      for (int l = part; l < N_LINE; l += 4)
        u_lines.set(l, 1'b0);
      jitter_ns(1.2, 0.2);
    end
    drain(30.0);
    expect_each(all, 1, "all-lines pulse burst");

    // Probe lines are left armed at their active level; then, while all
    // other lines pulse, each probe falls, rises and falls again.
    phase("burst: three changes of one line while its word waits");
    for (int k = 0; k < 64; k++)
      probes.push_back(k * 32 + (k % 8));
    mask = '0;
    foreach (probes[i])
      mask[probes[i]] = 1'b1;
    for (int l = 0; l < N_LINE; l++)
      if (!mask[l])
        others.push_back(l);
    set_lines(probes, 1'b1);
    drain(10.0);
    expect_each(probes, 1, "probe lines raised");

    phase("burst: fall, rise, fall on 64 probes under a full burst");
    set_lines(others, 1'b1);
    set_lines(probes, 1'b0);
    jitter_ns(11.0, 1.0);
    set_lines(probes, 1'b1);
    jitter_ns(10.0, 1.0);
    set_lines(others, 1'b0);
    jitter_ns(1.0, 0.5);
    set_lines(probes, 1'b0);
    drain(30.0);
    expect_each(probes, 1, "three changes while the word waits");
    expect_each(others, 1, "burst lines around the probes");

    // An armed line that falls, rises and falls holds a count of at most 2,
    // however the three changes are split between records.
    begin
      int high_count;
      int counted;
      high_count = 0;
      counted    = 0;
      foreach (m.sent_log[i]) begin
        if (!mask[m.sent_log[i].line])
          continue;
        counted++;
        if (m.sent_log[i].count > 5'd2) begin
          high_count++;
          if (high_count <= 6)
            fail($sformatf("armed probe line %0d sent count %0d after three changes, more than 2",
                           m.sent_log[i].line, m.sent_log[i].count));
        end
      end
      if (counted == 0)
        fail("no probe message to check the count of");
      else if (high_count == 0)
        note_check($sformatf("three changes of an armed line: %0d probe messages with count 2 or less",
                             counted));
    end
  endtask

  // ==========================================================================
  // order: stalled port, line order, refused ranks, glitches, retargets
  // ==========================================================================

  int fillers[$];

  task automatic fill_fifo();
    pulse_lines(fillers, 15.0);
    #(1500.0);
  endtask

  task automatic test_order();
    int several[$];
    int low_batch[$];
    int high_batch[$];
    int held[$];
    int pos_late;
    logic [63:0] new_word;

    bring_up();
    u_axi.set_b(1, 6, 0);

    // filler lines of target 4 in group 7
    for (int l = 1800; l < 1900; l++)
      fillers.push_back(l);
    program_range(1800, 100, 4, 0, 1'b1);

    // one target from every group
    phase("order: target 5 from eight groups against a stalled port");
    for (int g = 0; g < 8; g++)
      for (int i = 0; i < 20; i++)
        several.push_back(g * 256 + 100 + i * 6);
    foreach (several[i])
      send_line(several[i], word_for(5, 1'b1, 1'b0, 1'b1));
    link_idle();
    u_axi.hold(1'b1, 1'b1, 1'b0);
    pulse_lines(several, 15.0);
    #(3000.0);
    u_axi.hold(1'b0, 1'b0, 1'b0);
    drain(20.0);
    expect_each(several, 1, "one target from several groups, stalled port");

    // priority by line number, a late low line, and refused ranks
    phase("order: line order and a late higher-priority line");
    for (int l = 300; l < 340; l++)
      low_batch.push_back(l);
    for (int l = 600; l < 616; l++)
      high_batch.push_back(l);
    program_range(300, 40, 3, 0, 1'b1);
    program_range(600, 16, 2, 0, 1'b1);
    send_line(5, word_for(2, 1'b1, 1'b0, 1'b1));
    link_idle();
    u_axi.hold(1'b1, 1'b1, 1'b0);
    fill_fifo();
    pulse_lines(low_batch, 15.0);
    pulse_lines(high_batch, 15.0);
    #(1000.0);
    u_lines.set(5, 1'b1);
    #(1000.0);
    u_axi.hold(1'b0, 1'b0, 1'b0);
    drain(20.0);
    u_lines.set(5, 1'b0);
    expect_each(low_batch, 1, "target 3 batch");
    expect_each(high_batch, 1, "target 2 batch");
    expect_count(5, 1, "late line 5");
    expect_line_order(low_batch, "target 3 batch");
    expect_line_order(high_batch, "target 2 batch");
    pos_late = sent_position(5);
    if (pos_late < 0 || pos_late > sent_position(310))
      fail($sformatf("line 5, refused by a full router, left at %0d after line 310 at %0d",
                     pos_late, sent_position(310)));
    else
      note_check("refused higher line ranks its router: line 5 left before line 310");
    held = high_batch;
    held.push_front(5);
    expect_line_order(held, "late line 5 against the held lines");
    held.delete();
    drain(5.0);

    // a glitch while the classify waits, and a retarget of a pending line
    phase("order: glitch between dispatch and classify, retarget while pending");
    for (int l = 1000; l < 1004; l++)
      held.push_back(l);
    program_range(1000, 4, 11, 0, 1'b1);
    send_line(1004, word_for(11, 1'b1, 1'b0, 1'b1));
    send_line(1005, word_for(11, 1'b1, 1'b1, 1'b1));
    send_line(1006, word_for(11, 1'b1, 1'b0, 1'b1));
    link_idle();
    u_axi.hold(1'b1, 1'b1, 1'b0);
    fill_fifo();
    pulse_lines(held, 15.0);
    #(500.0);

    u_lines.set(1004, 1'b1);
    u_lines.set(1005, 1'b1);
    u_lines.set(1006, 1'b1);
    #(300.0);
    u_lines.set(1004, 1'b0);
    u_lines.set(1005, 1'b0);
    jitter_ns(12.0, 1.0);
    u_lines.set(1004, 1'b1);
    u_lines.set(1005, 1'b1);
    #(200.0);
    new_word = word_for(NT - 2, 1'b1, 1'b0, 1'b1);
    send_line(1006, new_word);
    link_idle();
    #(500.0);
    u_axi.hold(1'b0, 1'b0, 1'b0);
    drain(20.0);
    expect_count(1004, 1, "edge glitch while its classify waits");
    expect_count(1005, 1, "level glitch while its classify waits");
    expect_count(1006, 1, "retargeted pending edge line");
    if (sent_target(1006) != NT - 2)
      fail($sformatf("pending edge line 1006 retargeted to %0d was sent to target %0d", NT - 2, sent_target(1006)));
    else
      note_check("glitch gave one message; retargeted pending line went to its new target");
    expect_each(held, 1, "lines holding router 11");
    expect_each(fillers, 1, "filler lines");

    // lines left high fall and send nothing
    set_lines('{1004, 1005, 1006}, 1'b0);
    drain(5.0);

    // Every router holds a block of higher lines, and then refuses one low
    // line of the same dispatch chunk. Each refusal must rank its router, so
    // the low lines leave in their own order.
    phase("order: a refused low line ranks its router, every router");
    begin
      int blocks[$];
      int late[$];
      for (int t = 0; t < NT; t++) begin
        program_range(1536 + t * 16, 16, t, 0, 1'b1);
        for (int i = 0; i < 16; i++)
          blocks.push_back(1536 + t * 16 + i);
        late.push_back(2 + t);
        send_line(2 + t, word_for(t, 1'b1, 1'b0, 1'b1));
      end
      link_idle();
      u_axi.hold(1'b1, 1'b1, 1'b0);
      fill_fifo();
      pulse_lines(blocks, 15.0);
      #(1000.0);
      pulse_lines(late, 15.0);
      #(1000.0);
      u_axi.hold(1'b0, 1'b0, 1'b0);
      drain(20.0);
      expect_each(blocks, 1, "blocks held at every router");
      expect_each(late, 1, "low lines refused by full routers");
      expect_line_order(late, "low lines refused by every router");
    end

    // Three lines of one capture, in three groups and three banks, are
    // classified in the same cycle: the lowest and highest for one router,
    // the middle one for another. Once the lowest has gone, the other
    // router holds the lower rank and its line must enter the FIFO next.
    phase("order: two routers made ready in one cycle leave by rank");
    begin
      int wrong;
      wrong = 0;
      for (int k = 0; k < 4; k++) begin
        int trio[$];
        int first;
        int second;
        int third;
        trio = '{k * GROUP_LINES + 64 + k, (k + 1) * GROUP_LINES + 72 + k, (k + 2) * GROUP_LINES + 80 + k};
        send_line(trio[0], word_for(k, 1'b1, 1'b0, 1'b1));
        send_line(trio[1], word_for(k + 4, 1'b1, 1'b0, 1'b1));
        send_line(trio[2], word_for(k, 1'b1, 1'b0, 1'b1));
        link_idle();
        @(posedge clk_div2_out);
        #(real'(k) * core_ns / 2.0 + 0.2);
        set_lines(trio, 1'b1);
        drain(3.0, 60);
        expect_each(trio, 1, "lines of two routers made ready in one cycle");
        first  = sent_position(trio[0]);
        second = sent_position(trio[1]);
        third  = sent_position(trio[2]);
        if (!(first >= 0 && first < second && second < third)) begin
          wrong++;
          fail($sformatf("lines %0d, %0d and %0d left at positions %0d, %0d and %0d, not by rank",
                         trio[0], trio[1], trio[2], first, second, third));
        end
        set_lines(trio, 1'b0);
        drain(3.0, 60);
      end
      if (wrong == 0)
        note_check("two routers made ready in one cycle: four trios left by rank");
    end

    // Routers 0 to 3 are full of high lines and each refuses one low line,
    // while router 8 holds a run of middle lines. Each refused line ranks
    // its router, so the four low lines leave ahead of the middle run.
    phase("order: refused low lines rank full routers above a run of middle lines");
    begin
      int low[$];
      int middle[$];
      int high[$];
      for (int t = 0; t < 4; t++) begin
        program_range(1700 + t * 4, 4, t, 0, 1'b1);
        for (int i = 0; i < 4; i++)
          high.push_back(1700 + t * 4 + i);
        low.push_back(t * GROUP_LINES + 30);
        send_line(t * GROUP_LINES + 30, word_for(t, 1'b1, 1'b0, 1'b1));
      end
      program_range(1300, 40, 8, 0, 1'b1);
      for (int l = 1300; l < 1340; l++)
        middle.push_back(l);
      link_idle();
      u_axi.hold(1'b1, 1'b1, 1'b0);
      fill_fifo();
      pulse_lines(high, 15.0);
      pulse_lines(middle, 15.0);
      #(1000.0);
      pulse_lines(low, 15.0);
      #(500.0);
      u_axi.hold(1'b0, 1'b0, 1'b0);
      drain(20.0);
      expect_each(low, 1, "low lines refused by full routers 0 to 3");
      expect_each(middle, 1, "middle run of router 8");
      expect_each(high, 1, "high lines holding routers 0 to 3");
      foreach (low[i])
        middle.push_back(low[i]);
      expect_line_order(middle, "refused low lines against the middle run");
    end
  endtask

  // ==========================================================================
  // config: enables, masks, polarity, quick rewrites, bad targets, groups
  // ==========================================================================

  task automatic test_config();
    logic [63:0] word;
    int bad_lines[$];
    int good_lines[$];
    int quick[$];
    int group5[$];
    int resumed[$];
    int wrapped[$];

    bring_up();
    u_axi.set_b(1, 6, 0);

    // an asserted level line, enabled later
    phase("config: enable, mask and unmask an asserted level line");
    u_lines.set(40, 1'b1);
    send_line(40, word_for(1, 1'b0, 1'b1, 1'b1));
    link_idle();
    #(400.0);
    expect_count(40, 0, "asserted level line while disabled");
    send_line(40, word_for(1, 1'b1, 1'b1, 1'b1));
    drain(5.0);
    expect_count(40, 1, "asserted level line enabled");
    send_line(40, word_for(1, 1'b0, 1'b1, 1'b1));
    link_idle();
    #(400.0);
    expect_count(40, 1, "asserted level line masked");
    send_line(40, word_for(1, 1'b1, 1'b1, 1'b1));
    drain(5.0);
    expect_count(40, 2, "asserted level line unmasked");
    note_check("asserted level line: one message on enable, none masked, one on unmask");

    // polarity changes of a high line
    phase("config: polarity change of a high level line");
    send_line(41, word_for(2, 1'b1, 1'b1, 1'b1));
    link_idle();
    u_lines.set(41, 1'b1);
    drain(5.0);
    expect_count(41, 1, "level line asserted");
    send_line(41, word_for(2, 1'b1, 1'b1, 1'b0));
    link_idle();
    #(400.0);
    expect_count(41, 1, "high line switched to active low");
    u_lines.set(41, 1'b0);
    drain(5.0);
    expect_count(41, 2, "active-low line falls");
    // The line is high for longer than the record takes before it is enabled
    // active low, so the write finds it inactive.
    u_lines.set(42, 1'b1);
    #(200.0);
    send_line(42, word_for(3, 1'b1, 1'b1, 1'b0));
    link_idle();
    drain(5.0);
    expect_count(42, 0, "high line enabled active low");
    send_line(42, word_for(3, 1'b1, 1'b1, 1'b1));
    drain(5.0);
    expect_count(42, 1, "high line switched to active high");
    note_check("polarity changes of a high level line send exactly when it becomes active");

    // A level line raised together with the write that enables it. Its
    // RECORD and the CFG reach the bank in either order, and both orders
    // send exactly one message with the new word. The count field tells the
    // order: 1 when the RECORD came after the CFG, 0 when it came before.
    phase("config: level line raised as its enabling word is written");
    begin
      int          race[$];
      logic [63:0] race_word[int];
      int          after_cfg;
      int          before_cfg;
      int          wrong;
      for (int k = 0; k < 12; k++)
        race.push_back(52 + k);
      after_cfg  = 0;
      before_cfg = 0;
      wrong      = 0;
      foreach (race[k]) begin
        race_word[race[k]] = word_for(k % NT, 1'b1, 1'b1, 1'b1);
        @(posedge clk_div2_out);
        #(real'(k % 4) * core_ns / 2.0 + 0.1);
        u_lines.set(race[k], 1'b1);
        #(real'(k) * 1.5 * core_ns);
        send_line(race[k], race_word[race[k]]);
        link_idle();
        drain(5.0, 100);
        expect_count(race[k], 1, "level line raised as it is enabled");
        foreach (m.sent_log[i]) begin
          if (m.sent_log[i].line != race[k])
            continue;
          if (m.sent_log[i].event_id != race_word[race[k]][31:0] ||
              m.sent_log[i].target != k % NT) begin
            wrong++;
            fail($sformatf("line %0d raised as it was enabled: sent event_id %h to target %0d, written %h to %0d",
                           race[k], m.sent_log[i].event_id, m.sent_log[i].target,
                           race_word[race[k]][31:0], k % NT));
          end
          if (m.sent_log[i].count == 5'd0)
            before_cfg++;
          else
            after_cfg++;
        end
        m.clear_counts();
      end
      $display("RACE record before CFG %0d times, after CFG %0d times", before_cfg, after_cfg);
      if (before_cfg == 0 || after_cfg == 0)
        fail($sformatf("level line raised as it is enabled: only one order seen (%0d before, %0d after the CFG)",
                       before_cfg, after_cfg));
      else if (wrong == 0)
        note_check($sformatf("level line raised as it is enabled: one message with the new word in both orders (%0d, %0d)",
                             before_cfg, after_cfg));
      set_lines(race, 1'b0);
      drain(5.0);
    end

    // an edge line enabled while high waits for its next edge
    phase("config: edge line enabled while high");
    u_lines.set(43, 1'b1);
    #(100.0);
    send_line(43, word_for(4, 1'b1, 1'b0, 1'b1));
    link_idle();
    #(400.0);
    expect_count(43, 0, "edge line enabled while high");
    u_lines.set(43, 1'b0);
    jitter_ns(30.0, 5.0);
    u_lines.set(43, 1'b1);
    drain(5.0);
    expect_count(43, 1, "edge line next rising edge");

    // two quick writes: disable, then enable, of an asserted level line
    phase("config: disable then enable at once, asserted level lines");
    for (int l = 44; l < 52; l++)
      quick.push_back(l);
    foreach (quick[i])
      send_line(quick[i], word_for(i % NT, 1'b1, 1'b1, 1'b1));
    link_idle();
    set_lines(quick, 1'b1);
    drain(5.0);
    expect_each(quick, 1, "asserted level lines");
    phase("config: quick disable and enable");
    send_line(44, word_for(0, 1'b0, 1'b1, 1'b1));
    send_line(44, word_for(0, 1'b1, 1'b1, 1'b1));
    send_line(45, word_for(1, 1'b0, 1'b1, 1'b1));
    u_cfg.push({4'h0, 60'd0});
    send_line(45, word_for(1, 1'b1, 1'b1, 1'b1));
    begin
      logic [63:0] words[$];
      words = '{word_for(2, 1'b0, 1'b1, 1'b1), word_for(3, 1'b0, 1'b1, 1'b1),
                word_for(4, 1'b0, 1'b1, 1'b1), word_for(5, 1'b0, 1'b1, 1'b1),
                word_for(6, 1'b0, 1'b1, 1'b1), word_for(7, 1'b0, 1'b1, 1'b1)};
      send_lines(46, words);
      words = '{word_for(2, 1'b1, 1'b1, 1'b1), word_for(3, 1'b1, 1'b1, 1'b1),
                word_for(4, 1'b1, 1'b1, 1'b1), word_for(5, 1'b1, 1'b1, 1'b1),
                word_for(6, 1'b1, 1'b1, 1'b1), word_for(7, 1'b1, 1'b1, 1'b1)};
      send_lines(46, words);
    end
    drain(5.0);
    expect_each(quick, 1, "disable then enable of an asserted level line");
    set_lines(quick, 1'b0);
    u_lines.set(40, 1'b0);
    u_lines.set(42, 1'b0);
    u_lines.set(43, 1'b0);
    drain(5.0);

    // CEX_DOUBLE_DISPATCH: a rewrite of an idle edge line sets its dispatch
    // bit, and a rising edge is recorded around its CFG. Exactly one
    // message follows, with the old or the new word.
    phase("config: CEX_DOUBLE_DISPATCH, edge recorded around the CFG of a rewrite");
    begin
      int twice[$];
      for (int k = 0; k < 12; k++)
        twice.push_back(64 + k);
      foreach (twice[k])
        send_line(twice[k], word_for(k % NT, 1'b1, 1'b0, 1'b1));
      link_idle();
      #(200.0);
      foreach (twice[k]) begin
        @(posedge clk_div2_out);
        #(real'(k % 4) * core_ns / 2.0 + 0.1);
        send_line(twice[k], word_for(k % NT, 1'b1, 1'b0, 1'b1));
        #(real'(k) * 1.5 * core_ns);
        u_lines.set(twice[k], 1'b1);
        link_idle();
        drain(5.0, 100);
      end
      set_lines(twice, 1'b0);
      drain(5.0);
      expect_each(twice, 1, "CEX_DOUBLE_DISPATCH");
    end

    // targets at or above N_TARGET are disabled lines
    phase("config: targets at or above N_TARGET");
    for (int i = 0; i < 8; i++) begin
      bad_lines.push_back(800 + i);
      good_lines.push_back(808 + i);
      send_line(800 + i, word_for(NT + i * (32 - NT) / 8, 1'b1, i % 2, 1'b1));
      send_line(808 + i, word_for(i, 1'b1, 1'b0, 1'b1));
    end
    send_doorbell(NT + 4 < 32 ? NT + 4 : 31, 48'hdead_0000_beef);
    link_idle();
    for (int round = 0; round < 3; round++) begin
      set_lines(bad_lines, 1'b1);
      set_lines(good_lines, 1'b1);
      jitter_ns(150.0, 10.0);
      set_lines(bad_lines, 1'b0);
      set_lines(good_lines, 1'b0);
      jitter_ns(300.0, 10.0);
    end
    drain(5.0);
    expect_each(bad_lines, 0, "lines with target >= N_TARGET");
    expect_each(good_lines, 3, "lines of the same group beside them");
    send_line(20, word_for(4, 1'b1, 1'b0, 1'b1));
    link_idle();
    u_lines.set(20, 1'b1);
    drain(5.0);
    expect_count(20, 1, "target 4 after a doorbell write to a target beyond N_TARGET");
    u_lines.set(20, 1'b0);

    // group enables
    phase("config: group enable mask");
    for (int l = 1280; l < 1288; l++)
      group5.push_back(l);
    program_range(1280, 8, -1, 0, 1'b1);
    send_line(1540, word_for(6, 1'b1, 1'b0, 1'b1));
    send_groups(8'hdf);
    link_idle();
    #(200.0);
    pulse_lines(group5, 20.0);
    #(300.0);
    send_groups(8'hbf);
    link_idle();
    #(200.0);
    u_lines.set(1540, 1'b1);
    #(300.0);
    send_groups(8'hff);
    drain(5.0);
    expect_each(group5, 0, "pulses while group 5 was disabled");
    expect_count(1540, 1, "line raised while group 6 was disabled");
    u_lines.set(1540, 1'b0);
    drain(3.0);

    // A line that rises while its group is off is seen as one change when
    // the group comes back, in every group.
    phase("config: every group's enable stops and restarts its sampling");
    for (int g = 0; g < N_GROUP; g++)
      resumed.push_back(g * GROUP_LINES + 200 + g);
    foreach (resumed[g])
      send_line(resumed[g], word_for(g % NT, 1'b1, 1'b0, 1'b1));
    link_idle();
    send_groups(8'h00);
    link_idle();
    #(200.0);
    set_lines(resumed, 1'b1);
    #(400.0);
    expect_each(resumed, 0, "lines raised while every group was disabled");
    send_groups(8'hff);
    drain(5.0);
    expect_each(resumed, 1, "lines raised while their group was disabled, after the enable");
    set_lines(resumed, 1'b0);
    drain(3.0);

    // a line packet that wraps from 2047 to 0, after unknown operations
    phase("config: packet wrapping from line 2047 to 0, unknown operations");
    wrapped = '{2046, 2047, 0, 1};
    u_cfg.push({4'h7, 60'h123});
    u_cfg.push({4'hf, 60'hfff_ffff});
    program_range(2046, 4, -1, 0, 1'b1);
    send_doorbell(3, db_addr(3) ^ 48'h0000_0100_0000);
    link_idle();
    pulse_lines(wrapped, 20.0);
    u_lines.set(19, 1'b0);
    send_line(19, word_for(3, 1'b1, 1'b0, 1'b1));
    link_idle();
    u_lines.set(19, 1'b1);
    drain(5.0);
    expect_each(wrapped, 1, "lines written across the wrap");
    expect_count(19, 1, "target 3 after its doorbell changed");
    u_lines.set(19, 1'b0);
    drain(3.0);
  endtask

  // ==========================================================================
  // reset_core: rst_core_n alone, mid-traffic and in every transfer cycle
  // ==========================================================================

  task automatic traffic_lines(int first, int count);
    u_lines.pool.delete();
    for (int l = first; l < first + count; l++)
      u_lines.pool.push_back(l);
  endtask

  task automatic recover_after_core_reset(int first, int count, string what);
    wait_cfg_ready();
    all_doorbells();
    program_range(first, count, -1, 4, 1'b1);
    link_idle();
    u_lines.traffic_on = 1'b1;
    #(1200.0);
    u_lines.traffic_stop();
    drain(20.0);
    if (m.sent_log.size() == 0)
      fail($sformatf("%s: no message after the reset", what));
    else
      note_check($sformatf("%s: %0d messages checked after the reset", what, m.sent_log.size()));
  endtask

  task automatic test_reset_core();
    bring_up();
    u_axi.set_stalls(20, 20);
    u_axi.set_b(1, 12, 0);
    program_range(0, 512, -1, 4, 1'b1);
    link_idle();
    traffic_lines(0, 512);
    u_lines.pulses_per_ns = 0.3;

    // alone, in mid-traffic, bus partners reset with it
    phase("reset_core: rst_core_n alone in mid-traffic");
    u_lines.traffic_on = 1'b1;
    jitter_ns(2000.0, 50.0);
    program_range(0, 128, -1, 4, 1'b1);
    jitter_ns(30.0, 20.0);
    core_reset_on();
    #(40.0 * core_ns + 0.3);
    fork
      begin
        core_reset_off();
      end
      begin
        // an access in the first cycle after the reset: a packet and an edge
        #0.05;
        send_doorbell(0, db_addr(0));
        u_lines.set(600, !u_lines.get(600));
      end
    join
    u_lines.traffic_stop();
    m.clear_counts();
    recover_after_core_reset(0, 512, "rst_core_n alone mid-traffic");

    // minimum length, asserted in every core cycle of the clk_div4 period
    for (int k = 0; k < 8; k++) begin
      // the reset lands in the middle of a long link packet and of traffic
      phase($sformatf("reset_core: 16-cycle reset, %0d half cycles after a clk_div2 edge", k));
      traffic_lines(0, 64);
      u_lines.traffic_on = 1'b1;
      program_range(0, 256, -1, 4, 1'b1);
      jitter_ns(300.0, 100.0);
      if (k % 2 == 1)
        @(posedge clk_div2_out);
      @(posedge clk_div2_out);
      #(real'(k) * core_ns / 2.0 + 0.15);
      core_reset(16);
      u_lines.traffic_stop();
      m.clear_counts();
      recover_after_core_reset(0, 64, $sformatf("16-cycle core reset at phase %0d", k));
    end

    // the core side leaves while a wake handshake is open
    phase("reset_core: rst_core_n while a wake handshake is open");
    u_pmc.hold_wake[6] = 1'b1;
    u_pmc.collapse(6);
    wait (aon_tgt_off[6] === 1'b1);
    #(200.0);
    send_line(6, word_for(6, 1'b1, 1'b0, 1'b1));
    link_idle();
    u_lines.set(6, 1'b1);
    #(400.0);
    u_lines.set(6, 1'b0);
    wait (s_wake_req[6] === 1'b1);
    jitter_ns(100.0, 20.0);
    core_reset(20);
    u_pmc.hold_wake[6] = 1'b0;
    #(1000.0);
    if (aon_wake_req[6] !== 1'b0 || aon_wake_ack[6] !== 1'b0)
      fail("wake handshake did not finish after rst_core_n alone");
    else
      note_check("open wake handshake completed on its own after rst_core_n alone");
    m.clear_counts();
    recover_after_core_reset(0, 64, "after a core reset with an open handshake");

    // The reset sweep writes 0 to every configuration word, so lines enabled
    // before a reset stay silent until they are written again.
    phase("reset_core: configuration words cleared by the reset");
    begin
      int cleared[$];
      for (int g = 0; g < N_GROUP; g++)
        for (int k = 0; k < 4; k++)
          cleared.push_back(g * GROUP_LINES + 130 + k * 29);
      foreach (cleared[i])
        send_line(cleared[i], word_for(i % NT, 1'b1, 1'b0, 1'b1));
      link_idle();
      core_reset(16);
      wait_cfg_ready();
      all_doorbells();
      link_idle();
      pulse_lines(cleared, 20.0);
      drain(5.0);
      expect_each(cleared, 0, "lines enabled before the reset and not written since");
      foreach (cleared[i])
        send_line(cleared[i], word_for(i % NT, 1'b1, 1'b0, 1'b1));
      link_idle();
      pulse_lines(cleared, 20.0);
      drain(5.0);
      expect_each(cleared, 1, "the same lines written again after the reset");
    end
  endtask

  // ==========================================================================
  // reset_aon: rst_aon_n alone in each phase of the handshake, both resets
  // ==========================================================================

  task automatic park_on(int target, int lines[$]);
    u_pmc.hold_wake[target] = 1'b1;
    u_pmc.collapse(target);
    wait (aon_tgt_off[target] === 1'b1);
    #(200.0);
    foreach (lines[i])
      send_line(lines[i], word_for(target, 1'b1, 1'b0, 1'b1));
    link_idle();
    pulse_lines(lines, 20.0);
    wait (s_wake_req[target] === 1'b1);
  endtask

  task automatic test_reset_aon();
    int parked[$];

    bring_up();
    u_axi.set_b(1, 6, 0);
    for (int i = 0; i < 6; i++)
      parked.push_back(i * 300 + 7);

    phase("reset_aon: rst_aon_n while the request waits for its acknowledge");
    park_on(6, parked);
    jitter_ns(300.0, 50.0);
    aon_reset(4);
    // an access in the first cycle after the reset
    u_pmc.hold_wake[6] = 1'b0;
    u_pmc.collapse(9);
    drain(20.0);
    expect_each(parked, 1, "parked lines after rst_aon_n before the acknowledge");

    phase("reset_aon: rst_aon_n while acknowledged and draining");
    u_pmc.collapse(9);
    park_on(6, parked);
    u_pmc.hold_wake[6] = 1'b0;
    wait (aon_wake_ack[6] === 1'b1);
    jitter_ns(40.0, 20.0);
    aon_reset(4);
    drain(20.0);
    expect_each(parked, 1, "parked lines after rst_aon_n during the drain");

    phase("reset_aon: rst_aon_n while the acknowledge falls late");
    u_pmc.ack_min = 6;
    u_pmc.ack_max = 8;
    park_on(6, parked);
    u_pmc.hold_wake[6] = 1'b0;
    wait (aon_wake_ack[6] === 1'b1);
    wait (s_wake_req[6] === 1'b0);
    jitter_ns(60.0, 20.0);
    aon_reset(7);
    u_pmc.ack_min = 1;
    u_pmc.ack_max = 3;
    drain(20.0);
    expect_each(parked, 1, "parked lines after rst_aon_n with the acknowledge high");

    // both resets together at their minimum lengths, in mid-traffic
    phase("reset_aon: both resets together at minimum length");
    program_range(1024, 256, -1, 4, 1'b1);
    link_idle();
    traffic_lines(1024, 256);
    u_lines.pulses_per_ns = 0.3;
    u_lines.traffic_on    = 1'b1;
    u_pmc.collapse(3);
    jitter_ns(1500.0, 100.0);
    fork
      core_reset(16);
      aon_reset(4);
    join
    u_lines.traffic_stop();
    m.clear_counts();
    recover_after_core_reset(1024, 256, "both resets at minimum length");

    // rst_aon_n alone in mid-traffic with targets sleeping after each wake
    phase("reset_aon: rst_aon_n alone in mid-traffic");
    for (int t = 0; t < NT; t += 3)
      u_pmc.sleep_after[t] = 1'b1;
    u_lines.traffic_on = 1'b1;
    jitter_ns(2500.0, 100.0);
    aon_reset(5);
    jitter_ns(1500.0, 100.0);
    u_lines.traffic_stop();
    for (int t = 0; t < NT; t++)
      u_pmc.sleep_after[t] = 1'b0;
    drain(30.0);
    note_check($sformatf("rst_aon_n alone in mid-traffic: %0d messages checked", m.checked_msgs));

    // Every target is woken with a slow acknowledge, and its rechecked
    // message is refused once the request has fallen. The re-park posts a
    // new wake while the old acknowledge is still high, and the request must
    // wait for it to fall.
    phase("reset_aon: re-park while the acknowledge of the last wake is high");
    begin
      int      late[$];
      int      errors_before;
      realtime start;
      for (int t = 0; t < NT; t++)
        late.push_back(t * 160 + 33);
      for (int t = 0; t < NT; t++) begin
        u_pmc.hold_wake[t] = 1'b1;
        u_pmc.collapse(t);
      end
      for (int t = 0; t < NT; t++)
        wait (aon_tgt_off[t] === 1'b1);
      #(200.0);
      foreach (late[t])
        send_line(late[t], word_for(t, 1'b1, 1'b0, 1'b1));
      link_idle();
      u_pmc.ack_min = 16;
      u_pmc.ack_max = 16;
      u_axi.hold(1'b1, 1'b1, 1'b0);
      pulse_lines(late, 20.0);
      for (int t = 0; t < NT; t++)
        wait (s_wake_req[t] === 1'b1);
      for (int t = 0; t < NT; t++)
        u_pmc.hold_wake[t] = 1'b0;
      start = $realtime;
      while (s_wake_req !== '0 && $realtime - start < 5000.0)
        @(posedge clk_aon);
      if (s_wake_req !== '0)
        fail($sformatf("wake requests %h still high 5 us after the acknowledge", s_wake_req));
      errors_before = u_axi.errors_sent;
      u_axi.set_b(1, 6, 100);
      u_axi.hold(1'b0, 1'b0, 1'b0);
      start = $realtime;
      while (u_axi.errors_sent - errors_before < NT && $realtime - start < 2000.0)
        @(posedge clk_div2_out);
      u_axi.set_b(1, 6, 0);
      if (aon_wake_ack === '0)
        fail("every acknowledge fell before the refused writes, so the case was not reached");
      drain(20.0);
      u_pmc.ack_min = 1;
      u_pmc.ack_max = 3;
      expect_each(late, 1, "lines refused while the acknowledge was high");
    end
  endtask

  // ==========================================================================
  // collapse: errors from a collapsed target, region overflow, parked levels
  // ==========================================================================

  task automatic test_collapse();
    int flight_lines[$];
    int region_lines[$];
    int busy_lines[$];
    int errors_before;
    int wakes_before;
    realtime pulsed_at;
    realtime worst;

    bring_up();
    u_axi.set_b(1, 6, 0);

    // R6: messages in the FIFO when the target collapses
    phase("collapse: target collapses with messages in flight");
    for (int i = 0; i < 12; i++)
      flight_lines.push_back(i * 64 + 3);
    foreach (flight_lines[i])
      send_line(flight_lines[i], word_for(6, 1'b1, 1'b0, 1'b1));
    link_idle();
    u_axi.hold(1'b1, 1'b1, 1'b0);
    pulse_lines(flight_lines, 15.0);
    #(600.0);
    u_pmc.hold_wake[6] = 1'b1;
    u_pmc.collapse(6);
    wait (aon_tgt_off[6] === 1'b1);
    #(100.0);
    errors_before = u_axi.errors_sent;
    u_axi.hold(1'b0, 1'b0, 1'b0);
    #(1500.0);
    u_pmc.hold_wake[6] = 1'b0;
    drain(20.0);
    expect_each(flight_lines, 1, "events whose first write met a collapsed target");
    if (u_axi.errors_sent - errors_before == 0)
      fail("no write met the collapsed target, so the error path was not exercised");
    else
      note_check($sformatf("%0d writes answered SLVERR and sent again after the wake",
                           u_axi.errors_sent - errors_before));

    // Sixteen writes to a collapsed target wait for their responses
    // together, so every AXI ID, the highest included, is refused and
    // handed back for a re-park.
    phase("collapse: every AXI ID refused by a collapsed target");
    begin
      int every_id[$];
      for (int i = 0; i < 16; i++)
        every_id.push_back(i * 128 + 45);
      foreach (every_id[i])
        send_line(every_id[i], word_for(5, 1'b1, 1'b0, 1'b1));
      link_idle();
      u_axi.hold(1'b1, 1'b1, 1'b1);
      pulse_lines(every_id, 15.0);
      #(600.0);
      u_pmc.hold_wake[5] = 1'b1;
      u_pmc.collapse(5);
      wait (aon_tgt_off[5] === 1'b1);
      #(100.0);
      errors_before = u_axi.errors_sent;
      u_axi.hold(1'b0, 1'b0, 1'b1);
      #(300.0);
      u_axi.hold(1'b0, 1'b0, 1'b0);
      #(1500.0);
      u_pmc.hold_wake[5] = 1'b0;
      drain(20.0);
      expect_each(every_id, 1, "writes refused on every AXI ID");
      if (u_axi.errors_sent - errors_before != 16)
        fail($sformatf("%0d of 16 writes to the collapsed target refused", u_axi.errors_sent - errors_before));
    end

    // R7: more parked lines than the region holds, other targets busy
    phase("collapse: region overflow with other targets busy in the group");
    for (int i = 0; i < 100; i++)
      region_lines.push_back(i * 2);
    for (int i = 0; i < 50; i++)
      busy_lines.push_back(i * 2 + 1);
    u_pmc.hold_wake[7] = 1'b1;
    u_pmc.collapse(7);
    wait (aon_tgt_off[7] === 1'b1);
    #(200.0);
    program_range(0, 200, 7, 0, 1'b1);
    foreach (busy_lines[i])
      send_line(busy_lines[i], word_for(8 + i % 4, 1'b1, 1'b0, 1'b1));
    link_idle();
    pulsed_at = $realtime;
    set_lines(region_lines, 1'b1);
    set_lines(busy_lines, 1'b1);
    jitter_ns(20.0, 2.0);
    set_lines(region_lines, 1'b0);
    set_lines(busy_lines, 1'b0);
    #(2000.0);
    expect_each(busy_lines, 1, "other targets of the group while target 7 is parked");
    worst = 0.0;
    foreach (busy_lines[i])
      if (m.first_msg_at[busy_lines[i]] - pulsed_at > worst)
        worst = m.first_msg_at[busy_lines[i]] - pulsed_at;
    if (worst > 400.0 * core_ns)
      fail($sformatf("busy targets beside a parked one took %0.1f ns for 50 messages", worst));
    else
      note_check($sformatf("50 messages of busy targets done %0.0f core cycles after their edges",
                           worst / core_ns));
    foreach (region_lines[i])
      if (m.delivered[region_lines[i]] != 0)
        fail($sformatf("line %0d of collapsed target 7 sent before the wake", region_lines[i]));
    // SWEEP_IN_DRAIN: the 36 lines parked in place are swept and rechecked
    // before the wake request falls, so one handshake sends them all.
    wakes_before       = u_pmc.wakes[7];
    u_pmc.hold_wake[7] = 1'b0;
    drain(30.0);
    expect_each(region_lines, 1, "100 lines parked for a region of 64");
    if (u_pmc.wakes[7] - wakes_before != 1)
      fail($sformatf("SWEEP_IN_DRAIN: overflowed region of target 7 took %0d wake handshakes, not one",
                     u_pmc.wakes[7] - wakes_before));
    else
      note_check("SWEEP_IN_DRAIN: lines parked in place were rechecked within the one wake handshake");

    // R8 and parked level lines
    phase("collapse: level line that drops while parked");
    u_pmc.hold_wake[9] = 1'b1;
    u_pmc.collapse(9);
    wait (aon_tgt_off[9] === 1'b1);
    #(200.0);
    send_line(1100, word_for(9, 1'b1, 1'b1, 1'b1));
    send_line(1101, word_for(9, 1'b1, 1'b1, 1'b1));
    send_line(1102, word_for(9, 1'b1, 1'b0, 1'b1));
    send_line(1103, word_for(9, 1'b1, 1'b0, 1'b1));
    link_idle();
    u_lines.set(1100, 1'b1);
    u_lines.set(1101, 1'b1);
    u_lines.set(1102, 1'b1);
    u_lines.set(1103, 1'b1);
    jitter_ns(30.0, 5.0);
    u_lines.set(1102, 1'b0);
    #(400.0);
    u_lines.set(1101, 1'b0);
    #(600.0);
    u_pmc.hold_wake[9] = 1'b0;
    drain(20.0);
    expect_count(1100, 1, "level line held while parked");
    expect_count(1101, 0, "level line dropped while parked");
    expect_count(1102, 1, "edge pulse while parked");
    expect_count(1103, 1, "edge line held while parked");
    note_check("parked level line that dropped sent nothing; held and edge lines sent once");
    u_lines.set(1100, 1'b0);
    u_lines.set(1103, 1'b0);
    drain(5.0);
    expect_count(1103, 1, "falling edge after a recheck adds nothing");

    protocol_cases();
    every_region_fills();
    every_region_overflows();
  endtask

  // Each target collapses with exactly the 64 lines that its region holds.
  // No line is parked in place, so the overflow flag stays clear and the
  // drain ends without a sweep: the wake request falls within fill_limit_ns
  // of the target's last message, where a sweep of 256 words would take
  // several microseconds.
  real fill_limit_ns = 1000.0;

  task automatic every_region_fills();
    int      filled[$];
    realtime fell_at [32];
    realtime start;
    realtime worst;
    int      worst_target;

    phase("collapse: every target's region filled exactly, drained without a sweep");
    for (int t = 0; t < NT; t++) begin
      u_pmc.hold_wake[t] = 1'b1;
      u_pmc.collapse(t);
    end
    for (int t = 0; t < NT; t++)
      wait (aon_tgt_off[t] === 1'b1);
    #(200.0);
    for (int t = 0; t < NT; t++) begin
      program_range(t * 170, 64, t, 0, 1'b1);
      for (int i = 0; i < 64; i++)
        filled.push_back(t * 170 + i);
    end
    link_idle();
    pulse_lines(filled, 20.0);
    #(1500.0);
    for (int t = 0; t < NT; t++) begin
      fell_at[t]         = -1.0;
      u_pmc.hold_wake[t] = 1'b0;
    end
    start = $realtime;
    while (s_wake_req !== '0 && $realtime - start < 20000.0) begin
      @(posedge clk_aon);
      for (int t = 0; t < NT; t++)
        if (s_wake_req[t] === 1'b0 && fell_at[t] < 0.0)
          fell_at[t] = $realtime;
    end
    drain(20.0);
    expect_each(filled, 1, "64 lines parked at every target, regions of 64");

    worst        = 0.0;
    worst_target = -1;
    for (int t = 0; t < NT; t++) begin
      realtime last;
      last = 0.0;
      for (int i = 0; i < 64; i++)
        if (m.first_msg_at[t * 170 + i] > last)
          last = m.first_msg_at[t * 170 + i];
      if (fell_at[t] < 0.0)
        fail($sformatf("wake request of target %0d still high 20 us after its region was filled", t));
      else if (fell_at[t] - last > worst) begin
        worst        = fell_at[t] - last;
        worst_target = t;
      end
    end
    $display("FILL worst target %0d: wake request fell %0.1f ns after its last message", worst_target, worst);
    if (worst > fill_limit_ns)
      fail($sformatf("region of target %0d filled exactly: wake request fell %0.1f ns after its last message, as after a sweep",
                     worst_target, worst));
    else
      note_check($sformatf("every region filled exactly drained without a sweep, wake request down within %0.0f ns",
                           fill_limit_ns));
  endtask

  // Each target collapses with more lines parked than its region holds. Its
  // one wake must drain the region, sweep for the rest and end.
  task automatic every_region_overflows();
    int      over[$];
    int      wakes_before[32];
    realtime start;

    phase("collapse: every target's region overflows, one handshake each");
    for (int t = 0; t < NT; t++) begin
      u_pmc.hold_wake[t] = 1'b1;
      u_pmc.collapse(t);
    end
    for (int t = 0; t < NT; t++)
      wait (aon_tgt_off[t] === 1'b1);
    #(200.0);
    for (int t = 0; t < NT; t++) begin
      program_range(t * 170, 70, t, 0, 1'b1);
      for (int i = 0; i < 70; i++)
        over.push_back(t * 170 + i);
    end
    link_idle();
    pulse_lines(over, 20.0);
    #(1500.0);
    for (int t = 0; t < NT; t++) begin
      wakes_before[t]    = u_pmc.wakes[t];
      u_pmc.hold_wake[t] = 1'b0;
    end
    drain(40.0);
    expect_each(over, 1, "70 lines parked at every target, regions of 64");
    start = $realtime;
    while (s_wake_req !== '0 && $realtime - start < 5000.0)
      @(posedge clk_aon);
    if (s_wake_req !== '0)
      fail($sformatf("wake requests %h still high after every parked line was sent", s_wake_req));
    for (int t = 0; t < NT; t++)
      if (u_pmc.wakes[t] - wakes_before[t] != 1)
        fail($sformatf("overflowed region of target %0d took %0d wake handshakes, not one", t,
                       u_pmc.wakes[t] - wakes_before[t]));
    if (s_wake_req === '0)
      note_check("every overflowed region drained and swept within one wake handshake");
  endtask

  // ==========================================================================
  // Protocol model cases: parking across a configuration write
  // ==========================================================================

  // Checks that each line was delivered exactly once, at target want when it
  // is not negative, and that every refused write was sent again.
  task automatic expect_once_at(int lines[$], int want, string what);
    int bad;
    bad = 0;
    foreach (lines[i]) begin
      int l;
      l = lines[i];
      if (m.delivered[l] != 1 || (want >= 0 && m.ok_target[l] != want)) begin
        bad++;
        if (bad <= 6)
          fail($sformatf("%s: line %0d delivered %0d times, last at target %0d (expected once at %0d)",
                         what, l, m.delivered[l], m.ok_target[l], want));
      end
    end
    if (bad == 0)
      note_check($sformatf("%s: %0d lines delivered once%s", what, lines.size(),
                           want >= 0 ? $sformatf(" at target %0d", want) : ""));
  endtask

  task automatic power_down(int target);
    realtime start;
    start = $realtime;
    u_pmc.hold_wake[target] = 1'b1;
    u_pmc.collapse(target);
    while (aon_tgt_off[target] !== 1'b1) begin
      @(posedge clk_aon);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("target %0d did not power down within 5 us", target));
        return;
      end
    end
    #(100.0);
  endtask

  // Both targets of the cases start powered and idle
  task automatic power_up(int target);
    realtime start;
    start = $realtime;
    u_pmc.hold_wake[target] = 1'b0;
    u_pmc.restore(target);
    while (aon_tgt_off[target] !== 1'b0 || !u_pmc.quiet(target)) begin
      @(posedge clk_aon);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("target %0d did not power up within 5 us", target));
        return;
      end
    end
    #(100.0);
  endtask

  task automatic move_lines(int lines[$], int target);
    foreach (lines[i])
      send_line(lines[i], word_for(target, 1'b1, 1'b0, 1'b1));
  endtask

  task automatic protocol_cases();
    int moved[$];
    int busy[$];
    int refused;
    int at_old;

    for (int l = 1400; l < 1464; l++)
      busy.push_back(l);
    program_range(1400, 64, 4, 0, 1'b1);
    link_idle();

    // a write to target 2 waits at the port, the line moves to target 3,
    // and target 2 collapses so that the write is refused
    phase("collapse: CEX_REPARK_RETARGET, refused write of a line moved to an off target");
    moved = '{1500, 1501, 1502, 1503};
    power_up(2);
    power_up(3);
    move_lines(moved, 2);
    link_idle();
    power_down(3);
    u_axi.hold(1'b1, 1'b1, 1'b0);
    pulse_lines(moved, 15.0);
    #(400.0);
    move_lines(moved, 3);
    link_idle();
    power_down(2);
    u_axi.hold(1'b0, 1'b0, 1'b0);
    #(1000.0);
    refused = 0;
    foreach (moved[i])
      refused += m.refused[moved[i]];
    u_pmc.hold_wake[2] = 1'b0;
    u_pmc.hold_wake[3] = 1'b0;
    drain(20.0);
    if (refused != moved.size())
      fail($sformatf("CEX_REPARK_RETARGET: %0d of %0d writes to the collapsed old target refused",
                     refused, moved.size()));
    expect_once_at(moved, 3, "CEX_REPARK_RETARGET");

    // the same, with the move written while the PARK ops are under way and
    // the group's status queue busy with other lines
    for (int round = 0; round < 3; round++) begin
      phase($sformatf("collapse: CEX_STALE_PARK, move written %0d cycles after the refusals", round * 6));
      moved.delete();
      for (int i = 0; i < 8; i++)
        moved.push_back(1504 + i);
      power_up(2);
      power_up(3);
      move_lines(moved, 2);
      link_idle();
      power_down(3);
      u_axi.hold(1'b1, 1'b1, 1'b0);
      pulse_lines(moved, 15.0);
      #(400.0);
      power_down(2);
      u_axi.hold(1'b0, 1'b0, 1'b1);
      #(200.0);
      pulse_lines(busy, 12.0);
      @(posedge clk_div2_out);
      u_axi.hold(1'b0, 1'b0, 1'b0);
      cycles(round * 6);
      move_lines(moved, 3);
      link_idle();
      #(1000.0);
      u_pmc.hold_wake[2] = 1'b0;
      u_pmc.hold_wake[3] = 1'b0;
      drain(20.0);
      expect_once_at(moved, 3, "CEX_STALE_PARK");
      expect_each(busy, 1, "lines keeping the status queue busy");
    end

    // Lines parked at target 2 are moved to target 3 (off) just as target 2
    // wakes and reads them for the recheck. The acknowledge crosses two
    // clk_aon synchronizers before the drain starts, so the moves are
    // spread over the cycles in which the drain reads them.
    for (int round = 0; round < 4; round++) begin
      realtime ack_at;
      phase($sformatf("collapse: CEX_STALE_RECHECK, round %0d", round));
      moved.delete();
      for (int i = 0; i < 8; i++)
        moved.push_back(1520 + i);
      power_up(2);
      power_up(3);
      move_lines(moved, 2);
      link_idle();
      power_down(2);
      power_down(3);
      pulse_lines(moved, 15.0);
      #(300.0);
      u_pmc.hold_wake[2] = 1'b0;
      wait (aon_wake_ack[2] === 1'b1);
      ack_at = $realtime;
      cycles(100 + round * 12);
      pulse_lines(busy, 12.0);
      $display("STALE_RECHECK round %0d: move queued %0.0f core cycles after the acknowledge", round,
               ($realtime - ack_at) / core_ns);
      move_lines(moved, 3);
      link_idle();
      #(1000.0);
      u_pmc.hold_wake[3] = 1'b0;
      drain(20.0);
      at_old = 0;
      foreach (moved[i])
        at_old += (m.ok_target[moved[i]] == 2);
      $display("STALE_RECHECK round %0d: %0d of %0d lines sent at the old target before the move", round,
               at_old, moved.size());
      expect_once_at(moved, -1, "CEX_STALE_RECHECK");
      expect_each(busy, 1, "lines keeping the status queue busy");
    end

    // a line parked at target 2 and then at target 3 sits in both regions
    phase("collapse: STALE_REGION_ENTRY, line parked at two targets in turn");
    moved = '{1530, 1531, 1532, 1533};
    power_up(2);
    power_up(3);
    move_lines(moved, 2);
    link_idle();
    power_down(2);
    power_down(3);
    pulse_lines(moved, 15.0);
    #(300.0);
    move_lines(moved, 3);
    link_idle();
    #(300.0);
    u_pmc.hold_wake[2] = 1'b0;
    #(1000.0);
    foreach (moved[i])
      if (m.delivered[moved[i]] != 0)
        fail($sformatf("STALE_REGION_ENTRY: line %0d sent at the wake of its old target", moved[i]));
    u_pmc.hold_wake[3] = 1'b0;
    drain(20.0);
    expect_once_at(moved, 3, "STALE_REGION_ENTRY");
  endtask

  // ==========================================================================
  // chatter: lines toggling every sample on every bank
  // ==========================================================================

  // Rate of the lines that do not chatter, per 1,000 clk_div2 cycles
  task automatic other_rate(real window_ns, bit chattering[N_LINE], output int rate,
                            output int msgs, output int chatter_msgs, output int port_rate,
                            output int waiting);
    int start_msgs [N_LINE];
    int div2_start;
    for (int l = 0; l < N_LINE; l++)
      start_msgs[l] = line_msgs[l];
    div2_start = div2_cycles;
    #(window_ns);
    msgs         = 0;
    chatter_msgs = 0;
    for (int l = 0; l < N_LINE; l++) begin
      if (chattering[l])
        chatter_msgs += line_msgs[l] - start_msgs[l];
      else
        msgs += line_msgs[l] - start_msgs[l];
    end
    rate      = (msgs * 1000) / (div2_cycles - div2_start);
    port_rate = ((msgs + chatter_msgs) * 1000) / (div2_cycles - div2_start);
    waiting   = m.open_must();
    $display("WINDOW %0.0f ns: %0d messages of other lines and %0d of chattering lines in %0d clk_div2 cycles, %0d events waiting at its end",
             window_ns, msgs, chatter_msgs, div2_cycles - div2_start, waiting);
  endtask

  task automatic test_chatter();
    int probes[$];
    int rate;
    int msgs;
    int chatter_msgs;
    int port_rate;
    int waiting;
    int pulses_before [N_LINE];
    int silent;
    int extra;
    int pulsed;
    bit chattering [N_LINE];
    realtime worst;

    bring_up();
    u_axi.set_b(1, 6, 0);

    // four chattering lines in words of bank 0
    phase("chatter: four lines of bank 0 toggle every sample");
    program_range(0, N_LINE, -1, 0, 1'b1);
    for (int k = 0; k < 4; k++) begin
      u_lines.chatter_lines.push_back(k * 32);
      if (k >= 2)
        send_line(k * 32, word_for(k, 1'b0, 1'b0, 1'b1));
    end
    link_idle();
    for (int k = 0; k < 32; k++)
      probes.push_back(k * 64 + 1 + (k % 3) * 32 + (k % 5));
    u_lines.chatter_on = 1'b1;
    #(500.0);
    worst = 0.0;
    foreach (probes[i]) begin
      realtime edge_at;
      edge_at = $realtime;
      u_lines.set(probes[i], 1'b1);
      while (m.first_msg_at[probes[i]] < 0.0 && $realtime - edge_at < 2000.0)
        @(posedge clk_core);
      if (m.first_msg_at[probes[i]] >= 0.0 && m.first_msg_at[probes[i]] - edge_at > worst)
        worst = m.first_msg_at[probes[i]] - edge_at;
      jitter_ns(60.0, 30.0);
    end
    if (worst > 150.0 * core_ns || worst == 0.0)
      fail($sformatf("lines of bank 0 beside chattering lines took %0.1f core cycles", worst / core_ns));
    else
      note_check($sformatf("bank 0 beside four chattering lines: worst %0.0f core cycles to the message",
                           worst / core_ns));
    expect_each(probes, 1, "lines of bank 0 beside chattering lines");
    set_lines(probes, 1'b0);

    // sixteen chattering lines, four in each bank, under full traffic
    phase("chatter: chattering lines on every bank at the port rate");
    for (int b = 1; b < 4; b++)
      for (int i = 0; i < 4; i++)
        u_lines.chatter_lines.push_back(1024 + b * 8 + i * 32 * 3);
    foreach (u_lines.chatter_lines[i])
      chattering[u_lines.chatter_lines[i]] = 1'b1;
    traffic_lines(0, N_LINE);
    foreach (u_lines.chatter_lines[i])
      u_lines.pool = u_lines.pool.find(x) with (x != u_lines.chatter_lines[i]);
    for (int l = 0; l < N_LINE; l++)
      pulses_before[l] = u_lines.line_pulses[l];
    u_lines.pulses_per_ns = 0.75;
    u_lines.traffic_on    = 1'b1;
    #(1500.0);
    other_rate(3000.0, chattering, rate, msgs, chatter_msgs, port_rate, waiting);
    u_lines.traffic_stop();
    u_lines.chatter_on = 1'b0;
    foreach (u_lines.chatter_lines[i])
      u_lines.set(u_lines.chatter_lines[i], 1'b0);
    drain(30.0);

    // The chattering lines are enabled, so their events share the port by
    // line number. The port must still be the limit: every slot of the
    // window is used while events wait.
    $display("FIGURE chatter_msgs_per_kcycle %0d", rate);
    $display("RATE chatter_msgs_per_kcycle counts the other lines only: %0d of theirs, %0d of the chattering lines, port %0d per 1000 clk_div2 cycles",
             msgs, chatter_msgs, port_rate);
    if (waiting == 0)
      fail("chattering lines on every bank: no event waited at the end of the window, so the port was not the limit being measured");
    else if (port_rate < 1000)
      fail($sformatf("chattering lines on every bank: port at %0d messages per 1000 clk_div2 cycles with %0d events waiting",
                     port_rate, waiting));
    else
      note_check($sformatf("chattering lines on every bank: port at %0d per 1000 clk_div2 cycles, other lines %0d of them",
                           port_rate, rate));

    // every pulse of the other lines was sent; pulses that met while a word
    // waited may share one message, never more than one each
    silent = 0;
    extra  = 0;
    pulsed = 0;
    for (int l = 0; l < N_LINE; l++) begin
      int pulses;
      if (chattering[l])
        continue;
      pulses = u_lines.line_pulses[l] - pulses_before[l];
      if (pulses == 0)
        continue;
      pulsed++;
      if (m.delivered[l] == 0) begin
        silent++;
        if (silent <= 6)
          fail($sformatf("line %0d pulsed %0d times beside chattering lines and sent nothing", l, pulses));
      end else if (m.delivered[l] > pulses) begin
        extra++;
        if (extra <= 6)
          fail($sformatf("line %0d pulsed %0d times beside chattering lines and sent %0d messages", l, pulses,
                         m.delivered[l]));
      end
    end
    if (pulsed == 0)
      fail("no other line pulsed beside the chattering lines");
    else if (silent == 0 && extra == 0)
      note_check($sformatf("%0d other lines beside chattering lines: every pulse delivered, none twice", pulsed));
  endtask

  // ==========================================================================
  // one_group: a single group at the port rate
  // ==========================================================================

  task automatic test_one_group();
    int rate;
    int msgs;

    phase("one_group: group 2 alone at the port rate");
    bring_up();
    u_axi.set_b(2, 6, 0);
    program_range(512, 256, -1, 4, 1'b1);
    link_idle();
    traffic_lines(512, 256);
    u_lines.pulses_per_ns = 0.9;
    u_lines.rest_ns       = 150.0;
    u_lines.traffic_on    = 1'b1;
    #(1500.0);
    measure_rate(4000.0, rate, msgs);
    u_lines.traffic_stop();
    drain(30.0);
    $display("FIGURE one_group_msgs_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("one group reached %0d messages per 1000 clk_div2 cycles, not the port rate", rate));
    else
      note_check($sformatf("one group alone: %0d messages per 1000 clk_div2 cycles", rate));
  endtask

  // ==========================================================================
  // random: mixed traffic with stalls, errors, collapses and rewrites
  // ==========================================================================

  task automatic test_random();
    logic [63:0] words[$];

    phase("random: mixed modes, stalls, B errors, collapses and rewrites");
    bring_up();
    for (int l = 0; l < N_LINE; l++) begin
      int  target;
      bit  enable;
      bit  level;
      bit  polarity;
      target   = $urandom_range(NT + 2);
      enable   = $urandom_range(15) != 0;
      level    = $urandom_range(3) == 0;
      polarity = $urandom_range(7) != 0;
      if (!polarity)
        u_lines.set(l, 1'b1);
      words.push_back(word_for(target, enable, level, polarity));
      u_lines.long_pulse[l] = level;
    end
    send_lines(0, words);
    link_idle();
    #(300.0);

    u_axi.set_stalls(25, 25);
    u_axi.set_b(1, 20, 3);
    u_cfg.gap_pct = 20;
    traffic_lines(0, N_LINE);
    for (int l = 0; l < N_LINE; l++)
      if (cfg_now(l).polarity == 1'b0)
        u_lines.pool = u_lines.pool.find(x) with (x != l);
    u_lines.pulses_per_ns = 0.25;
    u_lines.traffic_on    = 1'b1;
    u_lines.chatter_lines = '{77, 1234};
    u_lines.chatter_on    = 1'b1;
    for (int t = 0; t < NT; t += 4)
      u_pmc.sleep_after[t] = 1'b1;

    for (int step = 0; step < 12; step++) begin
      jitter_ns(500.0, 200.0);
      u_pmc.collapse($urandom_range(NT - 1));
      // rewrite a few lines that are resting
      for (int i = 0; i < 4; i++) begin
        int l;
        l = u_lines.pool[$urandom_range(u_lines.pool.size() - 1)];
        if (!u_lines.in_pulse[l] && !u_lines.get(l) && m.tokens[l].size() == 0 &&
            $realtime - m.changed_at[l] > 1000.0)
          send_line(l, word_for($urandom_range(NT - 1), 1'b1, u_lines.long_pulse[l], 1'b1));
      end
    end

    u_lines.traffic_stop();
    u_lines.chatter_on = 1'b0;
    #(50.0);
    u_lines.set(77, cfg_now(77).polarity ? 1'b0 : 1'b1);
    u_lines.set(1234, cfg_now(1234).polarity ? 1'b0 : 1'b1);
    for (int t = 0; t < NT; t++)
      u_pmc.sleep_after[t] = 1'b0;
    u_axi.set_b(1, 6, 0);
    drain(60.0);
    note_check($sformatf("random: %0d messages checked, %0d B errors injected",
                         m.checked_msgs, u_axi.errors_sent));
  endtask

  // ==========================================================================
  // Error hand-back, doorbell reset and port rate: helpers
  // ==========================================================================

  // A target that stops taking writes answers every later response with
  // SLVERR, also for writes taken before it stopped
  bit target_stopped [32];

  always @(negedge clk_core)
    if (m != null)
      for (int i = 0; i < 16; i++)
        u_axi.refuse_id[i] = m.flight[i].busy && m.flight[i].target >= 0 &&
                             target_stopped[m.flight[i].target];

  // Waits for aon_wake_ack[target] (ack) or aon_tgt_off[target] to reach want
  task automatic wait_target_pin(int target, bit ack, logic want, real limit_ns, string what);
    realtime start;
    start = $realtime;
    while ((ack ? aon_wake_ack[target] : aon_tgt_off[target]) !== want) begin
      @(posedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: not seen within %0.0f ns", what, limit_ns));
        return;
      end
    end
  endtask

  // Waits until every line of the list has been delivered, and fails after
  // limit_cycles core cycles with the state of the port
  task automatic wait_delivered(int lines[$], int limit_cycles, string what, output bit done);
    realtime start;
    int      missing;
    start = $realtime;
    done  = 1'b0;
    while (!done) begin
      cycles(8);
      missing = 0;
      foreach (lines[i])
        if (m.delivered[lines[i]] == 0)
          missing++;
      done = (missing == 0);
      if (!done && $realtime - start > real'(limit_cycles) * core_ns) begin
        fail($sformatf("%s: %0d of %0d lines not delivered after %0d core cycles; no AW handshake for %0.0f core cycles, %0d writes without B, %0d refused so far: the port is stuck",
                       what, missing, lines.size(), limit_cycles, ($realtime - last_aw_at) / core_ns,
                       m.outstanding(), u_axi.errors_sent));
        return;
      end
    end
    note_check($sformatf("%s: %0d lines delivered within %0.0f core cycles", what, lines.size(),
                         ($realtime - start) / core_ns));
  endtask

  // Every refused line of the list leaves again after the wake acknowledge
  // that followed its refusals
  task automatic expect_after_wake(int lines[$], realtime wake_at, string what, output int refused);
    int bad;
    bad     = 0;
    refused = 0;
    foreach (lines[i]) begin
      realtime last;
      if (m.refused[lines[i]] == 0)
        continue;
      refused += m.refused[lines[i]];
      last = -1.0;
      foreach (m.sent_log[j])
        if (m.sent_log[j].line == lines[i])
          last = m.sent_log[j].at;
      if (last < wake_at) begin
        bad++;
        if (bad <= 6)
          fail($sformatf("%s: line %0d, refused %0d times, last sent at %t ns, before the wake acknowledge at %t ns",
                         what, lines[i], m.refused[lines[i]], last, wake_at));
      end
    end
    if (bad == 0 && refused > 0)
      note_check($sformatf("%s: %0d refused writes, every line sent again after the wake acknowledge",
                           what, refused));
  endtask

  // ==========================================================================
  // hand_back: refused writes of a collapsing target with a full FIFO
  // ==========================================================================

  // Lines 1500 to 1619 of target r fill the FIFO and router r while each B
  // takes 60 clk_div2 cycles. Target r then collapses, so every ID comes to
  // hold a refused write of r waiting for its hand-back, while lines 100 to
  // 199 of target r + 1 wait behind them. The wake of r is held until the
  // lines of r + 1 are delivered.
  int hand_back_limit = 4000;

  task automatic test_hand_back();
    int      r_lines[$];
    int      s_lines[$];
    int      r;
    int      s;
    int      refused;
    bit      done;
    realtime wake_at;

    r = $urandom_range(NT - 2);
    s = r + 1;
    bring_up();
    u_axi.set_b(60, 60, 0);
    for (int l = 1500; l < 1620; l++)
      r_lines.push_back(l);
    for (int l = 100; l < 200; l++)
      s_lines.push_back(l);
    program_range(1500, 120, r, 0, 1'b1);
    program_range(100, 100, s, 0, 1'b1);
    link_idle();

    phase($sformatf("hand_back: target %0d collapses with the FIFO full of its messages, B after 60 cycles", r));
    set_lines(r_lines, 1'b1);
    cycles(250);
    set_lines(s_lines, 1'b1);
    cycles(60);
    u_pmc.hold_wake[r] = 1'b1;
    u_pmc.collapse(r);
    wait_target_pin(r, 1'b0, 1'b1, 500.0, $sformatf("aon_tgt_off[%0d] after the collapse", r));
    cycles($urandom_range(8, 2));
    target_stopped[r] = 1'b1;

    wait_delivered(s_lines, hand_back_limit, $sformatf("target %0d beside collapsed target %0d", s, r), done);
    if (!done) begin
      u_pmc.hold_wake[r] = 1'b0;
      drain(2.0);
      return;
    end
    foreach (r_lines[i])
      if (m.refused[r_lines[i]] > 0 && m.delivered[r_lines[i]] > 0)
        fail($sformatf("line %0d delivered and refused before the wake of target %0d", r_lines[i], r));
    if (u_axi.errors_sent < 16) begin
      fail($sformatf("only %0d writes of target %0d refused, so not every ID held a refused write",
                     u_axi.errors_sent, r));
      u_pmc.hold_wake[r] = 1'b0;
      drain(5.0);
      return;
    end

    u_axi.set_b(2, 6, 0);
    u_pmc.hold_wake[r] = 1'b0;
    wait_target_pin(r, 1'b0, 1'b0, 5000.0, $sformatf("power of target %0d", r));
    target_stopped[r] = 1'b0;
    wait_target_pin(r, 1'b1, 1'b1, 5000.0, $sformatf("aon_wake_ack[%0d]", r));
    wake_at = $realtime;
    drain(20.0);

    expect_each(s_lines, 1, $sformatf("lines of target %0d", s));
    expect_each(r_lines, 1, $sformatf("lines of collapsed target %0d", r));
    expect_after_wake(r_lines, wake_at, $sformatf("target %0d", r), refused);

    set_lines(r_lines, 1'b0);
    set_lines(s_lines, 1'b0);
    drain(5.0);
  endtask

  // ==========================================================================
  // doorbell_reset: a doorbell write just before rst_core_n
  // ==========================================================================

  // Target 3, address 0x0000_4000_1000
  localparam logic [63:0] RESET_DOORBELL = 64'h2003_0000_4000_1000;

  // rst_core_n falls 0.06 to 1.9 core cycles after the clk_div2 edge that
  // takes the write, before the next edge could clear the link's strobe.
  task automatic test_doorbell_reset();
    real offsets[$];

    offsets = '{0.06, 0.3, 0.6, 0.9, 1.2, 1.45, 1.9};
    offsets.push_back(0.06 + 1.84 * real'($urandom_range(1000)) / 1000.0);
    bring_up();
    u_axi.set_b(1, 6, 0);

    foreach (offsets[k]) begin
      realtime     edge_at;
      logic [47:0] addr;
      logic [63:0] data;
      int          count;

      phase($sformatf("doorbell_reset: rst_core_n %0.2f core cycles after the doorbell write", offsets[k]));
      if (k % 2 == 1)
        @(posedge clk_div2_out);
      u_cfg.push(RESET_DOORBELL);
      edge_at = -1.0;
      for (count = 0; count < 200 && edge_at < 0.0; count++) begin
        @(posedge clk_div2_out);
        if (cfg_valid === 1'b1 && s_cfg_ready === 1'b1 && cfg_data === RESET_DOORBELL)
          edge_at = $realtime;
      end
      if (edge_at < 0.0) begin
        fail("doorbell write not taken within 200 clk_div2 cycles");
        return;
      end
      #(offsets[k] * core_ns);
      core_reset(16);

      wait_cfg_ready();
      send_line(5, 64'h0000_0503_0000_0005);
      link_idle();
      jitter_ns(10.0, 5.0);
      u_lines.set(5, 1'b1);
      addr = '1;
      data = '0;
      for (count = 0; count < 400 && addr === '1; count++) begin
        @(posedge clk_div2_out);
        if (s_awvalid === 1'b1 && axi_awready === 1'b1) begin
          addr = s_awaddr;
          data = s_wdata;
        end
      end
      drain(5.0, 100);
      expect_count(5, 1, "line 5 after the reset");
      if (addr === '1)
        fail("line 5 sent no message within 400 clk_div2 cycles of its edge");
      else if (addr !== 48'd0 || data[10:0] !== 11'd5)
        fail($sformatf("line %0d sent to %h after rst_core_n %0.2f core cycles after the doorbell write, not to address 0",
                       data[10:0], addr, offsets[k]));
      else
        note_check($sformatf("reset %0.2f core cycles after the doorbell write: line 5 sent to address 0",
                             offsets[k]));
      u_lines.set(5, 1'b0);
      drain(3.0, 60);
    end
  endtask

  // ==========================================================================
  // Port rate: windows of 1,000 clk_div2 cycles
  // ==========================================================================

  // Messages accepted by the end of each clk_div2 cycle of the measured span
  int  span_counts [$];
  bit  span_on = 1'b0;

  always @(negedge clk_div2_out)
    if (span_on)
      span_counts.push_back(msgs_accepted);

  // Lines of lines[$] with an event that must still be sent
  function automatic int lines_waiting(int lines[$]);
    int n;
    n = 0;
    foreach (lines[i]) begin
      for (int j = 0; j < m.tokens[lines[i]].size(); j++) begin
        if (m.tokens[lines[i]][j].must) begin
          n++;
          break;
        end
      end
    end
    return n;
  endfunction

  // Records span_cycles clk_div2 cycles, with the fewest lines waiting at
  // any sample 100 cycles apart
  task automatic record_span(int span_cycles, int lines[$], output int fewest);
    int waiting;
    span_counts.delete();
    fewest  = N_LINE;
    span_on = 1'b1;
    while (span_counts.size() <= span_cycles) begin
      repeat (100) @(negedge clk_div2_out);
      waiting = lines_waiting(lines);
      if (waiting < fewest)
        fewest = waiting;
    end
    span_on = 1'b0;
  endtask

  // Worst window of 1,000 clk_div2 cycles over the recorded span
  task automatic check_windows(string what, int fewest, int need_waiting);
    int worst;
    int worst_at;
    int windows;
    worst    = 1001;
    worst_at = -1;
    windows  = span_counts.size() - 1000;
    for (int i = 0; i < windows; i++) begin
      if (span_counts[i + 1000] - span_counts[i] < worst) begin
        worst    = span_counts[i + 1000] - span_counts[i];
        worst_at = i;
      end
    end
    $display("WINDOWS %s: %0d windows of 1000 clk_div2 cycles, worst %0d messages at cycle %0d of the span, at least %0d lines waiting",
             what, windows, worst, worst_at, fewest);
    $display("FIGURE %s_worst_msgs_per_kcycle %0d", test_name, worst);
    if (windows < 1000)
      fail($sformatf("%s: only %0d windows recorded", what, windows));
    else if (fewest <= need_waiting)
      fail($sformatf("%s: only %0d lines waited at one sample, %0d needed, so the port was not the limit being measured",
                     what, fewest, need_waiting));
    else if (worst < 1000)
      fail($sformatf("%s: %0d messages in the worst window of 1000 clk_div2 cycles (cycle %0d of the span), not the port rate",
                     what, worst, worst_at));
    else
      note_check($sformatf("%s: every one of %0d windows of 1000 clk_div2 cycles held 1000 messages",
                           what, windows));
  endtask

  // Each line falls once its message has been presented and rises again
  // after a rest of rest_min to rest_max core cycles, longer than a clk_div4
  // period
  bit       recycle_on   = 1'b0;
  int       recycle_seen = 0;
  real      rest_min     = 6.0;
  real      rest_max     = 600.0;
  int       resting [$];
  realtime  rise_at [$];

  always @(negedge clk_div2_out) begin
    if (recycle_on) begin
      #(0.2);
      while (recycle_seen < m.sent_log.size()) begin
        int line;
        line = m.sent_log[recycle_seen].line;
        recycle_seen++;
        if (u_lines.get(line)) begin
          u_lines.set(line, 1'b0);
          resting.push_back(line);
          rise_at.push_back($realtime + u_lines.uniform(rest_min, rest_max) * core_ns);
        end
      end
      for (int i = resting.size() - 1; i >= 0; i--) begin
        if (rise_at[i] <= $realtime) begin
          u_lines.set(resting[i], 1'b1);
          resting.delete(i);
          rise_at.delete(i);
        end
      end
    end
  end

  // Three random lines of the pool change in each core cycle, each after
  // holding its level longer than a clk_div4 period
  bit       toggle_on = 1'b0;
  int       toggle_pool [$];
  realtime  toggled_at  [N_LINE];

  always @(posedge clk_core) begin
    if (toggle_on) begin
      int picked;
      #(0.3);
      picked = 0;
      for (int tries = 0; picked < 3 && tries < 32; tries++) begin
        int line;
        line = toggle_pool[$urandom_range(toggle_pool.size() - 1)];
        if ($realtime - toggled_at[line] > 5.0 * core_ns) begin
          u_lines.set(line, !u_lines.get(line));
          toggled_at[line] = $realtime;
          picked++;
        end
      end
    end
  end

  // The first warm_cycles clk_div2 cycles after the lines rise are not
  // measured. They hold the latency to the first message (up to 32 core
  // cycles), the recording of every rise (80 core cycles at most) and the
  // filling of the router, the FIFO and the IDs.
  int warm_cycles = 500;
  int span_cycles = 3000;

  task automatic rate_run(int lines[$], bit recycle, bit toggle, int need_waiting, string what);
    int fewest;

    for (int l = 0; l < N_LINE; l++)
      toggled_at[l] = $realtime;
    toggle_pool = lines;
    recycle_seen = m.sent_log.size();
    set_lines(lines, 1'b1);
    recycle_on = recycle;
    toggle_on  = toggle;
    repeat (warm_cycles) @(negedge clk_div2_out);
    record_span(span_cycles, lines, fewest);
    recycle_on = 1'b0;
    toggle_on  = 1'b0;
    #(1.0);
    resting.delete();
    rise_at.delete();
    drain(30.0);
    check_windows(what, fewest, need_waiting);
    set_lines(lines, 1'b0);
    drain(10.0);
  endtask

  // ==========================================================================
  // rate_target, rate_target_toggle: every line for one target
  // ==========================================================================

  // With toggles a sent line waits again only after one or two of them, so
  // fewer lines wait as the rate rises. More than 1,000 waiting still keep
  // the port the limit.
  task automatic rate_target(bit toggle);
    int lines[$];
    int r;

    r = $urandom_range(NT - 1);
    bring_up();
    u_axi.set_b(2, 6, 0);
    program_range(0, N_LINE, r, 0, 1'b1);
    link_idle();
    for (int l = 0; l < N_LINE; l++)
      lines.push_back(l);
    phase($sformatf("%s: all 2048 lines for target %0d, %s", test_name, r,
                    toggle ? "three random lines change each core cycle" : "each line falls after its message"));
    rate_run(lines, !toggle, toggle, toggle ? 1000 : 1300, $sformatf("every line for target %0d", r));
  endtask

  // ==========================================================================
  // rate_group: one group over every target, three lines changing a cycle
  // ==========================================================================

  task automatic test_rate_group();
    int lines[$];
    int group;

    group = $urandom_range(N_GROUP - 1);
    bring_up();
    u_axi.set_b(2, 6, 0);
    program_range(group * GROUP_LINES, GROUP_LINES, -1, 0, 1'b1);
    link_idle();
    for (int l = group * GROUP_LINES; l < (group + 1) * GROUP_LINES; l++)
      lines.push_back(l);
    phase($sformatf("rate_group: group %0d over every target, three random lines change each core cycle", group));
    rate_run(lines, 1'b0, 1'b1, 0, $sformatf("group %0d alone", group));
  endtask

  // ==========================================================================
  // recheck_ids: event_ids of lines rechecked after a wake
  // ==========================================================================

  // Thirty-two lines of target 2, four in each group, each with an event_id
  // of its own, are parked while the target is off, in an order that changes
  // the group from each line to the next. After the wake the router drains
  // its region in that order and rechecks each line through its group's
  // dispatch stage, while 48 disabled lines over every group keep changing,
  // so that the status banks are busy, a stage's answer may wait, and the
  // answers of two stages may reach the router in one core cycle. Every
  // message must carry its own line's event_id.
  bit recheck_toggle_on;

  task automatic recheck_toggles(int lines[$]);
    realtime changed_at[$];
    int      next;
    foreach (lines[i])
      changed_at.push_back(-1000.0);
    next = 0;
    while (recheck_toggle_on) begin
      int count;
      count = 4;
      // a level lasts longer than one clk_div4 period before it changes
      for (int k = 0; k < count; k++) begin
        if ($realtime - changed_at[next] > 6.0 * core_ns) begin
          u_lines.set(lines[next], !u_lines.get(lines[next]));
          changed_at[next] = $realtime;
        end
        next = (next + 1) % lines.size();
      end
      @(posedge clk_core);
      jitter_ns(0.1, 0.4 * core_ns);
    end
  endtask

  // One park, wake and drain of 32 lines of target 2, with fresh lines and
  // event_ids, beside the changing disabled lines
  task automatic recheck_round(int round, int quiet_lines[$]);
    int          lines[$];
    int          level_lines[$];
    int          edge_lines[$];
    logic [31:0] ids[int];
    logic [31:0] used[logic [31:0]];
    int          checked;
    int          wrong;
    bit          done;

    // four lines of target 2 in each group, every other one level mode,
    // with event_ids that differ from each other
    for (int g = 0; g < N_GROUP; g++) begin
      for (int k = 0; k < 4; k++) begin
        int          line;
        bit          level;
        logic [31:0] id;
        line  = g * GROUP_LINES + 16 + 64 * k + $urandom_range(47);
        level = ((g + k + round) % 2) == 1;
        do
          id = $urandom;
        while (used.exists(id));
        used[id]  = 1'b1;
        ids[line] = id;
        lines.push_back(line);
        if (level)
          level_lines.push_back(line);
        else
          edge_lines.push_back(line);
        send_line(line, encode_cfg(id, 2, 1'b1, level, 1'b1, 21'($urandom)));
      end
    end
    link_idle();

    phase($sformatf("recheck_ids: round %0d, 32 lines of target 2 in every group rechecked after a wake, disabled lines changing",
                    round));
    u_pmc.hold_wake[2] = 1'b1;
    u_pmc.collapse(2);
    wait_target_pin(2, 1'b0, 1'b1, 500.0, "aon_tgt_off[2] after the collapse");
    cycles($urandom_range(8, 2));
    recheck_toggle_on = 1'b1;
    fork
      recheck_toggles(quiet_lines);
    join_none
    // The lines rise one group after another, so that they are parked, and
    // later drained, with the group changing from each line to the next
    for (int i = 0; i < lines.size(); i++) begin
      u_lines.set(lines[(i % N_GROUP) * 4 + i / N_GROUP], 1'b1);
      cycles($urandom_range(32, 24));
    end
    jitter_ns(20.0, 2.0);
    set_lines(edge_lines, 1'b0);
    cycles(2000 - 28 * lines.size());
    if (aon_wake_req[2] !== 1'b1)
      fail("aon_wake_req[2] not raised for the 32 parked lines");
    foreach (lines[i])
      if (m.delivered[lines[i]] != 0)
        fail($sformatf("line %0d of target 2 sent before the wake", lines[i]));
    u_pmc.hold_wake[2] = 1'b0;
    wait_target_pin(2, 1'b1, 1'b1, 5000.0, "aon_wake_ack[2]");
    wait_delivered(lines, 4000, "lines of target 2 after the wake", done);
    recheck_toggle_on = 1'b0;
    cycles(2);
    set_lines(quiet_lines, 1'b0);
    set_lines(level_lines, 1'b0);
    drain(20.0);
    expect_each(lines, 1, "lines of target 2 drained after the wake");

    // each message against its own line's event_id
    checked = 0;
    wrong   = 0;
    foreach (m.sent_log[i]) begin
      int line;
      line = m.sent_log[i].line;
      if (!ids.exists(line))
        continue;
      checked++;
      if (m.sent_log[i].event_id !== ids[line]) begin
        wrong++;
        if (wrong <= 6)
          fail($sformatf("line %0d sent event_id %h, its own is %h", line, m.sent_log[i].event_id,
                         ids[line]));
      end
    end
    if (wrong > 6)
      fail($sformatf("%0d messages of target 2 with another line's event_id", wrong));
    if (checked != lines.size())
      fail($sformatf("%0d messages of the 32 lines checked, expected 32", checked));
    else if (wrong == 0)
      note_check("32 messages after the wake, each with its own line's event_id");
  endtask

  localparam int RECHECK_ROUNDS = 6;

  task automatic test_recheck_ids();
    int quiet_lines[$];

    bring_up();
    u_axi.set_b(2, 6, 0);
    // six disabled lines in each group
    for (int g = 0; g < N_GROUP; g++)
      for (int k = 0; k < 6; k++) begin
        int line;
        line = g * GROUP_LINES + 2 + 2 * k;
        quiet_lines.push_back(line);
        send_line(line, word_for($urandom_range(NT - 1), 1'b0, 1'b1, 1'b1));
      end
    for (int round = 0; round < RECHECK_ROUNDS; round++)
      recheck_round(round, quiet_lines);
  endtask

  // ==========================================================================
  // Run selection and end of run
  // ==========================================================================

  // "repairs" stands for every repair test of this testbench
  function automatic void add_part(string name);
    if (name == "repairs") begin
      part_names.push_back("hand_back");
      part_names.push_back("doorbell_reset");
      part_names.push_back("rate_target");
      part_names.push_back("rate_target_toggle");
      part_names.push_back("rate_group");
      part_names.push_back("recheck_ids");
    end else begin
      part_names.push_back(name);
    end
  endfunction

  // Start values of the state that the tests keep between calls
  task automatic restart_tests();
    div2_cycles     = 0;
    phase_name      = "";
    phase_at        = 0.0;
    flood_limit     = 150;
    fill_limit_ns   = 1000.0;
    hand_back_limit = 4000;
    fillers.delete();
    foreach (target_stopped[t])
      target_stopped[t] = 1'b0;
    span_counts.delete();
    span_on      = 1'b0;
    recycle_on   = 1'b0;
    recycle_seen = 0;
    rest_min     = 6.0;
    rest_max     = 600.0;
    resting.delete();
    rise_at.delete();
    toggle_on    = 1'b0;
    toggle_pool.delete();
    recheck_toggle_on = 1'b0;
    foreach (toggled_at[l])
      toggled_at[l] = 0.0;
    warm_cycles  = 500;
    span_cycles  = 3000;
  endtask

  task automatic run_test();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "burst":      test_burst();
      "order":      test_order();
      "config":     test_config();
      "reset_core": test_reset_core();
      "reset_aon":  test_reset_aon();
      "collapse":   test_collapse();
      "chatter":    test_chatter();
      "one_group":  test_one_group();
      "random":     test_random();
      "hand_back":          test_hand_back();
      "doorbell_reset":     test_doorbell_reset();
      "rate_target":        rate_target(1'b0);
      "rate_target_toggle": rate_target(1'b1);
      "rate_group":         test_rate_group();
      "recheck_ids":        test_recheck_ids();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic report_part();
    $display("SUMMARY test %s: %0d messages checked, %0d B responses, %0d link words, %0d checks noted",
             test_name, m.checked_msgs, b_seen, cfg_words, checks_done);
    if (checks_done == 0)
      fail("no check was made");
  endtask

  task automatic finish_part();
    report_part();
    if (total_errors() == 0) begin
      $display("PART %s: pass", test_name);
    end else begin
      $display("PART %s: %0d errors", test_name, total_errors());
      parts_failed.push_back(test_name);
    end
  endtask

  task automatic finish_run();
    report_part();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask
