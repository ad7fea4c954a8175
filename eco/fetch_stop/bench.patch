diff --git a/tb/vfe_tb.sv b/tb/vfe_tb.sv
index c25f1c9..d9578df 100644
--- a/tb/vfe_tb.sv
+++ b/tb/vfe_tb.sv
@@ -257,13 +257,17 @@ module vfe_tb;
         fail("reg_ack high during reg reset");
       if (core_reset_reg_edges > 4 && reg_ack)
         fail("reg_ack high while the core domain is in reset");
-      if (reg_rst_n && reg_ack && !reg_ack_before && !reg_req)
+      // reg_ack is sampled before the edge, so a change seen here was made at the previous edge
+      // and is judged against the request of that edge. The host acts after an edge, and may
+      // already have raised its next request by now.
+      if (reg_rst_n && reg_ack && !reg_ack_before && !reg_req_before)
         fail("reg_ack rose with no request");
       // four-phase: the acknowledge falls only after the request, outside a core reset
-      if (reg_rst_n && core_running_reg_edges > 8 && reg_req && reg_ack_before && !reg_ack)
+      if (reg_rst_n && core_running_reg_edges > 8 && reg_req_before && reg_ack_before && !reg_ack)
         fail("reg_ack fell while reg_req was still high");
     end
     reg_ack_before = reg_ack;
+    reg_req_before = reg_req;
   endfunction
 
   always @(posedge reg_clk)
diff --git a/tb/vfe_tb_memory.sv b/tb/vfe_tb_memory.sv
index a598bd3..61e49af 100644
--- a/tb/vfe_tb_memory.sv
+++ b/tb/vfe_tb_memory.sv
@@ -123,7 +123,7 @@ function automatic void read_channel_edge();
   if (axi_rvalid && axi_rready)
     read_beat_taken();
 
-  arready_q = !chance(ar_stall_percent);
+  arready_q = !chance(ar_stall_percent) && !ar_hold;
   if (hold)
     return;
   rvalid_q = 1'b0;
diff --git a/tb/vfe_tb_scoreboard.sv b/tb/vfe_tb_scoreboard.sv
index 6c013da..d9ee62f 100644
--- a/tb/vfe_tb_scoreboard.sv
+++ b/tb/vfe_tb_scoreboard.sv
@@ -294,36 +294,66 @@ function automatic void completion_taken(int link, bit [31:0] word);
 endfunction
 
 // READ POINTER
-// Frames of the current enable whose READ_POINTER advance the design may already have made.
-function automatic int releasable(int s, bit exact);
+// Frames of the current enable that have issued and sent every slice item, which the pointer must
+// pass in the end.
+function automatic int frames_finished(int s);
   int count;
   count = 0;
   for (int position = s_epoch[s]; position < s_frames[s].size(); position++) begin
     int frame;
-    int slices;
     frame = s_frames[s][position];
-    slices = command_slices(f_command[frame]);
-    if (!f_issued[frame] || f_dead[frame])
-      break;
-    if (exact ? f_slices_sent[frame] < slices : f_slices_sent[frame] + POINTER_SLACK < slices)
+    if (!f_issued[frame] || f_dead[frame] || f_slices_sent[frame] < command_slices(f_command[frame]))
       break;
     count++;
   end
   return count;
 endfunction
 
+// The pointer passes a frame once its last record has been read for splitting. Every frame that
+// it passes must have had all its record beats taken, and those frames may hold at most
+// POINTER_AHEAD headers that have not shown on a link and POINTER_SLACK slice items not yet taken.
 function automatic void pointer_check(int s, bit [15:0] value, string source);
   int advance;
