diff --git a/design.json b/design.json
index 11ec99b..f727899 100644
--- a/design.json
+++ b/design.json
@@ -62,13 +62,13 @@
       "+test=backpressure +seed=1",
       "+test=backpressure +seed=2",
       "+test=errors",
-      "+test=stream",
       "+test=disable",
-      "+test=refill",
-      "+test=displace",
-      "+test=core_reset",
-      "+test=reg_reset",
-      "+test=both_resets"
+      "+test=stream,refill,displace",
+      "+test=core_reset,reg_reset,both_resets",
+      "+test=errors +wait_records=1",
+      "+test=disable,displace +wait_records=1",
+      "+test=stream,core_reset,both_resets +wait_records=1",
+      "+test=wait_records,refill,reg_reset +wait_records=1"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/run.sh b/tb/run.sh
index 63bd5da..55230bd 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -10,13 +10,13 @@ runs=(
   "+test=backpressure +seed=1"
   "+test=backpressure +seed=2"
   "+test=errors"
-  "+test=stream"
   "+test=disable"
-  "+test=refill"
-  "+test=displace"
-  "+test=core_reset"
-  "+test=reg_reset"
-  "+test=both_resets"
+  "+test=stream,refill,displace"
+  "+test=core_reset,reg_reset,both_resets"
+  "+test=errors +wait_records=1"
+  "+test=disable,displace +wait_records=1"
+  "+test=stream,core_reset,both_resets +wait_records=1"
+  "+test=wait_records,refill,reg_reset +wait_records=1"
 )
 
 # BUILD
diff --git a/tb/vfe_tb.sv b/tb/vfe_tb.sv
index d9578df..dca0371 100644
--- a/tb/vfe_tb.sv
+++ b/tb/vfe_tb.sv
@@ -65,6 +65,7 @@ module vfe_tb;
   class Steps;
     `include "vfe_tb_steps.sv"
     `include "vfe_tb_tests.sv"
