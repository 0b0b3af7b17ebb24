diff --git rtl/iag_axi_wr.sv rtl/iag_axi_wr.sv
index eeecf90..821727c 100644
--- rtl/iag_axi_wr.sv
+++ rtl/iag_axi_wr.sv
@@ -208,12 +208,17 @@ module iag_axi_wr
   assign axi_awburst  = 2'b01;
   assign axi_awlock   = 1'b0;
   assign axi_awcache  = 4'b0000;
-  assign axi_awprot   = 3'b000;
+  // The attribute travels in the data word's bits [22:21], loaded with the
+  // rest of the message at load and held until both AW and W are taken;
+  // those bits are zero in the message format, so axi_wdata clears them.
+  // W has no reset, so the attribute shows only with axi_awvalid, which
+  // keeps axi_awprot at 000 from reset as in release 1.0.
+  assign axi_awprot   = {1'b0, w_data_q[22:21] & {2{axi_awvalid}}};
   assign axi_awqos    = 4'd0;
   assign axi_awregion = 4'd0;
 
   assign axi_wvalid   = w_valid_q && rst_n;
-  assign axi_wdata    = w_data_q;
+  assign axi_wdata    = {w_data_q[63:23], 2'b00, w_data_q[20:0]};
   assign axi_wstrb    = 8'hff;
   assign axi_wlast    = 1'b1;
 
diff --git rtl/iag_cfg_link.sv rtl/iag_cfg_link.sv
index f769950..6b26354 100644
--- rtl/iag_cfg_link.sv
+++ rtl/iag_cfg_link.sv
@@ -26,7 +26,8 @@ module iag_cfg_link
   // doorbell writes to the routers
   output logic                db_valid,
   output logic [TGT_W-1:0]    db_target,
-  output logic [ADDR_W-1:0]   db_addr
+  output logic [ADDR_W-1:0]   db_addr,
+  output logic [1:0]          db_prot
 );
 
   localparam logic [3:0] OP_WRITE_LINES    = 4'h1;
@@ -78,6 +79,7 @@ module iag_cfg_link
   logic               db_valid_q;
   logic [TGT_W-1:0]   db_target_q;
   logic [ADDR_W-1:0]  db_addr_q;
+  logic [1:0]         db_prot_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -85,11 +87,14 @@ module iag_cfg_link
       db_valid_q  <= 1'b0;
       db_target_q <= '0;
       db_addr_q   <= '0;
+      db_prot_q   <= '0;
     end else begin
       db_valid_q <= take && !in_data_q && header_op == OP_WRITE_DOORBELL;
       if (take && !in_data_q && header_op == OP_WRITE_DOORBELL) begin
         db_target_q <= cfg_data[52:48];
         db_addr_q   <= cfg_data[ADDR_W-1:0];
+        // [57] non-secure, [56] privileged: axi_awprot[1:0]
+        db_prot_q   <= cfg_data[57:56];
       end
       if (take && !in_data_q && header_op == OP_WRITE_ENABLE)
         group_en_q <= cfg_data[N_GROUP-1:0];
@@ -100,6 +105,7 @@ module iag_cfg_link
   assign db_valid  = db_valid_q;
   assign db_target = db_target_q;
   assign db_addr   = db_addr_q;
+  assign db_prot   = db_prot_q;
 
   // ==========================================================================
   // Line write buffer
diff --git rtl/iag_msg_fifo.sv rtl/iag_msg_fifo.sv
index f2c6c8a..374c3e8 100644
--- rtl/iag_msg_fifo.sv
+++ rtl/iag_msg_fifo.sv
@@ -19,6 +19,7 @@ module iag_msg_fifo
   input  logic [N_TARGET-1:0][31:0]         msg_event_id,
   input  logic [N_TARGET-1:0][4:0]          msg_count,
   input  logic [N_TARGET-1:0][ADDR_W-1:0]   msg_addr,
+  input  logic [N_TARGET-1:0][1:0]          msg_prot,
   output logic [N_TARGET-1:0]               msg_pop,
 
   // head entry to the AXI port
@@ -143,7 +144,7 @@ module iag_msg_fifo
     for (int r = 0; r < N_TARGET; r++) begin
       if (pick[r]) begin
         pick_attr = pick_attr | {msg_addr[r], TGT_W'(r), msg_line[r]};
-        pick_data = pick_data | {msg_event_id[r], 11'd0, msg_count[r], 5'd0, msg_line[r]};
+        pick_data = pick_data | {msg_event_id[r], 9'd0, msg_prot[r], msg_count[r], 5'd0, msg_line[r]};
       end
     end
   end
diff --git rtl/iag_router.sv rtl/iag_router.sv
index 9c132fd..826751e 100644
--- rtl/iag_router.sv
+++ rtl/iag_router.sv
@@ -44,11 +44,13 @@ module iag_router
   output logic [31:0]                      msg_event_id,
   output logic [4:0]                       msg_count,
   output logic [ADDR_W-1:0]                msg_addr,
+  output logic [1:0]                       msg_prot,
   input  logic                             msg_pop,
 
   // doorbell write
   input  logic                             db_valid,
   input  logic [ADDR_W-1:0]                db_addr,
+  input  logic [1:0]                       db_prot,
 
   // deferred region
   output logic                             dq_wr_valid,
@@ -129,6 +131,7 @@ module iag_router
   logic [LINE_W-1:0]                       refused_line_q;
   logic [3:0]                              refused_timer_q;
   logic [ADDR_W-1:0]                       doorbell_q;
+  logic [1:0]                              doorbell_prot_q;
 
   // re-park holding register
   logic                                    rp_ready_q;
@@ -634,6 +637,7 @@ module iag_router
       refuse_any_q    <= 1'b0;
       refused_timer_q <= '0;
       doorbell_q      <= '0;
+      doorbell_prot_q <= '0;
       push_ahead_q    <= '0;
     end else begin
       for (int e = 0; e < N_ENTRY; e++) begin
@@ -668,8 +672,10 @@ module iag_router
       else if (refused_live)
         refused_timer_q <= refused_timer_q - 4'd1;
 
-      if (db_valid && ph_div2)
-        doorbell_q <= db_addr;
+      if (db_valid && ph_div2) begin
+        doorbell_q      <= db_addr;
+        doorbell_prot_q <= db_prot;
+      end
     end
   end
 
@@ -913,6 +919,7 @@ module iag_router
   assign msg_event_id = ent_event_id_q[msg_entry_q];
   assign msg_count    = ent_count_q[msg_entry_q];
   assign msg_addr     = doorbell_q;
+  assign msg_prot     = doorbell_prot_q;
 
   assign dq_wr_valid  = dq_wr_valid_q;
   assign dq_wr_addr   = DQ_ADDR_W'(tail_word_q);
diff --git rtl/iag_top.sv rtl/iag_top.sv
index 212db7a..49f0024 100644
--- rtl/iag_top.sv
+++ rtl/iag_top.sv
@@ -111,6 +111,7 @@ module iag_top
   logic                  db_valid;
   logic [TGT_W-1:0]      db_target;
   logic [ADDR_W-1:0]     db_addr;
+  logic [1:0]            db_prot;
 
   iag_cfg_link u_cfg_link (
     .clk        (clk_div2),
@@ -126,7 +127,8 @@ module iag_top
     .lw_ready   (lw_ready),
     .db_valid   (db_valid),
     .db_target  (db_target),
-    .db_addr    (db_addr)
+    .db_addr    (db_addr),
+    .db_prot    (db_prot)
   );
 
   // ==========================================================================
@@ -324,6 +326,7 @@ module iag_top
   logic [N_TARGET-1:0][31:0]           msg_event_id;
   logic [N_TARGET-1:0][4:0]            msg_count;
   logic [N_TARGET-1:0][ADDR_W-1:0]     msg_addr;
+  logic [N_TARGET-1:0][1:0]            msg_prot;
   logic [N_TARGET-1:0]                 msg_pop;
 
   logic [N_TARGET-1:0]                 dq_wr_valid;
@@ -379,9 +382,11 @@ module iag_top
       .msg_event_id (msg_event_id[r]),
       .msg_count    (msg_count[r]),
       .msg_addr     (msg_addr[r]),
+      .msg_prot     (msg_prot[r]),
       .msg_pop      (msg_pop[r]),
       .db_valid     (db_valid && (db_target == r[TGT_W-1:0])),
       .db_addr      (db_addr),
+      .db_prot      (db_prot),
       .dq_wr_valid  (dq_wr_valid[r]),
       .dq_wr_addr   (dq_wr_addr[r]),
       .dq_wr_data   (dq_wr_data[r]),
@@ -446,6 +451,7 @@ module iag_top
     .msg_event_id (msg_event_id),
     .msg_count    (msg_count),
     .msg_addr     (msg_addr),
+    .msg_prot     (msg_prot),
     .msg_pop      (msg_pop),
     .ff_valid     (ff_valid),
     .ff_ready     (ff_ready),
