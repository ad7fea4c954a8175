// Completion link registers, the band queues and the choice of one completion a cycle.
module completion_arbiter #(
  parameter int SESSIONS = 16
) (
  input  logic                     clock,
  input  logic                     in_reset,
  input  logic                     port_in_reset,     // reset state for the ports alone
  input  logic                     scan_en,

  // LINKS
  input  logic [7:0]               cpl_valid,
  output logic [7:0]               cpl_ready,
  input  logic [255:0]             cpl_data,

  // TO THE SCOREBOARD
  output logic                     completion_valid,
  output logic [SESSIONS-1:0]      completion_hit,
  output logic [SESSIONS-1:0][4:0] completion_picture,
  output logic                     completion_error
);

  logic [7:0]       ready_q;
  logic [7:0][1:0]  credit;
  logic [7:0]       accept;
  logic [7:0]       returned;
  logic [7:0]       link_valid;
  logic [7:0][9:0]  link_entry;       // error, picture, session
  logic [7:0]       head_valid;
  logic [7:0][9:0]  head_entry;
  logic [7:0]       tail_valid;
  logic [7:0][9:0]  tail_entry;
  logic             found;
  logic [2:0]       pick;
  logic [2:0]       last_pick;
  logic [7:0]       grant;
  logic [9:0]       chosen;

  assign cpl_ready = ready_q & {8{~port_in_reset}};
  assign accept = cpl_valid & cpl_ready;

  // LINK REGISTERS
  // Each link may have two completions between its register and the arbiter.
  for (genvar k = 0; k < 8; k++) begin : g_link
    logic       link_clock;
    logic [1:0] credit_next;
    logic [9:0] entry;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (accept[k]),
      .scan_en     (scan_en),
      .gated_clock (link_clock)
    );

    always_ff @(posedge link_clock) begin
      entry <= {|cpl_data[32*k+16 +: 8], cpl_data[32*k+4 +: 5], cpl_data[32*k +: 4]};
    end

    assign link_entry[k] = entry;

    assign credit_next = credit[k] - 2'(accept[k]) + 2'(returned[k]);

    always_ff @(posedge clock) begin
      if (in_reset) begin
        credit[k] <= 2'd2;
        ready_q[k] <= 1'b0;
        link_valid[k] <= 1'b0;
      end else begin
        credit[k] <= credit_next;
        ready_q[k] <= credit_next != 2'd0;
        link_valid[k] <= accept[k];
      end
    end
  end

  // BAND QUEUES
  always_ff @(posedge clock) begin
    for (int k = 0; k < 8; k++) begin
      if (in_reset) begin
        head_valid[k] <= 1'b0;
        tail_valid[k] <= 1'b0;
      end else begin
        head_valid[k] <= (head_valid[k] & ~grant[k]) | tail_valid[k] | link_valid[k];
        tail_valid[k] <= (tail_valid[k] & ~grant[k]) | (link_valid[k] & head_valid[k] & (tail_valid[k] | ~grant[k]));
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < 8; k++) begin
      if (~head_valid[k] | grant[k]) begin
        head_entry[k] <= tail_valid[k] ? tail_entry[k] : link_entry[k];
      end
      if (link_valid[k]) begin
        tail_entry[k] <= link_entry[k];
      end
    end
  end

  // ARBITER
  round_robin_pick #(.WIDTH(8), .INDEX_BITS(3)) u_pick (
    .request (head_valid),
    .last    (last_pick),
    .found   (found),
    .grant   (grant),
    .index   (pick)
  );

  assign chosen = head_entry[pick];

  always_ff @(posedge clock) begin
    if (in_reset) begin
      last_pick <= 3'd0;
      returned <= 8'd0;
    end else begin
      if (found) begin
        last_pick <= pick;
      end
      returned <= grant;
    end
  end

  // COMPLETION REGISTER
  // The picture is kept once per session to split the fanout to the slots.
  always_ff @(posedge clock) begin
    if (in_reset) begin
      completion_valid <= 1'b0;
      completion_hit <= '0;
    end else begin
      completion_valid <= found;
      for (int s = 0; s < SESSIONS; s++) begin
        completion_hit[s] <= found & (chosen[3:0] == 4'(s));
      end
    end
  end

  always_ff @(posedge clock) begin
    completion_error <= chosen[9];
    for (int s = 0; s < SESSIONS; s++) begin
      completion_picture[s] <= (chosen[3:0] == 4'(s)) ? chosen[8:4] : 5'd0;
    end
  end

endmodule
