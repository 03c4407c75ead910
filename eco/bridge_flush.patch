--- a/rtl/bridge_ring.sv
+++ b/rtl/bridge_ring.sv
@@ -29,7 +29,9 @@
   output logic        replay_window,       // the last access may need a replay after a tx reset
   input  logic        acknowledge,         // tx_clk domain
   input  logic [31:0] return_data,         // tx_clk domain, held while acknowledge is high
-  input  logic        tx_ready             // tx_clk domain
+  input  logic        tx_ready,            // tx_clk domain
+  output logic        flush,               // a ring reset has withdrawn the access
+  input  logic        flushed              // tx_clk domain, the tx half has seen the flush
 );
 
   // SYNCHRONIZERS
@@ -47,6 +49,37 @@
     .q   (tx_ready_sync)
   );
 
+  logic flushed_sync;
+
+  sync_2ff u_flushed_sync (
+    .clk (ring_clk),
+    .d   (flushed),
+    .q   (flushed_sync)
+  );
+
+  // FLUSH AFTER A RING RESET
+  // A ring reset withdraws the held access, so the tx half must drop its replay note before the
+  // ring loads another. The tx half can miss a short gap in the replay window at a slow tx_clk, so
+  // the first cycle of a ring reset raises a flush, which the tx half echoes, and the bridge stays
+  // busy until the echo has risen and fallen again. An echo still high from an earlier flush ends
+  // a flush at once, which is harmless because the ring loads nothing while an echo is high.
+  logic reset_q;    // the ring reset one edge ago, without a reset of its own
+  logic flush_q;
+
+  always_ff @(posedge ring_clk) begin
+    reset_q <= ~ring_rst_n;
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n && !reset_q) begin
+      flush_q <= 1'b1;
+    end else if (flushed_sync) begin
+      flush_q <= 1'b0;
+    end
+  end
+
+  assign flush = flush_q;
+
   // HANDSHAKE
   logic pending_q;
   logic request_q;
@@ -57,7 +90,7 @@
   assign handshake_idle = ~request_q & ~acknowledge_sync;
   assign load = start & handshake_idle;
   assign complete = request_q & acknowledge_sync;
-  assign bridge_busy = pending_q | request_q | acknowledge_sync;
+  assign bridge_busy = pending_q | request_q | acknowledge_sync | flush_q | flushed_sync;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
--- a/rtl/bridge_tx.sv
+++ b/rtl/bridge_tx.sv
@@ -13,6 +13,8 @@
   input  logic [15:0] request_address,   // held
   input  logic [31:0] request_data,      // held
   input  logic        replay_window,     // ring_clk domain, the last access may need a replay
+  input  logic        flush,             // ring_clk domain, a ring reset has withdrawn the access
+  output logic        flushed,
   output logic        acknowledge,
   output logic [31:0] return_data,       // held while acknowledge is high
 
@@ -42,6 +44,16 @@
     .q   (window_sync)
   );
 
+  logic flush_sync;
+
+  sync_2ff u_flush_sync (
+    .clk (tx_clk),
+    .d   (flush),
+    .q   (flush_sync)
+  );
+
+  assign flushed = flush_sync;
+
   // ISSUE
   logic                  waiting_q;
   logic                  replaying_q;
@@ -54,9 +66,10 @@
   logic                  capture;
 
   // A replay goes first, so that accesses keep their order. A request still up after a tx reset is
-  // then issued again from the held fields once the sweep has ended.
-  assign issue_replay = replay_q & window_sync & tx_ready & ~waiting_q;
-  assign issue_request = request_sync & tx_ready & ~waiting_q & ~acknowledge_q & ~issue_replay;
+  // then issued again from the held fields once the sweep has ended. Nothing is issued during a
+  // flush, so a note taken after it belongs to an access that the ring still holds.
+  assign issue_replay = replay_q & window_sync & tx_ready & ~waiting_q & ~flush_sync;
+  assign issue_request = request_sync & tx_ready & ~waiting_q & ~acknowledge_q & ~issue_replay & ~flush_sync;
   assign capture = waiting_q & (wait_count_q == COUNT_BITS'(RETURN_LATENCY - 1));
 
   always_ff @(posedge tx_clk) begin
@@ -122,12 +135,13 @@
   end
 
   // ACKNOWLEDGE
-  // A request withdrawn by a ring reset is finished on the bus but not acknowledged.
+  // A request withdrawn by a ring reset is finished on the bus but not acknowledged. The note
+  // falls with the flush, so a request that the ring loads during the wait is not taken as done.
   always_ff @(posedge tx_clk) begin
     if (!tx_rst_n) begin
       acknowledge_q <= 1'b0;
     end else if (capture) begin
-      acknowledge_q <= request_sync & ~replaying_q;
+      acknowledge_q <= request_sync & ~replaying_q & recent_q & ~flush_sync;
     end else if (!request_sync) begin
       acknowledge_q <= 1'b0;
     end
@@ -140,7 +154,7 @@
   // access that was applied and acknowledged just before the reset. So the tx half keeps a note that
   // its last access is recent until the ring half has closed its replay window.
   always_ff @(posedge tx_clk) begin
-    if (!tx_rst_n) begin
+    if (!tx_rst_n || flush_sync) begin
       recent_q <= 1'b0;
     end else if (issue_request || issue_replay) begin
       recent_q <= 1'b1;
@@ -151,8 +165,11 @@
 
   // replay_q has no reset: it takes the note on the first reset edge and keeps it through the sweep.
   // A stale value at power-up is harmless, because the ring reset holds the replay window closed.
+  // A flush drops the note, also during a tx reset.
   always_ff @(posedge tx_clk) begin
-    if (!tx_rst_n) begin
+    if (flush_sync) begin
+      replay_q <= 1'b0;
+    end else if (!tx_rst_n) begin
       replay_q <= replay_q | recent_q;
     end else if (tx_ready && !waiting_q) begin
       replay_q <= 1'b0;
--- a/rtl/txffe.sv
+++ b/rtl/txffe.sv
@@ -106,6 +106,8 @@
   logic        acknowledge;
   logic [31:0] return_data;
   logic        tx_ready;
+  logic        flush;
+  logic        flushed;
 
   bridge_ring u_bridge_ring (
     .ring_clk           (ring_clk),
@@ -131,7 +133,9 @@
     .replay_window      (replay_window),
     .acknowledge        (acknowledge),
     .return_data        (return_data),
-    .tx_ready           (tx_ready)
+    .tx_ready           (tx_ready),
+    .flush              (flush),
+    .flushed            (flushed)
   );
 
   logic        cfg_valid;
@@ -155,6 +159,8 @@
     .request_address (request_address),
     .request_data    (request_data),
     .replay_window   (replay_window),
+    .flush           (flush),
+    .flushed         (flushed),
     .acknowledge     (acknowledge),
     .return_data     (return_data),
     .cfg_valid       (cfg_valid),
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
    "+test=reset_tx +seed=1 +verilator+rand+reset+1",
    "+test=reset_sweep +seed=1 +verilator+rand+reset+2 +verilator+seed+5",
    "+test=reset_ring +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
-   "+test=reset_both +seed=1 +verilator+rand+reset+1"
+   "+test=reset_both +seed=1 +verilator+rand+reset+1",
+   "+test=reset_withdraw +seed=1 +tx_period_ns=100 +ring_stride=3 +tx_stride=4"
   ],
   "timescale": "1ns/1ps"
  },
