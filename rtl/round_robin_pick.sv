// Round-robin choice of the first request after the last grant.
module round_robin_pick #(
  parameter int WIDTH = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] last,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] candidates;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = INDEX_BITS'(i) > last;
    end
  end

  assign above = request & after_last;
  assign candidates = (|above) ? above : request;
  assign found = |request;

  always_comb begin
    index = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        index = INDEX_BITS'(i);
      end
    end
  end

endmodule
