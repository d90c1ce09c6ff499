diff -ruN a/rtl/bank/nmc_bank.sv b/rtl/bank/nmc_bank.sv
--- a/rtl/bank/nmc_bank.sv
+++ b/rtl/bank/nmc_bank.sv
@@ -52,6 +52,7 @@
   logic ring_clk_core;
   logic clk_rst_n;
   logic clk_por_n;
+  logic clk_transfer_rst_n;
   logic ring_rst_n_sync;
   logic ring_por_n;
 
@@ -72,14 +73,15 @@
   );
 
   nmc_resets u_resets (
-    .clk             (clk_core),
-    .ring_clk        (ring_clk_core),
-    .rst_n           (rst_n),
-    .ring_rst_n      (ring_rst_n),
-    .clk_rst_n       (clk_rst_n),
-    .clk_por_n       (clk_por_n),
-    .ring_rst_n_sync (ring_rst_n_sync),
-    .ring_por_n      (ring_por_n)
+    .clk                (clk_core),
+    .ring_clk           (ring_clk_core),
+    .rst_n              (rst_n),
+    .ring_rst_n         (ring_rst_n),
+    .clk_rst_n          (clk_rst_n),
+    .clk_por_n          (clk_por_n),
+    .clk_transfer_rst_n (clk_transfer_rst_n),
+    .ring_rst_n_sync    (ring_rst_n_sync),
+    .ring_por_n         (ring_por_n)
   );
 
   // ---------------------------------------------------------------------------
@@ -232,6 +234,7 @@
     .clk                 (clk_core),
     .clk_rst_n           (clk_rst_n),
     .clk_por_n           (clk_por_n),
+    .clk_transfer_rst_n  (clk_transfer_rst_n),
     .bank_id             (bank_id),
     .ring_in_valid       (ring_in_valid),
     .ring_in_data        (ring_in_data),
diff -ruN a/rtl/bank/nmc_bank_registers.sv b/rtl/bank/nmc_bank_registers.sv
--- a/rtl/bank/nmc_bank_registers.sv
+++ b/rtl/bank/nmc_bank_registers.sv
@@ -8,6 +8,7 @@
   input  logic       clk,
   input  logic       clk_rst_n,
   input  logic       clk_por_n,
+  input  logic       clk_transfer_rst_n,
   input  logic [1:0] bank_id,
 
   input  logic       ring_in_valid,
@@ -63,6 +64,8 @@
   // ---------------------------------------------------------------------------
 
   logic        transfer_busy;
+  logic        transfer_busy_q;
+  logic        status_busy;
   logic        write_control;
   logic        write_inject;
   logic        send;
@@ -78,17 +81,30 @@
 
   assign write_control = reg_write & (reg_addr == REG_CONTROL);
   assign write_inject  = reg_write & (reg_addr == REG_ERR_INJECT);
-  assign send          = (write_control | write_inject) & ~transfer_busy;
+  assign send          = (write_control | write_inject) & ~status_busy;
 
   // Command bits: capture, then the injection value
   assign send_data = {write_control & reg_wdata[0], write_inject ? reg_wdata[1:0] : inject_value};
 
+  // The ring copy takes the answer two edges after the acknowledge returns.
+  // The node reads busy until then, because a CONTROL write in that gap
+  // would carry the old copy, such as a value that a clk reset dropped.
+  always_ff @(posedge ring_clk) begin
+    if (!ring_por_n) begin
+      transfer_busy_q <= 1'b0;
+    end else begin
+      transfer_busy_q <= transfer_busy;
+    end
+  end
+
+  assign status_busy = transfer_busy | transfer_busy_q | answer_valid;
+
   // The ring copy reads back at once and is then set to the value that the
   // clk side answers, which differs only when a clk reset dropped the write.
   always_ff @(posedge ring_clk) begin
     if (!ring_por_n) begin
       inject_value <= '0;
-    end else if (send && write_inject) begin
+    end else if (ring_rst_n && send && write_inject) begin
       inject_value <= reg_wdata[1:0];
     end else if (answer_valid && !transfer_busy) begin
       inject_value <= answer_data[33:32];
@@ -108,7 +124,7 @@
     .answer_valid (answer_valid),
     .answer_data  (answer_data),
     .clk          (clk),
-    .clk_rst_n    (clk_rst_n),
+    .clk_rst_n    (clk_transfer_rst_n),
     .clk_por_n    (clk_por_n),
     .recv_valid   (recv_valid),
     .recv_data    (recv_data),
