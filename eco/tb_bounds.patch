# The bench's flush bounds for revision 2.1: an echo still high at the release ends the flush only
# after it has fallen and risen again, so the bridge stays busy one echo round trip longer.
--- a/tb/txffe_tb.sv
+++ b/tb/txffe_tb.sv
@@ -1374,12 +1374,24 @@
     ring_shift = 0;
   endfunction
 
-  // The flush holds the bridge busy from the reset until its echo has fallen, at most 8 tx cycles and
-  // 10 ring cycles after the end of cycle r+1. At 1.0 GHz the bridge is idle from cycle r+6, where a
-  // frame whose first byte came in cycle r+2 is decided.
+  // The flush holds the bridge busy from the reset until its echo has fallen. An echo that is still
+  // high when the reset synchronizer's output rises must fall and rise again before it ends the flush,
+  // so the flush crosses to the tx half and back up to three times after cycle r+1. The bridge proof
+  // bounds it at 18 ring cycles and then 10 tx cycles after the end of cycle r+1, with either resolution.
+  // The counts below are the bench's own, which the proof also gives at 1.0 GHz.
+  // At 1.0 GHz the tx half turns the echo within one ring cycle, and the ring sees it 3 or 4 cycles
+  // after each change: low from cycle r+5 or r+6, high 3 or 4 cycles later, and low again 3 or 4
+  // cycles after that. The bridge is busy up to cycle r+10 at least and idle from cycle r+14, where a
+  // frame whose first byte came in cycle r+10 is decided.
   function automatic int flush_idle_from(int release_cycle);
-    if (tx_period <= 1.0) return release_cycle + 6;
-    return release_cycle + 1 + 10 + int'($ceil(8.0 * tx_period / RING_PERIOD)) + 1;
+    if (tx_period <= 1.0) return release_cycle + 14;
+    return release_cycle + 1 + 18 + int'($ceil(10.0 * tx_period / RING_PERIOD)) + 1;
+  endfunction
+
+  // the last cycle in which the flush surely holds the bridge busy
+  function automatic int flush_busy_until(int release_cycle);
+    if (tx_period <= 1.0) return release_cycle + 10;
+    return release_cycle + 2;
   endfunction
 
   // A late release moves the end of what the ring reset planned by one cycle.
@@ -2170,23 +2182,26 @@
 
   // tx_ready has no reset of its own, and tx_reset_seen is set by every reset. With a slow tx_clk
   // the tx reset may not have reached tx_ready yet, so either level is taken.