+    `include "vfe_tb_wait.sv"
   endclass
 
   initial begin
@@ -215,6 +216,8 @@ module vfe_tb;
   always @(negedge core_rst_n) begin
     trace("core_rst_n falls");
     core_reset_epoch++;
+    order_armed = 0;
+    control_written = 32'h0000_2800;
     model_core_reset();
     memory_reset();
     cores_reset();
@@ -274,8 +277,22 @@ module vfe_tb;
     register_edge();
 
   // RUN
+  // A run may name several tests, separated by commas. Each one after the first starts from both
+  // resets with the bench's settings as at time 0.
+  function automatic void split_tests(string list, ref string names [$]);
+    int start;
+    start = 0;
+    for (int position = 0; position <= list.len(); position++)
+      if (position == list.len() || list[position] == ",") begin
+        names.push_back(list.substr(start, position - 1));
+        start = position + 1;
+      end
+  endfunction
+
   initial begin
     int seed;
+    int wait_value;
+    string tests [$];
     model_init();
     void'($value$plusargs("test=%s", test_name));
     trace_on = $test$plusargs("trace");
@@ -286,22 +303,34 @@ module vfe_tb;
     if (random_state == 0)
       random_state = 1;
     content_salt = mix64(64'(seed) + 64'h1F2E_3D4C);
-    $display("NOTE run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
+    wait_value = 0;
+    void'($value$plusargs("wait_records=%d", wait_value));
+    wait_records_run = wait_value != 0;
+    $display("NOTE run %s, seed %0d, core_clk period %0.3f ns, wait_records %0d", test_name, seed, core_period,
+             wait_records_run);
+    split_tests(test_name, tests);
     Steps::reset_start();
-    case (test_name)
-      "workload": Steps::test_workload();
-      "latency": Steps::test_latency();
-      "backpressure": Steps::test_backpressure();
-      "errors": Steps::test_errors();
-      "stream": Steps::test_stream();
-      "disable": Steps::test_disable();
-      "refill": Steps::test_refill();
-      "displace": Steps::test_displace();
-      "core_reset": Steps::test_core_reset();
-      "reg_reset": Steps::test_reg_reset();
-      "both_resets": Steps::test_both_resets();
-      default: fail($sformatf("no run named %s", test_name));
-    endcase
+    foreach (tests[n]) begin
+      if (n > 0)
+        Steps::fresh_start();
+      note($sformatf("test %s", tests[n]));
+      Steps::restore_control();
+      case (tests[n])
+        "workload": Steps::test_workload();
+        "latency": Steps::test_latency();
+        "backpressure": Steps::test_backpressure();
+        "errors": Steps::test_errors();
+        "stream": Steps::test_stream();
+        "disable": Steps::test_disable();
+        "refill": Steps::test_refill();
+        "displace": Steps::test_displace();
+        "core_reset": Steps::test_core_reset();
+        "reg_reset": Steps::test_reg_reset();
+        "both_resets": Steps::test_both_resets();
+        "wait_records": Steps::test_wait_records();
+        default: fail($sformatf("no test named %s", tests[n]));
+      endcase
+    end
     Steps::finish_run();
   end
 
diff --git a/tb/vfe_tb_memory.sv b/tb/vfe_tb_memory.sv
index 61e49af..ff8e239 100644
--- a/tb/vfe_tb_memory.sv
+++ b/tb/vfe_tb_memory.sv
@@ -54,11 +54,39 @@ function automatic void note_line_arrival(bit [34:0] line);
   end
 endfunction
 
+// Each record fetch of a frame starts at its first line, and a displaced frame is fetched again. A
+// header may show only once every line has arrived in the latest fetch, whose beats are counted
+// afresh. Beats of an earlier fetch still due after it are not counted.
+function automatic void note_fetch_beat(int frame, int fetch, bit [34:0] line);
+  int bit_index;
+  if (frame < 0 || fetch < f_fetch_taken[frame])
+    return;
+  if (fetch > f_fetch_taken[frame]) begin
+    f_fetch_taken[frame] = fetch;
+    f_fetch_lines[frame] = 0;
+    f_fetch_got[frame] = 0;
+    f_fetch_done_cycle[frame] = -1;
+  end
+  bit_index = int'(line - f_first_line[frame]);
+  if (bit_index >= 0 && bit_index < 260 && !f_fetch_lines[frame][bit_index]) begin
+    f_fetch_lines[frame][bit_index] = 1'b1;
+    f_fetch_got[frame]++;
+    if (f_fetch_got[frame] == f_lines_needed[frame])
+      f_fetch_done_cycle[frame] = cycle;
+  end
+endfunction
+
+function automatic bit fetch_complete(int frame);
+  return f_fetch_taken[frame] == f_fetches[frame] && f_fetch_done_cycle[frame] >= 0;
+endfunction
+
 // READ CHANNEL
 function automatic void read_address_taken();
   bit [39:0] address;
   int beats;
   int fault;
+  int frame;
+  int fetch;
   longint due;
   address = axi_araddr;
   beats = int'(axi_arlen) + 1;
@@ -87,11 +115,23 @@ function automatic void read_address_taken();
   due = cycle + READ_LATENCY;
   if (slow_cycles > 0 && address < slow_high && address + 40'(32 * beats) > slow_low)
     due += slow_cycles;
+  frame = -1;
+  fetch = 0;
+  if (line_records.exists(address[39:5])) begin
+    frame = line_records[address[39:5]];
+    if (address[39:5] == f_first_line[frame])
+      f_fetches[frame]++;
+    fetch = f_fetches[frame];
+    if (tail_cycles > 0 && int'(address[39:5] - f_first_line[frame]) + beats >= f_lines_needed[frame])
+      due += tail_cycles;
+  end
   burst_address.push_back(address);
   burst_beats.push_back(beats);
   burst_due.push_back(due);
   burst_fault.push_back(fault);
   burst_fault_session.push_back(read_fault_session);
+  burst_frame.push_back(frame);
+  burst_fetch.push_back(fetch);
   for (int beat = 0; beat < beats; beat++)
     beat_data.push_back(memory_line(address[39:5] + 35'(beat)));
 endfunction
@@ -99,8 +139,10 @@ endfunction
 function automatic void read_beat_taken();
   bit [39:0] address;
   address = burst_address[0] + 40'(32 * beat_index);
-  if (burst_fault[0] == 0)
+  if (burst_fault[0] == 0) begin
     note_line_arrival(address[39:5]);
+    note_fetch_beat(burst_frame[0], burst_fetch[0], address[39:5]);
+  end
   else if (burst_fault[0] != 2 ? beat_index == 0 : beat_index == burst_beats[0] - 1)
     session_read_failed(burst_fault_session[0]);
   beat_data.pop_front();
@@ -111,6 +153,8 @@ function automatic void read_beat_taken();
     burst_due.pop_front();
     burst_fault.pop_front();
     burst_fault_session.pop_front();
+    burst_frame.pop_front();
+    burst_fetch.pop_front();
     beat_index = 0;
   end
 endfunction
@@ -280,6 +324,8 @@ function automatic void memory_reset();
   burst_due.delete();
   burst_fault.delete();
   burst_fault_session.delete();
+  burst_frame.delete();
+  burst_fetch.delete();
   beat_data.delete();
   beat_index = 0;
   aw_address.delete();
diff --git a/tb/vfe_tb_scoreboard.sv b/tb/vfe_tb_scoreboard.sv
index d9ee62f..c8427b8 100644
--- a/tb/vfe_tb_scoreboard.sv
+++ b/tb/vfe_tb_scoreboard.sv
@@ -31,6 +31,11 @@ function automatic int new_frame(int session, bit [511:0] command);
   f_lines_needed[frame] = 0;
   f_command_lines[frame] = 0;
   f_loaded_cycle[frame] = -1;
+  f_fetches[frame] = 0;
+  f_fetch_taken[frame] = 0;
+  f_fetch_lines[frame] = 0;
+  f_fetch_got[frame] = 0;
+  f_fetch_done_cycle[frame] = -1;
   f_first_line[frame] = records[39:5];
   if (!f_malformed[frame]) begin
     for (int index = 0; index < slices; index++)
@@ -75,6 +80,27 @@ function automatic string slots_text(int s);
   return text;
 endfunction
 
+// RECORD ORDER
+// With AXI_CONTROL.wait_records set, no header may show before the last beat of its frame's records
+// has been taken in the fetch that staged the frame. An early header is counted in every run, and
+// fails the run while the check is armed.
+function automatic void order_check(int frame);
+  string text;
+  if (fetch_complete(frame) && f_fetch_done_cycle[frame] <= cycle)
+    return;
+  early_headers++;
+  if (!fetch_complete(frame))
+    text = $sformatf("the header of %s shows with %0d of %0d record lines taken in fetch %0d of %0d", frame_text(frame),
+                     f_fetch_taken[frame] == f_fetches[frame] ? f_fetch_got[frame] : 0, f_lines_needed[frame],
+                     f_fetch_taken[frame], f_fetches[frame]);
+  else
+    text = $sformatf("the header of %s shows before its last record beat", frame_text(frame));
+  if (order_armed && cycle >= order_armed_cycle)
+    fail($sformatf("%s, with AXI_CONTROL.wait_records set", text));
+  else
+    trace(text);
+endfunction
+
 // ISSUE
 // A frame issues in the cycle in which its header first shows on any link. The design decided a few
 // cycles earlier, and completions reach this model before they reach the design, so a frame that
@@ -93,6 +119,8 @@ function automatic void frame_issue(int frame);
   picture = command_picture(c);
   if (f_malformed[frame])
     fail($sformatf("malformed %s issued", frame_text(frame)));
+  else
+    order_check(frame);
   if (!s_enabled[s] && !s_stopping[s])
     fail($sformatf("%s issued while its session is disabled", frame_text(frame)));
   if (s_error[s] && cycle > s_error_cycle[s] + STOP_GRACE)
diff --git a/tb/vfe_tb_state.sv b/tb/vfe_tb_state.sv
index 79f97f6..9ec7447 100644
--- a/tb/vfe_tb_state.sv
+++ b/tb/vfe_tb_state.sv
@@ -14,6 +14,10 @@ localparam int POINTER_SLACK = 28;
 // failing beat of its read is taken, since the design decided on them earlier.
 localparam int STOP_GRACE = 48;
 
+// A frame that issued before a write setting AXI_CONTROL.wait_records may still show its header
+// after the acknowledge, so the check of record order is armed this many cycles after it.
+localparam int ARM_GRACE = 24;
+
 localparam bit [1:0] SLOT_EMPTY = 2'd0;
 localparam bit [1:0] SLOT_PENDING = 2'd1;
 localparam bit [1:0] SLOT_DECODED = 2'd2;
@@ -61,6 +65,9 @@ bit [39:0] watch_low = 0;
 bit [39:0] watch_high = 0;
 int watch_reads = 0;
 bit ar_hold = 0;                  // axi_arready held low by the test
+int tail_cycles = 0;              // extra delay of a read that reaches the last line of a frame's records
+int burst_frame [$];              // frame whose records a burst reads, or -1
+int burst_fetch [$];              // that frame's fetch to which the burst belongs
 
 // WRITE CHANNEL
 int aw_stall_percent = 0;
@@ -144,6 +151,11 @@ int f_lines_got [MAX_FRAMES];
 bit [259:0] f_lines [MAX_FRAMES];
 bit [1:0] f_command_lines [MAX_FRAMES];
 longint f_loaded_cycle [MAX_FRAMES];
+int f_fetches [MAX_FRAMES];           // record fetches started
+int f_fetch_taken [MAX_FRAMES];       // fetch whose beats are being counted
+bit [259:0] f_fetch_lines [MAX_FRAMES];
+int f_fetch_got [MAX_FRAMES];
+longint f_fetch_done_cycle [MAX_FRAMES];
 
 // SESSION MODEL
 bit s_enabled [SESSIONS];
@@ -189,6 +201,14 @@ bit read_window = 0;
 longint read_cycles = 0;
 longint read_beats = 0;
 
+// AXI_CONTROL.WAIT_RECORDS
+bit wait_records_run = 0;         // the run's value of the bit
+bit [31:0] control_written = 32'h0000_2800;
+bit control_free = 0;             // the test sets the bit itself
+bit order_armed = 0;              // no header before its frame's last record beat
+longint order_armed_cycle = 0;
+int early_headers = 0;            // headers shown before their frame's last record beat
+
 // HOST
 bit [39:0] h_ring_base [SESSIONS];
 int h_ring_field [SESSIONS];
diff --git a/tb/vfe_tb_steps.sv b/tb/vfe_tb_steps.sv
index ed3f9b5..408a8ec 100644
--- a/tb/vfe_tb_steps.sv
+++ b/tb/vfe_tb_steps.sv
@@ -6,6 +6,8 @@
 static task automatic register_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                                output bit [31:0] read_data, output bit acknowledged);
   int epoch;
+  int core_epoch;
+  bit control;
   int waited;
   while (register_busy)
     @(posedge reg_clk);
@@ -21,6 +23,13 @@ static task automatic register_access(input bit write, input bit [11:0] address,
   end
   @(negedge reg_clk);
   epoch = reg_reset_epoch;
+  core_epoch = core_reset_epoch;
+  control = write && address[11:2] == AXI_CONTROL[11:2];
+  if (control && !control_free && data[16] != wait_records_run)
+    fail($sformatf("AXI_CONTROL is written with %08h in a run with wait_records %0d", data, wait_records_run));
+  // a write that clears wait_records may act at once, so the check stops before the request
+  if (control && !data[16])
+    order_armed = 0;
   reg_write_q = write;
   reg_addr_q = address;
   reg_wdata_q = data;
@@ -35,6 +44,8 @@ static task automatic register_access(input bit write, input bit [11:0] address,
       acknowledged = 1;
       trace($sformatf("register %s %03h: %08h", write ? "write" : "read", address, write ? data : reg_rdata));
       last_ack_time = $realtime;
+      if (control && core_epoch == core_reset_epoch)
+        control_acknowledged(data);
       if (write && reg_rdata != 0)
         fail($sformatf("reg_rdata is %08h with the acknowledge of a write to %03h", reg_rdata, address));
       repeat (register_hold) begin
@@ -105,9 +116,34 @@ static task automatic status_expect(input int s, input bit active, input bit dra
 endtask
 
 // AXI REGISTERS
+// Every whole write of AXI_CONTROL carries the run's value of wait_records.
+static function automatic bit [31:0] control_word(int id, int lead);
+  return {15'h0, wait_records_run, 8'(lead), 4'h0, 4'(id)};
+endfunction
+
+static function automatic void control_acknowledged(bit [31:0] data);
+  control_written = data;
+  if (data[16] && !order_armed) begin
+    order_armed = 1;
+    order_armed_cycle = cycle + ARM_GRACE;
+  end
+endfunction
+
+static task automatic check_control(string what);
+  register_expect(AXI_CONTROL, {15'h0, wait_records_run, control_written[15:0]}, 32'h0001_FF0F, what);
+endtask
+
 static task automatic set_axi_control(int id, int lead);
-  register_write(AXI_CONTROL, {16'h0, 8'(lead), 4'h0, 4'(id)});
+  register_write(AXI_CONTROL, control_word(id, lead));
   axi_id = id;
+  if (wait_records_run)
+    check_control("AXI_CONTROL read back");
+endtask
+
+// After a core reset the bit is 0, and a run with the bit set writes it again.
+static task automatic restore_control();
+  if (wait_records_run)
+    set_axi_control(0, 40);
 endtask
 
 // SESSIONS
@@ -256,4 +292,5 @@ static task automatic check_all_done(string phase);
       status_expect(s, 1, 0, 0, 0, 32'h0000_0007, phase);
     end
   register_expect(STRAY_COUNT, 32'(stray_count), 32'hFFFF_FFFF, phase);
+  check_control(phase);
 endtask
diff --git a/tb/vfe_tb_tests.sv b/tb/vfe_tb_tests.sv
index b97550b..a79d425 100644
--- a/tb/vfe_tb_tests.sv
+++ b/tb/vfe_tb_tests.sv
@@ -24,6 +24,63 @@ static task automatic finish_run();
   $finish;
 endtask
 
+// The settings that tests change, as they stand at time 0
+static function automatic void bench_defaults();
+  back_pressure(0);
+  slow_low = 0;
+  slow_high = 0;
+  slow_cycles = 0;
+  tail_cycles = 0;
+  read_fault_kind = 0;
+  read_fault_session = 0;
+  read_fault_low = 0;
+  read_fault_high = 0;
+  watch_low = 0;
+  watch_high = 0;
+  watch_reads = 0;
+  ar_hold = 0;
+  write_fault_kind = 0;
+  write_fault_session = -1;
+  b_hold_session = -1;
+  b_hold_cycles = 600;
+  link_stall = 0;
+  completion_delay_min = 20;
+  completion_delay_max = 60;
+  hold_sessions = 0;
+  decode_error_session = -1;
+  decode_error_status = 8'h01;
+  picture_pool = 32;
+  feeder_on = 0;
+  feeder_batch = 6;
+  feeder_interval = 16;
+  writeback_order_on = 0;
+  item_window = 0;
+  item_cycles = 0;
+  item_eighths = 0;
+  stall_run = 0;
+  longest_stall = 0;
+  read_window = 0;
+  read_cycles = 0;
+  read_beats = 0;
+  register_hold = 0;
+  issue_log.delete();
+endfunction
+
+// The next test of a run starts from both resets.
+static task automatic fresh_start();
+  feeder_on = 0;
+  core_cycles(4);
+  bench_defaults();
+  // between clock edges, so that the first edge in reset sees the outputs that it has cleared
+  #(core_period * 0.4);
+  reset_start();
+endtask
+
+// Figures of a run with wait_records set carry their own names.
+static function automatic string figure_name(string name);
+  return wait_records_run ? {"wait_", name} : name;
+endfunction
+
 static function automatic void back_pressure(int level);
   ready_percent = level == 0 ? 100 : level == 1 ? 80 : 55;
   ar_stall_percent = level == 0 ? 0 : level == 1 ? 20 : 45;
@@ -157,8 +214,12 @@ static task automatic test_workload();
   cycles_per_item = per_item();
   note($sformatf("%0d frames, %0d read beats in %0d cycles with a beat due, %0.1f work items in %0d window cycles",
                  issue_log.size(), read_beats, read_cycles, real'(item_eighths) / 8.0, item_cycles));
-  $display("FIGURE cycles_per_read_beat %0.4f", cycles_per_beat);
-  $display("FIGURE cycles_per_work_item %0.4f", cycles_per_item);
+  $display("FIGURE %s %0.4f", figure_name("cycles_per_read_beat"), cycles_per_beat);
+  $display("FIGURE %s %0.4f", figure_name("cycles_per_work_item"), cycles_per_item);
+  // The limits hold with early issue. With wait_records set a frame boundary can cost the time
+  // that the last records take to land, and the figures are only reported.
+  if (wait_records_run)
+    return;
   if (cycles_per_beat > 1.0)
     fail($sformatf("cycles_per_read_beat %0.4f is over its limit of 1.0", cycles_per_beat));
   if (cycles_per_item > 2.0)
@@ -234,9 +295,9 @@ static task automatic test_latency();
   latency_case(10, 1, 1, worst);
   latency_case(0, 0, 2, worst);
   check_all_done("latency");
-  $display("FIGURE unblock_latency_cycles %0d", worst);
+  $display("FIGURE %s %0d", figure_name("unblock_latency_cycles"), worst);
   if (worst > 15)
-    fail($sformatf("unblock_latency_cycles %0d is over its limit of 15", worst));
+    fail($sformatf("%s %0d is over its limit of 15", figure_name("unblock_latency_cycles"), worst));
 endtask
 
 // BACK-PRESSURE
@@ -283,17 +344,17 @@ static task automatic check_register_map();
   register_expect(IDENTITY, 32'h5646_4531, 32'hFFFF_FFFF, "IDENTITY");
   register_expect(IDENTITY | 12'h003, 32'h5646_4531, 32'hFFFF_FFFF, "IDENTITY at byte address 3");
   register_expect(CONFIG, 32'd16, 32'h0000_001F, "CONFIG");
-  register_expect(AXI_CONTROL, 32'h0000_2800, 32'h0000_FF0F, "AXI_CONTROL after reset");
+  register_expect(AXI_CONTROL, control_word(0, 40), 32'h0001_FF0F, "AXI_CONTROL after reset");
   register_expect(STRAY_COUNT, 0, 32'h0000_FFFF, "STRAY_COUNT after reset");
   register_expect(AXI_ERROR, 0, 32'h0000_00F3, "AXI_ERROR after reset");
   register_write(IDENTITY, 32'h0);
   register_write(CONFIG, 32'h0);
   register_expect(IDENTITY, 32'h5646_4531, 32'hFFFF_FFFF, "IDENTITY after a write");
   register_expect(CONFIG, 32'd16, 32'h0000_001F, "CONFIG after a write");
-  register_write(AXI_CONTROL, 32'hFFFF_FFFF);
-  register_expect(AXI_CONTROL, 32'h0000_FF0F, 32'h0000_FF0F, "AXI_CONTROL written with ones");
-  register_write(AXI_CONTROL | 12'h002, 32'h0000_2806);
-  register_expect(AXI_CONTROL, 32'h0000_2806, 32'h0000_FF0F, "AXI_CONTROL written at byte address 2");
+  register_write(AXI_CONTROL, 32'hFFFE_FFFF | control_word(0, 0));
+  register_expect(AXI_CONTROL, 32'h0000_FF0F | control_word(0, 0), 32'h0001_FF0F, "AXI_CONTROL written with ones");
+  register_write(AXI_CONTROL | 12'h002, control_word(6, 40));
+  register_expect(AXI_CONTROL, control_word(6, 40), 32'h0001_FF0F, "AXI_CONTROL written at byte address 2");
   set_axi_control(0, 40);
   register_hold = 0;
 
@@ -986,7 +1047,15 @@ static task automatic stale_fetch_case(int stopped, int victim, bit by_error, in
   host_submit(victim, first);
   core_cycles(20);
   host_submit(victim, second);
-  wait_frame_issued(frame, 2000, what);
+  // With wait_records set the frame cannot issue, since its records wait behind the held address
+  // channel. The stop must then drop it.
+  if (wait_records_run) begin
+    while (f_command_lines[frame] != 2'b11)
+      core_cycles(1);
+    core_cycles(100);
+  end
+  else
+    wait_frame_issued(frame, 2000, what);
   if (by_error) begin
     while (!s_error[stopped])
       core_cycles(1);
@@ -1005,6 +1074,9 @@ static task automatic stale_fetch_case(int stopped, int victim, bit by_error, in
   ar_hold = 0;
   wait_quiet(5000, what);
   slow_cycles = 0;
+  if (wait_records_run && f_issued[frame])
+    fail($sformatf("%s: %s issued, although its session stopped before its records were read", what,
+                   frame_text(frame)));
   check_session_done(victim, what);
   if (by_error) begin
     status_expect(stopped, 1, 0, 1, 2, 32'h0000_00F6, what);
@@ -1043,8 +1115,8 @@ static task automatic test_refill();
   cycles_per_item = per_item();
   note($sformatf("refill: %0.1f work items in %0d window cycles, longest wait with a fetched ready frame %0d cycles",
                  real'(item_eighths) / 8.0, item_cycles, longest_stall));
-  $display("FIGURE refill_cycles_per_work_item %0.4f", cycles_per_item);
-  $display("FIGURE refill_longest_wait_cycles %0d", longest_stall);
+  $display("FIGURE %s %0.4f", figure_name("refill_cycles_per_work_item"), cycles_per_item);
+  $display("FIGURE %s %0d", figure_name("refill_longest_wait_cycles"), longest_stall);
   if (cycles_per_item > 2.0)
     fail($sformatf("work items took %0.4f cycles each while the command buffers refilled, over 2.0", cycles_per_item));
   // A fetched frame needs its records (40 cycles and a beat for each 32 bytes) and the 15 cycles of
@@ -1131,7 +1203,8 @@ static task automatic test_displace();
     fail("frames of session 2 issued while their reference was in the cores");
   hold_sessions[2] = 1'b0;
   wait_quiet(10000, "displace");
-  note($sformatf("records of the displaced frame were requested %0d times", watch_reads));
+  note($sformatf("records of the displaced frame were requested %0d times, in %0d fetches from its first line", watch_reads,
+                 f_fetches[a_third]));
   if (watch_reads < 2)
     fail("the displaced frame's records were not read again");
   check_all_done("displace");
@@ -1171,7 +1244,7 @@ endtask
 // register read in the first reg_clk cycle.
 static task automatic after_core_reset(int link, string what);
   inject_stray(link, link);
-  register_expect(AXI_CONTROL, 32'h0000_2800, 32'h0000_FF0F, what);
+  register_expect(AXI_CONTROL, 32'h0000_2800, 32'h0001_FF0F, what);
   while (cores_waiting() > 0)
     core_cycles(1);
   core_cycles(10);
@@ -1182,6 +1255,7 @@ static task automatic after_core_reset(int link, string what);
     register_expect(session_register(s, STATUS), 32'h0, 32'h0000_0107, what);
     register_expect(session_register(s, CONTROL), 32'h0, 32'h0000_0001, what);
   end
+  restore_control();
 endtask
 
 static task automatic wait_port_busy(int port, string what);
@@ -1206,7 +1280,7 @@ static task automatic core_reset_in_transfer(int step, bit write);
     set_axi_control(3, 42);
   released = 0;
   fork
-    register_access(write, AXI_CONTROL, 32'h0000_2A00, value, acknowledged);
+    register_access(write, AXI_CONTROL, control_word(0, 42), value, acknowledged);
     begin
       @(posedge reg_req);
       #(0.3 + step * core_period);
@@ -1219,19 +1293,18 @@ static task automatic core_reset_in_transfer(int step, bit write);
   if (!acknowledged)
     fail("a register transfer held over a core reset was not acknowledged");
   if (write) begin
-    expected = last_ack_time > released ? 32'h0000_2A00 : 32'h0000_2800;
-    register_expect(AXI_CONTROL, expected, 32'h0000_FF0F,
+    expected = last_ack_time > released ? control_word(0, 42) : 32'h0000_2800;
+    register_expect(AXI_CONTROL, expected, 32'h0001_FF0F,
                     $sformatf("write with a core reset %0d core_clk periods into the transfer (acknowledged at %0.3f ns, reset released at %0.3f ns)",
                               step, last_ack_time, released));
   end
   else begin
-    expected = last_ack_time > released ? 32'h0000_2800 : 32'h0000_2A03;
-    if ((value & 32'h0000_FF0F) != expected)
+    expected = last_ack_time > released ? 32'h0000_2800 : control_word(3, 42);
+    if ((value & 32'h0001_FF0F) != expected)
       fail($sformatf("read with a core reset %0d core_clk periods into the transfer returned %08h, expected %08h (acknowledged at %0.3f ns, reset released at %0.3f ns)",
                      step, value, expected, last_ack_time, released));
   end
-  register_write(AXI_CONTROL, 32'h0000_2800);
-  axi_id = 0;
+  set_axi_control(0, 40);
   core_cycles(4);
 endtask
 
@@ -1264,6 +1337,7 @@ static task automatic test_core_reset();
   #(core_period * random_phase());
   core_reset_pulse();
   core_cycles(10);
+  restore_control();
   session_start(0, 4, 1);
   frame = make_frame(0, 2, 8'hFF, 8'h00, 2, 0);
   host_submit(0, frame);
@@ -1300,6 +1374,8 @@ static task automatic test_reg_reset();
     #(reg_period * random_phase());
     reg_reset_pulse();
     register_expect(IDENTITY, 32'h5646_4531, 32'hFFFF_FFFF, "first read after a reg reset in traffic");
+    if (wait_records_run)
+      check_control("after a reg reset in traffic");
   end
   wait_quiet(200000, "reg resets in traffic");
   feeder_on = 0;
@@ -1339,6 +1415,7 @@ static task automatic test_reg_reset();
       fail($sformatf("a read of IDENTITY cut by a reg reset returned %08h", value));
     register_expect(CONFIG, 32'd16, 32'h0000_001F, "first read after a reg reset in a read");
   end
+  check_control("after reg resets in transfers");
 endtask
 
 static task automatic test_both_resets();
@@ -1380,7 +1457,7 @@ static task automatic test_both_resets();
     bit [31:0] value;
     bit acknowledged;
     fork
-      register_access(1, AXI_CONTROL, 32'h0000_2A00, value, acknowledged);
+      register_access(1, AXI_CONTROL, control_word(0, 42), value, acknowledged);
       begin
         @(posedge reg_req);
         #(0.3 + step * core_period);
@@ -1392,9 +1469,9 @@ static task automatic test_both_resets();
     join
     register_expect(IDENTITY, 32'h5646_4531, 32'hFFFF_FFFF, "first read after both resets in a transfer");
     register_read(AXI_CONTROL, value);
-    if ((value & 32'h0000_FF0F) != 32'h0000_2800 && (value & 32'h0000_FF0F) != 32'h0000_2A00)
+    if ((value & 32'h0001_FF0F) != 32'h0000_2800 && (value & 32'h0001_FF0F) != control_word(0, 42))
       fail($sformatf("AXI_CONTROL reads %08h after both resets cut a write", value));
-    register_write(AXI_CONTROL, 32'h0000_2800);
+    set_axi_control(0, 40);
   end
   start_traffic(0, 8, 8, 1);
   wait_quiet(200000, "after both resets");
diff --git a/tb/vfe_tb_wait.sv b/tb/vfe_tb_wait.sv
new file mode 100644
index 0000000..6cd8037
--- /dev/null
+++ b/tb/vfe_tb_wait.sv
@@ -0,0 +1,177 @@
+// AXI_CONTROL.WAIT_RECORDS
+static task automatic write_wait_records(bit value, int id, int lead);
+  bit [31:0] word;
+  word = {15'h0, value, 8'(lead), 4'h0, 4'(id)};
+  register_write(AXI_CONTROL, word);
+  axi_id = id;
+  register_expect(AXI_CONTROL, word, 32'h0001_FF0F, $sformatf("AXI_CONTROL written with wait_records %0d", value));
+endtask
+
+// The bit beside id and read_lead, and bit 16 of every other register while it is set
+static task automatic wait_register_case();
+  bit [31:0] value;
+  register_write(AXI_CONTROL, 32'h0001_5A07);
+  register_expect(AXI_CONTROL, 32'h0001_5A07, 32'h0001_FF0F, "wait_records written with id and read_lead");
+  register_write(AXI_CONTROL, 32'h0000_3B0C);
+  register_expect(AXI_CONTROL, 32'h0000_3B0C, 32'h0001_FF0F, "id and read_lead written with wait_records 0");
+  register_write(AXI_CONTROL | 12'h003, 32'h0001_0000);
+  register_expect(AXI_CONTROL, 32'h0001_0000, 32'h0001_FF0F, "wait_records alone at byte address 3");
+  register_write(AXI_CONTROL, 32'hFFFF_FFFF);
+  register_expect(AXI_CONTROL, 32'h0001_FF0F, 32'h0001_FF0F, "AXI_CONTROL written with ones");
+  register_write(AXI_CONTROL, 32'hFFFE_FFFF);
+  register_expect(AXI_CONTROL, 32'h0000_FF0F, 32'h0001_FF0F, "AXI_CONTROL written with ones but bit 16");
+
+  // RING_SIZE lies at the session offset that equals AXI_CONTROL's, 0x08
+  for (int s = 0; s < SESSIONS; s++)
+    register_write(session_register(s, RING_SIZE), 32'(4 + s % 12));
+  register_write(AXI_CONTROL, 32'h0001_2800);
+  for (int s = 0; s < SESSIONS; s++) begin
+    register_read(session_register(s, RING_SIZE), value);
+    if (value[16] || value[3:0] != 4'(4 + s % 12))
+      fail($sformatf("RING_SIZE of session %0d reads %08h with wait_records set, expected %0d and bit 16 clear", s,
+                     value, 4 + s % 12));
+  end
+  for (int offset = 0; offset < 12'h100; offset += 4) begin
+    register_read(12'(offset), value);
+    if (value[16] != (offset == int'(AXI_CONTROL)))
+      fail($sformatf("global register %03h reads %08h with wait_records set", offset, value));
+  end
+  for (int offset = 0; offset < 12'h40; offset += 4) begin
+    register_read(session_register(0, 12'(offset)), value);
+    if (value[16])
+      fail($sformatf("register %02h of session 0 reads %08h with wait_records set", offset, value));
+  end
+
+  // a core reset clears the bit
+  core_reset_pulse();
+  core_cycles(10);
+  register_expect(AXI_CONTROL, 32'h0000_2800, 32'h0001_FF0F, "AXI_CONTROL after a core reset with wait_records set");
+endtask
+
+// Frames whose last record burst is held back. With the bit at 0 a ready frame issues once at most
+// two records are missing, so its header shows before the last beat. With the bit at 1 none may.
+static task automatic wait_order_case(bit value);
+  int s;
+  int sizes [8];
+  int counted;
+  int early;
+  sizes = '{1, 2, 9, 10, 17, 2, 18, 1};
+  s = value ? 5 : 4;
+  write_wait_records(value, 11, 40);
+  tail_cycles = 150;
+  completion_delay_min = 10;
+  completion_delay_max = 30;
+  session_start(s, 4, 2);
+  counted = early_headers;
+  foreach (sizes[n])
+    host_place(s, make_frame(s, 5'(n), 0, 8'(1 << n), sizes[n], 16 * (n % 4)));
+  doorbell(s);
+  wait_quiet(20000, "record order");
+  tail_cycles = 0;
+  check_session_done(s, "record order");
+  early = early_headers - counted;
+  note($sformatf("record order with wait_records %0d: %0d of %0d headers showed before their last record beat", value,
+                 early, $size(sizes)));
+  if (!value && early == 0)
+    fail("record order: with wait_records 0 no header showed before its frame's last record beat");
+  if (value && early != 0)
+    fail($sformatf("record order: %0d headers showed before their last record beat with wait_records set", early));
+  session_disable(s);
+  wait_idle(s, "record order");
+endtask
+
+// A read error on the last beat of the issuing frame's own records. With the bit at 0 the frame may
+// issue and is then cut short. With the bit at 1 it is dropped with the staged frames and sends no
+// item at all.
+static task automatic wait_error_case(bit value);
+  int s;
+  int frame;
+  int next;
+  string outcome;
+  s = value ? 7 : 6;
+  write_wait_records(value, 0, 40);
+  session_start(s, 4, 1);
+  frame = make_frame(s, 1, 0, 8'h01, 2, 0);
+  next = make_frame(s, 2, 0, 8'h02, 12, 16);
+  read_fault_low = command_records(f_command[frame]);
+  read_fault_high = read_fault_low + 40'd128;
+  read_fault_kind = 2;
+  read_fault_session = s;
+  tail_cycles = 150;
+  host_place(s, frame);
+  host_place(s, next);
+  doorbell(s);
+  wait_axi_error({4'(s), 4'b0001}, "read error on the frame's own records");
+  core_cycles(200);
+  tail_cycles = 0;
+  status_expect(s, 1, 0, 1, 2, 32'h0000_00F6, "read error on the frame's own records");
+  if (f_issued[frame])
+    outcome = "issued";
+  else
+    outcome = "did not issue";
+  note($sformatf("read error on its own records with wait_records %0d: %s %s, %0d of its slices sent", value,
+                 frame_text(frame), outcome, f_slices_sent[frame]));
+  if (value && (f_issued[frame] || f_header_links[frame] != 0 || f_slices_sent[frame] != 0))
+    fail($sformatf("%s sent items although its records failed and wait_records is set", frame_text(frame)));
+  if (f_slice_seen[frame][1])
+    fail($sformatf("the slice of %s whose record came with an error response was sent", frame_text(frame)));
+  if (f_issued[next])
+    fail($sformatf("%s issued after its session's read error", frame_text(next)));
+  register_write(AXI_ERROR, 32'h0);
+  session_disable(s);
+  wait_idle(s, "read error on the frame's own records");
+endtask
+
+// The bit toggled while four sessions stream. Frames that issue while it is 1 wait for their
+// records, and the data stays right throughout.
+static task automatic wait_toggle_case();
+  bit value;
+  int toggles;
+  int counted;
+  tail_cycles = 60;
+  completion_delay_min = 10;
+  completion_delay_max = 40;
+  for (int s = 8; s < 12; s++) begin
+    session_start(s, 4, 1 + s % 2);
+    queue_stream(s, 30, 1, 12, 2, 25);
+  end
+  feeder_on = 1;
+  fork
+    feeder();
+  join_none
+  value = 1;
+  toggles = 0;
+  counted = early_headers;
+  while (!traffic_quiet() && toggles < 40) begin
+    core_cycles(random_range(150, 400));
+    value = !value;
+    write_wait_records(value, 0, 40);
+    toggles++;
+  end
+  write_wait_records(wait_records_run, 0, 40);
+  wait_quiet(40000, "wait_records toggled");
+  feeder_on = 0;
+  tail_cycles = 0;
+  note($sformatf("wait_records toggled %0d times in a stream, %0d headers showed before their last record beat while it was 0",
+                 toggles, early_headers - counted));
+  check_all_done("wait_records toggled");
+endtask
+
+static task automatic test_wait_records();
+  control_free = 1;
+  wait_register_case();
+  wait_order_case(0);
+  wait_order_case(1);
+  wait_error_case(0);
+  wait_error_case(1);
+  wait_toggle_case();
+  control_free = 0;
+
+  // throughput and latency with the records on chip before issue
+  fresh_start();
+  restore_control();
+  test_workload();
+  fresh_start();
+  restore_control();
+  test_latency();
+endtask