@@ -207,7 +223,7 @@
     case (reg_addr)
       REG_ID:                reg_rdata = ID_BASE + 16'(bank_id);
       REG_ERR_INJECT:        reg_rdata = {14'd0, inject_value};
-      REG_STATUS:            reg_rdata = {7'd0, fail_shown, |fail_shown, done_sync, busy_sync, transfer_busy};
+      REG_STATUS:            reg_rdata = {7'd0, fail_shown, |fail_shown, done_sync, busy_sync, status_busy};
       REG_ECC_CORRECTED:     reg_rdata = answer_data[15:0];
       REG_ECC_UNCORRECTABLE: reg_rdata = answer_data[31:16];
       default:               reg_rdata = '0;
diff -ruN a/rtl/common/nmc_cdc_command.sv b/rtl/common/nmc_cdc_command.sv
--- a/rtl/common/nmc_cdc_command.sv
+++ b/rtl/common/nmc_cdc_command.sv
@@ -96,11 +96,12 @@
   assign recv_valid = clk_rst_n & (request_clk ^ acknowledge);
 
   // Acknowledge and held answer
-  // During a clk reset alone the acknowledge follows the request, so a
-  // transfer pending at reset is dropped and never replayed afterwards.
+  // In any reset the acknowledge follows the request, so a transfer pending
+  // at reset is dropped and never replayed afterwards. It is not cleared in
+  // a power-up reset either, because the ring side clears its request later.
   always_ff @(posedge clk) begin
     if (!clk_por_n) begin
-      acknowledge <= 1'b0;
+      acknowledge <= request_clk;
       held_answer <= '0;
     end else if (!clk_rst_n) begin
       acknowledge <= request_clk;
diff -ruN a/rtl/common/nmc_resets.sv b/rtl/common/nmc_resets.sv
--- a/rtl/common/nmc_resets.sv
+++ b/rtl/common/nmc_resets.sv
@@ -8,12 +8,17 @@
   input  logic ring_rst_n,
   output logic clk_rst_n,
   output logic clk_por_n,
+  output logic clk_transfer_rst_n,
   output logic ring_rst_n_sync,
   output logic ring_por_n
 );
 
   logic ring_rst_n_clk;
-  logic rst_n_ring;
+  logic ring_rst_n_own;
+  logic por_request;
+  logic por_request_ring;
+  logic por_ack;
+  logic por_ack_clk;
 
   // Own domain
   nmc_reset_sync u_clk_rst (
@@ -25,26 +30,50 @@
   nmc_reset_sync u_ring_rst (
     .clk         (ring_clk),
     .rst_n_async (ring_rst_n),
-    .rst_n_sync  (ring_rst_n_sync)
+    .rst_n_sync  (ring_rst_n_own)
   );
 
-  // Other domain
+  // Ring reset seen from clk
   nmc_reset_sync u_ring_rst_clk (
     .clk         (clk),
     .rst_n_async (ring_rst_n),
     .rst_n_sync  (ring_rst_n_clk)
   );
 
-  nmc_reset_sync u_rst_ring (
-    .clk         (ring_clk),
-    .rst_n_async (rst_n),
-    .rst_n_sync  (rst_n_ring)
+  // Both in reset
+  // The clk domain alone decides, and the ring side follows that decision
+  // through a request and acknowledge, so the two domains never disagree on
+  // whether a power-up reset took place. The decision falls inside the clk
+  // domain's own reset, so the working copies clear while the ports are shut.
+  assign clk_por_n = clk_rst_n | ring_rst_n_clk;
+
+  always_ff @(posedge clk) begin
+    por_request <= ~clk_por_n | (por_request & ~por_ack_clk);
+  end
+
+  nmc_sync u_por_request_sync (
+    .clk     (ring_clk),
+    .d_async (por_request),
+    .q       (por_request_ring)
   );
 
-  // Both in reset
-  // Kept combinational so that a power-up reset is never asserted while the
-  // own-domain reset is released, which the crossing logic relies on.
-  assign clk_por_n  = clk_rst_n | ring_rst_n_clk;
-  assign ring_por_n = ring_rst_n_sync | rst_n_ring;
+  always_ff @(posedge ring_clk) begin
+    por_ack <= por_request_ring;
+  end
+
+  nmc_sync u_por_ack_sync (
+    .clk     (clk),
+    .d_async (por_ack),
+    .q       (por_ack_clk)
+  );
+
+  // The ring side clears while the request lasts, and its nodes stay in
+  // reset meanwhile, so that no register write is lost to the clearing.
+  assign ring_por_n      = ~por_request_ring;
+  assign ring_rst_n_sync = ring_rst_n_own & ring_por_n;
+
+  // The clk side of a transfer takes no command until the ring side has
+  // cleared its request and that request has crossed back.
+  assign clk_transfer_rst_n = clk_rst_n & ~por_request & ~por_ack_clk;
 
 endmodule
diff -ruN a/rtl/top/nmc_top.sv b/rtl/top/nmc_top.sv
--- a/rtl/top/nmc_top.sv
+++ b/rtl/top/nmc_top.sv
@@ -46,6 +46,7 @@
   logic                 ring_clk_core;
   logic                 clk_rst_n;
   logic                 clk_por_n;
+  logic                 clk_transfer_rst_n;
   logic                 ring_rst_n_sync;
   logic                 ring_por_n;
 
@@ -110,14 +111,15 @@
   );
 
   nmc_resets u_resets (
-    .clk             (clk_core),
-    .ring_clk        (ring_clk_core),
-    .rst_n           (rst_n),
-    .ring_rst_n      (ring_rst_n),
-    .clk_rst_n       (clk_rst_n),
-    .clk_por_n       (clk_por_n),
-    .ring_rst_n_sync (ring_rst_n_sync),
-    .ring_por_n      (ring_por_n)
+    .clk                (clk_core),
+    .ring_clk           (ring_clk_core),
+    .rst_n              (rst_n),
+    .ring_rst_n         (ring_rst_n),
+    .clk_rst_n          (clk_rst_n),
+    .clk_por_n          (clk_por_n),
+    .clk_transfer_rst_n (clk_transfer_rst_n),
+    .ring_rst_n_sync    (ring_rst_n_sync),
+    .ring_por_n         (ring_por_n)
   );
 
   // ===========================================================================
@@ -125,24 +127,25 @@
   // ===========================================================================
 
   nmc_top_ring u_ring (
-    .ring_clk       (ring_clk_core),
-    .ring_rst_n     (ring_rst_n_sync),
-    .ring_por_n     (ring_por_n),
-    .ring_in_valid  (ring_in_valid),
-    .ring_in_data   (ring_in_data),
-    .ring_out_valid (ring_valid[4]),
-    .ring_out_data  (ring_data[4]),
-    .clk            (clk_core),
-    .clk_rst_n      (clk_rst_n),
-    .clk_por_n      (clk_por_n),
-    .mask           (mask),
-    .bist_request   (bist_request),
-    .bist_spill     (bist_spill),
-    .bist_idle      (bist_idle),
-    .bist_busy      (bist_busy),
-    .bist_done      (bist_done),
-    .bist_fail      (bist_fail),
-    .bist_fail_mask (bist_fail_mask)
+    .ring_clk           (ring_clk_core),
+    .ring_rst_n         (ring_rst_n_sync),
+    .ring_por_n         (ring_por_n),
+    .ring_in_valid      (ring_in_valid),
+    .ring_in_data       (ring_in_data),
+    .ring_out_valid     (ring_valid[4]),
+    .ring_out_data      (ring_data[4]),
+    .clk                (clk_core),
+    .clk_transfer_rst_n (clk_transfer_rst_n),
+    .clk_por_n          (clk_por_n),
+    .mask               (mask),
+    .bist_request       (bist_request),
+    .bist_spill         (bist_spill),
+    .bist_idle          (bist_idle),
+    .bist_load          (bank_bist_start),
+    .bist_busy          (bist_busy),
+    .bist_done          (bist_done),
+    .bist_fail          (bist_fail),
+    .bist_fail_mask     (bist_fail_mask)
   );
 
   // ===========================================================================
diff -ruN a/rtl/top/nmc_top_ring.sv b/rtl/top/nmc_top_ring.sv
--- a/rtl/top/nmc_top_ring.sv
+++ b/rtl/top/nmc_top_ring.sv
@@ -10,12 +10,13 @@
   output logic        ring_out_valid,
   output logic [7:0]  ring_out_data,
   input  logic        clk,
-  input  logic        clk_rst_n,
+  input  logic        clk_transfer_rst_n,
   input  logic        clk_por_n,
   output logic [15:0] mask,
   output logic        bist_request,
   output logic        bist_spill,
   input  logic        bist_idle,
+  input  logic        bist_load,
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic        bist_fail,
@@ -40,7 +41,9 @@
   logic        pending;
   logic        recv_valid;
   logic [17:0] recv_data;
-  logic        mask_load;
+  logic        mask_write;
+  logic        start_take;
+  logic [15:0] start_mask;
   logic        unused_answer_valid;
   logic        unused_answer_data;
 
@@ -121,7 +124,7 @@
     .answer_valid (unused_answer_valid),
     .answer_data  (unused_answer_data),
     .clk          (clk),
-    .clk_rst_n    (clk_rst_n),
+    .clk_rst_n    (clk_transfer_rst_n),
     .clk_por_n    (clk_por_n),
     .recv_valid   (recv_valid),
     .recv_data    (recv_data),
@@ -131,13 +134,27 @@
   // Working copy of the masks, kept across a clk reset alone. A spill BIST
   // runs under request traffic, so only a mask write or a whole-block start
   // that the sequencer takes may change the hash in force.
-  assign mask_load = recv_valid & ((recv_data[17:16] == 2'd0) | ((recv_data[17:16] == 2'd1) & bist_idle));
+  assign mask_write = recv_valid & (recv_data[17:16] == 2'd0);
+  assign start_take = recv_valid & (recv_data[17:16] == 2'd1) & bist_idle;
+
+  // The ports take requests and fills for a cycle after the start is taken,
+  // and these must be steered with the old masks, so a whole-block start
+  // loads the working copy only at the bank start, once the drain is over.
+  always_ff @(posedge clk) begin
+    if (!clk_por_n) begin
+      start_mask <= '0;
+    end else if (mask_write || start_take) begin
+      start_mask <= recv_data[15:0];
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!clk_por_n) begin
       mask <= '0;
-    end else if (mask_load) begin
+    end else if (mask_write) begin
       mask <= recv_data[15:0];
+    end else if (bist_load) begin
+      mask <= start_mask;
     end
   end
 
