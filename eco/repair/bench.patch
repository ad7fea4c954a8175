diff --git a/design.json b/design.json
index f727899..f3f4988 100644
--- a/design.json
+++ b/design.json
@@ -58,15 +58,15 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=latency",
-      "+test=backpressure +seed=1",
-      "+test=backpressure +seed=2",
+      "+test=latency,read_error_stop,held_request_reset,error_issue_race",
+      "+test=backpressure,give_way_race +seed=1",
+      "+test=backpressure,discarded_error,drop_other_reads +seed=2",
       "+test=errors",
       "+test=disable",
       "+test=stream,refill,displace",
       "+test=core_reset,reg_reset,both_resets",
       "+test=errors +wait_records=1",
-      "+test=disable,displace +wait_records=1",
+      "+test=disable,displace,discarded_error,read_error_stop +wait_records=1",
       "+test=stream,core_reset,both_resets +wait_records=1",
       "+test=wait_records,refill,reg_reset +wait_records=1"
     ]
diff --git a/tb/run.sh b/tb/run.sh
index 55230bd..9824986 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -6,15 +6,15 @@ build=$root/build/tb
 period=1.176
 runs=(
   "+test=workload"
-  "+test=latency"
-  "+test=backpressure +seed=1"
-  "+test=backpressure +seed=2"
+  "+test=latency,read_error_stop,held_request_reset,error_issue_race"
+  "+test=backpressure,give_way_race +seed=1"
+  "+test=backpressure,discarded_error,drop_other_reads +seed=2"
   "+test=errors"
   "+test=disable"
   "+test=stream,refill,displace"
   "+test=core_reset,reg_reset,both_resets"
   "+test=errors +wait_records=1"
-  "+test=disable,displace +wait_records=1"
+  "+test=disable,displace,discarded_error,read_error_stop +wait_records=1"
   "+test=stream,core_reset,both_resets +wait_records=1"
   "+test=wait_records,refill,reg_reset +wait_records=1"
 )
diff --git a/tb/vfe_tb.sv b/tb/vfe_tb.sv
index dca0371..1676094 100644
--- a/tb/vfe_tb.sv
+++ b/tb/vfe_tb.sv
@@ -328,6 +328,12 @@ module vfe_tb;
         "reg_reset": Steps::test_reg_reset();
         "both_resets": Steps::test_both_resets();
         "wait_records": Steps::test_wait_records();
+        "read_error_stop": Steps::test_read_error_stop();
+        "discarded_error": Steps::test_discarded_error();
+        "drop_other_reads": Steps::test_drop_other_reads();
+        "give_way_race": Steps::test_give_way_race();
+        "held_request_reset": Steps::test_held_request_reset();
+        "error_issue_race": Steps::test_error_issue_race();
         default: fail($sformatf("no test named %s", tests[n]));
       endcase
     end
diff --git a/tb/vfe_tb_host.sv b/tb/vfe_tb_host.sv
index dd5c596..dd7680a 100644
--- a/tb/vfe_tb_host.sv
+++ b/tb/vfe_tb_host.sv
@@ -17,6 +17,17 @@ function automatic bit read_region_known(bit [39:0] address, int beats);
   return 0;
 endfunction
 
