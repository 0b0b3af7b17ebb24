// ============================================================================
// iag_ref_model.sv    Reference model of line state and messages
// ============================================================================

`timescale 1ns/1ps

package iag_ref_pkg;

  import iag_pkg::*;

  // ==========================================================================
  // Line state rules
  // ==========================================================================

  typedef struct packed {
    logic       pending;
    logic       active;
    logic       level;
    logic [4:0] count;
  } line_state_t;

  typedef struct packed {
    logic        disabled;
    logic        level_mode;
    logic        polarity;
    logic [4:0]  target;
    logic [31:0] event_id;
  } line_cfg_t;

  typedef enum int {
    R_NOEVENT,
    R_EVENT,
    R_PARKED
  } outcome_e;

  function automatic logic [4:0] sat31(input int value);
    return (value > 31) ? 5'd31 : value[4:0];
  endfunction

  function automatic line_cfg_t decode_cfg(input logic [63:0] word, input int n_target);
    line_cfg_t cfg;
    cfg.event_id   = word[31:0];
    cfg.target     = word[CFG_TARGET_LO +: 5];
    cfg.level_mode = word[CFG_LEVEL];
    cfg.polarity   = word[CFG_POLARITY];
    cfg.disabled   = !word[CFG_ENABLE] || (int'(word[CFG_TARGET_LO +: 5]) >= n_target);
    return cfg;
  endfunction

  function automatic logic [63:0] encode_cfg(input logic [31:0] event_id, input int target,
                                             input bit enable, input bit level_mode,
                                             input bit polarity, input logic [20:0] reserved);
    logic [63:0] word;
    word                        = '0;
    word[31:0]                  = event_id;
    word[CFG_TARGET_LO +: 5]    = target[4:0];
    word[CFG_ENABLE]            = enable;
    word[CFG_LEVEL]             = level_mode;
    word[CFG_POLARITY]          = polarity;
    word[63:43]                 = reserved;
    return word;
  endfunction

  function automatic bit makes_event(input line_state_t s, input line_cfg_t cfg);
    bit at_level;
    at_level = (s.level == cfg.polarity);
    if (cfg.level_mode)
      return at_level;
    return (s.count >= 2) || (s.count == 1 && at_level);
  endfunction

  // RECORD of one line with its two-bit change count v
  function automatic line_state_t op_record(input line_state_t s, input logic [1:0] v,
                                            output bit dispatch);
    line_state_t n;
    n        = s;
    dispatch = 1'b0;
    if (v == 2'd0)
      return n;
    n.level = s.level ^ v[0];
    if (s.active) begin
      n.count = sat31(int'(s.count) + int'(v));
    end else if (!s.pending && s.count == 5'd1) begin
      if (v == 2'd1) begin
        n.count = 5'd0;
      end else begin
        n.count   = 5'(v - 2'd1);
        n.pending = 1'b1;
        dispatch  = 1'b1;
      end
    end else begin
      n.count = sat31(int'(s.count) + int'(v));
      if (!s.pending) begin
        n.pending = 1'b1;
        dispatch  = 1'b1;
      end
    end
    return n;
  endfunction

  function automatic line_state_t op_classify(input line_state_t s, input line_cfg_t cfg,
                                              input bit park, output outcome_e result,
                                              output logic [4:0] count);
    line_state_t n;
    n      = s;
    result = R_NOEVENT;
    count  = s.count;
    if (!s.pending || s.active)
      return n;
    if (cfg.disabled) begin
      n.pending = 1'b0;
      n.count   = 5'd0;
      return n;
    end
    if (makes_event(s, cfg)) begin
      if (park) begin
        n.active = 1'b1;
        result   = R_PARKED;
      end else begin
        n.pending = 1'b0;
        n.count   = (s.level == cfg.polarity) ? 5'd1 : 5'd0;
        result    = R_EVENT;
      end
    end else begin
      n.pending = 1'b0;
      n.count   = 5'd0;
    end
    return n;
  endfunction

  function automatic line_state_t op_recheck(input line_state_t s, input line_cfg_t cfg,
                                             input int router, output outcome_e result,
                                             output logic [4:0] count);
    line_state_t n;
    n      = s;
    result = R_NOEVENT;
    count  = s.count;
    if (!s.active || int'(cfg.target) != router)
      return n;
    n.active  = 1'b0;
    n.pending = 1'b0;
    if (!cfg.disabled && makes_event(s, cfg)) begin
      n.count = (s.level == cfg.polarity) ? 5'd1 : 5'd0;
      result  = R_EVENT;
    end else begin
      n.count = 5'd0;
    end
    return n;
  endfunction

  function automatic line_state_t op_cfg(input line_state_t s);
    line_state_t n;
    n         = s;
    n.active  = 1'b0;
    n.pending = 1'b1;
    n.count   = (s.pending || s.active) ? s.count : 5'd0;
    return n;
  endfunction

  function automatic line_state_t op_park(input line_state_t s);
    line_state_t n;
    n         = s;
    n.active  = 1'b1;
    n.pending = 1'b1;
    n.count   = sat31(int'(s.count) + 2);
    return n;
  endfunction

  // ==========================================================================
  // Message predictor
  // ==========================================================================

  // An expected event of one line. A message takes the oldest one that is
  // old enough; "must" ones have to be taken before the end of a phase.
  typedef struct {
    realtime  at;
    bit       must;
    bit       level_mode;
    bit       parked;
    bit       dropped;
    bit       from_link;
    realtime  drop_at;
    int       serial;
  } token_t;

  typedef struct {
    realtime      at;
    logic [63:0]  word;
  } cfg_version_t;

  typedef struct {
    realtime      at;
    logic [47:0]  addr;
  } db_version_t;

  typedef struct {
    bit       busy;
    int       line;
    int       target;
    realtime  at;
    token_t   token;
  } flight_t;

  typedef struct {
    int           line;
    int           target;
    logic [31:0]  event_id;
    logic [4:0]   count;
    realtime      at;
  } sent_t;

  class iag_ref_model;

    int             n_target;
    real            core_ns;
    int             errors;
    int             max_errors;
    int             checked_msgs;
    int             serial;
    int             trace_line = -1;

    // configuration as written by the link
    logic [63:0]    cfg_word   [N_LINE];
    cfg_version_t   cfg_hist   [N_LINE][$];
    db_version_t    db_hist    [32][$];
    logic [7:0]     group_en;

    // pins, sampler view and the zero-latency line state
    bit             pin        [N_LINE];
    bit             seen       [N_LINE];
    realtime        changed_at [N_LINE];
    line_state_t    state      [N_LINE];

    // power controller view
    bit             tgt_off    [32];
    realtime        off_since  [32];
    realtime        ack_at     [32];

    // expectations and results
    token_t         tokens     [N_LINE][$];
    flight_t        flight     [16];
    int             delivered  [N_LINE];
    int             refused    [N_LINE];
    int             ok_target  [N_LINE];
    sent_t          sent_log   [$];
    realtime        last_token_at [N_LINE];
    realtime        first_msg_at  [N_LINE];
    realtime        retired_drop  [N_LINE];
    realtime        worst_wait;

    // Lower bounds from a pin edge, or a link word, to its message at the
    // port. Tokens older than these may have been merged into a message.
    real            edge_min_cycles = 12.0;
    real            cfg_min_cycles  = 8.0;
    // upper bound from a pin edge to its RECORD at the status bank
    real            record_lag_cycles = 80.0;
    // a parked level line must drop this long before the wake acknowledge
    realtime        park_margin_ns  = 150.0;
    // a target counts as collapsed for new events after this long
    realtime        off_settle_ns   = 100.0;

    function new(int n_target, real core_ns);
      this.n_target   = n_target;
      this.core_ns    = core_ns;
      this.max_errors = 30;
      this.errors     = 0;
      this.serial     = 0;
      for (int t = 0; t < 32; t++) begin
        tgt_off[t]   = 1'b0;
        off_since[t] = 0.0;
        ack_at[t]    = -1.0e9;
      end
      for (int l = 0; l < N_LINE; l++) begin
        pin[l] = 1'b0;
      end
      reset_core(0.0);
    endfunction

    // ------------------------------------------------------------------ report
    function void fail(string msg);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL %t ns: %s", $realtime, msg);
    endfunction

    function void note(int line, string msg);
      if (line == trace_line)
        $display("MODEL %t line %0d: %s", $realtime, line, msg);
    endfunction

    // Fields are set one by one: an assignment pattern may round a realtime
    function void push_cfg(int line, realtime now, logic [63:0] word);
      cfg_version_t version;
      version.at   = now;
      version.word = word;
      cfg_hist[line].push_back(version);
    endfunction

    function void push_db(int target, realtime now, logic [47:0] addr);
      db_version_t version;
      version.at   = now;
      version.addr = addr;
      db_hist[target].push_back(version);
    endfunction

    // ------------------------------------------------------------------ reset
    // Everything behind rst_core_n starts over, the bus partners included.
    function void reset_core(realtime now);
      group_en = 8'hff;
      for (int l = 0; l < N_LINE; l++) begin
        cfg_word[l] = '0;
        cfg_hist[l].delete();
        push_cfg(l, now, 64'd0);
        seen[l]          = 1'b0;
        changed_at[l]    = now;
        state[l]         = '0;
        tokens[l].delete();
        last_token_at[l] = -1.0;
        retired_drop[l]  = -1.0;
      end
      for (int t = 0; t < 32; t++) begin
        db_hist[t].delete();
        push_db(t, now, 48'd0);
      end
      for (int i = 0; i < 16; i++)
        flight[i].busy = 1'b0;
    endfunction

    // The samplers restart from level 0, so a line held high at release is
    // recorded once, against a cleared (disabled) configuration.
    function void core_released(realtime now);
      for (int l = 0; l < N_LINE; l++) begin
        if (pin[l] != seen[l])
          apply_change(l, now);
      end
    endfunction

    function void clear_counts();
      for (int l = 0; l < N_LINE; l++) begin
        delivered[l]    = 0;
        refused[l]      = 0;
        ok_target[l]    = -1;
        first_msg_at[l] = -1.0;
      end
      sent_log.delete();
      worst_wait = 0.0;
    endfunction

    // ------------------------------------------------------------------ helpers
    function line_cfg_t cfg_of(int line);
      return decode_cfg(cfg_word[line], n_target);
    endfunction

    function bit parked_now(int target, realtime now);
      return tgt_off[target] && (now - off_since[target] >= off_settle_ns);
    endfunction

    function void add_token(int line, realtime now, bit level_mode, bit parked, bit must,
                            bit from_link);
      token_t tok;
      tok.at         = now;
      tok.must       = must;
      tok.level_mode = level_mode;
      tok.parked     = parked;
      tok.dropped    = 1'b0;
      tok.drop_at    = 0.0;
      tok.from_link  = from_link;
      tok.serial     = serial++;
      tokens[line].push_back(tok);
      last_token_at[line] = now;
      if (line == trace_line) begin
        string text;
        text = level_mode ? "level" : "edge";
        if (parked)
          text = {text, " parked"};
        if (from_link)
          text = {text, " from the link"};
        if (!must)
          text = {text, " optional"};
        note(line, $sformatf("token %0d %s", tok.serial, text));
      end
    endfunction

    // Classify at once, as a pipeline of no length would
    function void eager_classify(int line, realtime now, bit from_link);
      line_cfg_t   cfg;
      outcome_e    result;
      logic [4:0]  count;
      bit          park;
      cfg         = cfg_of(line);
      park        = !cfg.disabled && parked_now(cfg.target, now);
      state[line] = op_classify(state[line], cfg, park, result, count);
      if (result == R_EVENT)
        add_token(line, now, cfg.level_mode, 1'b0, 1'b1, from_link);
      else if (result == R_PARKED)
        add_token(line, now, cfg.level_mode, 1'b1, 1'b1, from_link);
    endfunction

    function void apply_change(int line, realtime now);
      bit         dispatch;
      line_cfg_t  cfg;
      cfg              = cfg_of(line);
      seen[line]       = !seen[line];
      changed_at[line] = now;
      state[line]      = op_record(state[line], 2'd1, dispatch);
      note(line, $sformatf("level %b, P %b A %b C %0d", seen[line], state[line].pending,
                           state[line].active, state[line].count));

      // a level line that leaves its level may no longer be sent
      if (seen[line] != cfg.polarity) begin
        for (int i = 0; i < tokens[line].size(); i++) begin
          if (tokens[line][i].level_mode && !tokens[line][i].dropped) begin
            tokens[line][i].dropped = 1'b1;
            tokens[line][i].drop_at = now;
            tokens[line][i].must    = 1'b0;
          end
        end
      end

      if (dispatch)
        eager_classify(line, now, 1'b0);
    endfunction

    // ------------------------------------------------------------------ inputs
    function void pin_change(int line, bit value, realtime now);
      if (pin[line] == value)
        return;
      pin[line] = value;
      if (group_en[line >> 8])
        apply_change(line, now);
    endfunction

    function void cfg_write(int line, logic [63:0] word, realtime now);
      line_cfg_t old_cfg;
      line_cfg_t new_cfg;
      old_cfg = cfg_of(line);
      new_cfg = decode_cfg(word, n_target);
      cfg_word[line] = word;
      push_cfg(line, now, word);
      note(line, $sformatf("configuration event_id %h target %0d%s %s, polarity %b",
                           new_cfg.event_id, new_cfg.target, new_cfg.disabled ? " disabled" : "",
                           new_cfg.level_mode ? "level" : "edge", new_cfg.polarity));

      // open tokens of a line that changes its rule may go either way
      if (new_cfg.disabled || new_cfg.level_mode != old_cfg.level_mode ||
          new_cfg.polarity != old_cfg.polarity) begin
        for (int i = 0; i < tokens[line].size(); i++)
          tokens[line][i].must = 1'b0;
      end

      state[line] = op_cfg(state[line]);
      eager_classify(line, now, 1'b1);

      // A pin change shortly before the write can be recorded after its CFG
      // and then make an event under the new word. It is allowed, not
      // required, when the change made no event of its own.
      if (!new_cfg.disabled && now - changed_at[line] < record_lag_cycles * core_ns &&
          last_token_at[line] < now - record_lag_cycles * core_ns) begin
        note(line, "change shortly before the write may be recorded after it");
        add_token(line, now, new_cfg.level_mode, 1'b0, 1'b0, 1'b1);
      end
    endfunction

    function void doorbell_write(int target, logic [47:0] addr, realtime now);
      if (target >= n_target)
        return;
      push_db(target, now, addr);
    endfunction

    function void group_enable(logic [7:0] mask, realtime now);
      logic [7:0] rising;
      rising   = mask & ~group_en;
      group_en = mask;
      for (int g = 0; g < N_GROUP; g++) begin
        if (rising[g]) begin
          for (int l = g * GROUP_LINES; l < (g + 1) * GROUP_LINES; l++) begin
            if (pin[l] != seen[l])
              apply_change(l, now);
          end
        end
      end
    endfunction

    function void power_off(int target, bit off, realtime now);
      if (off && !tgt_off[target])
        off_since[target] = now;
      tgt_off[target] = off;
    endfunction

    // A wake acknowledge lets the target's parked lines be rechecked
    function void wake_ack(int target, realtime now);
      line_cfg_t   cfg;
      outcome_e    result;
      logic [4:0]  count;
      ack_at[target] = now;
      for (int l = 0; l < N_LINE; l++) begin
        if (state[l].active) begin
          cfg = cfg_of(l);
          state[l] = op_recheck(state[l], cfg, target, result, count);
          if (int'(cfg.target) == target)
            note(l, $sformatf("recheck at the wake of target %0d: %s", target, result.name()));
          if (int'(cfg.target) == target && result == R_EVENT) begin
            for (int i = 0; i < tokens[l].size(); i++) begin
              if (tokens[l][i].parked) begin
                tokens[l][i].must    = 1'b1;
                tokens[l][i].dropped = 1'b0;
              end
            end
          end
          // A parked level line that dropped well before the wake is
          // rechecked to NOEVENT, so its token is retired here. A message
          // for it later finds no token and fails as one without an event.
          if (int'(cfg.target) == target && result == R_NOEVENT) begin
            for (int i = tokens[l].size() - 1; i >= 0; i--) begin
              if (tokens[l][i].parked && tokens[l][i].level_mode && tokens[l][i].dropped &&
                  now - tokens[l][i].drop_at >= park_margin_ns) begin
                note(l, $sformatf("token %0d retired: dropped at %t ns while parked",
                                  tokens[l][i].serial, tokens[l][i].drop_at));
                retired_drop[l] = tokens[l][i].drop_at;
                tokens[l].delete(i);
              end
            end
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------ messages
    function bit version_ok(int line, realtime from, realtime upto, logic [31:0] event_id,
                            logic [47:0] addr, output int target);
      int n;
      n      = cfg_hist[line].size();
      target = -1;
      for (int i = 0; i < n; i++) begin
        realtime   start;
        realtime   stop;
        line_cfg_t cfg;
        start = cfg_hist[line][i].at;
        stop  = (i + 1 < n) ? cfg_hist[line][i+1].at : upto + 1.0;
        if (stop < from || start > upto)
          continue;
        cfg = decode_cfg(cfg_hist[line][i].word, n_target);
        if (cfg.disabled || cfg.event_id != event_id)
          continue;
        if (doorbell_ok(cfg.target, from, upto, addr)) begin
          target = cfg.target;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit doorbell_ok(int target, realtime from, realtime upto, logic [47:0] addr);
      int n;
      n = db_hist[target].size();
      for (int i = 0; i < n; i++) begin
        realtime stop;
        stop = (i + 1 < n) ? db_hist[target][i+1].at : upto + 1.0;
        if (stop < from || db_hist[target][i].at > upto)
          continue;
        if (db_hist[target][i].addr == addr)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // One AW and its W, accepted by the port
    function void message(int id, logic [47:0] addr, logic [63:0] data, realtime now);
      int          line;
      int          pick;
      int          target;
      logic [31:0] event_id;
      logic [4:0]  count;
      realtime     edge_gap;
      realtime     cfg_gap;
      token_t      tok;
      sent_t       sent;

      checked_msgs++;
      line     = int'(data[10:0]);
      event_id = data[63:32];
      count    = data[20:16];
      edge_gap = edge_min_cycles * core_ns;
      cfg_gap  = cfg_min_cycles * core_ns;

      if (data[31:21] != '0 || data[15:11] != '0)
        fail($sformatf("message data %h has bits set outside its fields", data));
      if (flight[id].busy)
        fail($sformatf("AXI ID %0d reused while its write is outstanding (line %0d)",
                       id, flight[id].line));

      // the oldest event old enough to have made this message
      pick = -1;
      for (int i = 0; i < tokens[line].size(); i++) begin
        if (tokens[line][i].at <= now - (tokens[line][i].from_link ? cfg_gap : edge_gap)) begin
          pick = i;
          break;
        end
      end
      if (pick < 0) begin
        if (retired_drop[line] >= 0.0)
          fail($sformatf("level line %0d sent after it dropped while parked (dropped at %t ns)",
                         line, retired_drop[line]));
        else
          fail($sformatf("message for line %0d (event_id %h, addr %h) without an event to send",
                         line, event_id, addr));
        flight[id].busy       = 1'b1;
        flight[id].line       = line;
        flight[id].target     = -1;
        flight[id].at         = now;
        flight[id].token.must = 1'b0;
        return;
      end
      tok = tokens[line][pick];
      note(line, $sformatf("message event_id %h count %0d takes token %0d of %t ns",
                           event_id, count, tok.serial, tok.at));
      tokens[line].delete(pick);
      retired_drop[line] = -1.0;

      if (!version_ok(line, tok.at, now, event_id, addr, target))
        fail($sformatf("message for line %0d has event_id %h, addr %h: no enabled configuration or doorbell gives these",
                       line, event_id, addr));
      else if (!tok.level_mode && count == 5'd0)
        fail($sformatf("edge message for line %0d with count 0", line));

      // later events already recorded may have been merged into this one
      for (int i = 0; i < tokens[line].size(); i++) begin
        if (tokens[line][i].at <= now - edge_gap)
          tokens[line][i].must = 1'b0;
      end

      if (now - tok.at > worst_wait)
        worst_wait = now - tok.at;
      if (first_msg_at[line] < 0.0)
        first_msg_at[line] = now;

      flight[id].busy   = 1'b1;
      flight[id].line   = line;
      flight[id].target = target;
      flight[id].at     = now;
      flight[id].token  = tok;
      sent.line     = line;
      sent.target   = target;
      sent.event_id = event_id;
      sent.count    = count;
      sent.at       = now;
      sent_log.push_back(sent);
    endfunction

    // A B response; an error puts the event back to be sent again
    function void response(int id, logic [1:0] resp, realtime now);
      token_t tok;
      int     line;
      if (!flight[id].busy) begin
        fail($sformatf("B response for idle AXI ID %0d", id));
        return;
      end
      flight[id].busy = 1'b0;
      line = flight[id].line;
      if (resp == 2'b00) begin
        delivered[line]++;
        ok_target[line] = flight[id].target;
      end else if (flight[id].target >= 0) begin
        refused[line]++;
        note(line, $sformatf("write refused, token %0d parked again", flight[id].token.serial));
        tok        = flight[id].token;
        tok.parked = 1'b1;
        if (tok.level_mode && seen[line] != cfg_of(line).polarity)
          tok.must = 1'b0;
        tokens[line].push_front(tok);
      end
    endfunction

    // ------------------------------------------------------------------ end of phase
    function int outstanding();
      int n;
      n = 0;
      for (int i = 0; i < 16; i++)
        n += flight[i].busy;
      return n;
    endfunction

    function int open_must();
      int n;
      n = 0;
      for (int l = 0; l < N_LINE; l++)
        for (int i = 0; i < tokens[l].size(); i++)
          n += tokens[l][i].must;
      return n;
    endfunction

    function void check_drained(string phase);
      int lost;
      lost = 0;
      for (int l = 0; l < N_LINE; l++) begin
        for (int i = 0; i < tokens[l].size(); i++) begin
          if (tokens[l][i].must) begin
            lost++;
            if (lost <= 8)
              fail($sformatf("%s: event of line %0d at %t ns never sent", phase, l, tokens[l][i].at));
          end
        end
      end
      if (lost > 8)
        fail($sformatf("%s: %0d events never sent", phase, lost));
      if (outstanding() != 0)
        fail($sformatf("%s: %0d writes still without B", phase, outstanding()));
    endfunction

    // Tokens that stay open but need no message are dropped between phases
    function void forget_optional();
      for (int l = 0; l < N_LINE; l++) begin
        for (int i = tokens[l].size() - 1; i >= 0; i--) begin
          if (!tokens[l][i].must)
            tokens[l].delete(i);
        end
      end
    endfunction

  endclass

endpackage
