// Command and record fetch over AXI, read data steering and read pointer write-back.
module ring_fetcher #(
  parameter int SESSIONS = 16
) (
  input  logic                      clock,
  input  logic                      in_reset,
  input  logic                      port_in_reset,    // reset state for the ports alone
  input  logic                      scan_en,

  // REGISTERS
  input  logic [SESSIONS-1:0]       session_enable,
  input  logic [SESSIONS-1:0]       session_error,
  input  logic [SESSIONS-1:0]       enable_pulse,
  input  logic [SESSIONS-1:0]       disable_pulse,
  input  logic [SESSIONS-1:0][33:0] ring_base,        // bits 39:6
  input  logic [SESSIONS-1:0][3:0]  ring_size,
  input  logic [SESSIONS-1:0][15:0] write_pointer,
  input  logic [SESSIONS-1:0][15:0] read_pointer,
  input  logic [SESSIONS-1:0][37:0] writeback,        // bits 39:2
  input  logic [3:0]                axi_id,
  input  logic [7:0]                read_lead,

  // COMMAND BUFFER
  input  logic [SESSIONS-1:0][4:0]  free_slots,
  input  logic [SESSIONS-1:0][3:0]  tail_slot,
  output logic                      fetch_valid,
  output logic [3:0]                fetch_session,
  output logic [3:0]                fetch_count,
  output logic                      command_write,
  output logic                      command_beat,
  output logic [3:0]                command_session,
  output logic [3:0]                command_slot,

  // HALVES
  input  logic [1:0]                half_named,
  input  logic [1:0]                half_cmd_loaded,
  input  logic [1:0][3:0]           half_session,
  input  logic                      older_half,
  input  logic [1:0]                half_drop,
  input  logic                      name_valid,
  input  logic                      name_half,
  input  logic [1:0][35:0]          half_record_address,
  input  logic [1:0][7:0]           half_slice_count,
  input  logic [1:0]                half_holding,
  input  logic [1:0]                half_reading,
  input  logic [8:0]                split_remaining,
  output logic [1:0]                records_requested,

  // READ DATA
  output logic [255:0]              beat_data,
  output logic                      beat_valid,
  output logic                      beat_half,
  output logic                      beat_first,
  output logic                      beat_offset,
  output logic                      beat_last,

  // EVENTS AND STATUS
  input  logic                      release_valid,
  input  logic [3:0]                release_session,
  output logic                      read_error,
  output logic [3:0]                read_error_session,
  output logic                      write_error,
  output logic [3:0]                write_error_session,
  output logic [SESSIONS-1:0]       reads_outstanding,
  output logic [SESSIONS-1:0]       write_busy,

  // AXI4 READ
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [39:0]               axi_araddr,
  output logic [7:0]                axi_arlen,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [3:0]                axi_rid,
  input  logic [255:0]              axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  // AXI4 WRITE
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [39:0]               axi_awaddr,
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [255:0]              axi_wdata,
  output logic [31:0]               axi_wstrb,
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [3:0]                axi_bid,
  input  logic [1:0]                axi_bresp
);

  // BURST QUEUE
  // Every read burst is queued in request order, and data returns in the same order.
  logic [15:0]      burst_valid;
  logic [15:0]      burst_record;
  logic [15:0][3:0] burst_session;
  logic [15:0]      burst_half;
  logic [15:0][3:0] burst_slot;
  logic [15:0]      burst_first;
  logic [15:0]      burst_offset;
  logic [15:0]      burst_last;
  logic [15:0]      burst_discard;
  logic [15:0][3:0] burst_tag;        // record fetch that the burst belongs to
  logic [3:0]       burst_head;
  logic [3:0]       burst_tail;
  logic [4:0]       burst_count;

  logic             push;
  logic             push_record;
  logic [3:0]       push_session;
  logic             push_half;
  logic [3:0]       push_slot;
  logic             push_first;
  logic             push_last;
  logic             pop;
  logic             error_now;
  logic [3:0]       error_session;
  logic [15:0]      mark;
  logic             push_mark;
  logic [1:0]       requested;
  logic [1:0]       drop_fetch;
  logic [1:0][3:0]  half_tag;
  logic [3:0]       record_tag;
  logic             record_offset;
  logic             record_abort;
  logic [3:0]       next_tag;

  // A dropped frame's record bursts are found by the tag of its fetch, since the same half may
  // still be loading the frame that the splitter holds.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      drop_fetch[h] = half_drop[h] & requested[h];
    end
    for (int i = 0; i < 16; i++) begin
      mark[i] = disable_pulse[burst_session[i]] | (error_now & (burst_session[i] == error_session))
              | (burst_record[i] & drop_fetch[0] & (burst_tag[i] == half_tag[0]))
              | (burst_record[i] & drop_fetch[1] & (burst_tag[i] == half_tag[1]));
    end
    push_mark = disable_pulse[push_session] | (error_now & (push_session == error_session)) | (push_record & record_abort);
  end

  logic [15:0]      write_entry;
  logic [15:0]      next_record;
  logic [15:0][3:0] next_session;
  logic [15:0]      next_half;
  logic [15:0][3:0] next_slot;
  logic [15:0]      next_first;
  logic [15:0]      next_offset;
  logic [15:0]      next_last;
  logic [15:0][3:0] next_tag_of;
  logic [15:0]      next_discard;
  logic             current_record;
  logic [3:0]       current_session;
  logic             current_half;
  logic [3:0]       current_slot;
  logic             current_first;
  logic             current_offset;
  logic             current_last;
  logic             current_discard;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_entry[i] = push & (burst_tail == 4'(i));
      next_record[i] = write_entry[i] ? push_record : burst_record[i];
      next_session[i] = write_entry[i] ? push_session : burst_session[i];
      next_half[i] = write_entry[i] ? push_half : burst_half[i];
      next_slot[i] = write_entry[i] ? push_slot : burst_slot[i];
      next_first[i] = write_entry[i] ? push_first : burst_first[i];
      next_offset[i] = write_entry[i] ? record_offset : burst_offset[i];
      next_last[i] = write_entry[i] ? push_last : burst_last[i];
      next_tag_of[i] = write_entry[i] ? record_tag : burst_tag[i];
      next_discard[i] = write_entry[i] ? push_mark : (burst_discard[i] | mark[i]);
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 16; i++) begin
      if (in_reset) begin
        burst_valid[i] <= 1'b0;
      end else if (write_entry[i]) begin
        burst_valid[i] <= 1'b1;
      end else if (pop & (burst_head == 4'(i))) begin
        burst_valid[i] <= 1'b0;
      end
    end
    burst_record <= next_record;
    burst_session <= next_session;
    burst_half <= next_half;
    burst_slot <= next_slot;
    burst_first <= next_first;
    burst_offset <= next_offset;
    burst_last <= next_last;
    burst_tag <= next_tag_of;
    burst_discard <= next_discard;
  end

  // The head burst is kept in registers of its own, chosen between the two candidates for
  // the next cycle, so that steering a beat starts from registers.
  always_ff @(posedge clock) begin
    if (pop) begin
      current_record <= next_record[burst_head + 4'd1];
      current_session <= next_session[burst_head + 4'd1];
      current_half <= next_half[burst_head + 4'd1];
      current_slot <= next_slot[burst_head + 4'd1];
      current_first <= next_first[burst_head + 4'd1];
      current_offset <= next_offset[burst_head + 4'd1];
      current_last <= next_last[burst_head + 4'd1];
      current_discard <= next_discard[burst_head + 4'd1];
    end else begin
      current_record <= next_record[burst_head];
      current_session <= next_session[burst_head];
      current_half <= next_half[burst_head];
      current_slot <= next_slot[burst_head];
      current_first <= next_first[burst_head];
      current_offset <= next_offset[burst_head];
      current_last <= next_last[burst_head];
      current_discard <= next_discard[burst_head];
    end
  end

  always_ff @(posedge clock) begin
    if (in_reset) begin
      burst_head <= 4'd0;
      burst_tail <= 4'd0;
      burst_count <= 5'd0;
    end else begin
      burst_head <= burst_head + 4'(pop);
      burst_tail <= burst_tail + 4'(push);
      burst_count <= burst_count + 5'(push) - 5'(pop);
    end
  end

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      reads_outstanding[s] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        reads_outstanding[s] = reads_outstanding[s] | (burst_valid[i] & (burst_session[i] == 4'(s)));
      end
    end
  end

  // READ ADDRESS CHANNEL
  // A burst is decided into a spare register, so that axi_arready reaches only the address register.
  logic        arvalid_q;
  logic        spare_ar_valid;
  logic [39:0] spare_araddr;
  logic [7:0]  spare_arlen;
  logic        ar_move;
  logic        ar_free;
  logic        load_record;
  logic        load_command;
  logic        record_go;
  logic        command_go;
  logic [39:0] record_araddr;
  logic [7:0]  record_arlen;
  logic [39:0] command_araddr;
  logic [7:0]  command_arlen;

  assign axi_arvalid = arvalid_q & ~port_in_reset;
  assign ar_free = ~spare_ar_valid | ~arvalid_q;
  assign ar_move = spare_ar_valid & (~arvalid_q | axi_arready);
  assign load_record = ar_free & record_go & (burst_count != 5'd16);
  assign load_command = ar_free & ~record_go & command_go & (burst_count != 5'd16);

  always_ff @(posedge clock) begin
    if (in_reset) begin
      spare_ar_valid <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      spare_ar_valid <= load_record | load_command | (spare_ar_valid & ~ar_move);
      if (~arvalid_q | axi_arready) begin
        arvalid_q <= spare_ar_valid;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load_record) begin
      spare_araddr <= record_araddr;
      spare_arlen <= record_arlen;
    end else if (load_command) begin
      spare_araddr <= command_araddr;
      spare_arlen <= command_arlen;
    end
    if (ar_move) begin
      axi_araddr <= spare_araddr;
      axi_arlen <= spare_arlen;
    end
  end

  // RECORD FETCH
  // Records of the next frame in a half are requested once its split has at most read_lead cycles left.
  logic        record_active;
  logic        record_half;
  logic [3:0]  record_session;
  logic [34:0] record_address;     // bits 39:5
  logic [8:0]  record_beats_left;
  logic        record_first;
  logic [1:0]  record_candidate;
  logic [1:0]  lead_reached;
  logic        record_pick;
  logic        record_start;
  logic [7:0]  line_beats;
  logic [8:0]  record_length;
  logic [8:0]  length_now;
  logic        record_final;
  logic        record_sized;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      record_candidate[h] = half_named[h] & half_cmd_loaded[h] & ~requested[h] & ~half_drop[h];
      lead_reached[h] = ~half_holding[h] | (half_reading[h] & (split_remaining <= {1'b0, read_lead}));
    end
  end

  assign record_pick = (&record_candidate) ? older_half : record_candidate[1];
  assign records_requested = requested;
  assign record_start = ~record_active & (|record_candidate) & lead_reached[record_pick];
  assign record_abort = record_active & drop_fetch[record_half] & (half_tag[record_half] == record_tag);
  // A burst decided in the cycle its frame is dropped still goes out, marked for discard, so
  // that the drop stays off the path into the burst queue.
  // The next burst's length is registered, so a frame sends a burst at most every other cycle.
  assign record_go = record_active & record_sized;

  assign line_beats = 8'd128 - {1'b0, record_address[6:0]};
  always_comb begin
    length_now = record_beats_left;
    if (length_now > 9'd16) begin
      length_now = 9'd16;
    end
    if (length_now > {1'b0, line_beats}) begin
      length_now = {1'b0, line_beats};
    end
  end

  always_ff @(posedge clock) begin
    record_length <= length_now;
    record_final <= length_now == record_beats_left;
  end

  always_ff @(posedge clock) begin
    if (in_reset) begin
      record_sized <= 1'b0;
    end else begin
      record_sized <= ~record_start & ~load_record;
    end
  end

  assign record_araddr = {record_address, 5'd0};
  assign record_arlen = 8'(record_length - 9'd1);

  always_ff @(posedge clock) begin
    for (int h = 0; h < 2; h++) begin
      if (in_reset | half_drop[h] | (name_valid & (name_half == 1'(h)))) begin
        requested[h] <= 1'b0;
      end else if (record_start & (record_pick == 1'(h))) begin
        requested[h] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (in_reset | record_abort) begin
      record_active <= 1'b0;
    end else if (record_start) begin
      record_active <= 1'b1;
    end else if (load_record & record_final) begin
      record_active <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (in_reset) begin
      next_tag <= 4'd0;
    end else if (record_start) begin
      next_tag <= next_tag + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (record_start) begin
      half_tag[record_pick] <= next_tag;
      record_tag <= next_tag;
    end
  end

  always_ff @(posedge clock) begin
    if (record_start) begin
      record_half <= record_pick;
      record_session <= half_session[record_pick];
      record_address <= half_record_address[record_pick][35:1];
      record_beats_left <= {half_slice_count[record_pick], 1'b0} + 9'(half_record_address[record_pick][0]);
      record_first <= 1'b1;
      record_offset <= half_record_address[record_pick][0];
    end else if (load_record) begin
      record_address <= record_address + 35'(record_length);
      record_beats_left <= record_beats_left - record_length;
      record_first <= 1'b0;
    end
  end

  // COMMAND FETCH
  // Pick, select, size, limit, advance and issue take six cycles. A burst stops at 8 commands,
  // the ring's end, a 4 KB line and the free places of the session's queue.
  localparam logic [2:0] COMMAND_IDLE = 3'd0;
  localparam logic [2:0] COMMAND_SELECT = 3'd1;
  localparam logic [2:0] COMMAND_SIZE = 3'd2;
  localparam logic [2:0] COMMAND_LIMIT = 3'd3;
  localparam logic [2:0] COMMAND_ADVANCE = 3'd4;
  localparam logic [2:0] COMMAND_ISSUE = 3'd5;

  logic [SESSIONS-1:0][15:0] fetch_pointer;
  logic [SESSIONS-1:0]   eligible;
  logic [SESSIONS-1:0]   eligible_q;
  logic                  command_found;
  logic [3:0]            command_pick;
  logic [2:0]            command_state;
  logic [3:0]            command_fetch_session;
  logic                  command_cancel;
  logic [33:0]           select_base;
  logic [15:0]           select_fetch;
  logic [15:0]           select_index;
  logic [15:0]           select_write;
  logic [3:0]            select_log;
  logic [4:0]            select_free;
  logic [3:0]            select_slot;
  logic [3:0]            session_log;
  logic [15:0]           commands_waiting;
  logic [15:0]           ring_after;
  logic [16:0]           entry_low;
  logic                  size_carry;
  logic [15:0]           size_low;
  logic [33:0]           issue_address;
  logic [6:0]            line_left;
  logic [3:0]            size_waiting;
  logic [3:0]            size_ring;
  logic [3:0]            size_line;
  logic [3:0]            size_free;
  logic [3:0]            size_slot;
  logic [3:0]            limit;
  logic [3:0]            burst_commands;
  logic [15:0]           next_fetch;

  // Eligibility is registered, so a pick may be a cycle old; the later stages cancel it.
  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      eligible[s] = session_enable[s] & ~session_error[s] & ~enable_pulse[s] & ~disable_pulse[s] & (write_pointer[s] != fetch_pointer[s]) & (free_slots[s] != 5'd0);
    end
  end

  always_ff @(posedge clock) begin
    if (in_reset) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible;
    end
  end

  round_robin_pick #(.WIDTH(SESSIONS), .INDEX_BITS(4)) u_command_pick (
    .request (eligible_q),
    .last    (command_fetch_session),
    .found   (command_found),
    .grant   (),
    .index   (command_pick)
  );

  assign command_cancel = disable_pulse[command_fetch_session] | ~session_enable[command_fetch_session] | session_error[command_fetch_session];
  assign command_go = command_state == COMMAND_ISSUE;

  // SELECT
  assign session_log = (ring_size[command_fetch_session] < 4'd4) ? 4'd4 : ring_size[command_fetch_session];

  always_ff @(posedge clock) begin
    if (command_state == COMMAND_SELECT) begin
      select_base <= ring_base[command_fetch_session];
      select_fetch <= fetch_pointer[command_fetch_session];
      select_index <= fetch_pointer[command_fetch_session] & ((16'd1 << session_log) - 16'd1);
      select_write <= write_pointer[command_fetch_session];
      select_log <= session_log;
      select_free <= free_slots[command_fetch_session];
      select_slot <= tail_slot[command_fetch_session];
    end
  end

  // SIZE
  assign commands_waiting = select_write - select_fetch;
  // Entries after this one up to the ring's end, without an adder: the mask less the index.
  assign ring_after = ((16'd1 << select_log) - 16'd1) & ~select_index;
  // The entry's address is added in two parts, the upper one a stage later.
  assign entry_low = {1'b0, select_base[15:0]} + {1'b0, select_index};
  assign line_left = 7'd64 - {1'b0, entry_low[5:0]};

  always_ff @(posedge clock) begin
    if (command_state == COMMAND_SIZE) begin
      size_waiting <= (commands_waiting > 16'd8) ? 4'd8 : commands_waiting[3:0];
      size_ring <= (|ring_after[15:3]) ? 4'd8 : {1'b0, ring_after[2:0]} + 4'd1;
      size_line <= (line_left > 7'd8) ? 4'd8 : line_left[3:0];
      size_free <= (select_free > 5'd8) ? 4'd8 : select_free[3:0];
      size_low <= entry_low[15:0];
      size_carry <= entry_low[16];
      size_slot <= select_slot;
    end
  end

  // LIMIT
  always_comb begin
    limit = size_waiting;
    if (size_ring < limit) begin
      limit = size_ring;
    end
    if (size_line < limit) begin
      limit = size_line;
    end
    if (size_free < limit) begin
      limit = size_free;
    end
  end

  always_ff @(posedge clock) begin
    if (command_state == COMMAND_LIMIT) begin
      burst_commands <= limit;
      issue_address <= {select_base[33:16] + 18'(size_carry), size_low};
    end
  end

  always_ff @(posedge clock) begin
    if (command_state == COMMAND_ADVANCE) begin
      next_fetch <= select_fetch + 16'(burst_commands);
    end
  end

  assign command_araddr = {issue_address, 6'd0};
  assign command_arlen = {3'd0, burst_commands - 4'd1, 1'b1};

  always_ff @(posedge clock) begin
    if (in_reset) begin
      command_state <= COMMAND_IDLE;
      command_fetch_session <= 4'd0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (command_found) begin
            command_state <= COMMAND_SELECT;
            command_fetch_session <= command_pick;
          end
        end
        COMMAND_SELECT: begin
          command_state <= command_cancel ? COMMAND_IDLE : COMMAND_SIZE;
        end
        COMMAND_SIZE: begin
          command_state <= command_cancel ? COMMAND_IDLE : COMMAND_LIMIT;
        end
        COMMAND_LIMIT: begin
          command_state <= (command_cancel | (limit == 4'd0)) ? COMMAND_IDLE : COMMAND_ADVANCE;
        end
        COMMAND_ADVANCE: begin
          command_state <= command_cancel ? COMMAND_IDLE : COMMAND_ISSUE;
        end
        default: begin
          if (command_cancel | load_command) begin
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_reset) begin
        fetch_pointer[s] <= 16'd0;
      end else if (enable_pulse[s]) begin
        fetch_pointer[s] <= read_pointer[s];
      end else if (load_command & (command_fetch_session == 4'(s))) begin
        fetch_pointer[s] <= next_fetch;
      end
    end
  end

  assign fetch_valid = load_command;
  assign fetch_session = command_fetch_session;
  assign fetch_count = burst_commands;

  // QUEUE PUSH
  assign push = load_record | load_command;
  assign push_record = load_record;
  assign push_session = load_record ? record_session : command_fetch_session;
  assign push_half = record_half;
  assign push_slot = size_slot;
  assign push_first = record_first;
  assign push_last = record_final;

  // READ DATA BUFFER
  // Two entries, so that rready can come from a register.
  logic         rready_q;
  logic         accept;
  logic         consume;
  logic         head_valid;
  logic         spare_valid;
  logic         head_load;
  logic         spare_load;
  logic         head_from_spare;
  logic         head_clock;
  logic         spare_clock;
  logic [255:0] head_data;
  logic [1:0]   head_resp;
  logic [3:0]   head_id;
  logic         head_last;
  logic [255:0] spare_data;
  logic [1:0]   spare_resp;
  logic [3:0]   spare_id;
  logic         spare_last;
  logic [1:0]   buffer_count;

  assign axi_rready = rready_q & ~port_in_reset;
  assign accept = axi_rvalid & axi_rready;
  assign head_from_spare = spare_valid;
  assign head_load = (~head_valid | consume) & (spare_valid | accept);
  assign spare_load = accept & head_valid & (~consume | spare_valid);
  assign buffer_count = 2'(head_valid) + 2'(spare_valid);

  always_ff @(posedge clock) begin
    if (in_reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~consume);
      spare_valid <= spare_load | (spare_valid & ~consume);
      rready_q <= (buffer_count + 2'(rready_q) - 2'(consume)) <= 2'd1;
    end
  end

  clock_gate u_head_gate (
    .clock       (clock),
    .enable      (head_load),
    .scan_en     (scan_en),
    .gated_clock (head_clock)
  );

  clock_gate u_spare_gate (
    .clock       (clock),
    .enable      (spare_load),
    .scan_en     (scan_en),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_from_spare ? spare_data : axi_rdata;
    head_resp <= head_from_spare ? spare_resp : axi_rresp;
    head_id <= head_from_spare ? spare_id : axi_rid;
    head_last <= head_from_spare ? spare_last : axi_rlast;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= axi_rdata;
    spare_resp <= axi_rresp;
    spare_id <= axi_rid;
    spare_last <= axi_rlast;
  end

  // STEERING
  // A beat for a half is held while the splitter still reads that half.
  logic       beat_error;
  logic [3:0] beat_index;
  logic       keep_beat;

  assign beat_error = (head_resp != 2'b00) | (head_id != axi_id);
  assign consume = head_valid & (current_discard | beat_error | ~current_record | ~half_reading[current_half]);
  assign keep_beat = consume & ~current_discard & ~beat_error;
  assign pop = consume & head_last;
  assign error_now = consume & ~current_discard & beat_error;
  assign error_session = current_session;

  always_ff @(posedge clock) begin
    if (in_reset) begin
      beat_index <= 4'd0;
    end else if (consume) begin
      beat_index <= head_last ? 4'd0 : beat_index + 4'd1;
    end
  end

  assign command_write = keep_beat & ~current_record;
  assign command_beat = beat_index[0];
  assign command_session = current_session;
  assign command_slot = current_slot + {1'b0, beat_index[3:1]};

  assign beat_valid = keep_beat & current_record;
  assign beat_data = head_data;
  assign beat_half = current_half;
  assign beat_first = current_first & (beat_index == 4'd0);
  assign beat_offset = current_offset;
  assign beat_last = current_last & head_last;

  always_ff @(posedge clock) begin
    if (in_reset) begin
      read_error <= 1'b0;
    end else begin
      read_error <= error_now;
    end
  end

  always_ff @(posedge clock) begin
    if (error_now) begin
      read_error_session <= error_session;
    end
  end

  // READ POINTER WRITE-BACK
  // One write at a time; advances made meanwhile are gathered into the next write. The session
  // is picked a cycle before its address and pointer are taken.
  logic [SESSIONS-1:0] dirty;
  logic                write_found;
  logic [3:0]          write_pick;
  logic                write_active;
  logic [3:0]          write_session;
  logic                awvalid_q;
  logic                wvalid_q;
  logic                bready_q;
  logic                response_valid;
  logic [3:0]          response_id;
  logic [1:0]          response_resp;
  logic [15:0]         write_word;
  logic                write_start;
  logic                write_load;

  round_robin_pick #(.WIDTH(SESSIONS), .INDEX_BITS(4)) u_write_pick (
    .request (dirty),
    .last    (write_session),
    .found   (write_found),
    .grant   (),
    .index   (write_pick)
  );

  assign write_start = ~write_active & write_found;

  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_reset) begin
        dirty[s] <= 1'b0;
      end else if (release_valid & (release_session == 4'(s))) begin
        dirty[s] <= 1'b1;
      end else if (write_load & (write_session == 4'(s))) begin
        dirty[s] <= 1'b0;
      end
    end
  end

  assign axi_awvalid = awvalid_q & ~port_in_reset;
  assign axi_wvalid = wvalid_q & ~port_in_reset;
  assign axi_bready = bready_q & ~port_in_reset;

  always_ff @(posedge clock) begin
    if (in_reset) begin
      write_active <= 1'b0;
      write_load <= 1'b0;
      write_session <= 4'd0;
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      bready_q <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      response_valid <= axi_bvalid & axi_bready;
      write_load <= write_start;
      if (write_start) begin
        write_active <= 1'b1;
        write_session <= write_pick;
      end else if (response_valid) begin
        write_active <= 1'b0;
      end
      if (write_load) begin
        awvalid_q <= 1'b1;
        wvalid_q <= 1'b1;
      end else begin
        if (axi_awready) begin
          awvalid_q <= 1'b0;
        end
        if (axi_wready) begin
          wvalid_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (axi_bvalid & axi_bready) begin
      response_id <= axi_bid;
      response_resp <= axi_bresp;
    end
    if (write_load) begin
      axi_awaddr <= {writeback[write_session][37:3], 5'd0};
      axi_wstrb <= 32'hF << {writeback[write_session][2:0], 2'b00};
      write_word <= read_pointer[write_session];
    end
  end

  assign axi_wdata = {8{16'd0, write_word}};

  always_ff @(posedge clock) begin
    if (in_reset) begin
      write_error <= 1'b0;
    end else begin
      write_error <= response_valid & ((response_resp != 2'b00) | (response_id != axi_id));
    end
  end

  always_ff @(posedge clock) begin
    if (response_valid) begin
      write_error_session <= write_session;
    end
  end

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      write_busy[s] = dirty[s] | (write_active & (write_session == 4'(s)));
    end
  end

endmodule
