// Work-item queue, spreading of items over the eight links and the link output registers.
module dispatch_crossbar (
  input  logic                clock,
  input  logic                in_reset,
  input  logic                port_in_reset,      // reset state for the ports alone
  input  logic                scan_en,

  // ITEMS FROM THE SPLITTER
  input  logic                item_valid,
  input  logic [127:0]        item_data,
  input  logic                item_broadcast,
  output logic [2:0]          item_space,

  // LINKS
  output logic [7:0]          work_valid,
  input  logic [7:0]          work_ready,
  output logic [1023:0]       work_data
);

  // ITEM QUEUE
  logic [3:0]        queue_valid;
  logic [3:0][127:0] queue_data;
  logic [3:0]        queue_broadcast;
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic [2:0]        queue_count;
  logic              pop;
  logic [127:0]      head_data;
  logic              head_broadcast;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic         entry_clock;
    logic [127:0] data;
    logic         broadcast;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (item_valid & (queue_tail == 2'(i))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= item_data;
      broadcast <= item_broadcast;
    end

    assign queue_data[i] = data;
    assign queue_broadcast[i] = broadcast;
  end

  always_ff @(posedge clock) begin
    if (in_reset) begin
      queue_valid <= 4'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (item_valid & (queue_tail == 2'(i))) begin
          queue_valid[i] <= 1'b1;
        end else if (pop & (queue_head == 2'(i))) begin
          queue_valid[i] <= 1'b0;
        end
      end
      queue_tail <= queue_tail + 2'(item_valid);
      queue_head <= queue_head + 2'(pop);
      queue_count <= queue_count + 3'(item_valid) - 3'(pop);
    end
  end

  assign head_data = queue_data[queue_head];
  assign head_broadcast = queue_broadcast[queue_head];
  // The room is judged from registers alone, so the dispatch choice stays out of the splitter.
  assign item_space = 3'd4 - queue_count;

  // DISPATCH
  // Each link has three places past the queue: its band register and two output entries.
  logic [7:0][1:0] credit;
  logic [7:0][1:0] credit_next;
  logic [7:0]      has_credit;
  logic [7:0]      returned;
  logic [7:0]      sent;
  logic [2:0]      slice_pick;
  logic [7:0]      slice_grant;
  logic [2:0]      last_link;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      has_credit[k] = credit[k] != 2'd0;
    end
  end

  round_robin_pick #(.WIDTH(8), .INDEX_BITS(3)) u_link_pick (
    .request (has_credit),
    .last    (last_link),
    .found   (),
    .grant   (slice_grant),
    .index   (slice_pick)
  );

  always_comb begin
    if (~queue_valid[queue_head]) begin
      sent = 8'd0;
    end else if (head_broadcast) begin
      sent = (&has_credit) ? 8'hFF : 8'd0;
    end else begin
      sent = slice_grant;
    end
    pop = |sent;
    for (int k = 0; k < 8; k++) begin
      credit_next[k] = credit[k] - 2'(sent[k]) + 2'(returned[k]);
    end
  end

  always_ff @(posedge clock) begin
    if (in_reset) begin
      credit <= {8{2'd3}};
      last_link <= 3'd0;
    end else begin
      credit <= credit_next;
      if (pop & ~head_broadcast) begin
        last_link <= slice_pick;
      end
    end
  end

  // BAND AND LINK REGISTERS
  logic [7:0]        band_valid;
  logic [7:0]        out_valid;
  logic [7:0][127:0] out_data;
  logic [7:0]        skid_valid;
  logic [7:0]        taken;
  logic [7:0]        move_in;
  logic [7:0]        out_load;
  logic [7:0]        skid_load;

  assign work_valid = out_valid & {8{~port_in_reset}};
  assign taken = work_valid & work_ready;

  for (genvar k = 0; k < 8; k++) begin : g_link
    logic         band_clock;
    logic         out_clock;
    logic         skid_clock;
    logic [127:0] band;
    logic [127:0] out;
    logic [127:0] skid;

    // The band register moves on only while the link has a free entry, judged without work_ready.
    assign move_in[k] = band_valid[k] & ~(out_valid[k] & skid_valid[k]);
    assign out_load[k] = (~out_valid[k] | taken[k]) & (skid_valid[k] | move_in[k]);
    assign skid_load[k] = move_in[k] & out_valid[k] & (skid_valid[k] | ~taken[k]);

    clock_gate u_band_gate (
      .clock       (clock),
      .enable      (sent[k]),
      .scan_en     (scan_en),
      .gated_clock (band_clock)
    );

    clock_gate u_out_gate (
      .clock       (clock),
      .enable      (out_load[k]),
      .scan_en     (scan_en),
      .gated_clock (out_clock)
    );

    clock_gate u_skid_gate (
      .clock       (clock),
      .enable      (skid_load[k]),
      .scan_en     (scan_en),
      .gated_clock (skid_clock)
    );

    always_ff @(posedge band_clock) begin
      band <= head_data;
    end

    always_ff @(posedge out_clock) begin
      out <= skid_valid[k] ? skid : band;
    end

    always_ff @(posedge skid_clock) begin
      skid <= band;
    end

    assign out_data[k] = out;

    always_ff @(posedge clock) begin
      if (in_reset) begin
        band_valid[k] <= 1'b0;
        out_valid[k] <= 1'b0;
        skid_valid[k] <= 1'b0;
        returned[k] <= 1'b0;
      end else begin
        band_valid[k] <= sent[k] | (band_valid[k] & ~move_in[k]);
        out_valid[k] <= out_load[k] | (out_valid[k] & ~taken[k]);
        skid_valid[k] <= skid_load[k] | (skid_valid[k] & ~(~out_valid[k] | taken[k]));
        returned[k] <= taken[k];
      end
    end

    assign work_data[128*k +: 128] = out_data[k];
  end

endmodule
