// Staged frames, record alignment into the slice buffer and the splitter that builds work items.
module record_parser #(
  parameter int SESSIONS = 16
) (
  input  logic                     clock,
  input  logic                     in_reset,
  input  logic                     scan_en,

  input  logic [SESSIONS-1:0]      disable_pulse,
  input  logic                     read_error,
  input  logic [3:0]               read_error_session,

  // STAGED FRAMES
  input  logic                     stage_data_valid,
  input  logic                     stage_data_half,
  input  logic [255:0]             stage_data,
  output logic [1:0][35:0]         half_record_address,   // bits 39:4
  output logic [1:0][7:0]          half_slice_count,

  // RECORD BEATS
  input  logic                     beat_valid,
  input  logic [255:0]             beat_data,
  input  logic                     beat_half,
  input  logic                     beat_first,
  input  logic                     beat_offset,
  input  logic                     beat_last,
  input  logic                     name_valid,
  input  logic                     name_half,
  output logic [1:0]               records_done,
  output logic [1:0]               records_near,
  output logic                     record_write,
  output logic                     record_write_half,
  output logic [7:0]               record_write_address,
  output logic [255:0]             record_write_data,

  // ISSUE
  input  logic                     issue_valid,
  input  logic                     issue_half,
  input  logic [3:0]               issue_session,
  input  logic                     issue_loaded,
  output logic [4:0]               issue_picture,
  output logic [7:0]               issue_ref_mask,
  output logic [7:0]               issue_refresh_mask,
  output logic [7:0]               issue_slice_count,
  input  logic [7:0][4:0]          issue_ref_picture,

  // MEMORY READS
  output logic                     record_read,
  output logic                     record_read_half,
  output logic [7:0]               record_read_address,
  input  logic [255:0]             record_read_data,
  output logic                     descriptor_read,
  output logic                     descriptor_write,
  output logic [3:0]               descriptor_session,
  output logic [4:0]               descriptor_picture,
  output logic [63:0]              descriptor_write_data,
  input  logic [63:0]              descriptor_read_data,

  // WORK ITEMS
  input  logic [2:0]               item_space,
  output logic                     item_valid,
  output logic [127:0]             item_data,
  output logic                     item_broadcast,

  // FRAMES WHOSE RECORDS HAVE ALL BEEN READ
  output logic                     release_valid,
  output logic [3:0]               release_session,
  output logic [SESSIONS-1:0]      release_pending,

  // SPLITTER STATE
  output logic                     sequencer_free,
  output logic [SESSIONS-1:0]      splitting,
  output logic [1:0]               half_holding,
  output logic [1:0]               half_reading,
  output logic [8:0]               split_remaining,
  output logic                     slice_sent,
  output logic [3:0]               slice_session
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] REFS = 2'd2;
  localparam logic [1:0] SLICES = 2'd3;

  localparam logic [1:0] TAG_HEADER = 2'd0;
  localparam logic [1:0] TAG_REF = 2'd1;
  localparam logic [1:0] TAG_SLICE = 2'd2;

  // STAGED FRAME FIELDS
  logic [1:0][4:0]   half_picture;
  logic [1:0][7:0]   half_ref_mask;
  logic [1:0][7:0]   half_refresh_mask;
  logic [1:0][7:0]   half_flags;
  logic [1:0][15:0]  half_frame_number;
  logic [1:0][63:0]  half_descriptor;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        gated_clock;
    logic [4:0]  picture;
    logic [7:0]  ref_mask;
    logic [7:0]  refresh_mask;
    logic [7:0]  slice_count;
    logic [7:0]  flags;
    logic [15:0] frame_number;
    logic [35:0] record_address;
    logic [63:0] descriptor;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (stage_data_valid & (stage_data_half == 1'(h))),
      .scan_en     (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      picture <= stage_data[12:8];
      ref_mask <= stage_data[23:16];
      refresh_mask <= stage_data[31:24];
      slice_count <= stage_data[39:32];
      record_address <= stage_data[231:196];
      flags <= stage_data[239:232];
      frame_number <= stage_data[255:240];
      descriptor <= stage_data[191:128];
    end

    assign half_picture[h] = picture;
    assign half_ref_mask[h] = ref_mask;
    assign half_refresh_mask[h] = refresh_mask;
    assign half_slice_count[h] = slice_count;
    assign half_flags[h] = flags;
    assign half_frame_number[h] = frame_number;
    assign half_record_address[h] = record_address;
    assign half_descriptor[h] = descriptor;
  end

  assign issue_picture = half_picture[issue_half];
  assign issue_ref_mask = half_ref_mask[issue_half];
  assign issue_refresh_mask = half_refresh_mask[issue_half];
  assign issue_slice_count = half_slice_count[issue_half];

  // ALIGNER
  // Each record keeps its bytes 0 to 15 and 32 to 47, which hold every field, as one word.
  // Those come from the lower halves of two beats, or the upper halves when the records start
  // 16 bytes into a beat; the first of the two beats is held in the carry register.
  logic         carry_clock;
  logic [127:0] carry;
  logic         offset_mode;
  logic         odd_beat;
  logic [7:0]   record_count;
  logic         offset_now;
  logic         second_part;

  assign offset_now = beat_first ? beat_offset : offset_mode;
  assign second_part = ~beat_first & odd_beat;

  clock_gate u_carry_gate (
    .clock       (clock),
    .enable      (beat_valid & ~second_part),
    .scan_en     (scan_en),
    .gated_clock (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry <= offset_now ? beat_data[255:128] : beat_data[127:0];
  end

  assign record_write = beat_valid & second_part;
  assign record_write_half = beat_half;
  assign record_write_address = record_count;
  assign record_write_data = {offset_mode ? beat_data[255:128] : beat_data[127:0], carry};

  always_ff @(posedge clock) begin
    if (in_reset) begin
      offset_mode <= 1'b0;
      odd_beat <= 1'b0;
      record_count <= 8'd0;
    end else if (beat_valid) begin
      if (beat_first) begin
        offset_mode <= beat_offset;
        odd_beat <= 1'b1;
        record_count <= 8'd0;
      end else begin
        odd_beat <= ~odd_beat;
        record_count <= record_count + 8'(odd_beat);
      end
    end
  end

  // RECORD PROGRESS
  // Beats for the half that the splitter holds unloaded belong to the frame being split;
  // the rest belong to the frame staged in that half.
  logic [1:0]      frame_done;
  logic [1:0]      for_splitter;
  logic [1:0][7:0] records_written;
  logic            seq_loaded;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      frame_done[h] = beat_valid & beat_last & (beat_half == 1'(h));
      for_splitter[h] = half_holding[h] & ~seq_loaded;
      records_done[h] = frame_done[h] & ~for_splitter[h];
      records_near[h] = (half_slice_count[h] - records_written[h]) <= 8'd2;
    end
  end

  // The count of a staged frame's records runs a cycle behind its writes.
  logic [1:0] staged_write;

  always_ff @(posedge clock) begin
    for (int h = 0; h < 2; h++) begin
      if (in_reset) begin
        staged_write[h] <= 1'b0;
      end else begin
        staged_write[h] <= record_write & (record_write_half == 1'(h)) & ~for_splitter[h];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int h = 0; h < 2; h++) begin
      if (name_valid & (name_half == 1'(h))) begin
        records_written[h] <= 8'd0;
      end else if (staged_write[h]) begin
        records_written[h] <= records_written[h] + 8'd1;
      end
    end
  end

  // SPLITTER
  logic [1:0]  phase;
  logic        seq_half;
  logic [3:0]  seq_session;
  logic [4:0]  seq_picture;
  logic [7:0]  seq_ref_mask;
  logic [7:0]  refs_left;
  logic [7:0]  seq_slice_count;
  logic [7:0]  seq_flags;
  logic [15:0] seq_frame_number;
  logic [63:0] seq_descriptor;
  logic [6:0]  slice_index;
  logic        descriptor_done;

  logic        first_valid;
  logic [1:0]  first_tag;
  logic [3:0]  first_session;
  logic [4:0]  first_picture;
  logic [2:0]  first_slot;
  logic [6:0]  first_index;
  logic        first_last;
  logic        second_valid;
  logic [1:0]  second_tag;
  logic [3:0]  second_session;
  logic [4:0]  second_picture;
  logic [2:0]  second_slot;
  logic [6:0]  second_index;
  logic        second_last;

  logic        abort_now;
  logic        aborted;
  logic [2:0]  items_in_flight;
  logic        item_credit;
  logic        header_op;
  logic        ref_op;
  logic        slice_op;
  logic        last_slice;
  logic [2:0]  ref_slot;
  logic [7:0]  refs_after;
  logic        start_header;
  logic        op_valid;
  logic [1:0]  op_tag;

  // A disable or read error stops the splitter a cycle later, to keep the pulses off the
  // slice counts' adders; the one more item that may go out is counted as sent.
  assign abort_now = disable_pulse[seq_session] | (read_error & (read_error_session == seq_session));
  assign items_in_flight = 3'(first_valid) + 3'(second_valid);

  always_ff @(posedge clock) begin
    if (in_reset) begin
      aborted <= 1'b0;
    end else begin
      aborted <= abort_now & (phase != IDLE);
    end
  end
  assign item_credit = item_space > items_in_flight;

  always_comb begin
    ref_slot = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (refs_left[j]) begin
        ref_slot = 3'(j);
      end
    end
    refs_after = refs_left & ~(8'd1 << ref_slot);
  end

  // The header goes out in the issue cycle itself when the item queue has room.
  assign start_header = issue_valid & ~disable_pulse[issue_session] & item_credit;
  assign header_op = start_header | ((phase == HEADER) & ~aborted & item_credit);
  assign ref_op = (phase == REFS) & ~aborted & item_credit;
  assign slice_op = (phase == SLICES) & ~aborted & seq_loaded & item_credit;
  assign last_slice = {1'b0, slice_index} == seq_slice_count - 8'd1;
  assign op_valid = header_op | ref_op | slice_op;

  always_comb begin
    if (header_op) begin
      op_tag = TAG_HEADER;
    end else if (ref_op) begin
      op_tag = TAG_REF;
    end else begin
      op_tag = TAG_SLICE;
    end
  end

  // FRAME REGISTERS
  always_ff @(posedge clock) begin
    if (issue_valid) begin
      seq_half <= issue_half;
      seq_session <= issue_session;
      seq_picture <= half_picture[issue_half];
      seq_ref_mask <= half_ref_mask[issue_half];
      seq_slice_count <= half_slice_count[issue_half];
      seq_flags <= half_flags[issue_half];
      seq_frame_number <= half_frame_number[issue_half];
      seq_descriptor <= half_descriptor[issue_half];
    end
  end

  // SEQUENCE
  always_ff @(posedge clock) begin
    if (in_reset) begin
      phase <= IDLE;
    end else if (issue_valid) begin
      if (disable_pulse[issue_session]) begin
        phase <= IDLE;
      end else if (~start_header) begin
        phase <= HEADER;
      end else if (half_ref_mask[issue_half] != 8'd0) begin
        phase <= REFS;
      end else begin
        phase <= SLICES;
      end
    end else if (aborted) begin
      phase <= IDLE;
    end else if (header_op) begin
      phase <= (seq_ref_mask != 8'd0) ? REFS : SLICES;
    end else if (ref_op & (refs_after == 8'd0)) begin
      phase <= SLICES;
    end else if (slice_op & last_slice) begin
      phase <= IDLE;
    end
  end

  // A frame may issue while its last records land; its slices wait for them.
  always_ff @(posedge clock) begin
    if (in_reset) begin
      seq_loaded <= 1'b0;
    end else if (issue_valid) begin
      seq_loaded <= issue_loaded | frame_done[issue_half];
    end else if (frame_done[seq_half]) begin
      seq_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (issue_valid) begin
      refs_left <= half_ref_mask[issue_half];
      slice_index <= 7'd0;
      descriptor_done <= 1'b0;
    end else begin
      if (ref_op) begin
        refs_left <= refs_after;
      end
      if (slice_op) begin
        slice_index <= slice_index + 7'd1;
      end
      if (phase == SLICES) begin
        descriptor_done <= 1'b1;
      end
    end
  end

  // MEMORY PORTS
  // The descriptor is written after the reference reads, because a frame may name its own picture.
  assign record_read = slice_op;
  assign record_read_half = seq_half;
  assign record_read_address = {1'b0, slice_index};
  assign descriptor_read = ref_op;
  assign descriptor_write = (phase == SLICES) & ~aborted & ~descriptor_done;
  assign descriptor_session = seq_session;
  assign descriptor_picture = ref_op ? issue_ref_picture[ref_slot] : seq_picture;
  assign descriptor_write_data = seq_descriptor;

  // READ PIPELINE
  always_ff @(posedge clock) begin
    if (in_reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= op_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clock) begin
    first_tag <= op_tag;
    first_session <= start_header ? issue_session : seq_session;
    first_picture <= ref_op ? issue_ref_picture[ref_slot] : seq_picture;
    first_slot <= ref_slot;
    first_index <= slice_index;
    first_last <= last_slice;
    second_tag <= first_tag;
    second_session <= first_session;
    second_picture <= first_picture;
    second_slot <= first_slot;
    second_index <= first_index;
    second_last <= first_last;
  end

  // WORK ITEMS
  always_comb begin
    case (second_tag)
      TAG_HEADER: item_data = {seq_descriptor, 8'd0, seq_flags, seq_frame_number, seq_ref_mask, 3'd0, seq_picture, seq_slice_count, second_session, 4'd1};
      TAG_REF: item_data = {descriptor_read_data, 43'd0, second_picture, 5'd0, second_slot, second_session, 4'd2};
      default: item_data = {record_read_data[199:192], record_read_data[151:144], record_read_data[143:128], record_read_data[95:64], record_read_data[39:0], 3'd0, second_picture, second_last, second_index, second_session, 4'd3};
    endcase
  end

  assign item_valid = second_valid;
  assign item_broadcast = second_tag != TAG_SLICE;

  // RELEASE
  // Taken from the read pipeline, to keep seq_session's load off the slice counts' adders. A last
  // record read in the cycle of a disable still releases its frame, as its item is sent.
  always_ff @(posedge clock) begin
    if (in_reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= first_valid & (first_tag == TAG_SLICE) & first_last;
    end
  end

  always_ff @(posedge clock) begin
    if (first_valid & (first_tag == TAG_SLICE) & first_last) begin
      release_session <= first_session;
    end
  end

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      release_pending[s] = release_valid & (release_session == 4'(s));
    end
  end

  // SPLITTER STATE
  assign sequencer_free = ((phase == IDLE) & ~issue_valid) | ((phase != IDLE) & aborted) | (slice_op & last_slice);
  assign slice_sent = slice_op;
  assign slice_session = seq_session;
  assign split_remaining = {1'b0, seq_slice_count - {1'b0, slice_index}};

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      splitting[s] = (phase != IDLE) & (seq_session == 4'(s));
    end
    for (int h = 0; h < 2; h++) begin
      half_holding[h] = (phase != IDLE) & (seq_half == 1'(h));
      half_reading[h] = half_holding[h] & seq_loaded;
    end
  end

endmodule
