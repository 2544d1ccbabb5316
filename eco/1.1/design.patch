diff -ru a/rtl/rqp_slot_stream.sv b/rtl/rqp_slot_stream.sv
--- a/rtl/rqp_slot_stream.sv
+++ b/rtl/rqp_slot_stream.sv
@@ -85,6 +85,11 @@
   logic [1:0]                              write_tail;
   logic [1:0]                              write_count;
   logic [13:0]                             reads_placed;
+  logic [7:0]                              order_frontier;
+  logic [7:0]                              frontier_kept;
+  logic [7:0]                              last_stamp;
+  logic [1:0]                              placed_before;
+  logic                                    start_free;
   logic [13:0]                             pending_start;
   logic [13:0]                             placed_after [3];
   logic [6:0]                              start_left [3];
@@ -285,15 +290,44 @@
     assign write_entry_last[e] = stored_last;
   end
 
-  // Reads older than a queued write command, counted down as reads are placed. The counts for each
+  // Write-after-read frontier: no write numbered below it has an older read unplaced. It is the
+  // highest write stamp of the reads placed so far, and at least the window's head number, since
+  // every write below the head is placed whole. Reads are placed in order and their stamps do not
+  // fall, so the newest read of the slot placed in the previous cycle gives its stamp, from the
+  // registers that hold that slot for the packer; the take itself is too late in the cycle. A read
+  // is placed only when no older write waits outside the window, so the frontier lies from one below
+  // the head (the cycle the head moves) to the window's tail, and the modulo-256 comparisons are exact.
+  assign frontier_kept = ($signed(window_head_number - order_frontier) > 0) ? window_head_number : order_frontier;
+  assign last_stamp = last_pair ? read_entry[last_read_head + 2'd1][7:0] : read_entry[last_read_head][7:0];
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      order_frontier <= 8'd0;
+      placed_before <= 2'd0;
+    end else begin
+      placed_before <= reads_placed[1:0];
+      if ((reads_placed[1:0] != placed_before) && ($signed(last_stamp - frontier_kept) > 0)) begin
+        order_frontier <= last_stamp;
+      end else begin
+        order_frontier <= frontier_kept;
+      end
+    end
+  end
+
+  // Reads older than a queued write command, counted down as reads are placed. A command below the
+  // frontier has none. Otherwise no read younger than the write was placed before the last two
+  // cycles, so the 14-bit difference lies between -4 and the read queue's 64 and is exact however
+  // many reads passed the write before. The counts for each
   // possible number of reads placed this cycle are formed ahead, and the decision only selects one.
+  // The walk still points at the command's write in the cycle after its command is fetched.
+  assign start_free = $signed(prefetch_number - order_frontier) < 0;
   assign pending_start = issued_reads - reads_placed;
 
   always_comb begin
     for (int t = 0; t < 3; t++) begin
       placed_after[t] = reads_placed + 14'(t);
-      start_left[t] = ($signed(pending_start) > $signed(14'(t))) ? 7'(pending_start - 14'(t)) : 7'd0;
-      start_blocked[t] = $signed(pending_start) > $signed(14'(t));
+      start_left[t] = (~start_free & ($signed(pending_start) > $signed(14'(t)))) ? 7'(pending_start - 14'(t)) : 7'd0;
+      start_blocked[t] = ~start_free & ($signed(pending_start) > $signed(14'(t)));
       for (int e = 0; e < WRITE_DEPTH; e++) begin
         entry_left[e][t] = (write_entry_pending[e] > 7'(t)) ? write_entry_pending[e] - 7'(t) : 7'd0;
         entry_blocked[e][t] = write_entry_pending[e] > 7'(t);
@@ -417,6 +451,12 @@
       if (take_write) begin
         write_taken_when_ready: assert (write_ready);
       end
+      // the frontier stays within the window, so its modulo-256 comparisons hold
+      frontier_within_window: assert (($signed(order_frontier - window_head_number) >= -8'sd1)
+                                       && ($signed(window_tail_number - order_frontier) >= 8'sd0));
+      if (issued && (issued_phase == 3'd0) && !start_free) begin
+        older_reads_within_queue: assert (($signed(pending_start) >= -14'sd4) && ($signed(pending_start) <= 14'sd64));
+      end
       one_slot_per_cycle: assert (!(take_read && take_pair) && !(take_read && take_write) && !(take_pair && take_write));
     end
   end
