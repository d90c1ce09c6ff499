diff -ruN a/rtl/top/nmc_top.sv b/rtl/top/nmc_top.sv
--- a/rtl/top/nmc_top.sv
+++ b/rtl/top/nmc_top.sv
@@ -51,7 +51,10 @@
 
   logic [15:0]          mask;
   logic                 bist_request;
+  logic                 bist_spill;
+  logic                 bist_idle;
   logic                 port_open;
+  logic                 spill_open;
   logic                 bist_active;
   logic                 bist_enable;
   logic                 bist_write;
@@ -62,9 +65,10 @@
   logic                 bist_done;
   logic                 bist_fail;
   logic [3:0]           bist_fail_mask;
-  logic                 bank_start;
+  logic                 bank_bist_start;
   logic [3:0]           bank_busy;
   logic                 drained;
+  logic                 spill_drained;
 
   logic [3:0][3:0]      lane_valid;
   logic [3:0][39:0]     lane_node;
@@ -133,6 +137,8 @@
     .clk_por_n      (clk_por_n),
     .mask           (mask),
     .bist_request   (bist_request),
+    .bist_spill     (bist_spill),
+    .bist_idle      (bist_idle),
     .bist_busy      (bist_busy),
     .bist_done      (bist_done),
     .bist_fail      (bist_fail),
@@ -190,7 +196,7 @@
       .clk          (clk_core),
       .rst_n        (clk_rst_n),
       .scan_en      (scan_en),
-      .open         (port_open),
+      .open         (spill_open),
       .clear        (bist_clear),
       .spill_valid  (spill_valid[4*sram +: 4]),
       .spill_ready  (spill_ready[4*sram +: 4]),
@@ -218,25 +224,32 @@
   assign drained = request_idle & fill_idle & (&spill_idle)
                  & ~|req_ready & ~fill_ready & ~|spill_ready;
 
+  // A spill BIST drains the spill commands alone
+  assign spill_drained = (&spill_idle) & ~|spill_ready;
+
   nmc_top_bist u_bist (
-    .clk        (clk_core),
-    .rst_n      (clk_rst_n),
-    .request    (bist_request),
-    .drained    (drained),
-    .port_open  (port_open),
-    .bank_busy  (bank_busy),
-    .bank_start (bank_start),
-    .active     (bist_active),
-    .mem_enable (bist_enable),
-    .mem_write  (bist_write),
-    .mem_addr   (bist_addr),
-    .mem_wdata  (bist_wdata),
-    .sram_rdata (spill_sram_rdata),
-    .clear      (bist_clear),
-    .busy       (bist_busy),
-    .done       (bist_done),
-    .fail       (bist_fail),
-    .fail_mask  (bist_fail_mask)
+    .clk             (clk_core),
+    .rst_n           (clk_rst_n),
+    .request         (bist_request),
+    .request_spill   (bist_spill),
+    .drained         (drained),
+    .spill_drained   (spill_drained),
+    .idle            (bist_idle),
+    .port_open       (port_open),
+    .spill_open      (spill_open),
+    .bank_busy       (bank_busy),
+    .bank_bist_start (bank_bist_start),
+    .active          (bist_active),
+    .mem_enable      (bist_enable),
+    .mem_write       (bist_write),
+    .mem_addr        (bist_addr),
+    .mem_wdata       (bist_wdata),
+    .sram_rdata      (spill_sram_rdata),
+    .clear           (bist_clear),
+    .busy            (bist_busy),
+    .done            (bist_done),
+    .fail            (bist_fail),
+    .fail_mask       (bist_fail_mask)
   );
 
   // ===========================================================================
@@ -274,7 +287,7 @@
     .ring_in_data   (ring_data[1]),
     .ring_out_valid (ring_valid[0]),
     .ring_out_data  (ring_data[0]),
-    .bist_start     (bank_start),
+    .bist_start     (bank_bist_start),
     .bist_busy      (bank_busy[0]),
     .shift_clk      (shift_clk_b0),
     .test_mode      (test_mode),
@@ -306,7 +319,7 @@
     .ring_in_data   (ring_data[2]),
     .ring_out_valid (ring_valid[1]),
     .ring_out_data  (ring_data[1]),
-    .bist_start     (bank_start),
+    .bist_start     (bank_bist_start),
     .bist_busy      (bank_busy[1]),
     .shift_clk      (shift_clk_b1),
     .test_mode      (test_mode),
@@ -338,7 +351,7 @@
     .ring_in_data   (ring_data[3]),
     .ring_out_valid (ring_valid[2]),
     .ring_out_data  (ring_data[2]),
-    .bist_start     (bank_start),
+    .bist_start     (bank_bist_start),
     .bist_busy      (bank_busy[2]),
     .shift_clk      (shift_clk_b2),
     .test_mode      (test_mode),
@@ -370,7 +383,7 @@
     .ring_in_data   (ring_data[4]),
     .ring_out_valid (ring_valid[3]),
     .ring_out_data  (ring_data[3]),
-    .bist_start     (bank_start),
+    .bist_start     (bank_bist_start),
     .bist_busy      (bank_busy[3]),
     .shift_clk      (shift_clk_b3),
     .test_mode      (test_mode),
diff -ruN a/rtl/top/nmc_top_bist.sv b/rtl/top/nmc_top_bist.sv
--- a/rtl/top/nmc_top_bist.sv
+++ b/rtl/top/nmc_top_bist.sv
@@ -5,10 +5,14 @@
   input  logic             clk,
   input  logic            rst_n,
   input  logic            request,
+  input  logic            request_spill,
   input  logic            drained,
+  input  logic            spill_drained,
+  output logic            idle,
   output logic            port_open,
