// Register port on reg_clk and its four-phase crossing into the core domain.
module register_port (
  input  logic        clock,
  input  logic        in_reset,
  input  logic        scan_en,
  input  logic        core_in_reset,

  // PINS
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  logic request_in;
  logic acknowledge_seen;
  logic core_peer_in_reset;
  logic ack_q;
  logic hold_clock;

  sync_cell u_core_reset_sync (
    .clock    (clock),
    .data_in  (core_in_reset),
    .data_out (core_peer_in_reset)
  );

  sync_cell u_acknowledge_sync (
    .clock    (clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // REQUEST
  // A new request is passed on only once the core side has dropped its last acknowledge.
  always_ff @(posedge clock) begin
    if (in_reset) begin
      request_in <= 1'b0;
      request <= 1'b0;
    end else begin
      request_in <= reg_req;
      if (~request_in) begin
        request <= 1'b0;
      end else if (~acknowledge_seen & ~ack_q) begin
        request <= 1'b1;
      end
    end
  end

  // Address and data follow the pins until the request is passed on, then hold.
  clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (~request),
    .scan_en     (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // ACKNOWLEDGE
  // While the core side is in reset its acknowledge is not believed.
  always_ff @(posedge clock) begin
    if (in_reset) begin
      ack_q <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      ack_q <= acknowledge_seen & (request | ack_q) & ~core_peer_in_reset;
      if (acknowledge_seen & request & ~ack_q & ~core_peer_in_reset) begin
        reg_rdata <= acknowledge_data;
      end
    end
  end

  assign reg_ack = ack_q & ~in_reset;

endmodule
