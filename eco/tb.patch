--- tb/iag_axi_slave.sv
+++ tb/iag_axi_slave.sv
@@ -11,6 +11,8 @@
   // master outputs as they stood before the edge
   input  logic        awvalid,
   input  logic [3:0]  awid,
+  input  logic [47:0] awaddr,
+  input  logic [2:0]  awprot,
   input  logic        wvalid,
   input  logic        bready,
   input  logic        aw_to_off,
@@ -38,6 +40,12 @@
 
   int       errors_sent  = 0;
 
+  // protection filter: SLVERR for one address with one attribute
+  bit           refuse_on    = 1'b0;
+  logic [47:0]  refuse_addr  = '0;
+  logic [2:0]   refuse_prot  = '0;
+  int           refusals     = 0;
+
   // An ID set here is answered SLVERR at its response, whatever its write
   // met at the AW handshake, as by a target that stops taking writes while
   // the write is on its way
@@ -60,6 +68,12 @@
     hold_b  = b;
   endtask
 
+  task automatic refuse(bit on, logic [47:0] addr, logic [2:0] prot);
+    refuse_on   = on;
+    refuse_addr = addr;
+    refuse_prot = prot;
+  endtask
+
   // ==========================================================================
   // Write tracking
   // ==========================================================================
@@ -91,6 +105,10 @@
     err_pct      = 0;
     drive_ns     = 0.25;
     errors_sent  = 0;
+    refuse_on    = 1'b0;
+    refuse_addr  = '0;
+    refuse_prot  = '0;
+    refusals     = 0;
     foreach (refuse_id[i])
       refuse_id[i] = 1'b0;
     aw_queue.delete();
@@ -147,6 +165,9 @@
         item.resp = 2'b00;
         if (aw_to_off) begin
           item.resp = 2'b10;
+        end else if (refuse_on && awaddr == refuse_addr && awprot == refuse_prot) begin
+          item.resp = 2'b10;
+          refusals++;
         end else if (err_pct > 0 && $urandom_range(99) < err_pct) begin
           item.resp = ($urandom_range(1) == 0) ? 2'b10 : 2'b11;
         end
--- tb/iag_ref_model.sv
+++ tb/iag_ref_model.sv
@@ -191,14 +191,17 @@
   typedef struct {
     realtime      at;
     logic [47:0]  addr;
+    logic [1:0]   prot;
   } db_version_t;
 
   typedef struct {
-    bit       busy;
-    int       line;
-    int       target;
-    realtime  at;
-    token_t   token;
+    bit           busy;
+    int           line;
+    int           target;
+    logic [47:0]  addr;
+    logic [2:0]   prot;
+    realtime      at;
+    token_t       token;
   } flight_t;
 
   typedef struct {
@@ -206,9 +209,21 @@
     int           target;
     logic [31:0]  event_id;
     logic [4:0]   count;
+    logic [47:0]  addr;
+    logic [2:0]   prot;
     realtime      at;
   } sent_t;
 
+  // An error response, with the wake handshakes of its target so far
+  typedef struct {
+    int           line;
+    int           target;
+    logic [47:0]  addr;
+    logic [2:0]   prot;
+    realtime      at;
+    int           wakes;
+  } refusal_t;
+
   class iag_ref_model;
 
     int             n_target;
@@ -223,6 +238,7 @@
     logic [63:0]    cfg_word   [N_LINE];
     cfg_version_t   cfg_hist   [N_LINE][$];
     db_version_t    db_hist    [32][$];
+    int             port_version [32];
     logic [7:0]     group_en;
 
     // pins, sampler view and the zero-latency line state
@@ -235,6 +251,7 @@
     bit             tgt_off    [32];
     realtime        off_since  [32];
     realtime        ack_at     [32];
+    int             wake_count [32];
 
     // expectations and results
     token_t         tokens     [N_LINE][$];
@@ -242,7 +259,9 @@
     int             delivered  [N_LINE];
     int             refused    [N_LINE];
     int             ok_target  [N_LINE];
+    int             delivered_wakes [N_LINE];
     sent_t          sent_log   [$];
+    refusal_t       refusal_log [$];
     realtime        last_token_at [N_LINE];
     realtime        first_msg_at  [N_LINE];
     realtime        retired_drop  [N_LINE];
@@ -266,9 +285,10 @@
       this.errors     = 0;
       this.serial     = 0;
       for (int t = 0; t < 32; t++) begin
-        tgt_off[t]   = 1'b0;
-        off_since[t] = 0.0;
-        ack_at[t]    = -1.0e9;
+        tgt_off[t]    = 1'b0;
+        off_since[t]  = 0.0;
+        ack_at[t]     = -1.0e9;
+        wake_count[t] = 0;
       end
       for (int l = 0; l < N_LINE; l++) begin
         pin[l] = 1'b0;
@@ -296,10 +316,11 @@
       cfg_hist[line].push_back(version);
     endfunction
 
-    function void push_db(int target, realtime now, logic [47:0] addr);
+    function void push_db(int target, realtime now, logic [47:0] addr, logic [1:0] prot);
       db_version_t version;
       version.at   = now;
       version.addr = addr;
+      version.prot = prot;
       db_hist[target].push_back(version);
     endfunction
 
@@ -320,7 +341,8 @@
       end
       for (int t = 0; t < 32; t++) begin
         db_hist[t].delete();
-        push_db(t, now, 48'd0);
+        push_db(t, now, 48'd0, 2'b00);
+        port_version[t] = 0;
       end
       for (int i = 0; i < 16; i++)
         flight[i].busy = 1'b0;
@@ -337,12 +359,14 @@
 
     function void clear_counts();
       for (int l = 0; l < N_LINE; l++) begin
-        delivered[l]    = 0;
-        refused[l]      = 0;
-        ok_target[l]    = -1;
-        first_msg_at[l] = -1.0;
+        delivered[l]       = 0;
+        refused[l]         = 0;
+        ok_target[l]       = -1;
+        first_msg_at[l]    = -1.0;
+        delivered_wakes[l] = -1;
       end
       sent_log.delete();
+      refusal_log.delete();
       worst_wait = 0.0;
     endfunction
 
@@ -461,10 +485,10 @@
       end
     endfunction
 
-    function void doorbell_write(int target, logic [47:0] addr, realtime now);
+    function void doorbell_write(int target, logic [47:0] addr, logic [1:0] prot, realtime now);
       if (target >= n_target)
         return;
-      push_db(target, now, addr);
+      push_db(target, now, addr, prot);
     endfunction
 
     function void group_enable(logic [7:0] mask, realtime now);
@@ -493,6 +517,7 @@
       outcome_e    result;
       logic [4:0]  count;
       ack_at[target] = now;
+      wake_count[target]++;
       for (int l = 0; l < N_LINE; l++) begin
         if (state[l].active) begin
           cfg = cfg_of(l);
@@ -527,7 +552,7 @@
 
     // ------------------------------------------------------------------ messages
     function bit version_ok(int line, realtime from, realtime upto, logic [31:0] event_id,
-                            logic [47:0] addr, output int target);
+                            logic [47:0] addr, logic [1:0] prot, output int target);
       int n;
       n      = cfg_hist[line].size();
       target = -1;
