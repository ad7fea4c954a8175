--- a/rtl/ring_fetcher.sv
+++ b/rtl/ring_fetcher.sv
@@ -124,6 +124,7 @@
   logic [3:0]       record_tag;
   logic             record_offset;
   logic             record_abort;
+  logic             record_stop;
   logic [3:0]       next_tag;
 
   // A dropped frame's record bursts are found by the tag of its fetch, since the same half may
@@ -318,6 +319,10 @@
   assign records_requested = requested;
   assign record_start = ~record_active & (|record_candidate) & lead_reached[record_pick];
   assign record_abort = record_active & drop_fetch[record_half] & (half_tag[record_half] == record_tag);
+  // A disable or read error of the fetch's own session ends it at once, since its frame may
+  // have issued and left its half to another frame. A burst decided in that cycle is marked
+  // by push_mark.
+  assign record_stop = record_active & (disable_pulse[record_session] | (error_now & (error_session == record_session)));
   // A burst decided in the cycle its frame is dropped still goes out, marked for discard, so
   // that the drop stays off the path into the burst queue.
   // The next burst's length is registered, so a frame sends a burst at most every other cycle.
@@ -361,7 +366,7 @@
   end
 
   always_ff @(posedge clock) begin
-    if (in_reset | record_abort) begin
+    if (in_reset | record_abort | record_stop) begin
       record_active <= 1'b0;
     end else if (record_start) begin
       record_active <= 1'b1;
@@ -370,6 +375,13 @@
     end
   end
 
+  // A fetch is never started and ended in one cycle.
+  always_ff @(posedge clock) begin
+    if (~in_reset) begin
+      assert (~(record_start & (record_abort | record_stop)));
+    end
+  end
+
   always_ff @(posedge clock) begin
     if (in_reset) begin
       next_tag <= 4'd0;
