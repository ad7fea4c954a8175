--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -28,6 +28,7 @@
   output logic [SESSIONS-1:0][3:0]  time_slice,
   output logic [3:0]                axi_id,
   output logic [7:0]                read_lead,
+  output logic                      wait_records,
 
   // EVENTS
   input  logic                      release_valid,
@@ -155,6 +156,14 @@
   end
 
   always_ff @(posedge clock) begin
+    if (in_reset) begin
+      wait_records <= 1'b0;
+    end else if (global_write & (global_offset == 6'h02)) begin
+      wait_records <= access_data[16];
+    end
+  end
+
+  always_ff @(posedge clock) begin
     if (in_reset | (global_write & (global_offset == 6'h03))) begin
       stray_count <= 16'd0;
     end else if (stray & (stray_count != 16'hFFFF)) begin
@@ -298,7 +307,7 @@
     case (global_offset)
       6'h00: global_data = IDENTITY;
       6'h01: global_data = 32'(SESSIONS);
-      6'h02: global_data = {16'd0, read_lead, 4'd0, axi_id};
+      6'h02: global_data = {15'd0, wait_records, read_lead, 4'd0, axi_id};
       6'h03: global_data = {16'd0, stray_count};
       6'h04: global_data = {24'd0, axi_error_session, 2'd0, axi_write_failed, axi_read_failed};
       default: global_data = 32'd0;
--- a/rtl/session_scheduler.sv
+++ b/rtl/session_scheduler.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                     clock,
   input  logic                     in_reset,
+  input  logic                     wait_records,
 
   // SESSION STATE
   input  logic [SESSIONS-1:0]      session_enable,
@@ -153,7 +154,7 @@
     for (int h = 0; h < 2; h++) begin
       half_ready[h] = half_first[h] & (|(ready & half_member[h]));
       half_stopped[h] = (|(disable_pulse & half_member[h])) | (read_error & (read_error_session == half_session[h]));
-      candidate[h] = half_named[h] & half_cmd_loaded[h] & (records_loaded[h] | (records_near[h] & records_requested[h])) & half_ready[h] & ~half_stopped[h];
+      candidate[h] = half_named[h] & half_cmd_loaded[h] & (records_loaded[h] | (~wait_records & records_near[h] & records_requested[h])) & half_ready[h] & ~half_stopped[h];
     end
   end
 
--- a/rtl/vfe.sv
+++ b/rtl/vfe.sv
@@ -131,6 +131,7 @@
   logic [SESSIONS-1:0][3:0]  time_slice;
   logic [3:0]                axi_id;
   logic [7:0]                read_lead;
+  logic                      wait_records;
   logic                      release_valid;
   logic [3:0]                release_session;
   logic                      malformed;
@@ -166,6 +167,7 @@
     .time_slice          (time_slice),
     .axi_id              (axi_id),
     .read_lead           (read_lead),
+    .wait_records        (wait_records),
     .release_valid       (release_valid),
     .release_session     (release_session),
     .malformed           (malformed),
@@ -524,6 +526,7 @@
   session_scheduler #(.SESSIONS(SESSIONS)) u_session_scheduler (
     .clock              (core_clk),
     .in_reset           (core_in_reset),
+    .wait_records       (wait_records),
     .session_enable     (session_enable),
     .session_error      (session_error),
     .time_slice         (time_slice),