-  int allowed;
-  advance = int'(16'(value - s_start[s]));
-  allowed = releasable(s, 0);
-  if (advance > allowed)
-    fail($sformatf("%s of session %0d is %0d, %0d commands past the enable, but only %0d frames have issued with their slices gone",
-                   source, s, value, advance, allowed));
-  if (16'(value - s_last_pointer[s]) >= 16'h8000)
+  int unshown;
+  int missing;
+  int frame;
+  if (16'(value - s_last_pointer[s]) >= 16'h8000) begin
     fail($sformatf("%s of session %0d went back from %0d to %0d", source, s, s_last_pointer[s], value));
-  else
-    s_last_pointer[s] = value;
+    return;
+  end
+  s_last_pointer[s] = value;
+  advance = int'(16'(value - s_start[s]));
+  unshown = 0;
+  missing = 0;
+  for (int position = s_epoch[s]; position < s_epoch[s] + advance; position++) begin
+    if (position >= s_frames[s].size()) begin
+      fail($sformatf("%s of session %0d is %0d, %0d commands past the enable, but the host has written only %0d",
+                     source, s, value, advance, s_frames[s].size() - s_epoch[s]));
+      return;
+    end
+    frame = s_frames[s][position];
+    if (f_malformed[frame]) begin
+      fail($sformatf("%s of session %0d is %0d and passes malformed %s", source, s, value, frame_text(frame)));
+      return;
+    end
+    if (!frame_loaded(frame)) begin
+      fail($sformatf("%s of session %0d is %0d and passes %s, whose records have not all been read (%0d of %0d lines taken)",
+                     source, s, value, frame_text(frame), f_lines_got[frame], f_lines_needed[frame]));
+      return;
+    end
+    if (!f_issued[frame]) begin
+      unshown++;
+      missing += command_slices(f_command[frame]);
+    end
+    else
+      missing += command_slices(f_command[frame]) - f_slices_sent[frame];
+  end
+  if (unshown > POINTER_AHEAD)
+    fail($sformatf("%s of session %0d is %0d, %0d commands past the enable, but %0d of the frames it passes have no header on a link yet",
+                   source, s, value, advance, unshown));
+  if (missing > POINTER_SLACK)
+    fail($sformatf("%s of session %0d is %0d, %0d commands past the enable, with %0d slice items of the frames it passes still to be taken",
+                   source, s, value, advance, missing));
 endfunction
 
 function automatic void writeback_check(int s, bit [31:0] value);
diff --git a/tb/vfe_tb_state.sv b/tb/vfe_tb_state.sv
index af0e508..79f97f6 100644
--- a/tb/vfe_tb_state.sv
+++ b/tb/vfe_tb_state.sv
@@ -3,10 +3,12 @@ localparam int LINKS = 8;
 localparam int MAX_FRAMES = 6144;
 localparam int READ_LATENCY = 40;
 
-// Items that can stand between the slice buffer and the north ports (one crossbar stage and two
-// register stages on each of the eight links, and the slice buffer read), so READ_POINTER may pass
-// a frame while that many of its slice items have not yet been taken.
-localparam int POINTER_SLACK = 32;
+// READ_POINTER passes a frame once its last record has been read for splitting. Up to three passed
+// frames may then still wait for their header to show on a link, and up to 28 of their items may
+// be inside: four in the splitter pipeline and item queue together, and three on each link (band
+// register and two output entries).
+localparam int POINTER_AHEAD = 3;
+localparam int POINTER_SLACK = 28;
 
 // Frames of a session may still appear this long after its disable is acknowledged, or after the
 // failing beat of its read is taken, since the design decided on them earlier.
@@ -58,6 +60,7 @@ bit [39:0] read_fault_high = 0;
 bit [39:0] watch_low = 0;
 bit [39:0] watch_high = 0;
 int watch_reads = 0;
+bit ar_hold = 0;                  // axi_arready held low by the test
 
 // WRITE CHANNEL
 int aw_stall_percent = 0;
@@ -221,6 +224,7 @@ int reg_reset_epoch = 0;
 int core_reset_epoch = 0;
 realtime last_ack_time = 0;
 bit reg_ack_before = 0;