+// A read that lies in one session's ring or record area
+function automatic bit session_region(int s, bit [39:0] address, int beats);
+  bit [39:0] last;
+  last = address + 40'(32 * beats - 1);
+  if (!h_programmed[s])
+    return 0;
+  if (address >= h_ring_base[s] && last < h_ring_base[s] + 40'(64 * h_ring_entries[s]))
+    return 1;
+  return address >= {h_record_low[s][39:5], 5'd0} && last < h_record_next[s];
+endfunction
+
 // Odd sessions have rings that cross a 4 KB line.
 function automatic bit [39:0] ring_base_of(int s);
   return 40'h81_0000_0000 + 40'(s) * 40'h10_0000 + ((s % 2) == 1 ? 40'hE00 : 40'h400);
diff --git a/tb/vfe_tb_memory.sv b/tb/vfe_tb_memory.sv
index ff8e239..79171e0 100644
--- a/tb/vfe_tb_memory.sv
+++ b/tb/vfe_tb_memory.sv
@@ -112,15 +112,24 @@ function automatic void read_address_taken();
   end
   if (address < watch_high && address + 40'(32 * beats) > watch_low)
     watch_reads++;
+  if (stop_watch_session >= 0 && s_error[stop_watch_session] && cycle > s_error_cycle[stop_watch_session] + READ_STOP_GRACE
+      && session_region(stop_watch_session, address, beats)) begin
+    fail($sformatf("read error stop: session %0d presents a read of %0d beats at %010h %0d cycles after its read error (beat taken at cycle %0d); it must read nothing more until it is disabled",
+                   stop_watch_session, beats, address, cycle - s_error_cycle[stop_watch_session], s_error_cycle[stop_watch_session]));
+  end
   due = cycle + READ_LATENCY;
   if (slow_cycles > 0 && address < slow_high && address + 40'(32 * beats) > slow_low)
     due += slow_cycles;
+  if (fault != 0 && read_fault_due > 0)
+    due = read_fault_due;
   frame = -1;
   fetch = 0;
   if (line_records.exists(address[39:5])) begin
     frame = line_records[address[39:5]];
-    if (address[39:5] == f_first_line[frame])
+    if (address[39:5] == f_first_line[frame]) begin
       f_fetches[frame]++;
+      record_fetch_count++;
+    end
     fetch = f_fetches[frame];
     if (tail_cycles > 0 && int'(address[39:5] - f_first_line[frame]) + beats >= f_lines_needed[frame])
       due += tail_cycles;
diff --git a/tb/vfe_tb_scoreboard.sv b/tb/vfe_tb_scoreboard.sv
index c8427b8..7147eb5 100644
--- a/tb/vfe_tb_scoreboard.sv
+++ b/tb/vfe_tb_scoreboard.sv
@@ -389,6 +389,10 @@ function automatic void writeback_check(int s, bit [31:0] value);
     fail($sformatf("write-back of session %0d carries %08h, not a zero-extended pointer", s, value));
   if (s_writeback_seen[s] && (16'(value[15:0] - s_last_writeback[s]) == 0 || 16'(value[15:0] - s_last_writeback[s]) >= 16'h8000))
     fail($sformatf("write-back of session %0d repeats or goes back: %0d after %0d", s, value[15:0], s_last_writeback[s]));
+  if (s == stop_watch_session && s_error[s] && 16'(value[15:0] - pointer_limit) != 0
+      && 16'(value[15:0] - pointer_limit) < 16'h8000)
+    fail($sformatf("read error stop: the write-back of session %0d carries %0d, which passes command %0d, whose frame the read error cut short or dropped",
+                   s, value[15:0], pointer_limit));
   pointer_check(s, value[15:0], "write-back");
   writeback_order(s, value[15:0]);
   s_writeback_seen[s] = 1;
diff --git a/tb/vfe_tb_state.sv b/tb/vfe_tb_state.sv
index 9ec7447..a17e80a 100644
--- a/tb/vfe_tb_state.sv
+++ b/tb/vfe_tb_state.sv
@@ -18,6 +18,9 @@ localparam int STOP_GRACE = 48;
 // after the acknowledge, so the check of record order is armed this many cycles after it.
 localparam int ARM_GRACE = 24;
 
+// Specification, Unblock latency: the header operation comes 6 cycles after the completion.
+localparam int UNBLOCK_TO_ISSUE = 6;
+
 localparam bit [1:0] SLOT_EMPTY = 2'd0;
 localparam bit [1:0] SLOT_PENDING = 2'd1;
 localparam bit [1:0] SLOT_DECODED = 2'd2;
@@ -61,6 +64,7 @@ int read_fault_kind = 0;          // armed fault: 1 SLVERR, 2 DECERR on the last
 int read_fault_session = 0;
 bit [39:0] read_fault_low = 0;
 bit [39:0] read_fault_high = 0;
+longint read_fault_due = 0;       // cycle at which the failing burst is answered, if set
 bit [39:0] watch_low = 0;
 bit [39:0] watch_high = 0;
 int watch_reads = 0;
@@ -250,3 +254,11 @@ int core_running_reg_edges = 0;
 int register_hold = 0;
 int reg_edges = 0;
 longint core_release_cycle = 0;
+
+// ERROR AND DISABLE TESTS
+// A session stopped by a read error may still present reads that were decided before the block
+// took the failing beat; after this many cycles it presents none.
+localparam int READ_STOP_GRACE = 8;
+int record_fetch_count = 0;       // record fetches started: read bursts at a frame's first record line
+int stop_watch_session = -1;      // this session reads nothing once its read error has been taken
+bit [15:0] pointer_limit = 0;     // write-backs of stop_watch_session may not pass this command
diff --git a/tb/vfe_tb_tests.sv b/tb/vfe_tb_tests.sv
index a79d425..e3ed318 100644
--- a/tb/vfe_tb_tests.sv
+++ b/tb/vfe_tb_tests.sv
@@ -35,6 +35,7 @@ static function automatic void bench_defaults();
   read_fault_session = 0;
   read_fault_low = 0;
   read_fault_high = 0;
+  read_fault_due = 0;
   watch_low = 0;
   watch_high = 0;
   watch_reads = 0;
@@ -64,6 +65,7 @@ static function automatic void bench_defaults();
   read_beats = 0;
   register_hold = 0;
   issue_log.delete();
+  stop_watch_session = -1;
 endfunction
 
 // The next test of a run starts from both resets.
@@ -1479,3 +1481,740 @@ static task automatic test_both_resets();
   back_pressure(0);
   check_all_done("after both resets");
 endtask
+
+// ERROR AND DISABLE TESTS
+
+// READ ERROR STOPS ITS SESSION
+// Interface, Errors: a read error stops its session with error_code 2 and drops its staged
+// frames; Fetching and the read pointer: a frame whose split a read error cuts short is never
+// passed. Twelve frames of 16 to 40 slices without references are queued in a ring of 16 entries,
+// and one read fails while frames are still queued behind the staged ones: the first beat of a
+// frame's second record burst at the bench's latency of 40 cycles (kind 0), of its first record
+// burst, answered 240 cycles after its address (kind 1), or of a command burst, answered 340
+// cycles after its address, with the record reads of the staged frames behind it (kind 2). From
+// the error on the session may read, stage and issue nothing, and READ_POINTER stays where it
+// was, short of the failing frame.
+static task automatic read_error_stop_case(int s, int kind);
+  int frames [12];
+  int failing;
+  int waited;
+  bit [39:0] low;
+  bit [15:0] pointer;
+  bit [15:0] later;
+  string what;
+  if (kind == 0)
+    what = "the first beat of a frame's second record burst";
+  else if (kind == 1)
+    what = "the first beat of a frame's first record burst";
+  else
+    what = "a command burst";
+  what = $sformatf("read error stop (session %0d, SLVERR on %s)", s, what);
+  completion_delay_min = 10;
+  completion_delay_max = 30;
+  session_start(s, 4, 1);
+  for (int n = 0; n < 12; n++)
+    frames[n] = make_frame(s, 5'(n), 0, 8'(1 << (n % 8)), random_range(16, 40), 16 * (n % 4));
+  stop_watch_session = s;
+  read_fault_session = s;
+  if (kind < 2) begin
+    failing = frames[4];
+    low = {f_first_line[failing] + 35'(kind == 0 ? 16 : 0), 5'd0};
+    read_fault_low = low;
+    read_fault_high = low + 40'd32;
+    read_fault_kind = 1;
+    // the failing first burst comes late, once the frames ahead have split and the next frame is
+    // staged behind the failing one
+    if (kind == 1) begin
+      slow_low = low;
+      slow_high = low + 40'd32;
+      slow_cycles = 200;
+    end
+    for (int n = 0; n < 12; n++)
+      host_place(s, frames[n]);
+    doorbell(s);
+  end
+  else begin
+    // eight commands first; the other four are fetched, and fail, while those are still queued
+    failing = frames[8];
+    for (int n = 0; n < 8; n++)
+      host_place(s, frames[n]);
+    doorbell(s);
+    wait_frame_issued(frames[1], 3000, what);
+    low = h_ring_base[s] + 40'(64 * (int'(h_write_pointer[s]) % h_ring_entries[s]));
+    read_fault_low = low;
+    read_fault_high = low + 40'd64;
+    read_fault_kind = 1;
+    // the failing command burst comes late, and the record reads of the frames staged meanwhile
+    // wait behind it
+    slow_low = low;
+    slow_high = low + 40'd64;
+    slow_cycles = 300;
+    for (int n = 8; n < 12; n++)
+      host_place(s, frames[n]);
+    doorbell(s);
+  end
+  pointer_limit = f_pointer[failing];
+  waited = 0;
+  while (!s_error[s] && waited < 6000) begin
+    core_cycles(1);
+    waited++;
+  end
+  slow_cycles = 0;
+  if (!s_error[s]) begin
+    fail($sformatf("%s: the failing read was never answered", what));
+    read_fault_kind = 0;
+    stop_watch_session = -1;
+    return;
+  end
+  // the error fell while frames were still queued behind the staged ones
+  note($sformatf("%s: error taken at cycle %0d with %s failing, %0d frames issued before it", what, s_error_cycle[s],
+                 frame_text(failing), s_issue[s] - s_epoch[s]));
+  core_cycles(150);
+  read_pointer(s, pointer);
+  if (16'(pointer - pointer_limit) != 0 && 16'(pointer - pointer_limit) < 16'h8000)
+    fail($sformatf("%s: READ_POINTER reads %0d after the read error, past command %0d, whose frame the error cut short",
+                   what, pointer, pointer_limit));
+  status_expect(s, 1, 0, 1, 2, 32'h0000_00F6, what);
+  core_cycles(1500);
+  read_pointer(s, later);
+  if (later != pointer)
+    fail($sformatf("%s: READ_POINTER moved from %0d to %0d after the read error stopped the session", what, pointer,
+                   later));
+  foreach (frames[n])
+    if (f_issued[frames[n]] && f_issue_cycle[frames[n]] > s_error_cycle[s] + STOP_GRACE)
+      fail($sformatf("%s: %s issued %0d cycles after the read error stopped its session", what, frame_text(frames[n]),
+                     f_issue_cycle[frames[n]] - s_error_cycle[s]));
+  status_expect(s, 1, 0, 1, 2, 32'h0000_00F6, what);
+  register_expect(AXI_ERROR, {24'h0, 4'(s), 4'b0001}, 32'h0000_00F3, what);
+  register_write(AXI_ERROR, 32'h0);
+  stop_watch_session = -1;
+  session_disable(s);
+  wait_idle(s, what);
+  status_expect(s, 0, 0, 0, 0, 32'h0000_00F7, $sformatf("%s, then disabled", what));
+endtask
+
+static task automatic test_read_error_stop();
+  read_error_stop_case(3, 0);
+  read_error_stop_case(6, 1);
+  read_error_stop_case(5, 2);
+endtask
+
+// ERROR RESPONSES ON DISCARDED READ DATA
+// Interface, Errors: an AXI read error response sets AXI_ERROR, and for a read of a session also
+// stops that session with error_code 2. The rule holds for data that the block discards: (a) a
+// command read of a session that is disabled while the read is outstanding, which sets AXI_ERROR
+// alone, since the session is draining; (b) the record read of a blocked frame that gave way to
+// another session's ready frame while the read was in flight, which stops the enabled session.
+static task automatic test_discarded_error();
+  int s;
+  int a;
+  int b;
+  int frame;
+  int a_first;
+  int a_second;
+  int a_third;
+  int b_first;
+  int b_frame;
+  bit [39:0] low;
+  bit [39:0] high;
+  string what;
+  completion_delay_min = 20;
+  completion_delay_max = 40;
+
+  // (a) a command read outstanding at a fabric latency of 300 cycles, and the session disabled
+  s = 7;
+  what = $sformatf("error on discarded data (a): SLVERR on a command read of session %0d that was disabled while the read was outstanding", s);
+  session_start(s, 4, 1);
+  frame = make_frame(s, 1, 0, 8'h01, 2, 0);
+  low = h_ring_base[s] + 40'(64 * (int'(h_write_pointer[s]) % h_ring_entries[s]));
+  slow_low = h_ring_base[s];
+  slow_high = h_ring_base[s] + 40'(64 * h_ring_entries[s]);
+  slow_cycles = 300 - READ_LATENCY;
+  read_fault_low = low;
+  read_fault_high = low + 40'd64;
+  read_fault_kind = 1;
+  read_fault_session = s;
+  host_submit(s, frame);
+  while (!read_outstanding_in(low, low + 40'd64))
+    core_cycles(1);
+  core_cycles(20);
+  session_disable(s);
+  status_expect(s, 0, 1, 0, 0, 32'h0000_0007, what);
+  while (read_outstanding_in(low, low + 40'd64))
+    core_cycles(1);
+  slow_cycles = 0;
+  core_cycles(30);
+  register_expect(AXI_ERROR, {24'h0, 4'(s), 4'b0001}, 32'h0000_00F3, what);
+  // the draining session takes no error of its own
+  status_expect(s, 0, 0, 0, 0, 32'h0000_00F5, what);
+  wait_idle(s, what);
+  status_expect(s, 0, 0, 0, 0, 32'h0000_00F7, what);
+  register_write(AXI_ERROR, 32'h0);
+  register_expect(AXI_ERROR, 32'h0, 32'h0000_00F3, what);
+
+  // (b) two blocked frames of session a hold both halves (they name slot 0, which a 128-slice frame
+  // whose completions the cores hold back refreshed), and the younger one waits to fetch its
+  // records for the half that the 128-slice frame still splits behind stalled links. Session b's blocked
+  // frame is queued meanwhile. Once the younger frame's record read is in flight, at a latency of
+  // 200 cycles, session b's held completion is let go: its frame becomes ready, the younger
+  // frame gives way, and its read is answered with SLVERR.
+  a = 2;
+  b = 9;
+  what = $sformatf("error on discarded data (b): SLVERR on the record read of a frame of session %0d that gave way while the read was in flight", a);
+  session_start(b, 4, 1);
+  session_start(a, 4, 8);
+  hold_sessions[a] = 1'b1;
+  hold_sessions[b] = 1'b1;
+  b_first = make_frame(b, 0, 0, 8'h01, 1, 0);
+  host_submit(b, b_first);
+  while (!f_split_done[b_first])
+    core_cycles(1);
+  a_first = make_frame(a, 0, 0, 8'h01, 128, 0);
+  a_second = make_frame(a, 1, 8'h01, 8'h00, 4, 0);
+  a_third = make_frame(a, 2, 8'h01, 8'h00, 8, 16);
+  low = command_records(f_command[a_third]);
+  high = low + 40'(64 * 8);
+  watch_low = low;
+  watch_high = high;
+  watch_reads = 0;
+  slow_low = low;
+  slow_high = high;
+  slow_cycles = 200 - READ_LATENCY;
+  read_fault_low = low;
+  read_fault_high = high;
+  read_fault_kind = 1;
+  read_fault_session = a;
+  host_place(a, a_first);
+  host_place(a, a_second);
+  host_place(a, a_third);
+  doorbell(a);
+  wait_frame_issued(a_first, 3000, what);
+  link_stall = 8'hFF;
+  while (!frame_loaded(a_second))
+    core_cycles(1);
+  b_frame = make_frame(b, 1, 8'h01, 8'h00, 2, 0);
+  host_submit(b, b_frame);
+  while (f_command_lines[b_frame] != 2'b11)
+    core_cycles(1);
+  core_cycles(40);
+  if (watch_reads != 0)
+    note($sformatf("%s: the younger frame's records were read before the split ahead of it was let go", what));
+  link_stall = 8'h00;
+  while (watch_reads == 0)
+    core_cycles(1);
+  core_cycles(10);
+  hold_sessions[b] = 1'b0;
+  wait_frame_issued(b_frame, 3000, what);
+  if (s_error[a])
+    note($sformatf("%s: the failing read returned before the other session's frame issued", what));
+  while (read_outstanding_in(low, high) && !s_error[a])
+    core_cycles(1);
+  slow_cycles = 0;
+  core_cycles(30);
+  register_expect(AXI_ERROR, {24'h0, 4'(a), 4'b0001}, 32'h0000_00F3, what);
+  status_expect(a, 1, 0, 1, 2, 32'h0000_00F7, what);
+  hold_sessions[a] = 1'b0;
+  core_cycles(600);
+  if (f_issued[a_second] || f_issued[a_third])
+    fail($sformatf("%s: the session went on and issued %s", what, frame_text(f_issued[a_second] ? a_second : a_third)));
+  status_expect(a, 1, 0, 1, 2, 32'h0000_00F7, what);
+  register_write(AXI_ERROR, 32'h0);
+  session_disable(a);
+  wait_idle(a, what);
+  wait_quiet(5000, what);
+  check_session_done(b, what);
+endtask
+
+// A DISABLE OR A READ ERROR DROPS ONLY THE SESSION'S OWN RECORD READS
+// Interface, Session disable and Errors: a disable, or a read error, discards the session's
+// staged frames and the read data still due for them, and no other session's. Session a has a
+// frame staged that names a slot which no frame refreshes, so it stays blocked with its records
+// loaded, while session b streams one- and two-slice frames through the other half. Record fetches
+// carry no number at the ports, but the bench counts them, and the 16th after the blocked frame's
+// is in flight when session a is disabled (round 0) or fails a command read (round 1): session b
+// must go on with the right records.
+static task automatic test_drop_other_reads();
+  int a;
+  int b;
+  int blocked;
+  int extra;
+  int frames [$];
+  int base;
+  int waited;
+  bit [39:0] entry;
+  string what;
+  a = 11;
+  b = 4;
+  completion_delay_min = 10;
+  completion_delay_max = 30;
+  for (int round = 0; round < 2; round++) begin
+    what = round == 0 ? "disabled" : "stopped by a command read error";
+    what = $sformatf("drop of another session's reads (round %0d): session %0d %s with a blocked frame staged", round, a,
+                     what);
+    if (round == 0) begin
+      session_start(a, 4, 1);
+      session_start(b, 5, 4);
+    end
+    else begin
+      session_restart(a, 1);
+      session_restart(b, 4);
+    end
+    blocked = make_frame(a, 1, 8'h80, 8'h00, 3, 16);
+    host_submit(a, blocked);
+    waited = 0;
+    while (!frame_loaded(blocked) && waited < 3000) begin
+      core_cycles(1);
+      waited++;
+    end
+    if (!frame_loaded(blocked)) begin
+      fail($sformatf("%s: the blocked frame's records were never read", what));
+      return;
+    end
+    base = record_fetch_count;
+    frames.delete();
+    for (int n = 0; n < 24; n++) begin
+      frames.push_back(make_frame(b, 5'(n), 0, 8'(1 << (n % 8)), random_range(1, 2), 16 * random_range(0, 3)));
+      host_place(b, frames[n]);
+    end
+    doorbell(b);
+    waited = 0;
+    if (round == 0) begin
+      // the 16th fetch after the blocked frame's is slow, so that it is in flight when the
+      // disable comes
+      while (record_fetch_count < base + 15 && waited < 6000) begin
+        core_cycles(1);
+        waited++;
+      end
+      slow_low = h_record_low[b];
+      slow_high = h_record_low[b] + 40'h100_0000;
+      slow_cycles = 160;
+      while (record_fetch_count < base + 16 && waited < 6000) begin
+        core_cycles(1);
+        waited++;
+      end
+      if (record_fetch_count < base + 16) begin
+        fail($sformatf("%s: only %0d record fetches started after the blocked frame's", what, record_fetch_count - base));
+        return;
+      end
+      session_disable(a);
+    end
+    else begin
+      // Session b's 15th fetch is answered 120 cycles after its address, which puts the 16th that
+      // much later. A command read of session a goes out in between and is answered with SLVERR
+      // 340 cycles after its address. Data returns in order, so the 16th fetch is still in flight
+      // when the error comes.
+      while (record_fetch_count < base + 14 && waited < 6000) begin
+        core_cycles(1);
+        waited++;
+      end
+      slow_low = h_record_low[b];
+      slow_high = h_record_low[b] + 40'h100_0000;
+      slow_cycles = 80;
+      while (record_fetch_count < base + 15 && waited < 6000) begin
+        core_cycles(1);
+        waited++;
+      end
+      extra = make_frame(a, 2, 0, 8'h01, 2, 0);
+      entry = h_ring_base[a] + 40'(64 * (int'(h_write_pointer[a]) % h_ring_entries[a]));
+      read_fault_low = entry;
+      read_fault_high = entry + 40'd64;
+      read_fault_kind = 1;
+      read_fault_session = a;
+      slow_low = entry;
+      slow_high = entry + 40'd64;
+      slow_cycles = 300;
+      host_submit(a, extra);
+      while (!read_outstanding_in(entry, entry + 40'd64) && waited < 6000) begin
+        core_cycles(1);
+        waited++;
+      end
+      if (record_fetch_count != base + 15)
+        note($sformatf("%s: the failing command read went out after %0d record fetches, not 15", what,
+                       record_fetch_count - base));
+    end
+    waited = 0;
+    while (waited < 8000 && !f_split_done[frames[frames.size() - 1]]) begin
+      core_cycles(1);
+      waited++;
+    end
+    slow_cycles = 0;
+    foreach (frames[n])
+      if (!f_split_done[frames[n]]) begin
+        report_stuck();
+        fail($sformatf("%s: %s of session %0d never finished its split (%0d of %0d slices sent, %0d of %0d record lines taken)",
+                       what, frame_text(frames[n]), b, f_slices_sent[frames[n]], command_slices(f_command[frames[n]]),
+                       f_lines_got[frames[n]], f_lines_needed[frames[n]]));
+        return;
+      end
+    wait_quiet(5000, what);
+    check_session_done(b, what);
+    if (round == 1) begin
+      status_expect(a, 1, 0, 1, 2, 32'h0000_00F6, what);
+      register_write(AXI_ERROR, 32'h0);
+      session_disable(a);
+    end
+    wait_idle(a, what);
+    session_disable(b);
+    wait_idle(b, what);
+  end
+endtask
+
+// A DISABLE THAT MEETS A GIVE-WAY
+// Interface, Session disable and Scheduling: a disable empties the session's command queue, and an
+// enable starts at READ_POINTER with an empty queue, whatever else happened in the cycle of the
+// disable. Session a holds both halves with blocked frames (they name slot 0, which a frame whose
+// completions the cores hold back refreshed), and session b's blocked frame becomes ready when its
+// own held completion is let go, so that session a's younger frame gives way. The disable of
+// session a is swept over a window of cycles around the give-way, and after each try session a is
+// enabled again on fresh commands, which must all issue.
+static task automatic give_way_race_try(int a, int b, int offset, bit [15:0] picture_base, output bit failed);
+  int b_first;
+  int b_second;
+  int a_first;
+  int a_second;
+  int a_third;
+  int probe [6];
+  int waited;
+  string what;
+  failed = 1;
+  what = $sformatf("disable meeting a give-way (session %0d disabled by a request that rose %0d core_clk cycles before session %0d's held completion was let go)",
+                   a, offset, b);
+  hold_sessions[a] = 1'b1;
+  hold_sessions[b] = 1'b1;
+  b_first = make_frame(b, 5'(picture_base), 0, 8'h01, 1, 0);
+  host_submit(b, b_first);
+  a_first = make_frame(a, 5'(picture_base), 0, 8'h01, 1, 0);
+  host_submit(a, a_first);
+  while (!(f_split_done[b_first] && f_split_done[a_first]))
+    core_cycles(1);
+  a_second = make_frame(a, 5'(picture_base + 1), 8'h01, 8'h00, 1, 16);
+  a_third = make_frame(a, 5'(picture_base + 2), 8'h01, 8'h00, 1, 32);
+  host_place(a, a_second);
+  host_place(a, a_third);
+  doorbell(a);
+  waited = 0;
+  while (!(frame_loaded(a_second) && frame_loaded(a_third)) && waited < 2000) begin
+    core_cycles(1);
+    waited++;
+  end
+  b_second = make_frame(b, 5'(picture_base + 1), 8'h01, 8'h00, 1, 0);
+  host_submit(b, b_second);
+  while (f_command_lines[b_second] != 2'b11)
+    core_cycles(1);
+  core_cycles(40);
+  // the held completion is let go a chosen number of core_clk edges after reg_req rises
+  fork
+    session_disable(a);
+    begin
+      @(posedge reg_req);
+      repeat (offset)
+        @(posedge core_clk);
+      hold_sessions[b] = 1'b0;
+    end
+  join
+  hold_sessions[a] = 1'b0;
+  wait_frame_issued(b_second, 2000, what);
+  wait_idle(a, what);
+  // enabled again at READ_POINTER with fresh commands, which must all issue in order
+  session_restart(a, 1);
+  for (int n = 0; n < 6; n++) begin
+    probe[n] = make_frame(a, 5'(picture_base + 3 + n), 0, 8'(1 << n), 2, 16 * (n % 4));
+    host_place(a, probe[n]);
+  end
+  doorbell(a);
+  waited = 0;
+  while (!f_split_done[probe[5]] && waited < 3000 && !(error_count > 0 && waited > 200)) begin
+    core_cycles(1);
+    waited++;
+  end
+  if (!f_split_done[probe[5]]) begin
+    bit [31:0] status;
+    register_read(session_register(a, STATUS), status);
+    report_stuck();
+    fail($sformatf("%s: enabled again with fresh commands, session %0d issued %0d of 6 of them, STATUS %03h",
+                   what, a, s_issue[a] - s_epoch[a], status));
+    return;
+  end
+  status_expect(a, 1, 0, 0, 0, 32'h0000_00F7, $sformatf("%s, enabled again", what));
+  wait_quiet(3000, what);
+  check_session_done(a, what);
+  failed = error_count > 0;
+endtask
+
+static task automatic test_give_way_race();
+  int a;
+  int b;
+  a = 12;
+  b = 10;
+  completion_delay_min = 10;
+  completion_delay_max = 20;
+  session_start(a, 4, 1);
+  session_start(b, 4, 1);
+  // The disable is performed about a dozen core_clk cycles after reg_req rises, and the give-way
+  // follows the completion by about five, so the window spans the cycle in which they meet at
+  // both bench periods with a few cycles to spare on each side.
+  for (int offset = 0; offset < 14; offset++) begin
+    bit failed;
+    give_way_race_try(a, b, offset, 16'(offset % 2) * 16, failed);
+    if (failed)
+      break;
+  end
+  hold_sessions = 0;
+endtask
+
+// A REGISTER REQUEST HELD OVER A CORE RESET
+// Interface, Register port and Resets: the host may hold reg_req long after reg_ack, and a core
+// reset alone, asserted while it does so, must neither lose nor repeat an access. The host reads
+// IDENTITY and keeps reg_req high for 7 to 16 reg_clk cycles after reg_ack, a core reset of 40 to
+// 75 ns starts 0.5 to 12 ns after reg_ack rises, and the host's next access, raised as soon as
+// reg_ack is low, reads AXI_CONTROL or writes it and reads it back: each access is answered with
+// its own data.
+static task automatic test_held_request_reset();
+  bit [31:0] value;
+  bit [31:0] written;
+  bit acknowledged;
+  int hold;
+  real start;
+  real length;
+  bit write;
+  string what;
+  // hold in reg_clk cycles, reset start and length in ns; all but the last two keep reg_req high
+  // until after the reset ends
+  int holds [14] = '{10, 10, 9, 12, 16, 16, 13, 11, 14, 15, 12, 12, 7, 7};
+  real starts [14] = '{3.0, 3.0, 0.5, 7.0, 12.0, 3.0, 0.5, 12.0, 7.0, 0.5, 12.0, 7.0, 0.5, 12.0};
+  real lengths [14] = '{45.0, 45.0, 40.0, 50.0, 65.0, 75.0, 60.0, 40.0, 55.0, 70.0, 45.0, 40.0, 40.0, 75.0};
+  for (int n = 0; n < 14; n++) begin
+    hold = holds[n];
+    start = starts[n];
+    length = lengths[n];
+    write = n % 2 == 1;
+    written = {15'h0, wait_records_run, 16'h1305};
+    what = $sformatf("register request held over a core reset (reg_req held %0d reg_clk cycles past reg_ack, core reset of %0.1f ns from %0.1f ns after reg_ack)",
+                     hold, length, start);
+    fork
+      begin
+        register_hold = hold;
+        register_access(0, IDENTITY, 0, value, acknowledged);
+        register_hold = 0;
+        if (!acknowledged || value != 32'h5646_4531)
+          fail($sformatf("%s: the read of IDENTITY returned %08h", what, value));
+        if (write) begin
+          register_access(1, AXI_CONTROL, written, value, acknowledged);
+          if (!acknowledged || value != 0)
+            fail($sformatf("%s: the next access, a write of %08h to AXI_CONTROL, was answered with %08h, not 0", what,
+                           written, value));
+          register_access(0, AXI_CONTROL, 0, value, acknowledged);
+          if (!acknowledged || (value & 32'h0001_FF0F) != written)
+            fail($sformatf("%s: AXI_CONTROL reads %08h after a write of %08h", what, value, written));
+        end
+        else begin
+          register_access(0, AXI_CONTROL, 0, value, acknowledged);
+          if (!acknowledged || (value & 32'h0001_FF0F) != 32'h0000_2800)
+            fail($sformatf("%s: the next access, a read of AXI_CONTROL after the reset, returned %08h, expected 00002800",
+                           what, value));
+        end
+      end
+      begin
+        @(posedge reg_ack);
+        #(start);
+        core_rst_n = 0;
+        #(length);
+        core_rst_n = 1;
+      end
+    join
+    if (write)
+      axi_id = 5;
+    core_cycles(10);
+  end
+  register_hold = 0;
+  set_axi_control(0, 40);
+endtask
+
+// A READ ERROR THAT MEETS AN ISSUE
+// Interface, Errors: the splitter starts no item of the session later than the cycle after it
+// takes up the error beat, so no frame of the session issues after that cycle; Fetching and the
+// read pointer: a frame whose split the error cuts short is never passed. A frame of 96 slices is
+// split while a frame of 3 slices waits behind it, ready and loaded, and the command read of a
+// third frame is answered with SLVERR. The answer is swept over the cycles around the short
+// frame's issue, timed in a clean try, so that one try takes the error beat in the cycle in which
+// the scheduler decides that issue.
+//
+// The error beat is taken in cycle E (rvalid, rready and SLVERR). No frame may issue after cycle
+// E + 1, and with every link ready a header shows at a north port a fixed number of cycles after
+// its operation, so no header of the session may show after cycle E + 1 + that latency. Frames
+// whose header shows by then are not judged on their later items, because the block steers a beat
+// in the cycle after it is taken and a frame that is being split starts items up to E + 2. The
+// latency is measured on the design: the unblock path takes 11 cycles, of which the specification
+// puts 6 before the header operation, so 5.
+static task automatic issue_pipeline(int s, output int latency);
+  int blocker;
+  int waiter;
+  int waited;
+  string what;
+  what = "read error meeting an issue, pipeline latency";
+  latency = -1;
+  completion_delay_min = 4;
+  completion_delay_max = 4;
+  hold_sessions[s] = 1'b1;
+  blocker = make_frame(s, 1, 0, 8'h01, 1, 0);
+  waiter = make_frame(s, 2, 8'h01, 0, 2, 16);
+  host_place(s, blocker);
+  host_place(s, waiter);
+  doorbell(s);
+  waited = 0;
+  while (!(f_split_done[blocker] && frame_loaded(waiter)) && waited < 3000) begin
+    core_cycles(1);
+    waited++;
+  end
+  core_cycles(60);
+  hold_sessions[s] = 1'b0;
+  wait_frame_issued(waiter, 2000, what);
+  if (!f_issued[waiter])
+    return;
+  latency = int'(f_issue_cycle[waiter] - last_completion_cycle[s]) - UNBLOCK_TO_ISSUE;
+  note($sformatf("%s: header %0d cycles after the completion, so %0d cycles from its operation", what,
+                 f_issue_cycle[waiter] - last_completion_cycle[s], latency));
+  wait_quiet(3000, what);
+endtask
+
+// The long and the short frame, queued together. Returns once the long one has issued and both
+// are loaded, so that no read of the session is outstanding.
+static task automatic race_frames(int s, ref int frames [3], input string what, output bit loaded);
+  int waited;
+  frames[0] = make_frame(s, 1, 0, 8'h01, 96, 0);
+  frames[1] = make_frame(s, 2, 0, 8'h02, 3, 16);
+  host_place(s, frames[0]);
+  host_place(s, frames[1]);
+  doorbell(s);
+  waited = 0;
+  while (!(f_issued[frames[0]] && frame_loaded(frames[0]) && frame_loaded(frames[1])) && waited < 3000) begin
+    core_cycles(1);
+    waited++;
+  end
+  loaded = waited < 3000;
+  if (!loaded) begin
+    report_stuck();
+    fail($sformatf("%s: the long frame never issued with both frames loaded", what));
+  end
+endtask
+
+// The clean try times the short frame's header from the long frame's last record beat.
+static task automatic race_clean(int s, output longint lead);
+  int frames [3];
+  bit loaded;
+  string what;
+  what = "read error meeting an issue, clean try";
+  lead = -1;
+  race_frames(s, frames, what, loaded);
+  if (!loaded)
+    return;
+  wait_frame_issued(frames[1], 2000, what);
+  if (!f_issued[frames[1]])
+    return;
+  lead = f_issue_cycle[frames[1]] - f_loaded_cycle[frames[0]];
+  note($sformatf("%s: the short frame's header shows %0d cycles after the long frame's last record beat", what, lead));
+  wait_quiet(3000, what);
+endtask
+
+static function automatic void pointer_bound(int frame, bit [15:0] pointer, longint bound, string source,
+                                             string what);
+  if (16'(pointer - f_pointer[frame] - 16'd1) >= 16'h8000)
+    return;
+  if (!f_split_done[frame])
+    fail($sformatf("%s: %s %0d and passes %s, whose split the read error cut short (%0d of %0d slices sent)",
+                   what, source, pointer, frame_text(frame), f_slices_sent[frame], command_slices(f_command[frame])));
+  else if (f_issue_cycle[frame] > bound)
+    fail($sformatf("%s: %s %0d and passes %s, which issued after the read error (header at cycle %0d, after cycle %0d)",
+                   what, source, pointer, frame_text(frame), f_issue_cycle[frame], bound));
+endfunction
+
+// The error beat is due offset cycles from the short frame's header operation in the clean try.
+static task automatic race_try(int s, int offset, int latency, longint lead, output bit failed);
+  int frames [3];
+  int waited;
+  int errors;
+  bit loaded;
+  longint target;
+  longint taken;
+  longint bound;
+  bit [39:0] entry;
+  bit [15:0] pointer;
+  string what;
+  failed = 1;
+  errors = error_count;
+  what = $sformatf("read error meeting an issue (error beat %0d cycles from the clean try's issue)", offset);
+  race_frames(s, frames, what, loaded);
+  if (!loaded)
+    return;
+  target = f_loaded_cycle[frames[0]] + lead - longint'(latency) + longint'(offset);
+  frames[2] = make_frame(s, 3, 0, 8'h04, 2, 0);
+  entry = h_ring_base[s] + 40'(64 * (int'(h_write_pointer[s]) % h_ring_entries[s]));
+  read_fault_low = entry;
+  read_fault_high = entry + 40'd64;
+  read_fault_kind = 1;
+  read_fault_session = s;
+  read_fault_due = target;
+  host_submit(s, frames[2]);
+  waited = 0;
+  while (!s_error[s] && waited < 2000) begin
+    core_cycles(1);
+    waited++;
+  end
+  read_fault_due = 0;
+  if (!s_error[s]) begin
+    fail($sformatf("%s: the failing command read was never answered", what));
+    return;
+  end
+  taken = s_error_cycle[s];
+  if (taken != target)
+    fail($sformatf("%s: the error beat was taken at cycle %0d, not at cycle %0d", what, taken, target));
+  bound = taken + 1 + longint'(latency);
+  core_cycles(120);
+  note($sformatf("%s: error beat taken at cycle %0d; the short frame %s", what, taken,
+                 f_issued[frames[1]] ? $sformatf("issued with its header at cycle %0d and sent %0d of 3 slices",
+                                                 f_issue_cycle[frames[1]], f_slices_sent[frames[1]])
+                                     : "did not issue"));
+
+  // no frame of the session issues after the cycle after the error beat
+  foreach (frames[n])
+    if (f_issued[frames[n]] && f_issue_cycle[frames[n]] > bound)
+      fail($sformatf("%s: %s issued after the read error: its header showed at cycle %0d and %0d of its %0d slices followed, but the error beat was taken at cycle %0d and no header may show after cycle %0d",
+                     what, frame_text(frames[n]), f_issue_cycle[frames[n]], f_slices_sent[frames[n]],
+                     command_slices(f_command[frames[n]]), taken, bound));
+
+  // nor is such a frame, or one cut short, passed
+  read_pointer(s, pointer);
+  foreach (frames[n]) begin
+    pointer_bound(frames[n], pointer, bound, "READ_POINTER reads", what);
+    pointer_bound(frames[n], writeback_value(s), bound, "the write-back carries", what);
+  end
+  status_expect(s, 1, 0, 1, 2, 32'h0000_00F7, what);
+  register_write(AXI_ERROR, 32'h0);
+  session_disable(s);
+  wait_idle(s, what);
+  session_restart(s, 4);
+  failed = error_count > errors;
+endtask
+
+static task automatic test_error_issue_race();
+  int s;
+  int latency;
+  longint lead;
+  bit failed;
+  s = 13;
+  session_start(s, 4, 4);
+  issue_pipeline(s, latency);
+  if (latency < 0)
+    return;
+  completion_delay_min = 20;
+  completion_delay_max = 40;
+  race_clean(s, lead);
+  if (lead < 0)
+    return;
+  // seven tries, three on either side of the one that meets the decision at both bench periods
+  for (int offset = -5; offset <= 1; offset++) begin
+    race_try(s, offset, latency, lead, failed);
+    if (failed)
+      break;
+  end
+endtask