-  // With idle set, the read must also find the flush over. The node takes STATUS in cycle start+6,
-  // so a read from cycle r+1 meets the bound of cycle r+5 at 1.0 GHz.
-  task automatic check_first_status(input int start, input int ready, input string after, input bit idle = 1'b0);
+  // With busy at SURE_LOW the read must find the flush over, and at SURE_HIGH the flush still on. The
+  // node takes STATUS in cycle start+6, so at 1.0 GHz a read from cycle r+1 finds it on.
+  task automatic check_first_status(input int start, input int ready, input string after, input int busy = UNSURE);
     byte_queue_t answer;
     bit [31:0] value;
     if (status_ready_plan[start] != ready)
       bench_fault($sformatf("the model does not hold tx_ready at %0d in the first STATUS read after %s", ready, after));
-    if (idle && start + 6 < flush_idle_from(resolved_ring_release()))
+    if (busy == SURE_LOW && start + 6 < flush_idle_from(resolved_ring_release()))
       bench_fault($sformatf("the first STATUS read after %s comes before the flush bound", after));
+    if (busy == SURE_HIGH && start + 6 > flush_busy_until(resolved_ring_release()))
+      bench_fault($sformatf("the first STATUS read after %s comes after the flush may be over", after));
     wait_answer(start, answer);
     value = answer_data(answer);
     if (answer.size() != 8 || (ready != UNSURE && value[0] !== 1'(ready)) || value[3] !== 1'b1)
       mismatch($sformatf("STATUS read from ring cycle %0d, first after %s: tx_ready %b, tx_reset_seen %b in an answer of %0d bytes, expected %0s and 1",
                          start, after, value[0], value[3], answer.size(), (ready == UNSURE) ? "either" : $sformatf("%0d", ready)));
-    if (idle && answer.size() == 8 && value[1] !== 1'b0)
-      mismatch($sformatf("STATUS read from ring cycle %0d, first after %s: bridge_busy %b, expected 0 once the flush is over (ring reset released in cycle %0d)",
-                         start, after, value[1], resolved_ring_release()));
+    if (busy != UNSURE && answer.size() == 8 && value[1] !== 1'(busy))
+      mismatch($sformatf("STATUS read from ring cycle %0d, first after %s: bridge_busy %b, expected %0d %0s (ring reset released in cycle %0d)",
+                         start, after, value[1], busy, (busy == SURE_LOW) ? "once the flush is over" : "while the flush is on",
+                         resolved_ring_release()));
   endtask
 
   // START OF EVERY RUN
@@ -3988,33 +4003,38 @@
     return (lane + 4) % LANES;
   endfunction
 
-  // At 1.0 GHz a tx-bound frame from cycle r+1 finds the flush over unless the ring half's
-  // synchronizer took the echo's fall one cycle late, and is refused then. Its write is modelled
-  // here, because the bench's ring model keeps the flush open until the frame is decided.
-  task automatic check_first_frame(input int start, input bit [15:0] address, input bit [31:0] data);
+  // At 1.0 GHz a tx-bound frame from cycle r+1 is decided while the flush is on and is refused, and
+  // the same write again from cycle r+10 is decided in the first cycle after the flush and is
+  // accepted. The writes are modelled here, because the bench's ring model keeps the flush open until
+  // both are decided.
+  task automatic check_first_frame(input int start, input int retry_start, input bit [15:0] address, input bit [31:0] data);
     byte_queue_t answer;
     bit [7:0] status;
-    bit [7:0] expected;
-    bit late_echo;
+    bit [7:0] retry_status;
     wait_answer(start, answer);
     status = answer_status(answer);
     resolve_acceptance(status);
-    late_echo = late_changes[LATE_FLUSHED] > 0 && !late_value[LATE_FLUSHED]
-             && late_ring_cycle[LATE_FLUSHED] >= ring_reset_at && late_ring_cycle[LATE_FLUSHED] <= start + 5;
-    expected = late_echo ? STATUS_BUSY : STATUS_ACCEPTED;
+    wait_answer(retry_start, answer);
+    retry_status = answer_status(answer);
+    resolve_acceptance(retry_status);
     if (late_on())
-      $display("first tx-bound frame from ring cycle r+%0d of a ring reset released in cycle %0d%0s%0s: status %02h", start - ring_release,
-               ring_release, ring_shift ? ", release seen late" : "", late_echo ? ", echo's fall seen late" : "", status);
-    if (tx_period <= 1.0 && status != expected)
-      mismatch($sformatf("the tx-bound frame from ring cycle %0d, first after a ring reset released in cycle %0d, got status %02h, expected %0s",
-                         start, resolved_ring_release(), status,
-                         late_echo ? "Busy after the echo's late fall" : "Accepted"));
+      $display("first tx-bound frames from ring cycles r+%0d and r+%0d of a ring reset released in cycle %0d%0s: status %02h and %02h",
+               start - ring_release, retry_start - ring_release, ring_release, ring_shift ? ", release seen late" : "", status,
+               retry_status);
+    if (tx_period <= 1.0 && status != STATUS_BUSY)
+      mismatch($sformatf("the tx-bound frame from ring cycle %0d, first after a ring reset released in cycle %0d, got status %02h, expected Busy while the flush is on",
+                         start, resolved_ring_release(), status));
+    if (tx_period <= 1.0 && retry_status != STATUS_ACCEPTED)
+      mismatch($sformatf("the tx-bound frame from ring cycle %0d, after a ring reset released in cycle %0d, got status %02h, expected Accepted once the flush is over",
+                         retry_start, resolved_ring_release(), retry_status));
     if (status == STATUS_ACCEPTED) tx_write_effect(address, data, tx_of_ring(start), deadline_of(start + 7));
+    if (retry_status == STATUS_ACCEPTED) tx_write_effect(address, data, tx_of_ring(retry_start), deadline_of(retry_start + 7));
   endtask
 
   task automatic test_reset_ring();
     bit [31:0] first_write;
     int first_start;
+    int retry_start;
     bit [31:0] value;
     byte_queue_t bytes;
     byte_queue_t embedded;
@@ -4049,8 +4069,10 @@
       post_status_after(at + length + 1, start);
       ring_post(CMD_READ, ADDR_BUSY_COUNT, 32'd0);
       wait_ring_reset_done();
-      check_first_status(start, 1'b1, (round == 0) ? "a ring reset alone" : "a ring reset inside a frame", tx_period <= 1.0);
+      check_first_status(start, 1'b1, (round == 0) ? "a ring reset alone" : "a ring reset inside a frame",
+                         (tx_period <= 1.0) ? SURE_HIGH : UNSURE);
       wait_ring_idle();
+      while (rcyc + 6 < flush_idle_from(resolved_ring_release())) @(negedge ring_clk);
       ring_read(ADDR_STATUS, value);
       if (value[3:0] !== 4'b1001) mismatch($sformatf("STATUS after a ring reset is %h, expected 9", value[3:0]));
       ring_write(ADDR_STATUS, 32'h0000_0008);
@@ -4073,7 +4095,7 @@
     set_ring_reset(start + 2, 8);
     post_status(start + bytes.size() + 1, start);
     wait_ring_reset_done();
-    check_first_status(start, 1'b1, "a ring reset that ended inside a frame", tx_period <= 1.0);
+    check_first_status(start, 1'b1, "a ring reset that ended inside a frame", (tx_period <= 1.0) ? SURE_LOW : UNSURE);
     wait_ring_idle();
     wait_tx(300);
     ring_capture(lane_address(2, REG_LANE_CTRL), value);
@@ -4093,19 +4115,24 @@
       while (rcyc < start + 6 + offset) @(negedge ring_clk);
       set_ring_reset(rcyc + 2, 8);
 
-      // every other round, a tx-bound frame is the first one after the reset
+      // every other round, a tx-bound frame is the first one after the reset, and again right after it
       if (offset % 2 != 0) begin
         first_write = 32'(random_range(STREAM_TEST, -64, 63));
         ring_burst(request(7'd0, CMD_WRITE, lane_address(other_lane(lane), REG_TAP_PRE2), first_write), 1,
                    FLAG_NO_MODEL | FLAG_ANY_STATUS | FLAG_EXACT_START | FLAG_AFTER_RELEASE, first_start,
                    ring_reset_at + ring_reset_length + 1);
-        post_status_after(ring_reset_at + ring_reset_length + 10, start);
+        ring_burst(request(7'd0, CMD_WRITE, lane_address(other_lane(lane), REG_TAP_PRE2), first_write), 1,
+                   FLAG_NO_MODEL | FLAG_ANY_STATUS | FLAG_EXACT_START | FLAG_AFTER_RELEASE, retry_start,
+                   ring_reset_at + ring_reset_length + 10);
+        post_status_after(ring_reset_at + ring_reset_length + 19, start);
       end else begin
         post_status_after(ring_reset_at + ring_reset_length + 1, start);
       end
       wait_ring_reset_done();
-      check_first_status(start, 1'b1, "a ring reset during a bridge transfer", tx_period <= 1.0);
-      if (offset % 2 != 0) check_first_frame(first_start, lane_address(other_lane(lane), REG_TAP_PRE2), first_write);
+      check_first_status(start, 1'b1, "a ring reset during a bridge transfer",
+                         (tx_period <= 1.0 && offset % 2 == 0) ? SURE_HIGH : UNSURE);
+      if (offset % 2 != 0)
+        check_first_frame(first_start, retry_start, lane_address(other_lane(lane), REG_TAP_PRE2), first_write);
       ring_capture(acc_address(lane, entry), value);
       $display("ring reset %0d ring cycles after the set's last byte: accumulator %06h (old %06h, set %06h)", offset,
                value[23:0], old_value & 32'hFF_FFFF, set_value & 32'hFF_FFFF);
