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

  logic [WIDTH-1:0]      after_last;
  logic [WIDTH-1:0]      above;
  logic [INDEX_BITS-1:0] above_index;
  logic [INDEX_BITS-1:0] any_index;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = INDEX_BITS'(i) > last;
    end
  end

  assign above = request & after_last;
  assign found = |request;

  // Both lowest-set searches run side by side as prefix trees; the choice comes last.
  assign above_index = lowest_set(above);
  assign any_index = lowest_set(request);
  assign index = (|above) ? above_index : any_index;

  function automatic logic [INDEX_BITS-1:0] lowest_set(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0]      seen;
    logic [WIDTH-1:0]      first;
    logic [INDEX_BITS-1:0] position;
    seen = bits;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      seen = seen | (seen << step);
    end
    first = bits & ~(seen << 1);
    position = '0;
    for (int i = 0; i < WIDTH; i++) begin
      position = position | (first[i] ? INDEX_BITS'(i) : '0);
    end
    return position;
  endfunction

endmodule