+bit reg_req_before = 0;
 int core_reset_reg_edges = 0;
 int core_running_reg_edges = 0;
 int register_hold = 0;
diff --git a/tb/vfe_tb_steps.sv b/tb/vfe_tb_steps.sv
index 8013677..ed3f9b5 100644
--- a/tb/vfe_tb_steps.sv
+++ b/tb/vfe_tb_steps.sv
@@ -234,7 +234,7 @@ static task automatic check_session_done(int s, string phase);
   bit [15:0] expected;
   bit [15:0] pointer;
   int waited;
-  expected = s_start[s] + 16'(releasable(s, 1));
+  expected = s_start[s] + 16'(frames_finished(s));
   waited = 0;
   while (writeback_value(s) != expected && waited < 3000) begin
     @(posedge core_clk);
diff --git a/tb/vfe_tb_tests.sv b/tb/vfe_tb_tests.sv
index 9c85a72..b97550b 100644
--- a/tb/vfe_tb_tests.sv
+++ b/tb/vfe_tb_tests.sv
@@ -537,6 +537,11 @@ static task automatic test_errors();
   hold_sessions[13] = 1'b0;
   wait_quiet(5000, "errors");
   check_all_done("errors");
+
+  // a stale record fetch after a read error
+  stale_fetch_case(14, 15, 1, 2);
+  stale_fetch_case(15, 14, 1, 6);
+  check_all_done("errors");
 endtask
 
 // REVIEW CASES
@@ -588,6 +593,9 @@ static task automatic test_stream();
   bit [15:0] pointer;
   int big;
   int short_frame;
+  int wide;
+  int lead [5];
+  int shown;
 
   // IPPP with the next frame staged while its predecessor waits for decode
   completion_delay_min = 150;
@@ -727,6 +735,39 @@ static task automatic test_stream();
     fail("READ_POINTER stayed on a frame whose records had all been read");
   link_stall = 8'h00;
   wait_quiet(5000, "read pointer");