@@ -542,7 +567,7 @@
         cfg = decode_cfg(cfg_hist[line][i].word, n_target);
         if (cfg.disabled || cfg.event_id != event_id)
           continue;
-        if (doorbell_ok(cfg.target, from, upto, addr)) begin
+        if (doorbell_ok(cfg.target, from, upto, addr, prot)) begin
           target = cfg.target;
           return 1'b1;
         end
@@ -550,7 +575,9 @@
       return 1'b0;
     endfunction
 
-    function bit doorbell_ok(int target, realtime from, realtime upto, logic [47:0] addr);
+    // The address and the attribute must come from one doorbell write
+    function bit doorbell_ok(int target, realtime from, realtime upto, logic [47:0] addr,
+                             logic [1:0] prot);
       int n;
       n = db_hist[target].size();
       for (int i = 0; i < n; i++) begin
@@ -558,17 +585,78 @@
         stop = (i + 1 < n) ? db_hist[target][i+1].at : upto + 1.0;
         if (stop < from || db_hist[target][i].at > upto)
           continue;
-        if (db_hist[target][i].addr == addr)
+        if (db_hist[target][i].addr == addr && db_hist[target][i].prot == prot)
           return 1'b1;
       end
       return 1'b0;
     endfunction
 
+    // Target of the enabled configuration that gave event_id to the line
+    function int line_target(int line, realtime from, realtime upto, logic [31:0] event_id);
+      int n;
+      n = cfg_hist[line].size();
+      for (int i = 0; i < n; i++) begin
+        realtime   stop;
+        line_cfg_t cfg;
+        stop = (i + 1 < n) ? cfg_hist[line][i+1].at : upto + 1.0;
+        if (stop < from || cfg_hist[line][i].at > upto)
+          continue;
+        cfg = decode_cfg(cfg_hist[line][i].word, n_target);
+        if (!cfg.disabled && cfg.event_id == event_id)
+          return int'(cfg.target);
+      end
+      return -1;
+    endfunction
+
+    // Pair order at the port, per target in AW order. The pairs must follow
+    // the target's doorbell writes in order, each write changing the pair at
+    // most once, and a line edge after a write must see that write's pair.
+    // A pair that no write gave is left to version_ok.
+    function void pair_order(int line, int target, realtime edge_at, realtime now,
+                             logic [47:0] addr, logic [1:0] prot);
+      int n;
+      int at_edge;
+      int newest;
+      int last;
+
+      n       = db_hist[target].size();
+      at_edge = 0;
+      newest  = -1;
+      for (int i = 0; i < n; i++) begin
+        if (i > 0 && db_hist[target][i].at < edge_at)
+          at_edge = i;
+        if (db_hist[target][i].at <= now && db_hist[target][i].addr == addr &&
+            db_hist[target][i].prot == prot)
+          newest = i;
+      end
+      if (newest < 0)
+        return;
+
+      last = port_version[target];
+      for (int i = (last > at_edge) ? last : at_edge; i <= newest; i++) begin
+        if (db_hist[target][i].addr == addr && db_hist[target][i].prot == prot) begin
+          port_version[target] = i;
+          return;
+        end
+      end
+
+      if (newest < last)
+        fail($sformatf("target %0d: line %0d sent to %h with prot %b after the newer pair %h, %b: an old pair after a new one",
+                       target, line, addr, prot, db_hist[target][last].addr,
+                       db_hist[target][last].prot));
+      else
+        fail($sformatf("target %0d: line %0d sent to %h with prot %b, but its edge at %t ns came after the write of %h, %b at %t ns",
+                       target, line, addr, prot, edge_at, db_hist[target][at_edge].addr,
+                       db_hist[target][at_edge].prot, db_hist[target][at_edge].at));
+    endfunction
+
     // One AW and its W, accepted by the port
-    function void message(int id, logic [47:0] addr, logic [63:0] data, realtime now);
+    function void message(int id, logic [47:0] addr, logic [2:0] prot, logic [63:0] data,
+                          realtime now);
       int          line;
       int          pick;
       int          target;
+      int          order_target;
       logic [31:0] event_id;
       logic [4:0]  count;
       realtime     edge_gap;
@@ -585,6 +673,8 @@
 
       if (data[31:21] != '0 || data[15:11] != '0)
         fail($sformatf("message data %h has bits set outside its fields", data));
