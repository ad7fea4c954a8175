diff --git a/rtl/command_buffer.sv b/rtl/command_buffer.sv
index 4ca7dca..d24eaee 100644
--- a/rtl/command_buffer.sv
+++ b/rtl/command_buffer.sv
@@ -154,6 +154,16 @@ module command_buffer #(
     end
   end
 
+  // A giving way takes a frame that its session has staged: it never reaches a queue that a
+  // disable has emptied.
+  always_ff @(posedge clock) begin
+    if (~in_reset) begin
+      for (int s = 0; s < SESSIONS; s++) begin
+        assert (~(evicting[s] & (staged_count[s] == 2'd0)));
+      end
+    end
+  end
+
   // LATE BEAT 1
   // Beat 1 is written a cycle after it arrives, in the cycle of the next command's beat 0, so
   // all four macros are written in the same cycles and a read still waits at most one cycle.
diff --git a/rtl/record_parser.sv b/rtl/record_parser.sv
index a83f8b5..d19c28f 100644
--- a/rtl/record_parser.sv
+++ b/rtl/record_parser.sv
@@ -266,6 +266,7 @@ module record_parser #(
   logic [2:0]  ref_slot;
   logic [7:0]  refs_after;
   logic        start_header;
+  logic        issue_stop;
   logic        op_valid;
   logic [1:0]  op_tag;
 
@@ -293,8 +294,10 @@ module record_parser #(
     refs_after = refs_left & ~(8'd1 << ref_slot);
   end
 
-  // The header goes out in the issue cycle itself when the item queue has room.
-  assign start_header = issue_valid & ~disable_pulse[issue_session] & item_credit;
+  // The header goes out in the issue cycle itself when the item queue has room. A disable or
+  // read error of the issuing session in that cycle stops the frame before its header.
+  assign issue_stop = disable_pulse[issue_session] | (read_error & (read_error_session == issue_session));
+  assign start_header = issue_valid & ~issue_stop & item_credit;
   assign header_op = start_header | ((phase == HEADER) & ~aborted & item_credit);
   assign ref_op = (phase == REFS) & ~aborted & item_credit;
   assign slice_op = (phase == SLICES) & ~aborted & seq_loaded & item_credit;
@@ -330,7 +333,7 @@ module record_parser #(
     if (in_reset) begin
       phase <= IDLE;
     end else if (issue_valid) begin
-      if (disable_pulse[issue_session]) begin
+      if (issue_stop) begin
         phase <= IDLE;
       end else if (~start_header) begin
         phase <= HEADER;
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index cfea05d..d2b46ea 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -26,6 +26,8 @@ module register_port (
   logic acknowledge_seen;
   logic core_peer_in_reset;
   logic ack_q;
+  logic answered;     // the host's request has its answer; cleared once the host lowers reg_req
+  logic answer;
   logic hold_clock;
 
   sync_cell u_core_reset_sync (
@@ -34,25 +36,38 @@ module register_port (
     .data_out (core_peer_in_reset)
   );
 
+  // A core reset clears the acknowledge synchronizer: the peer-in-reset flag gates its input.
   sync_cell u_acknowledge_sync (
     .clock    (clock),
-    .data_in  (acknowledge),
+    .data_in  (acknowledge & ~core_peer_in_reset),
     .data_out (acknowledge_seen)
   );
 
   // REQUEST
-  // A new request is passed on only once the core side has dropped its last acknowledge.
+  // The request to the core side falls as soon as the synchronized acknowledge arrives, so that
+  // a core reset cannot make the core side perform the access again. A new request is passed on
+  // only once the host has lowered reg_req after the last answer and the synchronized
+  // acknowledge is low again. A request that has no answer yet is held over a core reset, and an
+  // acknowledge is not taken while the flag is set, so such a request is performed once after it.
+  assign answer = request & acknowledge_seen & ~core_peer_in_reset;
+
   always_ff @(posedge clock) begin
     if (in_reset) begin
       request_in <= 1'b0;
       request <= 1'b0;
+      answered <= 1'b0;
     end else begin
       request_in <= reg_req;
-      if (~request_in) begin
+      if (~request_in | answer) begin
         request <= 1'b0;
-      end else if (~acknowledge_seen & ~ack_q) begin
+      end else if (~answered & ~acknowledge_seen) begin
         request <= 1'b1;
       end
+      if (~request_in) begin
+        answered <= 1'b0;
+      end else if (answer) begin
+        answered <= 1'b1;
+      end
     end
   end
 
@@ -71,14 +86,16 @@ module register_port (
   end
 
   // ACKNOWLEDGE
-  // While the core side is in reset its acknowledge is not believed.
+  // reg_ack stays high until the host lowers reg_req, and falls while the core side is in reset.
+  // An answer masked by a core reset still counts, so the held reg_req is not taken as a new
+  // request.
   always_ff @(posedge clock) begin
     if (in_reset) begin
       ack_q <= 1'b0;
       reg_rdata <= 32'd0;
     end else begin
-      ack_q <= acknowledge_seen & (request | ack_q) & ~core_peer_in_reset;
-      if (acknowledge_seen & request & ~ack_q & ~core_peer_in_reset) begin
+      ack_q <= request_in & (ack_q | answer) & ~core_peer_in_reset;
+      if (answer) begin
         reg_rdata <= acknowledge_data;
       end
     end
@@ -86,4 +103,11 @@ module register_port (
 
   assign reg_ack = ack_q & ~in_reset;
 
+  // The request to the core side is low whenever the host holds an answer.
+  always_ff @(posedge clock) begin
+    if (~in_reset) begin
+      assert (~(request & answered));
+    end
+  end
+
 endmodule
diff --git a/rtl/ring_fetcher.sv b/rtl/ring_fetcher.sv
index 7a4a9c3..4948ff2 100644
--- a/rtl/ring_fetcher.sv
+++ b/rtl/ring_fetcher.sv
@@ -126,9 +126,11 @@ module ring_fetcher #(
   logic             record_abort;
   logic             record_stop;
   logic [3:0]       next_tag;
+  logic [3:0]       start_tag;
 
   // A dropped frame's record bursts are found by the tag of its fetch, since the same half may
-  // still be loading the frame that the splitter holds.
+  // still be loading the frame that the splitter holds. Only the last fetch of each half can
+  // have bursts that are not discarded, and the two never share a tag (RECORD FETCH).
   always_comb begin
     for (int h = 0; h < 2; h++) begin
       drop_fetch[h] = half_drop[h] & requested[h];
@@ -382,18 +384,46 @@ module ring_fetcher #(
     end
   end
 
+  // A fetch skips the tag of the other half's last fetch, which stays live for as long as its
+  // frame is staged, however many fetches start meanwhile. The last fetch of the same half has
+  // all its beats landed or marked for discarding, since a fetch starts only once the frame that
+  // the splitter holds in its half has all its records.
+  assign start_tag = (next_tag == half_tag[~record_pick]) ? next_tag + 4'd1 : next_tag;
+
   always_ff @(posedge clock) begin
     if (in_reset) begin
       next_tag <= 4'd0;
     end else if (record_start) begin
-      next_tag <= next_tag + 4'd1;
+      next_tag <= start_tag + 4'd1;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (in_reset) begin
+      half_tag[0] <= 4'd0;
+      half_tag[1] <= 4'd1;
+    end else if (record_start) begin
+      half_tag[record_pick] <= start_tag;
     end
   end
 
   always_ff @(posedge clock) begin
     if (record_start) begin
-      half_tag[record_pick] <= next_tag;
-      record_tag <= next_tag;
+      record_tag <= start_tag;
+    end
+  end
+
+  // No two live record fetches share a tag: a fetch never takes the tag of the other half's
+  // last fetch, and a burst that is not marked for discarding and carries the tag of a half's
+  // last fetch belongs to that half, so a drop marks its own fetch's bursts alone.
+  always_ff @(posedge clock) begin
+    if (~in_reset) begin
+      assert (~(record_start & (start_tag == half_tag[~record_pick])));
+      for (int i = 0; i < 16; i++) begin
+        for (int h = 0; h < 2; h++) begin
+          assert (~(burst_valid[i] & burst_record[i] & ~burst_discard[i] & (burst_tag[i] == half_tag[h]) & (burst_half[i] != 1'(h))));
+        end
+      end
     end
   end
 
@@ -682,7 +712,9 @@ module ring_fetcher #(
   assign consume = head_valid & (current_discard | beat_error | ~current_record | ~half_reading[current_half]);
   assign keep_beat = consume & ~current_discard & ~beat_error;
   assign pop = consume & head_last;
-  assign error_now = consume & ~current_discard & beat_error;
+  // Whether a beat is discarded depends on a giving way that the ports do not show, so every
+  // error response is reported, also on a beat that is discarded.
+  assign error_now = consume & beat_error;
   assign error_session = current_session;
 
   always_ff @(posedge clock) begin
diff --git a/rtl/session_scheduler.sv b/rtl/session_scheduler.sv
index d8247c3..1fb0f67 100644
--- a/rtl/session_scheduler.sv
+++ b/rtl/session_scheduler.sv
@@ -62,6 +62,7 @@ module session_scheduler #(
   logic                     name_settle;
   logic                     evict_settle;
 
+  logic [SESSIONS-1:0]      error_hit;        // the read-error pulse, by session
   logic [SESSIONS-1:0][1:0] in_half;
   logic [SESSIONS-1:0]      stageable;
   logic [SESSIONS-1:0]      head_ready;
@@ -131,7 +132,15 @@ module session_scheduler #(
 
   // CANDIDATES
   // The queue heads' state is registered; it is a cycle old only after a naming, a giving way
-  // or an issue, when no naming is taken, and a disable still acts at once.
+  // or an issue, when no naming is taken, and a disable still acts at once. A read error's
+  // pulse clears its session's terms for the next cycle, before session_error reaches them, and
+  // holds off naming and giving way in its own cycle (STAGING).
+  always_comb begin
+    for (int s = 0; s < SESSIONS; s++) begin
+      error_hit[s] = read_error & (read_error_session == 4'(s));
+    end
+  end
+
   always_ff @(posedge clock) begin
     for (int s = 0; s < SESSIONS; s++) begin
       if (in_reset) begin
@@ -139,9 +148,9 @@ module session_scheduler #(
         head_ready_q[s] <= 1'b0;
         keep_ready_q[s] <= 1'b0;
       end else begin
-        stageable_q[s] <= head_valid[s] & session_enable[s] & ~session_error[s];
-        head_ready_q[s] <= head_valid[s] & session_enable[s] & ~session_error[s] & ~staged[s] & ready[s];
-        keep_ready_q[s] <= head_valid[s] & session_enable[s] & ~session_error[s] & ready[s];
+        stageable_q[s] <= head_valid[s] & session_enable[s] & ~session_error[s] & ~error_hit[s];
+        head_ready_q[s] <= head_valid[s] & session_enable[s] & ~session_error[s] & ~error_hit[s] & ~staged[s] & ready[s];
+        keep_ready_q[s] <= head_valid[s] & session_enable[s] & ~session_error[s] & ~error_hit[s] & ready[s];
       end
     end
   end
@@ -176,8 +185,9 @@ module session_scheduler #(
 
   // STAGING
   // The queue heads' registered state lags a naming or a giving way by two cycles and an issue
-  // by three, so no decision is taken until it settles.
-  assign settle = issue_valid | (|issue_settle) | name_valid | name_settle | evict_valid | evict_settle;
+  // by three, so no decision is taken until it settles. It lags a read error by a cycle, so no
+  // decision is taken in the cycle of the read-error pulse either.
+  assign settle = issue_valid | (|issue_settle) | name_valid | name_settle | evict_valid | evict_settle | read_error;
   assign free_half = ~(~half_named[0] & ~cmd_wait[0]);
   assign can_name = ((~half_named[0] & ~cmd_wait[0]) | (~half_named[1] & ~cmd_wait[1])) & ~settle;
   assign turn_limit = (time_slice[turn_session] == 4'd0) ? 4'd1 : time_slice[turn_session];
@@ -205,9 +215,19 @@ module session_scheduler #(
     end
   end
 
+  // A session is never named in the cycle of its disable or read error, nor while it is
+  // disabled or stopped by an error.
+  always_ff @(posedge clock) begin
+    if (~in_reset) begin
+      assert (~(name_now & (|(name_grant & (disable_pulse | error_hit | session_error | ~session_enable)))));
+    end
+  end
+
   // GIVING WAY
-  // Both halves blocked while another session has a ready frame: the younger frame leaves.
-  assign evict_now = (&half_named) & ~half_ready[0] & ~half_ready[1] & (|head_ready) & ~settle;
+  // Both halves blocked while another session has a ready frame: the younger frame leaves. Not
+  // while a half is dropped by a disable or a read error of its session: the giving way would
+  // reach the command buffer after the disable has emptied the session's queue.
+  assign evict_now = (&half_named) & ~half_ready[0] & ~half_ready[1] & (|head_ready) & ~settle & ~half_stopped[0] & ~half_stopped[1];
   assign evict_half = ~older_half;
 
   // SPLITTING