+
+  // a frame is passed with 28 of its slice items still inside, one more being taken before the
+  // stall reaches the links
+  wide = make_frame(7, 3, 0, 8'h04, 40, 0);
+  host_submit(7, wide);
+  while (f_slices_sent[wide] < 40 - POINTER_SLACK - 1)
+    core_cycles(1);
+  link_stall = 8'hFF;
+  core_cycles(300);
+  read_pointer(7, pointer);
+  note($sformatf("READ_POINTER read with %0d slice items of a 40-slice frame inside", 40 - f_slices_sent[wide]));
+  if (pointer != s_start[7] + 16'd3)
+    fail($sformatf("READ_POINTER stayed on a frame whose last %0d slices had been read into the links",
+                   40 - f_slices_sent[wide]));
+  link_stall = 8'h00;
+  wait_quiet(5000, "read pointer");
+
+  // one-slice frames pass while their headers wait behind the items that fill every link
+  link_stall = 8'hFF;
+  for (int n = 0; n < 5; n++) begin
+    lead[n] = make_frame(7, 5'(10 + n), 0, 8'(1 << n), 1, 16 * (n % 4));
+    host_place(7, lead[n]);
+  end
+  doorbell(7);
+  core_cycles(600);
+  read_pointer(7, pointer);
+  shown = 0;
+  foreach (lead[n])
+    shown += int'(f_issued[lead[n]]);
+  note($sformatf("READ_POINTER passes %0d of five one-slice frames with every link stalled, %0d of them with a header shown",
+                 int'(16'(pointer - s_start[7])) - 3, shown));
+  link_stall = 8'h00;
+  wait_quiet(5000, "read pointer");
   check_all_done("review cases");
 endtask
 
@@ -872,6 +913,10 @@ static task automatic test_disable();
         session_restart(s, 1);
   end
 
+  // a stale record fetch after a disable, landing after and before the next frame issues
+  stale_fetch_case(4, 6, 0, 2);
+  stale_fetch_case(12, 9, 0, 6);
+
   // ring registers are kept while the session is active
   session_start(8, 4, 1);
   register_write(session_register(8, RING_BASE_LOW), 32'hABCD_0000);
@@ -891,6 +936,87 @@ static task automatic test_disable();
   check_all_done("disable");
 endtask
 
+// RECORD FETCH CUT BY A STOP
+// A frame issues while its record fetch waits behind two command bursts of another session on a
+// stalled address channel, and its session is then disabled or fails its next command read. The
+// fetch must send nothing more, since its beats would land in the half that the other session's
+// frame takes next. Record reads are then delayed so that stale beats would land first: after a
+// two-slice victim has issued, or as the last beats that let a six-slice victim issue.
+static task automatic stale_fetch_case(int stopped, int victim, bit by_error, int victim_slices);
+  int frame;
+  int failing;
+  int first;
+  int second;
+  bit [39:0] ring_low;
+  bit [39:0] ring_high;
+  bit [39:0] entry;
+  string what;
+  what = $sformatf("record fetch of session %0d cut by %s", stopped, by_error ? "a read error" : "a disable");
+  session_start(stopped, 4, 1);
+  session_start(victim, 4, 1);
+  ring_low = h_ring_base[stopped];
+  ring_high = ring_low + 40'(64 * h_ring_entries[stopped]);
+
+  // the stopped session's commands return late, the failing one last
+  frame = make_frame(stopped, 1, 0, 8'h01, 2, 16);
+  slow_low = ring_low;
+  slow_high = ring_high;
+  slow_cycles = 300;
+  host_submit(stopped, frame);
+  while (!read_outstanding_in(ring_low, ring_high))
+    core_cycles(1);
+  if (by_error) begin
+    failing = make_frame(stopped, 2, 0, 8'h02, 2, 0);
+    entry = ring_low + 40'(64 * (int'(h_write_pointer[stopped]) % h_ring_entries[stopped]));
+    read_fault_low = entry;
+    read_fault_high = entry + 40'd64;
+    read_fault_kind = 1;
+    read_fault_session = stopped;
+    slow_cycles = 450;
+    host_submit(stopped, failing);
+    while (!read_outstanding_in(entry, entry + 40'd64))
+      core_cycles(1);
+  end
+  slow_cycles = 0;
+
+  // the victim's two command bursts fill the address register and its spare
+  ar_hold = 1;
+  first = make_frame(victim, 3, 0, 8'h01, victim_slices, 0);
+  second = make_frame(victim, 4, 0, 8'h02, 1, 32);
+  host_submit(victim, first);
+  core_cycles(20);
+  host_submit(victim, second);
+  wait_frame_issued(frame, 2000, what);
+  if (by_error) begin
+    while (!s_error[stopped])
+      core_cycles(1);
+  end
+  else
+    session_disable(stopped);
+
+  slow_low = command_records(f_command[frame]);
+  slow_high = command_records(f_command[first]);
+  if (slow_high < slow_low) begin
+    slow_low = slow_high;
+    slow_high = command_records(f_command[frame]);
+  end
+  slow_high += 40'h10_0000;
+  slow_cycles = 200;
+  ar_hold = 0;
+  wait_quiet(5000, what);
+  slow_cycles = 0;
+  check_session_done(victim, what);
+  if (by_error) begin
+    status_expect(stopped, 1, 0, 1, 2, 32'h0000_00F6, what);
+    register_expect(AXI_ERROR, {24'h0, 4'(stopped), 4'b0001}, 32'h0000_00F3, what);
+    register_write(AXI_ERROR, 32'h0);
+    session_disable(stopped);
+  end
+  session_disable(victim);
+  wait_idle(stopped, what);
+  wait_idle(victim, what);
+endtask
+
 // COMMAND REFILL
 static task automatic test_refill();
   real cycles_per_item;
