// Decode command front end: ring fetch, reference scoreboard and dispatch to eight decode cores.
module vfe #(
  parameter int SESSIONS = 16
) (
  // CLOCKS AND RESETS
  input  logic          core_clk,
  input  logic          reg_clk,
  input  logic          core_rst_n,
  input  logic          reg_rst_n,

  // NORTH: WORK-ITEM LINKS
  output logic [7:0]    work_valid,
  input  logic [7:0]    work_ready,
  output logic [1023:0] work_data,

  // NORTH: COMPLETION LINKS
  input  logic [7:0]    cpl_valid,
  output logic [7:0]    cpl_ready,
  input  logic [255:0]  cpl_data,

  // SOUTH: AXI4 READ
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [3:0]    axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [3:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // SOUTH: AXI4 WRITE
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [3:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,

  // WEST: REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // WEST: TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  logic core_in_reset;
  logic core_port_in_reset;
  logic reg_in_reset;

  // RESETS
  reset_sync u_core_reset (
    .clock    (core_clk),
    .reset_n  (core_rst_n),
    .in_reset (core_in_reset)
  );

  // A second synchronizer of the same reset gates the port handshakes, so that those paths do
  // not wait on the reset tree of every core flop.
  reset_sync u_core_port_reset (
    .clock    (core_clk),
    .reset_n  (core_rst_n),
    .in_reset (core_port_in_reset)
  );

  reset_sync u_reg_reset (
    .clock    (reg_clk),
    .reset_n  (reg_rst_n),
    .in_reset (reg_in_reset)
  );

  // REGISTER PORT
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;

  register_port u_register_port (
    .clock            (reg_clk),
    .in_reset         (reg_in_reset),
    .scan_en          (scan_en),
    .core_in_reset    (core_in_reset),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data)
  );

  // REGISTER FILE
  logic [SESSIONS-1:0]       session_enable;
  logic [SESSIONS-1:0]       session_error;
  logic [SESSIONS-1:0]       enable_pulse;
  logic [SESSIONS-1:0]       disable_pulse;
  logic [SESSIONS-1:0][33:0] ring_base;
  logic [SESSIONS-1:0][3:0]  ring_size;
  logic [SESSIONS-1:0][15:0] write_pointer;
  logic [SESSIONS-1:0][15:0] read_pointer;
  logic [SESSIONS-1:0][37:0] writeback;
  logic [SESSIONS-1:0][3:0]  time_slice;
  logic [3:0]                axi_id;
  logic [7:0]                read_lead;
  logic                      release_valid;
  logic [3:0]                release_session;
  logic                      malformed;
  logic [3:0]                malformed_session;
  logic                      read_error;
  logic [3:0]                read_error_session;
  logic                      write_error;
  logic [3:0]                write_error_session;
  logic                      stray;
  logic [SESSIONS-1:0]       decode_error;
  logic [SESSIONS-1:0]       session_busy;

  register_file #(.SESSIONS(SESSIONS)) u_register_file (
    .clock               (core_clk),
    .in_reset            (core_in_reset),
    .scan_en             (scan_en),
    .reg_in_reset        (reg_in_reset),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .acknowledge_data    (acknowledge_data),
    .session_enable      (session_enable),
    .session_error       (session_error),
    .enable_pulse        (enable_pulse),
    .disable_pulse       (disable_pulse),
    .ring_base           (ring_base),
    .ring_size           (ring_size),
    .write_pointer       (write_pointer),
    .read_pointer        (read_pointer),
    .writeback           (writeback),
    .time_slice          (time_slice),
    .axi_id              (axi_id),
    .read_lead           (read_lead),
    .release_valid       (release_valid),
    .release_session     (release_session),
    .malformed           (malformed),
    .malformed_session   (malformed_session),
    .read_error          (read_error),
    .read_error_session  (read_error_session),
    .write_error         (write_error),
    .write_error_session (write_error_session),
    .stray               (stray),
    .decode_error        (decode_error),
    .session_busy        (session_busy)
  );

  // RING FETCHER
  logic [SESSIONS-1:0][4:0] free_slots;
  logic [SESSIONS-1:0][3:0] tail_slot;
  logic [SESSIONS-1:0]      queue_used;
  logic                     fetch_valid;
  logic [3:0]               fetch_session;
  logic [3:0]               fetch_count;
  logic                     command_write;
  logic                     command_beat;
  logic [3:0]               command_session;
  logic [3:0]               command_slot;
  logic [255:0]             beat_data;
  logic                     beat_valid;
  logic                     beat_half;
  logic                     beat_first;
  logic                     beat_offset;
  logic                     beat_last;
  logic [SESSIONS-1:0]      reads_outstanding;
  logic [SESSIONS-1:0]      write_busy;
  logic [1:0]               half_named;
  logic [1:0]               half_cmd_loaded;
  logic [1:0][3:0]          half_session;
  logic                     older_half;
  logic [1:0]               half_drop;
  logic                     name_valid;
  logic                     name_half;
  logic [3:0]               name_session;
  logic [1:0][35:0]         half_record_address;
  logic [1:0][7:0]          half_slice_count;
  logic [1:0]               half_holding;
  logic [1:0]               half_reading;
  logic [8:0]               split_remaining;
  logic [1:0]               records_requested;

  ring_fetcher #(.SESSIONS(SESSIONS)) u_ring_fetcher (
    .clock               (core_clk),
    .in_reset            (core_in_reset),
    .port_in_reset       (core_port_in_reset),
    .scan_en             (scan_en),
    .session_enable      (session_enable),
    .session_error       (session_error),
    .enable_pulse        (enable_pulse),
    .disable_pulse       (disable_pulse),
    .ring_base           (ring_base),
    .ring_size           (ring_size),
    .write_pointer       (write_pointer),
    .read_pointer        (read_pointer),
    .writeback           (writeback),
    .axi_id              (axi_id),
    .read_lead           (read_lead),
    .free_slots          (free_slots),
    .tail_slot           (tail_slot),
    .fetch_valid         (fetch_valid),
    .fetch_session       (fetch_session),
    .fetch_count         (fetch_count),
    .command_write       (command_write),
    .command_beat        (command_beat),
    .command_session     (command_session),
    .command_slot        (command_slot),
    .half_named          (half_named),
    .half_cmd_loaded     (half_cmd_loaded),
    .half_session        (half_session),
    .older_half          (older_half),
    .half_drop           (half_drop),
    .name_valid          (name_valid),
    .name_half           (name_half),
    .half_record_address (half_record_address),
    .half_slice_count    (half_slice_count),
    .half_holding        (half_holding),
    .half_reading        (half_reading),
    .split_remaining     (split_remaining),
    .records_requested   (records_requested),
    .beat_data           (beat_data),
    .beat_valid          (beat_valid),
    .beat_half           (beat_half),
    .beat_first          (beat_first),
    .beat_offset         (beat_offset),
    .beat_last           (beat_last),
    .release_valid       (release_valid),
    .release_session     (release_session),
    .read_error          (read_error),
    .read_error_session  (read_error_session),
    .write_error         (write_error),
    .write_error_session (write_error_session),
    .reads_outstanding   (reads_outstanding),
    .write_busy          (write_busy),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp)
  );

  // Fixed fields of single-ID bursts of 32-byte beats and single-beat writes.
  assign axi_arid = axi_id;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_awid = axi_id;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wlast = 1'b1;

  // COMMAND BUFFER
  logic                     evict_valid;
  logic [3:0]               evict_session;
  logic                     issue_valid;
  logic                     issue_half;
  logic [3:0]               issue_session;
  logic                     stage_data_valid;
  logic                     stage_data_half;
  logic [255:0]             stage_data;
  logic [SESSIONS-1:0]      head_valid;
  logic [SESSIONS-1:0][7:0] head_ref_mask;
  logic [SESSIONS-1:0][4:0] head_picture;

  command_buffer #(.SESSIONS(SESSIONS)) u_command_buffer (
    .clock             (core_clk),
    .in_reset          (core_in_reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .disable_pulse     (disable_pulse),
    .fetch_valid       (fetch_valid),
    .fetch_session     (fetch_session),
    .fetch_count       (fetch_count),
    .free_slots        (free_slots),
    .tail_slot         (tail_slot),
    .queue_used        (queue_used),
    .write_valid       (command_write),
    .write_beat        (command_beat),
    .write_session     (command_session),
    .write_slot        (command_slot),
    .write_data        (beat_data),
    .name_valid        (name_valid),
    .name_half         (name_half),
    .name_session      (name_session),
    .issue_valid       (issue_valid),
    .issue_session     (issue_session),
    .evict_valid       (evict_valid),
    .evict_session     (evict_session),
    .stage_data_valid  (stage_data_valid),
    .stage_data_half   (stage_data_half),
    .stage_data        (stage_data),
    .head_valid        (head_valid),
    .head_ref_mask     (head_ref_mask),
    .head_picture      (head_picture),
    .malformed         (malformed),
    .malformed_session (malformed_session)
  );

  // RECORD PARSER AND SPLITTER
  logic [1:0]          records_done;
  logic [1:0]          records_near;
  logic                issue_loaded;
  logic                record_write;
  logic                record_write_half;
  logic [7:0]          record_write_address;
  logic [255:0]        record_write_data;
  logic [4:0]          issue_picture;
  logic [7:0]          issue_ref_mask;
  logic [7:0]          issue_refresh_mask;
  logic [7:0]          issue_slice_count;
  logic [7:0][4:0]     issue_ref_picture;
  logic                record_read;
  logic                record_read_half;
  logic [7:0]          record_read_address;
  logic [255:0]        record_read_data;
  logic                descriptor_read;
  logic                descriptor_write;
  logic [3:0]          descriptor_session;
  logic [4:0]          descriptor_picture;
  logic [63:0]         descriptor_write_data;
  logic [63:0]         descriptor_read_data;
  logic [2:0]          item_space;
  logic                item_valid;
  logic [127:0]        item_data;
  logic                item_broadcast;
  logic [SESSIONS-1:0] release_pending;
  logic                sequencer_free;
  logic [SESSIONS-1:0] splitting;
  logic                slice_sent;
  logic [3:0]          slice_session;

  record_parser #(.SESSIONS(SESSIONS)) u_record_parser (
    .clock                 (core_clk),
    .in_reset              (core_in_reset),
    .scan_en               (scan_en),
    .disable_pulse         (disable_pulse),
    .read_error            (read_error),
    .read_error_session    (read_error_session),
    .stage_data_valid      (stage_data_valid),
    .stage_data_half       (stage_data_half),
    .stage_data            (stage_data),
    .half_record_address   (half_record_address),
    .half_slice_count      (half_slice_count),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_half             (beat_half),
    .beat_first            (beat_first),
    .beat_offset           (beat_offset),
    .beat_last             (beat_last),
    .name_valid            (name_valid),
    .name_half             (name_half),
    .records_done          (records_done),
    .records_near          (records_near),
    .record_write          (record_write),
    .record_write_half     (record_write_half),
    .record_write_address  (record_write_address),
    .record_write_data     (record_write_data),
    .issue_valid           (issue_valid),
    .issue_half            (issue_half),
    .issue_session         (issue_session),
    .issue_loaded          (issue_loaded),
    .issue_picture         (issue_picture),
    .issue_ref_mask        (issue_ref_mask),
    .issue_refresh_mask    (issue_refresh_mask),
    .issue_slice_count     (issue_slice_count),
    .issue_ref_picture     (issue_ref_picture),
    .record_read           (record_read),
    .record_read_half      (record_read_half),
    .record_read_address   (record_read_address),
    .record_read_data      (record_read_data),
    .descriptor_read       (descriptor_read),
    .descriptor_write      (descriptor_write),
    .descriptor_session    (descriptor_session),
    .descriptor_picture    (descriptor_picture),
    .descriptor_write_data (descriptor_write_data),
    .descriptor_read_data  (descriptor_read_data),
    .item_space            (item_space),
    .item_valid            (item_valid),
    .item_data             (item_data),
    .item_broadcast        (item_broadcast),
    .release_valid         (release_valid),
    .release_session       (release_session),
    .release_pending       (release_pending),
    .sequencer_free        (sequencer_free),
    .splitting             (splitting),
    .half_holding          (half_holding),
    .half_reading          (half_reading),
    .split_remaining       (split_remaining),
    .slice_sent            (slice_sent),
    .slice_session         (slice_session)
  );

  // MEMORIES
  slice_buffer u_slice_buffer (
    .clock         (core_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write         (record_write),
    .write_half    (record_write_half),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .read          (record_read),
    .read_half     (record_read_half),
    .read_address  (record_read_address),
    .read_data     (record_read_data)
  );

  descriptor_table u_descriptor_table (
    .clock      (core_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .read       (descriptor_read),
    .write      (descriptor_write),
    .session    (descriptor_session),
    .picture    (descriptor_picture),
    .write_data (descriptor_write_data),
    .read_data  (descriptor_read_data)
  );

  // COMPLETIONS
  logic                     completion_valid;
  logic [SESSIONS-1:0]      completion_hit;
  logic [SESSIONS-1:0][4:0] completion_picture;
  logic                     completion_error;

  completion_arbiter #(.SESSIONS(SESSIONS)) u_completion_arbiter (
    .clock              (core_clk),
    .in_reset           (core_in_reset),
    .port_in_reset      (core_port_in_reset),
    .scan_en            (scan_en),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .completion_valid   (completion_valid),
    .completion_hit     (completion_hit),
    .completion_picture (completion_picture),
    .completion_error   (completion_error)
  );

  // SCOREBOARD AND SCHEDULER
  logic [SESSIONS-1:0]      ready;
  logic [SESSIONS-1:0]      slices_in_cores;
  logic [SESSIONS-1:0]      first_valid;
  logic [SESSIONS-1:0][7:0] first_ref_mask;
  logic [SESSIONS-1:0][4:0] first_picture;
  logic [SESSIONS-1:0]      staged;

  reference_scoreboard #(.SESSIONS(SESSIONS)) u_reference_scoreboard (
    .clock              (core_clk),
    .in_reset           (core_in_reset),
    .completion_valid   (completion_valid),
    .completion_hit     (completion_hit),
    .completion_picture (completion_picture),
    .completion_error   (completion_error),
    .issue_valid        (issue_valid),
    .issue_session      (issue_session),
    .issue_picture      (issue_picture),
    .issue_ref_mask     (issue_ref_mask),
    .issue_refresh_mask (issue_refresh_mask),
    .issue_slice_count  (issue_slice_count),
    .issue_ref_picture  (issue_ref_picture),
    .slice_sent         (slice_sent),
    .slice_session      (slice_session),
    .splitting          (splitting),
    .first_valid        (first_valid),
    .first_ref_mask     (first_ref_mask),
    .first_picture      (first_picture),
    .disable_pulse      (disable_pulse),
    .ready              (ready),
    .slices_in_cores    (slices_in_cores),
    .stray              (stray),
    .decode_error       (decode_error)
  );

  session_scheduler #(.SESSIONS(SESSIONS)) u_session_scheduler (
    .clock              (core_clk),
    .in_reset           (core_in_reset),
    .session_enable     (session_enable),
    .session_error      (session_error),
    .time_slice         (time_slice),
    .disable_pulse      (disable_pulse),
    .read_error         (read_error),
    .read_error_session (read_error_session),
    .head_valid         (head_valid),
    .head_ref_mask      (head_ref_mask),
    .head_picture       (head_picture),
    .ready              (ready),
    .first_valid        (first_valid),
    .first_ref_mask     (first_ref_mask),
    .first_picture      (first_picture),
    .stage_data_valid   (stage_data_valid),
    .stage_data_half    (stage_data_half),
    .records_done       (records_done),
    .records_near       (records_near),
    .records_requested  (records_requested),
    .sequencer_free     (sequencer_free),
    .half_named         (half_named),
    .half_cmd_loaded    (half_cmd_loaded),
    .half_session       (half_session),
    .older_half         (older_half),
    .staged             (staged),
    .name_valid         (name_valid),
    .name_half          (name_half),
    .name_session       (name_session),
    .evict_valid        (evict_valid),
    .evict_session      (evict_session),
    .half_drop          (half_drop),
    .issue_valid        (issue_valid),
    .issue_half         (issue_half),
    .issue_session      (issue_session),
    .issue_loaded       (issue_loaded)
  );

  // DISPATCH
  dispatch_crossbar u_dispatch_crossbar (
    .clock           (core_clk),
    .in_reset        (core_in_reset),
    .port_in_reset   (core_port_in_reset),
    .scan_en         (scan_en),
    .item_valid      (item_valid),
    .item_data       (item_data),
    .item_broadcast  (item_broadcast),
    .item_space      (item_space),
    .work_valid      (work_valid),
    .work_ready      (work_ready),
    .work_data       (work_data)
  );

  // SESSION ACTIVITY
  // A disabled session drains until nothing of it is queued, staged, split, outstanding or in the cores.
  assign session_busy = reads_outstanding | write_busy | slices_in_cores | staged | splitting | release_pending | queue_used;

  // Scan chains are stitched after synthesis.
  assign scan_out = 12'd0;

endmodule
