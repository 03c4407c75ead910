deliberate test bug: the ECO's copy of the bridge goes back to release 2.0's flush, which ends on
the first edge that sees the tx half's echo. It is applied from the project's root once make
eco-source has made the copy, with patch -p1, or with patch -d build/eco/src -p4 where build is a
link, because patch does not follow a link in a file's path. With tx_clk at 113.7 or 126.1 ns,
three ring resets close together let each flush after the first end on the echo of the one
before, between two tx_clk edges. The tx half then issues the withdrawn access and acknowledges
the next write with its completion, so that write is never applied (design review H6).

--- a/build/eco/src/rtl/bridge_ring.sv
+++ b/build/eco/src/rtl/bridge_ring.sv
@@ -61,28 +61,18 @@
   // FLUSH AFTER A RING RESET
   // A ring reset withdraws the held access, so the tx half must drop its replay note before the
   // ring loads another. The flush is set for as long as the reset synchronizer's output is low,
-  // so every ring reset raises it whatever state the registers powered up in. After that output
-  // has risen, the flush ends only on an echo that the ring has seen low since then, because an
-  // echo still high from an earlier flush, or from power-up, can come from a tx_clk edge that
-  // never sampled this flush. While such a stale echo is high the flush is lowered, so that the
-  // tx half lets the echo fall even where it has seen the earlier flush without a break, and it
-  // is raised again once the echo has been seen low. The bridge stays busy until the echo that
-  // ends the flush has fallen again. The synchronizer's output falls asynchronously, so the first
-  // edge may sample it late; the next edge sets the flush.
+  // so every ring reset raises it whatever state the registers powered up in, and it falls on the
+  // tx half's echo only after that output has risen. The bridge stays busy until the echo has
+  // fallen again. An echo still high from an earlier flush ends a flush at once, which is
+  // harmless because the ring loads nothing while an echo is high. The synchronizer's output
+  // falls asynchronously, so the first edge may sample it late; the next edge sets the flush.
   logic flush_q;
-  logic echo_low_q;   // the echo has been seen low since the release; no reset, cleared by it
-
-  always_ff @(posedge ring_clk) begin
-    echo_low_q <= ring_reset_sync_n & (~flushed_sync | echo_low_q);
-  end
 
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_sync_n) begin
       flush_q <= 1'b1;
     end else if (flushed_sync) begin
       flush_q <= 1'b0;
-    end else if (!echo_low_q) begin
-      flush_q <= 1'b1;
     end
   end
 
@@ -98,7 +88,7 @@
   assign handshake_idle = ~request_q & ~acknowledge_sync;
   assign load = start & handshake_idle;
   assign complete = request_q & acknowledge_sync;
-  assign bridge_busy = pending_q | request_q | acknowledge_sync | flush_q | flushed_sync | ~echo_low_q;
+  assign bridge_busy = pending_q | request_q | acknowledge_sync | flush_q | flushed_sync;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
