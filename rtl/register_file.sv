// Global and per-session registers, session status and the core side of the register crossing.
module register_file #(
  parameter int SESSIONS = 16
) (
  input  logic                      clock,
  input  logic                      in_reset,
  input  logic                      scan_en,
  input  logic                      reg_in_reset,

  // CROSSING
  input  logic                      request,
  input  logic                      request_write,
  input  logic [11:0]               request_address,
  input  logic [31:0]               request_data,
  output logic                      acknowledge,
  output logic [31:0]               acknowledge_data,

  // SESSION REGISTERS
  output logic [SESSIONS-1:0]       session_enable,
  output logic [SESSIONS-1:0]       session_error,
  output logic [SESSIONS-1:0]       enable_pulse,
  output logic [SESSIONS-1:0]       disable_pulse,
  output logic [SESSIONS-1:0][33:0] ring_base,
  output logic [SESSIONS-1:0][3:0]  ring_size,
  output logic [SESSIONS-1:0][15:0] write_pointer,
  output logic [SESSIONS-1:0][15:0] read_pointer,
  output logic [SESSIONS-1:0][37:0] writeback,
  output logic [SESSIONS-1:0][3:0]  time_slice,
  output logic [3:0]                axi_id,
  output logic [7:0]                read_lead,

  // EVENTS
  input  logic                      release_valid,
  input  logic [3:0]                release_session,
  input  logic                      malformed,
  input  logic [3:0]                malformed_session,
  input  logic                      read_error,
  input  logic [3:0]                read_error_session,
  input  logic                      write_error,
  input  logic [3:0]                write_error_session,
  input  logic                      stray,
  input  logic [SESSIONS-1:0]       decode_error,
  input  logic [SESSIONS-1:0]       session_busy
);

  localparam logic [31:0] IDENTITY = 32'h5646_4531;

  logic                      request_seen;
  logic                      reg_peer_in_reset;
  logic                      access_active;
  logic                      access_write;
  logic [11:0]               access_address;
  logic [31:0]               access_data;
  logic                      access_clock;
  logic                      access_start;

  logic [SESSIONS-1:0]       draining;
  logic [SESSIONS-1:0][1:0]  error_code;
  logic [SESSIONS-1:0]       decode_failed;
  logic [15:0]               stray_count;
  logic                      axi_read_failed;
  logic                      axi_write_failed;
  logic [3:0]                axi_error_session;

  sync_cell u_request_sync (
    .clock    (clock),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_cell u_reg_reset_sync (
    .clock    (clock),
    .data_in  (reg_in_reset),
    .data_out (reg_peer_in_reset)
  );

  // ACCESS
  // The held address and data are taken once the synchronized request is seen; the address is
  // decoded in the next cycle and the access is performed in the one after.
  logic                 access_perform;
  logic                 access_busy;
  logic                 global_space;
  logic                 session_space;
  logic [3:0]           session_index;
  logic [3:0]           session_offset;
  logic [5:0]           global_offset;
  logic                 global_write;
  logic [SESSIONS-1:0]  session_write;
  logic [SESSIONS-1:0]  idle;
  logic [5:0]           session_number;

  assign access_busy = access_active | access_perform;
  assign access_start = request_seen & ~acknowledge & ~access_busy & ~reg_peer_in_reset;

  clock_gate u_access_gate (
    .clock       (clock),
    .enable      (access_start),
    .scan_en     (scan_en),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  always_ff @(posedge clock) begin
    if (in_reset) begin
      access_active <= 1'b0;
      access_perform <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_active <= access_start;
      access_perform <= access_active;
      if (access_perform) begin
        acknowledge <= 1'b1;
      end else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // DECODE
  assign session_number = access_address[11:6] - 6'd4;

  always_ff @(posedge clock) begin
    if (access_active) begin
      global_space <= access_address[11:8] == 4'd0;
      session_space <= (access_address[11:8] != 4'd0) & (session_number < 6'(SESSIONS));
      session_index <= session_number[3:0];
      session_offset <= access_address[5:2];
      global_offset <= access_address[7:2];
    end
  end

  assign global_write = access_perform & access_write & global_space;

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      session_write[s] = access_perform & access_write & session_space & (session_index == 4'(s));
      idle[s] = ~session_enable[s] & ~draining[s];
    end
  end

  // GLOBAL REGISTERS
  always_ff @(posedge clock) begin
    if (in_reset) begin
      axi_id <= 4'd0;
      read_lead <= 8'd40;
    end else if (global_write & (global_offset == 6'h02)) begin
      axi_id <= access_data[3:0];
      read_lead <= access_data[15:8];
    end
  end

  always_ff @(posedge clock) begin
    if (in_reset | (global_write & (global_offset == 6'h03))) begin
      stray_count <= 16'd0;
    end else if (stray & (stray_count != 16'hFFFF)) begin
      stray_count <= stray_count + 16'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (in_reset | (global_write & (global_offset == 6'h04))) begin
      axi_read_failed <= 1'b0;
      axi_write_failed <= 1'b0;
      axi_error_session <= 4'd0;
    end else begin
      if (read_error) begin
        axi_read_failed <= 1'b1;
      end
      if (write_error) begin
        axi_write_failed <= 1'b1;
      end
      if (~axi_read_failed & ~axi_write_failed & (read_error | write_error)) begin
        axi_error_session <= read_error ? read_error_session : write_error_session;
      end
    end
  end

  // SESSION CONFIGURATION
  // Ring base, ring size and write-back address change only while the session is idle.
  for (genvar s = 0; s < SESSIONS; s++) begin : g_session
    logic        config_clock;
    logic [33:0] base;
    logic [3:0]  size;
    logic [15:0] pointer;
    logic [37:0] address;
    logic [3:0]  slice;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (session_write[s] | in_reset),
      .scan_en     (scan_en),
      .gated_clock (config_clock)
    );

    always_ff @(posedge config_clock) begin
      if (in_reset) begin
        base <= 34'd0;
        size <= 4'd0;
        pointer <= 16'd0;
        address <= 38'd0;
        slice <= 4'd0;
      end else begin
        if (idle[s] & (session_offset == 4'h0)) begin
          base[25:0] <= access_data[31:6];
        end
        if (idle[s] & (session_offset == 4'h1)) begin
          base[33:26] <= access_data[7:0];
        end
        if (idle[s] & (session_offset == 4'h2)) begin
          size <= access_data[3:0];
        end
        if (session_offset == 4'h3) begin
          pointer <= access_data[15:0];
        end
        if (idle[s] & (session_offset == 4'h5)) begin
          address[29:0] <= access_data[31:2];
        end
        if (idle[s] & (session_offset == 4'h6)) begin
          address[37:30] <= access_data[7:0];
        end
        if (session_offset == 4'h7) begin
          slice <= access_data[11:8];
        end
      end
    end

    assign ring_base[s] = base;
    assign ring_size[s] = size;
    assign write_pointer[s] = pointer;
    assign writeback[s] = address;
    assign time_slice[s] = slice;
  end

  // SESSION STATUS
  // Enabling is refused while draining; disabling drains until the session has nothing in flight.
  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_reset) begin
        session_enable[s] <= 1'b0;
        draining[s] <= 1'b0;
        session_error[s] <= 1'b0;
        error_code[s] <= 2'd0;
        decode_failed[s] <= 1'b0;
        enable_pulse[s] <= 1'b0;
        disable_pulse[s] <= 1'b0;
        read_pointer[s] <= 16'd0;
      end else begin
        enable_pulse[s] <= session_write[s] & (session_offset == 4'h7) & access_data[0] & idle[s];
        disable_pulse[s] <= session_write[s] & (session_offset == 4'h7) & ~access_data[0] & session_enable[s];

        if (session_write[s] & (session_offset == 4'h7)) begin
          session_enable[s] <= access_data[0] & (session_enable[s] | idle[s]);
        end

        if (session_write[s] & (session_offset == 4'h7) & ~access_data[0] & session_enable[s]) begin
          draining[s] <= 1'b1;
        end else if (~session_busy[s] & ~disable_pulse[s]) begin
          draining[s] <= 1'b0;
        end

        if (disable_pulse[s]) begin
          session_error[s] <= 1'b0;
          error_code[s] <= 2'd0;
        end else if (session_enable[s] & ~session_error[s] & malformed & (malformed_session == 4'(s))) begin
          session_error[s] <= 1'b1;
          error_code[s] <= 2'd1;
        end else if (session_enable[s] & ~session_error[s] & read_error & (read_error_session == 4'(s))) begin
          session_error[s] <= 1'b1;
          error_code[s] <= 2'd2;
        end

        if (enable_pulse[s]) begin
          decode_failed[s] <= 1'b0;
        end else if (decode_error[s]) begin
          decode_failed[s] <= 1'b1;
        end

        if (release_valid & (release_session == 4'(s))) begin
          read_pointer[s] <= read_pointer[s] + 16'd1;
        end
      end
    end
  end

  // READ DATA
  logic [31:0] global_data;
  logic [31:0] session_data;
  logic [3:0]  read_session;

  assign read_session = session_space ? session_index : 4'd0;

  always_comb begin
    case (global_offset)
      6'h00: global_data = IDENTITY;
      6'h01: global_data = 32'(SESSIONS);
      6'h02: global_data = {16'd0, read_lead, 4'd0, axi_id};
      6'h03: global_data = {16'd0, stray_count};
      6'h04: global_data = {24'd0, axi_error_session, 2'd0, axi_write_failed, axi_read_failed};
      default: global_data = 32'd0;
    endcase
  end

  always_comb begin
    case (session_offset)
      4'h0: session_data = {ring_base[read_session][25:0], 6'd0};
      4'h1: session_data = {24'd0, ring_base[read_session][33:26]};
      4'h2: session_data = {28'd0, ring_size[read_session]};
      4'h3: session_data = {16'd0, write_pointer[read_session]};
      4'h4: session_data = {16'd0, read_pointer[read_session]};
      4'h5: session_data = {writeback[read_session][29:0], 2'd0};
      4'h6: session_data = {24'd0, writeback[read_session][37:30]};
      4'h7: session_data = {20'd0, time_slice[read_session], 7'd0, session_enable[read_session]};
      4'h8: session_data = {23'd0, decode_failed[read_session], 2'd0, error_code[read_session], 1'b0, session_error[read_session], draining[read_session], session_enable[read_session]};
      default: session_data = 32'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (access_perform) begin
      if (access_write) begin
        acknowledge_data <= 32'd0;
      end else if (global_space) begin
        acknowledge_data <= global_data;
      end else if (session_space) begin
        acknowledge_data <= session_data;
      end else begin
        acknowledge_data <= 32'd0;
      end
    end
  end

endmodule