+  output logic            spill_open,
   input  logic [3:0]      bank_busy,
-  output logic            bank_start,
+  output logic            bank_bist_start,
   output logic            active,
   output logic            mem_enable,
   output logic            mem_write,
@@ -35,6 +39,9 @@
 
   state_t      state;
   state_t      state_next;
+  logic        bank_start;
+  logic        spill_q;
+  logic        run_ready;
   logic [2:0]  hold_q;
   logic        live;
   logic [3:0]  bank_busy_q;
@@ -63,8 +70,11 @@
     end
   end
 
-  assign live      = (hold_q == HOLD_CYCLES);
-  assign port_open = live & (state == IDLE);
+  // A spill BIST closes the spill ports alone
+  assign live       = (hold_q == HOLD_CYCLES);
+  assign idle       = (state == IDLE);
+  assign port_open  = live & ((state == IDLE) | spill_q);
+  assign spill_open = live & (state == IDLE);
 
   // ===========================================================================
   // Sequence
@@ -89,13 +99,14 @@
   end
 
   // The engine's done still shows the previous run in the start cycle.
-  assign finished = ~bank_start & march_done & (&bank_seen_q) & ~|bank_busy_q;
+  assign finished  = ~bank_start & march_done & (spill_q | ((&bank_seen_q) & ~|bank_busy_q));
+  assign run_ready = spill_q ? spill_drained : drained;
 
   always_comb begin
     state_next = state;
     case (state)
       IDLE:    if (request) state_next = DRAIN;
-      DRAIN:   if (drained) state_next = RUN;
+      DRAIN:   if (run_ready) state_next = RUN;
       RUN:     if (finished) state_next = FINISH;
       default: state_next = IDLE;
     endcase
@@ -108,11 +119,24 @@
       busy       <= 1'b0;
     end else begin
       state      <= state_next;
-      bank_start <= (state == DRAIN) & drained;
+      bank_start <= (state == DRAIN) & run_ready;
       busy       <= (state_next != IDLE);
     end
   end
 
+  // Kind of the BIST in progress, taken with the start
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      spill_q <= 1'b0;
+    end else if (state == IDLE && request) begin
+      spill_q <= request_spill;
+    end
+  end
+
+  // The start register keeps its release 1.3 name. It starts the top's
+  // engine in both kinds and reaches the banks in a whole-block BIST alone.
+  assign bank_bist_start = bank_start & ~spill_q;
+
   assign active = (state == RUN);
   assign clear  = (state == FINISH);
 
diff -ruN a/rtl/top/nmc_top_ring.sv b/rtl/top/nmc_top_ring.sv
--- a/rtl/top/nmc_top_ring.sv
+++ b/rtl/top/nmc_top_ring.sv
@@ -14,6 +14,8 @@
   input  logic        clk_por_n,
   output logic [15:0] mask,
   output logic        bist_request,
+  output logic        bist_spill,
+  input  logic        bist_idle,
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic        bist_fail,
@@ -33,10 +35,12 @@
 
   logic [15:0] ring_mask_q;
   logic        send;
-  logic [16:0] send_data;
+  logic [1:0]  send_code;
+  logic [17:0] send_data;
   logic        pending;
   logic        recv_valid;
-  logic [16:0] recv_data;
+  logic [17:0] recv_data;
+  logic        mask_load;
   logic        unused_answer_valid;
   logic        unused_answer_data;
 
@@ -64,10 +68,21 @@
   );
 
   // Every write to HASH_MASK or BIST_CTRL starts a transfer that carries
-  // both masks, so the clk copy always follows the ring copy.
+  // both masks and a code: 0 mask write, 1 whole-block start, 3 spill
+  // start, 2 no start.
   assign send = reg_write & ~pending & ((reg_addr == REG_HASH_MASK) | (reg_addr == REG_BIST_CTRL));
 
-  assign send_data = (reg_addr == REG_HASH_MASK) ? {1'b0, reg_wdata} : {reg_wdata[0], ring_mask_q};
+  always_comb begin
+    if (reg_addr == REG_HASH_MASK) begin
+      send_code = 2'd0;
+    end else if (reg_wdata[0]) begin
+      send_code = {reg_wdata[1], 1'b1};
+    end else begin
+      send_code = 2'd2;
+    end
+  end
+
+  assign send_data = (reg_addr == REG_HASH_MASK) ? {send_code, reg_wdata} : {send_code, ring_mask_q};
 
   // Ring copy of the masks, kept across a ring reset alone
   always_ff @(posedge ring_clk) begin
@@ -94,7 +109,7 @@
   // ===========================================================================
 
   nmc_cdc_command #(
-    .WIDTH        (17),
+    .WIDTH        (18),
     .ANSWER_WIDTH (1)
   ) u_command (
     .ring_clk     (ring_clk),
@@ -113,16 +128,21 @@
     .answer_in    (1'b0)
   );
 
-  // Working copy of the masks, kept across a clk reset alone
+  // Working copy of the masks, kept across a clk reset alone. A spill BIST
+  // runs under request traffic, so only a mask write or a whole-block start
+  // that the sequencer takes may change the hash in force.
+  assign mask_load = recv_valid & ((recv_data[17:16] == 2'd0) | ((recv_data[17:16] == 2'd1) & bist_idle));
+
   always_ff @(posedge clk) begin
     if (!clk_por_n) begin
       mask <= '0;
-    end else if (recv_valid) begin
+    end else if (mask_load) begin
       mask <= recv_data[15:0];
     end
   end
 
   assign bist_request = recv_valid & recv_data[16];
+  assign bist_spill   = recv_data[17];
 
   // ===========================================================================
   // BIST status to ring_clk
