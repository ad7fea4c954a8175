// Command queues of all sessions in four 256x128 SRAMs, with each queue head's summary in flops.
module command_buffer #(
  parameter int SESSIONS = 16
) (
  input  logic                     clock,
  input  logic                     in_reset,
  input  logic                     scan_en,
  input  logic                     test_mode,

  input  logic [SESSIONS-1:0]      disable_pulse,

  // FETCH ACCOUNTING
  input  logic                     fetch_valid,
  input  logic [3:0]               fetch_session,
  input  logic [3:0]               fetch_count,
  output logic [SESSIONS-1:0][4:0] free_slots,
  output logic [SESSIONS-1:0][3:0] tail_slot,
  output logic [SESSIONS-1:0]      queue_used,

  // COMMAND BEATS FROM THE FETCHER
  input  logic                     write_valid,
  input  logic                     write_beat,
  input  logic [3:0]               write_session,
  input  logic [3:0]               write_slot,
  input  logic [255:0]             write_data,

  // STAGING, ISSUE AND GIVING WAY
  input  logic                     name_valid,
  input  logic                     name_half,
  input  logic [3:0]               name_session,
  input  logic                     issue_valid,
  input  logic [3:0]               issue_session,
  input  logic                     evict_valid,
  input  logic [3:0]               evict_session,

  output logic                     stage_data_valid,
  output logic                     stage_data_half,
  output logic [255:0]             stage_data,            // beat 0 bits 191:0, then the fields of beat 1

  // QUEUE HEADS
  output logic [SESSIONS-1:0]      head_valid,
  output logic [SESSIONS-1:0][7:0] head_ref_mask,
  output logic [SESSIONS-1:0][4:0] head_picture,
  output logic                     malformed,
  output logic [3:0]               malformed_session
);

  logic                     late_valid;    // beat 1 held for its write
  logic [7:0]               late_address;
  logic [39:0]              late_record_address;
  logic [23:0]              late_flags_frame;

  logic [SESSIONS-1:0][4:0] used;          // slots fetched or requested and not yet issued
  logic [SESSIONS-1:0][4:0] arrived;       // commands written and not yet issued
  logic [SESSIONS-1:0][1:0] staged_count;
  logic [SESSIONS-1:0][4:0] arrived_next;
  logic [SESSIONS-1:0][1:0] staged_next;
  logic [SESSIONS-1:0]      waiting;       // an arrived command waits behind the staged frames
  logic [SESSIONS-1:0][3:0] issue_slot;
  logic [SESSIONS-1:0][3:0] head_slot;     // slot after the staged frames
  logic [SESSIONS-1:0]      summary_valid;
  logic [SESSIONS-1:0]      summary_loading;

  logic                     stage_pending;
  logic                     stage_half;
  logic [3:0]               stage_session;
  logic [7:0]               stage_address;
  logic                     summary_request;
  logic                     summary_stale;
  logic [3:0]               summary_session;
  logic [7:0]               summary_address;

  logic                     read_first_valid;
  logic                     read_first_stage;
  logic                     read_first_half;
  logic [3:0]               read_first_session;
  logic                     read_second_valid;
  logic                     read_second_stage;
  logic                     read_second_half;
  logic [3:0]               read_second_session;

  logic [SESSIONS-1:0]      need_summary;
  logic [SESSIONS-1:0]      arrival;
  logic [SESSIONS-1:0]      issuing;
  logic [SESSIONS-1:0]      naming;
  logic [SESSIONS-1:0]      evicting;
  logic                     summary_found;
  logic [3:0]               summary_pick;
  logic [SESSIONS-1:0]      summary_grant;
  logic [3:0]               grant_slot;
  logic [3:0]               last_summary;
  logic                     read_port_free;
  logic                     stage_read;
  logic                     summary_read;
  logic                     summary_take;
  logic                     summary_kill;
  logic [3:0]               read_session;
  logic [7:0]               read_address;
  logic                     kill_first;
  logic                     kill_second;
  logic                     summary_land;
  logic                     data_malformed;

  logic [3:0][127:0]        macro_write_data;
  logic [3:0][127:0]        macro_read_data;

  // QUEUE ACCOUNTING
  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      arrival[s] = late_valid & (late_address[7:4] == 4'(s));
      issuing[s] = issue_valid & (issue_session == 4'(s));
      naming[s] = name_valid & (name_session == 4'(s));
      evicting[s] = evict_valid & (evict_session == 4'(s));
      free_slots[s] = 5'd16 - used[s];
      tail_slot[s] = issue_slot[s] + used[s][3:0];
      queue_used[s] = used[s] != 5'd0;
    end
  end

  // Whether a command waits behind the staged frames is registered from the counters' next values.
  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      arrived_next[s] = arrived[s] + 5'(arrival[s]) - 5'(issuing[s]);
      staged_next[s] = staged_count[s] + 2'(naming[s]) - 2'(issuing[s]) - 2'(evicting[s]);
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_reset | disable_pulse[s]) begin
        used[s] <= 5'd0;
        arrived[s] <= 5'd0;
        staged_count[s] <= 2'd0;
        issue_slot[s] <= 4'd0;
        waiting[s] <= 1'b0;
      end else begin
        used[s] <= used[s] + ((fetch_valid & (fetch_session == 4'(s))) ? 5'(fetch_count) : 5'd0) - 5'(issuing[s]);
        arrived[s] <= arrived_next[s];
        staged_count[s] <= staged_next[s];
        issue_slot[s] <= issue_slot[s] + 4'(issuing[s]);
        waiting[s] <= arrived_next[s] > 5'(staged_next[s]);
      end
    end
  end

  // The queue head's slot moves with a naming or a giving way; an issue leaves it.
  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_reset | disable_pulse[s]) begin
        head_slot[s] <= 4'd0;
      end else begin
        head_slot[s] <= head_slot[s] + 4'(naming[s]) - 4'(evicting[s]);
      end
    end
  end

  // LATE BEAT 1
  // Beat 1 is written a cycle after it arrives, in the cycle of the next command's beat 0, so
  // all four macros are written in the same cycles and a read still waits at most one cycle.
  // Only its fields are held, and its reserved bytes are stored as zeros.
  always_ff @(posedge clock) begin
    if (in_reset) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= write_valid & write_beat & ~disable_pulse[write_session];
    end
  end

  always_ff @(posedge clock) begin
    if (write_valid & write_beat) begin
      late_address <= {write_session, write_slot};
      late_record_address <= write_data[39:0];
      late_flags_frame <= write_data[151:128];
    end
  end

  // READ PORT
  // Command writes have the macros first; a read then waits at most one cycle.
  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      need_summary[s] = ~summary_valid[s] & ~summary_loading[s] & waiting[s];
    end
  end

  round_robin_pick #(.WIDTH(SESSIONS), .INDEX_BITS(4)) u_summary_pick (
    .request (need_summary),
    .last    (last_summary),
    .found   (summary_found),
    .grant   (summary_grant),
    .index   (summary_pick)
  );

  // The queue head's slot is looked up a cycle ahead, so the macro address comes from registers.
  always_comb begin
    grant_slot = 4'd0;
    for (int s = 0; s < SESSIONS; s++) begin
      grant_slot = grant_slot | (summary_grant[s] ? head_slot[s] : 4'd0);
    end
  end

  assign read_port_free = ~(write_valid & ~write_beat) & ~late_valid;
  // A request taken while its session gives way or is disabled names an old slot, so it is
  // marked stale and dropped.
  assign summary_kill = summary_stale | disable_pulse[summary_session] | evicting[summary_session];
  assign stage_read = read_port_free & stage_pending;
  assign summary_read = read_port_free & ~stage_pending & summary_request & ~summary_kill;
  assign summary_take = summary_found & ~summary_request;
  assign read_session = stage_pending ? stage_session : summary_session;
  assign read_address = stage_pending ? stage_address : summary_address;

  always_ff @(posedge clock) begin
    if (in_reset) begin
      stage_pending <= 1'b0;
    end else if (name_valid) begin
      stage_pending <= 1'b1;
    end else if (stage_read) begin
      stage_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (name_valid) begin
      stage_half <= name_half;
      stage_session <= name_session;
      stage_address <= {name_session, head_slot[name_session]};
    end
  end

  always_ff @(posedge clock) begin
    if (in_reset) begin
      summary_request <= 1'b0;
      last_summary <= 4'd0;
    end else if (summary_take) begin
      summary_request <= 1'b1;
      last_summary <= summary_pick;
    end else if (summary_read | summary_kill) begin
      summary_request <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (summary_take) begin
      summary_stale <= |(summary_grant & (disable_pulse | evicting));
      summary_session <= summary_pick;
      summary_address <= {summary_pick, grant_slot};
    end
  end

  // READ PIPELINE
  // A summary read is dropped when its session's queue head moves while the read is in flight.
  assign kill_first = (disable_pulse[read_first_session] | evicting[read_first_session]) & ~read_first_stage;
  assign kill_second = (disable_pulse[read_second_session] | evicting[read_second_session]) & ~read_second_stage;

  always_ff @(posedge clock) begin
    if (in_reset) begin
      read_first_valid <= 1'b0;
      read_second_valid <= 1'b0;
    end else begin
      read_first_valid <= stage_read | summary_read;
      read_second_valid <= read_first_valid & ~kill_first;
    end
  end

  always_ff @(posedge clock) begin
    read_first_stage <= stage_read;
    read_first_half <= stage_half;
    read_first_session <= read_session;
    read_second_stage <= read_first_stage;
    read_second_half <= read_first_half;
    read_second_session <= read_first_session;
  end

  assign stage_data = {macro_read_data[3][23:0], macro_read_data[2][39:0], macro_read_data[1][63:0], macro_read_data[0]};
  assign stage_data_valid = read_second_valid & read_second_stage;
  assign stage_data_half = read_second_half;
  assign summary_land = read_second_valid & ~read_second_stage & ~kill_second;

  // MALFORMED COMMANDS
  // The session stops on the pulse, which keeps the malformed head from being staged.
  assign data_malformed = (stage_data[7:0] != 8'h01) | (stage_data[39:32] == 8'd0) | (stage_data[39:32] > 8'd128) | (stage_data[195:192] != 4'd0);
  assign malformed = summary_land & data_malformed;
  assign malformed_session = read_second_session;

  // SUMMARIES
  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_reset | disable_pulse[s] | naming[s] | evicting[s]) begin
        summary_valid[s] <= 1'b0;
      end else if (summary_land & (read_second_session == 4'(s))) begin
        summary_valid[s] <= 1'b1;
      end

      if (in_reset | disable_pulse[s] | evicting[s] | (summary_request & summary_kill & (summary_session == 4'(s)))) begin
        summary_loading[s] <= 1'b0;
      end else if (summary_take & (summary_pick == 4'(s))) begin
        summary_loading[s] <= 1'b1;
      end else if (summary_land & (read_second_session == 4'(s))) begin
        summary_loading[s] <= 1'b0;
      end

      if (summary_land & (read_second_session == 4'(s))) begin
        head_ref_mask[s] <= stage_data[23:16];
        head_picture[s] <= stage_data[12:8];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      head_valid[s] = summary_valid[s] & waiting[s];
    end
  end

  // MACROS
  // Beat 0 of a command fills macros 0 and 1, beat 1 fills macros 2 and 3.
  assign macro_write_data[0] = write_data[127:0];
  assign macro_write_data[1] = write_data[255:128];
  assign macro_write_data[2] = {88'd0, late_record_address};
  assign macro_write_data[3] = {104'd0, late_flags_frame};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic       macro_write;
    logic       macro_access;
    logic [7:0] write_address;

    assign macro_write = (m < 2) ? (write_valid & ~write_beat) : late_valid;
    assign write_address = (m < 2) ? {write_session, write_slot} : late_address;
    assign macro_access = macro_write | stage_read | summary_read;

    sram_256x128 u_sram (
      .clock      (clock),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .access     (macro_access),
      .write      (macro_write),
      .address    (macro_write ? write_address : read_address),
      .write_data (macro_write_data[m]),
      .read_data  (macro_read_data[m])
    );
  end

endmodule
