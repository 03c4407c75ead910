# The bridge fix of revision 2.1 (design review H6 and H7): a flush ends only on an echo seen low
# since the reset synchronizer's output rose, and is lowered while a stale echo is high.
--- a/rtl/bridge_ring.sv
+++ b/rtl/bridge_ring.sv
@@ -61,18 +61,28 @@
   // FLUSH AFTER A RING RESET
   // A ring reset withdraws the held access, so the tx half must drop its replay note before the
   // ring loads another. The flush is set for as long as the reset synchronizer's output is low,
-  // so every ring reset raises it whatever state the registers powered up in, and it falls on the
-  // tx half's echo only after that output has risen. The bridge stays busy until the echo has
-  // fallen again. An echo still high from an earlier flush ends a flush at once, which is
-  // harmless because the ring loads nothing while an echo is high. The synchronizer's output
-  // falls asynchronously, so the first edge may sample it late; the next edge sets the flush.
+  // so every ring reset raises it whatever state the registers powered up in. After that output
+  // has risen, the flush ends only on an echo that the ring has seen low since then, because an
+  // echo still high from an earlier flush, or from power-up, can come from a tx_clk edge that
+  // never sampled this flush. While such a stale echo is high the flush is lowered, so that the
+  // tx half lets the echo fall even where it has seen the earlier flush without a break, and it
+  // is raised again once the echo has been seen low. The bridge stays busy until the echo that
+  // ends the flush has fallen again. The synchronizer's output falls asynchronously, so the first
+  // edge may sample it late; the next edge sets the flush.
   logic flush_q;
+  logic echo_low_q;   // the echo has been seen low since the release; no reset, cleared by it
+
+  always_ff @(posedge ring_clk) begin
+    echo_low_q <= ring_reset_sync_n & (~flushed_sync | echo_low_q);
+  end
 
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_sync_n) begin
       flush_q <= 1'b1;
     end else if (flushed_sync) begin
       flush_q <= 1'b0;
+    end else if (!echo_low_q) begin
+      flush_q <= 1'b1;
     end
   end
 
@@ -88,7 +98,7 @@
   assign handshake_idle = ~request_q & ~acknowledge_sync;
   assign load = start & handshake_idle;
   assign complete = request_q & acknowledge_sync;
-  assign bridge_busy = pending_q | request_q | acknowledge_sync | flush_q | flushed_sync;
+  assign bridge_busy = pending_q | request_q | acknowledge_sync | flush_q | flushed_sync | ~echo_low_q;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
