// Round-robin choice of the first request after the last grant.
module round_robin_pick #(
  parameter int WIDTH = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] last,
  output logic                  found,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] above;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = INDEX_BITS'(i) > last;
    end
  end

  assign above = request & after_last;
  assign found = |request;

  // Both lowest-set searches run side by side as prefix trees; the choice comes last.
  assign grant = (|above) ? lowest_set(above) : lowest_set(request);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (grant[i] ? INDEX_BITS'(i) : '0);
    end
  end

  function automatic logic [WIDTH-1:0] lowest_set(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] seen;
    seen = bits;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return bits & ~(seen << 1);
  endfunction

endmodule