+      if (prot[2] !== 1'b0)
+        fail($sformatf("message for line %0d has axi_awprot %b, an instruction access", line, prot));
       if (flight[id].busy)
         fail($sformatf("AXI ID %0d reused while its write is outstanding (line %0d)",
                        id, flight[id].line));
@@ -602,11 +692,13 @@
           fail($sformatf("level line %0d sent after it dropped while parked (dropped at %t ns)",
                          line, retired_drop[line]));
         else
-          fail($sformatf("message for line %0d (event_id %h, addr %h) without an event to send",
-                         line, event_id, addr));
+          fail($sformatf("message for line %0d (event_id %h, addr %h, prot %b) without an event to send",
+                         line, event_id, addr, prot));
         flight[id].busy       = 1'b1;
         flight[id].line       = line;
         flight[id].target     = -1;
+        flight[id].addr       = addr;
+        flight[id].prot       = prot;
         flight[id].at         = now;
         flight[id].token.must = 1'b0;
         return;
@@ -617,12 +709,16 @@
       tokens[line].delete(pick);
       retired_drop[line] = -1.0;
 
-      if (!version_ok(line, tok.at, now, event_id, addr, target))
-        fail($sformatf("message for line %0d has event_id %h, addr %h: no enabled configuration or doorbell gives these",
-                       line, event_id, addr));
+      if (!version_ok(line, tok.at, now, event_id, addr, prot[1:0], target))
+        fail($sformatf("message for line %0d has event_id %h, addr %h, prot %b: no enabled configuration or doorbell gives these",
+                       line, event_id, addr, prot));
       else if (!tok.level_mode && count == 5'd0)
         fail($sformatf("edge message for line %0d with count 0", line));
 
+      order_target = (target >= 0) ? target : line_target(line, tok.at, now, event_id);
+      if (order_target >= 0)
+        pair_order(line, order_target, tok.at, now, addr, prot[1:0]);
+
       // later events already recorded may have been merged into this one
       for (int i = 0; i < tokens[line].size(); i++) begin
         if (tokens[line][i].at <= now - edge_gap)
@@ -637,12 +733,16 @@
       flight[id].busy   = 1'b1;
       flight[id].line   = line;
       flight[id].target = target;
+      flight[id].addr   = addr;
+      flight[id].prot   = prot;
       flight[id].at     = now;
       flight[id].token  = tok;
       sent.line     = line;
       sent.target   = target;
       sent.event_id = event_id;
       sent.count    = count;
+      sent.addr     = addr;
+      sent.prot     = prot;
       sent.at       = now;
       sent_log.push_back(sent);
     endfunction
@@ -660,7 +760,17 @@
       if (resp == 2'b00) begin
         delivered[line]++;
         ok_target[line] = flight[id].target;
+        if (flight[id].target >= 0)
+          delivered_wakes[line] = wake_count[flight[id].target];
       end else if (flight[id].target >= 0) begin
+        refusal_t refusal;
+        refusal.line   = line;
+        refusal.target = flight[id].target;
+        refusal.addr   = flight[id].addr;
+        refusal.prot   = flight[id].prot;
+        refusal.at     = now;
+        refusal.wakes  = wake_count[flight[id].target];
+        refusal_log.push_back(refusal);
         refused[line]++;
         note(line, $sformatf("write refused, token %0d parked again", flight[id].token.serial));
         tok        = flight[id].token;
--- tb/iag_tb.sv
+++ tb/iag_tb.sv
@@ -146,6 +146,7 @@
   logic               s_awvalid;
   logic [3:0]         s_awid;
   logic [ADDR_W-1:0]  s_awaddr;
+  logic [2:0]         s_awprot;
   logic [31:0]        s_aw_fixed;
   logic               s_wvalid;
   logic [63:0]        s_wdata;
@@ -158,8 +159,9 @@
     s_awvalid   = axi_awvalid;
     s_awid      = axi_awid;
     s_awaddr    = axi_awaddr;
+    s_awprot    = axi_awprot;
     s_aw_fixed  = {axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache,
-                   axi_awprot, axi_awqos, axi_awregion, 3'b000};
+                   axi_awqos, axi_awregion, 6'b000000};
     s_wvalid    = axi_wvalid;
     s_wdata     = axi_wdata;
     s_w_fixed   = {axi_wstrb, axi_wlast};
@@ -188,6 +190,8 @@
     .rst_n     (rst_core_n),
     .awvalid   (s_awvalid),
     .awid      (s_awid),
+    .awaddr    (s_awaddr),
+    .awprot    (s_awprot),
     .wvalid    (s_wvalid),
     .bready    (s_bready),
     .aw_to_off (aw_to_off),
@@ -300,7 +304,7 @@
             pkt_left = int'(cfg_data[23:16]) + 1;
           end
           4'h2: begin
-            m.doorbell_write(int'(cfg_data[52:48]), cfg_data[47:0], $realtime);
+            m.doorbell_write(int'(cfg_data[52:48]), cfg_data[47:0], cfg_data[57:56], $realtime);
             if (int'(cfg_data[52:48]) < NT)
               doorbell[cfg_data[52:48]] = cfg_data[47:0];
           end
@@ -318,6 +322,7 @@
   typedef struct {
     logic [3:0]   id;
     logic [47:0]  addr;
+    logic [2:0]   prot;
     realtime      at;
   } aw_seen_t;
 
@@ -330,7 +335,7 @@
   realtime       last_aw_at    = 0.0;
   logic          aw_wait       = 1'b0;
   logic          w_wait        = 1'b0;
-  logic [51:0]   aw_held;
+  logic [54:0]   aw_held;
   logic [63:0]   w_held;
   aw_seen_t      aw_item;
 
@@ -344,22 +349,23 @@
     end else begin
 
       // payload holds while valid waits for ready
-      if (aw_wait && !(s_awvalid && {s_awid, s_awaddr} == aw_held))
-        fail($sformatf("AW changed or dropped before awready (held id %0d addr %h)",
-                       aw_held[51:48], aw_held[47:0]));
+      if (aw_wait && !(s_awvalid && {s_awprot, s_awid, s_awaddr} == aw_held))
+        fail($sformatf("AW changed or dropped before awready (held id %0d addr %h prot %b)",
+                       aw_held[51:48], aw_held[47:0], aw_held[54:52]));
       if (w_wait && !(s_wvalid && s_wdata == w_held))
         fail($sformatf("W changed or dropped before wready (held %h)", w_held));
       aw_wait = s_awvalid && !axi_awready;
       w_wait  = s_wvalid && !axi_wready;
-      aw_held = {s_awid, s_awaddr};
+      aw_held = {s_awprot, s_awid, s_awaddr};
       w_held  = s_wdata;
 
       if (s_awvalid && axi_awready) begin
-        if (s_aw_fixed != {8'd0, 3'd3, 2'b01, 1'b0, 4'd0, 3'd0, 4'd0, 4'd0, 3'b000})
-          fail($sformatf("AW constant fields wrong: len/size/burst/lock/cache/prot/qos/region = %h",
+        if (s_aw_fixed != {8'd0, 3'd3, 2'b01, 1'b0, 4'd0, 4'd0, 4'd0, 6'b000000})
+          fail($sformatf("AW constant fields wrong: len/size/burst/lock/cache/qos/region = %h",
                          s_aw_fixed));
         aw_item.id   = s_awid;
         aw_item.addr = s_awaddr;
+        aw_item.prot = s_awprot;
         aw_item.at   = $realtime;
         aw_seen.push_back(aw_item);
         last_aw_at = $realtime;
@@ -382,10 +388,10 @@
         msgs_accepted++;
         line_msgs[data[10:0]]++;
         if (trace)
-          $display("MSG %t id %0d addr %h line %0d event_id %h count %0d", at, aw.id, aw.addr,
-                   data[10:0], data[63:32], data[20:16]);
+          $display("MSG %t id %0d addr %h prot %b line %0d event_id %h count %0d", at, aw.id,
+                   aw.addr, aw.prot, data[10:0], data[63:32], data[20:16]);
         if (m != null)
-          m.message(int'(aw.id), aw.addr, data, at);
+          m.message(int'(aw.id), aw.addr, aw.prot, data, at);
       end
       if (axi_bvalid && s_bready) begin
         b_seen++;
@@ -633,6 +639,7 @@
     s_awvalid   = 'x;
     s_awid      = 'x;
     s_awaddr    = 'x;
+    s_awprot    = 'x;
     s_aw_fixed  = 'x;
     s_wvalid    = 'x;
     s_wdata     = 'x;
--- tb/iag_tb_tests.svh
+++ tb/iag_tb_tests.svh
@@ -57,8 +57,9 @@
     send_lines(line, words);
   endtask
 
-  task automatic send_doorbell(int target, logic [47:0] addr);
-    u_cfg.push({4'h2, 7'd0, 5'(target), addr});
+  // Header bits [57:56] carry the attribute, 0 unless a test sets them
+  task automatic send_doorbell(int target, logic [47:0] addr, logic [1:0] prot = 2'b00);
+    u_cfg.push({4'h2, 2'b00, prot, 3'b000, 5'(target), addr});
   endtask
 
   task automatic send_groups(logic [7:0] mask);
@@ -263,6 +264,37 @@
     link_idle();
   endtask
 
+  // A later part of a combined run starts as its own run would: targets
+  // powered and idle, bench partners at their defaults, and a core reset.
+  // The lines are lowered inside the reset, where no enabled line can take
+  // the falling edges as events.
+  task automatic fresh_start(int next_seed);
+    u_lines.traffic_stop();
+    u_lines.chatter_on = 1'b0;
+    u_lines.chatter_lines.delete();
+    u_lines.pool.delete();
+    for (int t = 0; t < NT; t++) begin
+      u_pmc.sleep_after[t] = 1'b0;
+      if (aon_tgt_off[t] !== 1'b0 || u_pmc.hold_wake[t])
+        power_up(t);
+    end
+    u_axi.set_stalls(0, 0);
+    u_axi.set_b(1, 4, 0);
+    u_axi.hold(1'b0, 1'b0, 1'b0);
+    u_cfg.gap_pct = 0;
+
+    core_reset_on();
+    u_lines.set_all('0);
+    for (int l = 0; l < N_LINE; l++)
+      u_lines.long_pulse[l] = 1'b0;
+    #(16.0 * core_ns);
+    core_reset_off();
+
+    seed = next_seed;
+    void'($urandom(seed));
+    $display("RESTART %t ns: core reset, next part with seed %0d", $realtime, seed);
+  endtask
+
   // ==========================================================================
   // workload: sustained traffic with an always-ready port
   // ==========================================================================
@@ -2034,6 +2066,535 @@
                          m.checked_msgs, u_axi.errors_sent));
   endtask
 
+  // +rounds=N runs N rounds on seeds seed to seed+N-1
+  task automatic test_random_rounds();
+    int rounds;
+    int first_seed;
+    if (!$value$plusargs("rounds=%d", rounds))
+      rounds = 1;
+    first_seed = seed;
+    for (int round = 0; round < rounds; round++) begin
+      if (round > 0)
+        fresh_start(first_seed + round);
+      test_random();
+    end
+  endtask
+
+  // ==========================================================================
+  // Protection attribute: helpers
+  // ==========================================================================
+
+  // All four attributes in turn over the targets
+  function automatic logic [1:0] prot_of(int target);
+    return 2'(target % 4);
+  endfunction
+
+  // Messages of the phase whose pair is not the one given for their target.
+  // Messages that the model could not place (target -1) have failed there.
+  task automatic check_pairs(logic [47:0] addr [NT], logic [1:0] prot [NT], string what,
+                             output int wrong);
+    wrong = 0;
+    foreach (m.sent_log[i]) begin
+      sent_t sent;
+      sent = m.sent_log[i];
+      if (sent.target < 0)
+        continue;
+      if (sent.addr != addr[sent.target] || sent.prot != {1'b0, prot[sent.target]}) begin
+        wrong++;
+        if (wrong <= 6)
+          fail($sformatf("%s: line %0d of target %0d sent to %h with prot %b, written %h with %b",
+                         what, sent.line, sent.target, sent.addr, sent.prot,
+                         addr[sent.target], prot[sent.target]));
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // prot_rate: four attributes over twelve targets at the port rate
+  // ==========================================================================
+
+  task automatic test_prot_rate();
+    logic [47:0] addr [NT];
+    logic [1:0]  prot [NT];
+    int          by_prot [4];
+    int          rate;
+    int          msgs;
+    int          wrong;
+
+    phase("prot_rate: four attributes over twelve targets at the port rate");
+    bring_up();
+    for (int t = 0; t < NT; t++) begin
+      addr[t] = db_addr(t);
+      prot[t] = prot_of(t);
+      send_doorbell(t, addr[t], prot[t]);
+    end
+    u_axi.set_b(2, 6, 0);
+    program_range(0, N_LINE, -1, 8, 1'b1);
+    link_idle();
+    traffic_lines(0, N_LINE);
+    u_lines.pulses_per_ns = 0.75;
+    u_lines.traffic_on    = 1'b1;
+    #(1500.0);
+    measure_rate(3000.0, rate, msgs);
+    u_lines.traffic_stop();
+    drain(30.0);
+
+    for (int p = 0; p < 4; p++)
+      by_prot[p] = 0;
+    foreach (m.sent_log[i])
+      if (m.sent_log[i].prot[2] == 1'b0)
+        by_prot[m.sent_log[i].prot[1:0]]++;
+    $display("PROT messages by attribute: 00 %0d, 01 %0d, 10 %0d, 11 %0d",
+             by_prot[0], by_prot[1], by_prot[2], by_prot[3]);
+    $display("FIGURE prot_msgs_per_kcycle %0d", rate);
+    check_pairs(addr, prot, "four attributes at the port rate", wrong);
+    if (rate < 1000)
+      fail($sformatf("four attributes: %0d messages per 1000 clk_div2 cycles, not the port rate", rate));
+    else if (by_prot[0] == 0 || by_prot[1] == 0 || by_prot[2] == 0 || by_prot[3] == 0)
+      fail("four attributes: an attribute value was never sent");
+    else if (wrong == 0)
+      note_check($sformatf("four attributes at the port rate: %0d messages, %0d per 1000 clk_div2 cycles, each with its target's pair",
+                           m.sent_log.size(), rate));
+
+    // The model takes any pair written between a line's event and its
+    // message, so only a mix of two writes fails here.
+    phase("prot_rate: pairs rewritten under traffic, both channels stalled");
+    u_axi.set_stalls(30, 30);
+    u_lines.pulses_per_ns = 0.25;
+    u_lines.traffic_on    = 1'b1;
+    for (int k = 1; k <= 8; k++) begin
+      jitter_ns(300.0, 100.0);
+      for (int t = k % 3; t < NT; t += 3)
+        send_doorbell(t, db_addr(t) ^ (48'(k) << 24), prot_of(t + k));
+    end
+    u_lines.traffic_stop();
+    drain(30.0);
+    u_axi.set_stalls(0, 0);
+    if (m.sent_log.size() == 0)
+      fail("pairs rewritten under traffic: no message was sent");
+    else
+      note_check($sformatf("pairs rewritten under traffic: %0d messages, each with one written pair",
+                           m.sent_log.size()));
+  endtask
+
+  // ==========================================================================
+  // prot_rewrite: new pair written while messages of its target wait
+  // ==========================================================================
+
+  // The FIFO holds 64 messages and the router 4 more, so 96 lines of one
+  // target leave some behind at dispatch while the port is held. Messages
+  // in the FIFO at the rewrite keep the old pair, the rest take the new one.
+  task automatic test_prot_rewrite();
+    int          targets   [3] = '{5, 9, 2};
+    logic [1:0]  old_prots [3] = '{2'b01, 2'b11, 2'b00};
+    logic [1:0]  new_prots [3] = '{2'b10, 2'b00, 2'b11};
+
+    bring_up();
+    u_axi.set_b(1, 6, 0);
+    for (int round = 0; round < 3; round++) begin
+      int          lines[$];
+      int          target;
+      logic [47:0] old_addr;
+      logic [47:0] new_addr;
+      int          old_pairs;
+      int          new_pairs;
+      int          mixed;
+      int          late_old;
+
+      target   = targets[round];
+      old_addr = db_addr(target) ^ 48'h0000_0100_0000;
+      new_addr = db_addr(target) ^ 48'h0000_0200_0000;
+      phase($sformatf("prot_rewrite: pair of target %0d rewritten with its messages queued", target));
+      for (int i = 0; i < 96; i++)
+        lines.push_back(i * 21 + round);
+      send_doorbell(target, old_addr, old_prots[round]);
+      foreach (lines[i])
+        send_line(lines[i], word_for(target, 1'b1, 1'b0, 1'b1));
+      link_idle();
+
+      u_axi.hold(1'b1, 1'b1, 1'b0);
+      pulse_lines(lines, 15.0);
+      #(3000.0);
+      send_doorbell(target, new_addr, new_prots[round]);
+      link_idle();
+      #(200.0);
+      u_axi.hold(1'b0, 1'b0, 1'b0);
+      drain(20.0);
+      expect_each(lines, 1, "lines queued across the rewrite");
+
+      old_pairs = 0;
+      new_pairs = 0;
+      mixed     = 0;
+      late_old  = 0;
+      foreach (m.sent_log[i]) begin
+        sent_t sent;
+        sent = m.sent_log[i];
+        if (sent.addr == old_addr && sent.prot == {1'b0, old_prots[round]}) begin
+          old_pairs++;
+          if (new_pairs > 0)
+            late_old++;
+        end else if (sent.addr == new_addr && sent.prot == {1'b0, new_prots[round]}) begin
+          new_pairs++;
+        end else begin
+          mixed++;
+          if (mixed <= 6)
+            fail($sformatf("line %0d sent to %h with prot %b: neither the old pair (%h, %b) nor the new (%h, %b)",
+                           sent.line, sent.addr, sent.prot, old_addr, old_prots[round],
+                           new_addr, new_prots[round]));
+        end
+      end
+      $display("REWRITE target %0d: %0d messages with the old pair, %0d with the new", target,
+               old_pairs, new_pairs);
+      if (old_pairs < 20)
+        fail($sformatf("target %0d: %0d messages kept the old pair, so fewer than 20 were queued at the rewrite",
+                       target, old_pairs));
+      else if (new_pairs == 0)
+        fail($sformatf("target %0d: no message took the new pair", target));
+      else if (late_old > 0)
+        fail($sformatf("target %0d: %0d messages with the old pair left after one with the new", target,
+                       late_old));
+      else if (mixed == 0)
+        note_check($sformatf("target %0d rewritten with messages queued: %0d old pairs, then %0d new, none mixed",
+                             target, old_pairs, new_pairs));
+    end
+  endtask
+
+  // ==========================================================================
+  // prot_reset: rst_core_n in mid-traffic with attributes set
+  // ==========================================================================
+
+  // After the reset one half of the targets is written again, some with the
+  // bits at 0 and some with new bits. The other half sends to its reset
+  // doorbell, address 0 with attribute 00. The halves swap in the second
+  // round, so every target's reset value is seen once.
+  task automatic test_prot_reset();
+    int probes[$];
+
+    bring_up();
+    u_axi.set_stalls(20, 20);
+    u_axi.set_b(1, 12, 0);
+    for (int t = 0; t < NT; t++)
+      for (int k = 0; k < 2; k++)
+        probes.push_back(t + k * 256);
+
+    for (int round = 0; round < 2; round++) begin
+      logic [47:0] addr [NT];
+      logic [1:0]  prot [NT];
+      int          per_target [NT];
+      int          attributed;
+      int          wrong;
+      int          first_kept;
+
+      phase($sformatf("prot_reset: %0d-cycle rst_core_n in mid-traffic, attributes set",
+                      round == 0 ? 40 : 16));
+      for (int t = 0; t < NT; t++)
+        send_doorbell(t, db_addr(t), 2'(1 + (t + round) % 3));
+      program_range(0, 512, -1, 4, 1'b1);
+      link_idle();
+      traffic_lines(0, 512);
+      u_lines.pulses_per_ns = 0.3;
+      u_lines.traffic_on    = 1'b1;
+      jitter_ns(1500.0, 100.0);
+      attributed = 0;
+      foreach (m.sent_log[i])
+        if (m.sent_log[i].prot != 3'b000)
+          attributed++;
+      if (attributed == 0)
+        fail("no message carried an attribute before the reset, so the case was not reached");
+      @(posedge clk_div2_out);
+      #(real'(round) * core_ns / 2.0 + 0.15);
+      core_reset(round == 0 ? 40 : 16);
+      u_lines.traffic_stop();
+      m.clear_counts();
+
+      first_kept = (round == 0) ? 0 : NT / 2;
+      phase($sformatf("prot_reset: targets %0d to %0d left at their reset doorbell", first_kept,
+                      first_kept + NT / 2 - 1));
+      wait_cfg_ready();
+      for (int t = 0; t < NT; t++) begin
+        addr[t]       = '0;
+        prot[t]       = 2'b00;
+        per_target[t] = 0;
+        if (t < first_kept || t >= first_kept + NT / 2) begin
+          addr[t] = db_addr(t) ^ 48'h0000_0400_0000;
+          prot[t] = (t % 2 == 0) ? 2'b00 : 2'(1 + (t + round) % 3);
+          send_doorbell(t, addr[t], prot[t]);
+        end
+      end
+      program_range(0, 512, -1, 4, 1'b1);
+      link_idle();
+      u_lines.traffic_on = 1'b1;
+      #(1200.0);
+      u_lines.traffic_stop();
+      pulse_lines(probes, 15.0);
+      drain(20.0);
+
+      foreach (m.sent_log[i])
+        if (m.sent_log[i].target >= 0)
+          per_target[m.sent_log[i].target]++;
+      for (int t = first_kept; t < first_kept + NT / 2; t++)
+        if (per_target[t] == 0)
+          fail($sformatf("target %0d sent nothing after the reset, so its reset doorbell went unchecked", t));
+      check_pairs(addr, prot, "after the reset", wrong);
+      if (wrong == 0)
+        note_check($sformatf("after a %0d-cycle reset: %0d messages, targets %0d to %0d at address 0 with attribute 00",
+                             round == 0 ? 40 : 16, m.sent_log.size(), first_kept, first_kept + NT / 2 - 1));
+    end
+
+    // rst_aon_n alone, with targets sleeping after each wake
+    begin
+      logic [47:0] addr [NT];
+      logic [1:0]  prot [NT];
+      int          per_target [NT];
+      int          attributed;
+      int          unplaced;
+      int          wrong;
+
+      phase("prot_reset: rst_aon_n alone in mid-traffic, attributes set");
+      for (int t = 0; t < NT; t++) begin
+        addr[t]       = db_addr(t) ^ 48'h0000_1000_0000;
+        prot[t]       = 2'(1 + t % 3);
+        per_target[t] = 0;
+        send_doorbell(t, addr[t], prot[t]);
+      end
+      link_idle();
+      for (int t = 0; t < NT; t += 3)
+        u_pmc.sleep_after[t] = 1'b1;
+      u_lines.traffic_on = 1'b1;
+      jitter_ns(1500.0, 100.0);
+      attributed = 0;
+      foreach (m.sent_log[i])
+        if (m.sent_log[i].prot != 3'b000)
+          attributed++;
+      if (attributed == 0)
+        fail("no message carried an attribute before rst_aon_n, so the case was not reached");
+      aon_reset(5);
+      m.clear_counts();
+      jitter_ns(1200.0, 100.0);
+      u_lines.traffic_stop();
+      for (int t = 0; t < NT; t++)
+        u_pmc.sleep_after[t] = 1'b0;
+      pulse_lines(probes, 15.0);
+      drain(30.0);
+
+      unplaced = 0;
+      foreach (m.sent_log[i]) begin
+        if (m.sent_log[i].target >= 0)
+          per_target[m.sent_log[i].target]++;
+        else
+          unplaced++;
+      end
+      if (unplaced > 0)
+        fail($sformatf("%0d messages after rst_aon_n carried no written pair", unplaced));
+      for (int t = 0; t < NT; t++)
+        if (per_target[t] == 0)
+          fail($sformatf("target %0d sent nothing after rst_aon_n, so its attribute went unchecked", t));
+      check_pairs(addr, prot, "after rst_aon_n alone", wrong);
+      if (wrong == 0 && unplaced == 0)
+        note_check($sformatf("after rst_aon_n alone: %0d messages, every target with the pair written before it",
+                             m.sent_log.size()));
+    end
+    u_axi.set_stalls(0, 0);
+  endtask
+
+  // ==========================================================================
+  // prot_ignored: doorbell writes to targets at or above N_TARGET
+  // ==========================================================================
+
+  // Each ignored write carries the complement of the attribute that its
+  // target number modulo 16 or N_TARGET would have.
+  task automatic test_prot_ignored();
+    logic [47:0] addr [NT];
+    logic [1:0]  prot [NT];
+    int          probes[$];
+    int          wrong;
+
+    bring_up();
+    u_axi.set_b(1, 6, 0);
+    for (int t = 0; t < NT; t++) begin
+      addr[t] = db_addr(t);
+      prot[t] = prot_of(t);
+      send_doorbell(t, addr[t], prot[t]);
+      for (int k = 0; k < 4; k++) begin
+        probes.push_back(t * 160 + 11 + k * 3);
+        send_line(t * 160 + 11 + k * 3, word_for(t, 1'b1, 1'b0, 1'b1));
+      end
+    end
+    link_idle();
+
+    phase("prot_ignored: every target's pair before the ignored writes");
+    pulse_lines(probes, 15.0);
+    drain(5.0);
+    expect_each(probes, 1, "probes before the ignored writes");
+    check_pairs(addr, prot, "before the ignored writes", wrong);
+
+    phase("prot_ignored: writes to targets N_TARGET to 31 with messages queued");
+    u_axi.hold(1'b1, 1'b1, 1'b0);
+    pulse_lines(probes, 15.0);
+    #(500.0);
+    for (int t = NT; t < 32; t++)
+      send_doorbell(t, 48'hbad0_0000_0000 | (48'(t) << 8), ~prot_of(t));
+    link_idle();
+    u_axi.hold(1'b0, 1'b0, 1'b0);
+    pulse_lines(probes, 15.0);
+    drain(10.0);
+    expect_each(probes, 2, "probes around the ignored writes");
+    check_pairs(addr, prot, "around the ignored writes", wrong);
+    if (wrong == 0)
+      note_check($sformatf("%0d writes to targets %0d to 31 with attributes changed no pair", 32 - NT, NT));
+
+    // The link keeps the attribute of the ignored write until the next one
+    phase("prot_ignored: a valid write right after an ignored one");
+    send_doorbell(NT + 3, 48'hbad1_0000_0000, 2'b11);
+    addr[3] = db_addr(3) ^ 48'h0000_0800_0000;
+    prot[3] = 2'b00;
+    send_doorbell(3, addr[3], prot[3]);
+    send_doorbell(NT + 7, 48'hbad1_0000_0100, 2'b10);
+    addr[7] = db_addr(7) ^ 48'h0000_0800_0000;
+    prot[7] = 2'b01;
+    send_doorbell(7, addr[7], prot[7]);
+    link_idle();
+    pulse_lines(probes, 15.0);
+    drain(5.0);
+    expect_each(probes, 1, "probes after valid writes beside ignored ones");
+    check_pairs(addr, prot, "after valid writes beside ignored ones", wrong);
+    if (wrong == 0)
+      note_check("targets 3 and 7 took their own bits from writes that followed ignored ones");
+  endtask
+
+  // ==========================================================================
+  // prot_refused: a doorbell that refuses one attribute
+  // ==========================================================================
+
+  // The slave answers SLVERR to writes at the target's doorbell with the bad
+  // attribute. Each refused line is parked again, woken and refused again,
+  // until software writes the good attribute.
+  task automatic refused_case(int target, logic [1:0] bad, logic [1:0] good, string what);
+    int      lines[$];
+    int      level_line;
+    int      wakes_before;
+    int      fewest;
+    int      wrong;
+    int      last_old;
+    int      worst_wakes;
+    realtime start;
+
+    phase($sformatf("prot_refused: %s, target %0d", what, target));
+    for (int i = 0; i < 6; i++)
+      lines.push_back(target * 150 + 20 + i * 37);
+    level_line = target * 150 + 5;
+    send_doorbell(target, db_addr(target), bad);
+    foreach (lines[i])
+      send_line(lines[i], word_for(target, 1'b1, 1'b0, 1'b1));
+    send_line(level_line, word_for(target, 1'b1, 1'b1, 1'b1));
+    link_idle();
+    u_axi.refuse(1'b1, db_addr(target), {1'b0, bad});
+    wakes_before = u_pmc.wakes[target];
+
+    pulse_lines(lines, 15.0);
+    u_lines.set(level_line, 1'b1);
+    lines.push_back(level_line);
+    start  = $realtime;
+    fewest = 0;
+    while (fewest < 2 && $realtime - start < 10000.0) begin
+      @(posedge clk_div2_out);
+      fewest = 2;
+      foreach (lines[i])
+        if (m.refused[lines[i]] < fewest)
+          fewest = m.refused[lines[i]];
+    end
+    if (fewest < 2)
+      fail($sformatf("%s: a line was refused fewer than twice in 10 us", what));
+    if (u_pmc.wakes[target] == wakes_before)
+      fail($sformatf("%s: no wake of target %0d after the refusals", what, target));
+
+    send_doorbell(target, db_addr(target), good);
+    link_idle();
+    drain(20.0);
+    u_axi.refuse(1'b0, '0, '0);
+
+    wrong = 0;
+    foreach (lines[i]) begin
+      int tries;
+      int last;
+      tries = 0;
+      last  = -1;
+      foreach (m.sent_log[j]) begin
+        if (m.sent_log[j].line == lines[i]) begin
+          tries++;
+          last = j;
+        end
+      end
+      if (m.delivered[lines[i]] != 1 || m.refused[lines[i]] < 2 || last < 0 ||
+          m.sent_log[last].prot != {1'b0, good} || tries != m.refused[lines[i]] + 1) begin
+        wrong++;
+        if (wrong <= 6)
+          fail($sformatf("%s: line %0d sent %0d times, refused %0d, delivered %0d, last with prot %b",
+                         what, lines[i], tries, m.refused[lines[i]], m.delivered[lines[i]],
+                         last < 0 ? 3'bxxx : m.sent_log[last].prot));
+      end
+    end
+    if (wrong == 0)
+      note_check($sformatf("%s: %0d lines refused, parked and woken %0d times, then delivered once with prot %b",
+                           what, lines.size(), u_pmc.wakes[target] - wakes_before, {1'b0, good}));
+
+    // Delivery bound, in wake handshakes of the target counted by the model
+    // at each rise of aon_wake_ack
+    last_old = -1;
+    foreach (m.refusal_log[i])
+      if (m.refusal_log[i].target == target && m.refusal_log[i].addr == db_addr(target) &&
+          m.refusal_log[i].prot == {1'b0, bad})
+        last_old = i;
+    worst_wakes = 0;
+    if (last_old < 0) begin
+      fail($sformatf("%s: no write with prot %b was refused", what, {1'b0, bad}));
+    end else begin
+      foreach (lines[i]) begin
+        int wakes;
+        if (m.delivered_wakes[lines[i]] < 0)
+          continue;
+        wakes = m.delivered_wakes[lines[i]] - m.refusal_log[last_old].wakes;
+        if (wakes > worst_wakes)
+          worst_wakes = wakes;
+        if (wakes > 2)
+          fail($sformatf("%s: line %0d delivered %0d wake handshakes of target %0d after the last refusal with prot %b at %t ns, more than two",
+                         what, lines[i], wakes, target, {1'b0, bad}, m.refusal_log[last_old].at));
+      end
+      if (worst_wakes <= 2)
+        note_check($sformatf("%s: every line delivered within %0d wake handshake(s) after the last refusal with prot %b",
+                             what, worst_wakes, {1'b0, bad}));
+    end
+    u_lines.set(level_line, 1'b0);
+    drain(5.0);
+  endtask
+
+  task automatic test_prot_refused();
+    bring_up();
+    u_axi.set_b(1, 6, 0);
+    refused_case(7, 2'b10, 2'b00, "non-secure write to a secure doorbell");
+    refused_case(8, 2'b00, 2'b01, "unprivileged write to a privileged doorbell");
+  endtask
+
+  // ==========================================================================
+  // prot: the five protection tests in one run
+  // ==========================================================================
+
+  // Part k runs on seed+k, so +seed=13 repeats the seeds of the separate
+  // runs 13 to 17
+  task automatic test_prot();
+    int first_seed;
+    first_seed = seed;
+    test_prot_rate();
+    fresh_start(first_seed + 1);
+    test_prot_rewrite();
+    fresh_start(first_seed + 2);
+    test_prot_reset();
+    fresh_start(first_seed + 3);
+    test_prot_ignored();
+    fresh_start(first_seed + 4);
+    test_prot_refused();
+  endtask
+
   // ==========================================================================
   // Error hand-back, doorbell reset and port rate: helpers
   // ==========================================================================
@@ -2191,11 +2752,96 @@
   endtask
 
   // ==========================================================================
+  // hand_back_attr: refused attribute of one target with a full FIFO
+  // ==========================================================================
+
+  // Every target is on. The slave refuses the attribute of target r while
+  // the port is held and its messages fill the FIFO and router r, so the
+  // first 16 writes taken are all refused. The wake of r is held until the
+  // lines of r + 1 are delivered, and the good attribute is written before
+  // it.
+  task automatic test_hand_back_attr();
+    int          r_lines[$];
+    int          s_lines[$];
+    int          r;
+    int          s;
+    int          refused;
+    int          wrong;
+    bit          done;
+    realtime     wake_at;
+    logic [1:0]  bad;
+    logic [1:0]  good;
+
+    r    = $urandom_range(NT - 2);
+    s    = r + 1;
+    bad  = 2'b10;
+    good = 2'b00;
+    bring_up();
+    u_axi.set_b(2, 6, 0);
+    for (int l = 1500; l < 1620; l++)
+      r_lines.push_back(l);
+    for (int l = 100; l < 200; l++)
+      s_lines.push_back(l);
+    send_doorbell(r, db_addr(r), bad);
+    program_range(1500, 120, r, 0, 1'b1);
+    program_range(100, 100, s, 0, 1'b1);
+    link_idle();
+
+    phase($sformatf("hand_back_attr: attribute of target %0d refused, FIFO full behind a held port", r));
+    u_axi.refuse(1'b1, db_addr(r), {1'b0, bad});
+    u_pmc.hold_wake[r] = 1'b1;
+    u_axi.hold(1'b1, 1'b1, 1'b0);
+    set_lines(r_lines, 1'b1);
+    cycles(250);
+    set_lines(s_lines, 1'b1);
+    cycles(250);
+    u_axi.hold(1'b0, 1'b0, 1'b0);
+
+    wait_delivered(s_lines, hand_back_limit, $sformatf("target %0d beside refused target %0d", s, r), done);
+    if (!done) begin
+      u_pmc.hold_wake[r] = 1'b0;
+      u_axi.refuse(1'b0, '0, '0);
+      drain(2.0);
+      return;
+    end
+    foreach (r_lines[i])
+      if (m.delivered[r_lines[i]] > 0)
+        fail($sformatf("line %0d of target %0d delivered with the refused attribute", r_lines[i], r));
+
+    send_doorbell(r, db_addr(r), good);
+    link_idle();
+    u_pmc.hold_wake[r] = 1'b0;
+    wait_target_pin(r, 1'b1, 1'b1, 5000.0, $sformatf("aon_wake_ack[%0d]", r));
+    wake_at = $realtime;
+    drain(20.0);
+    u_axi.refuse(1'b0, '0, '0);
+
+    expect_each(s_lines, 1, $sformatf("lines of target %0d", s));
+    expect_each(r_lines, 1, $sformatf("lines of refused target %0d", r));
+    expect_after_wake(r_lines, wake_at, $sformatf("target %0d", r), refused);
+    if (refused < 16)
+      fail($sformatf("only %0d writes of target %0d refused, so not every ID held a refused write", refused, r));
+    wrong = 0;
+    foreach (m.sent_log[i]) begin
+      if (m.sent_log[i].target == r && m.sent_log[i].at >= wake_at && m.sent_log[i].prot != {1'b0, good}) begin
+        wrong++;
+        if (wrong <= 6)
+          fail($sformatf("line %0d sent after the wake with prot %b, not the rewritten %b",
+                         m.sent_log[i].line, m.sent_log[i].prot, {1'b0, good}));
+      end
+    end
+
+    set_lines(r_lines, 1'b0);
+    set_lines(s_lines, 1'b0);
+    drain(5.0);
+  endtask
+
+  // ==========================================================================
   // doorbell_reset: a doorbell write just before rst_core_n
   // ==========================================================================
 
-  // Target 3, address 0x0000_4000_1000
-  localparam logic [63:0] RESET_DOORBELL = 64'h2003_0000_4000_1000;
+  // Target 3, address 0x0000_4000_1000, attribute 01
+  localparam logic [63:0] RESET_DOORBELL = 64'h2103_0000_4000_1000;
 
   // rst_core_n falls 0.06 to 1.9 core cycles after the clk_div2 edge that
   // takes the write, before the next edge could clear the link's strobe.
@@ -2210,6 +2856,7 @@
     foreach (offsets[k]) begin
       realtime     edge_at;
       logic [47:0] addr;
+      logic [2:0]  prot;
       logic [63:0] data;
       int          count;
 
@@ -2236,11 +2883,13 @@
       jitter_ns(10.0, 5.0);
       u_lines.set(5, 1'b1);
       addr = '1;
+      prot = '1;
       data = '0;
       for (count = 0; count < 400 && addr === '1; count++) begin
         @(posedge clk_div2_out);
         if (s_awvalid === 1'b1 && axi_awready === 1'b1) begin
           addr = s_awaddr;
+          prot = s_awprot;
           data = s_wdata;
         end
       end
@@ -2248,11 +2897,11 @@
       expect_count(5, 1, "line 5 after the reset");
       if (addr === '1)
         fail("line 5 sent no message within 400 clk_div2 cycles of its edge");
-      else if (addr !== 48'd0 || data[10:0] !== 11'd5)
-        fail($sformatf("line %0d sent to %h after rst_core_n %0.2f core cycles after the doorbell write, not to address 0",
-                       data[10:0], addr, offsets[k]));
+      else if (addr !== 48'd0 || prot !== 3'b000 || data[10:0] !== 11'd5)
+        fail($sformatf("line %0d sent to %h with prot %b after rst_core_n %0.2f core cycles after the doorbell write, not to address 0 with prot 000",
+                       data[10:0], addr, prot, offsets[k]));
       else
-        note_check($sformatf("reset %0.2f core cycles after the doorbell write: line 5 sent to address 0",
+        note_check($sformatf("reset %0.2f core cycles after the doorbell write: line 5 sent to address 0 with prot 000",
                              offsets[k]));
       u_lines.set(5, 1'b0);
       drain(3.0, 60);
@@ -2468,6 +3117,7 @@
   function automatic void add_part(string name);
     if (name == "repairs") begin
       part_names.push_back("hand_back");
+      part_names.push_back("hand_back_attr");
       part_names.push_back("doorbell_reset");
       part_names.push_back("rate_target");
       part_names.push_back("rate_target_toggle");
@@ -2516,8 +3166,15 @@
       "collapse":   test_collapse();
       "chatter":    test_chatter();
       "one_group":  test_one_group();
-      "random":     test_random();
+      "random":     test_random_rounds();
+      "prot_rate":    test_prot_rate();
+      "prot_rewrite": test_prot_rewrite();
+      "prot_reset":   test_prot_reset();
+      "prot_ignored": test_prot_ignored();
+      "prot_refused": test_prot_refused();
+      "prot":         test_prot();
       "hand_back":          test_hand_back();
+      "hand_back_attr":     test_hand_back_attr();
       "doorbell_reset":     test_doorbell_reset();
       "rate_target":        rate_target(1'b0);
       "rate_target_toggle": rate_target(1'b1);
