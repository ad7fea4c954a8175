// Reset synchronizer that asserts at once and releases on the clock.
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic in_reset
);

  logic first_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b1;
      in_reset <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      in_reset <= first_stage;
    end
  end

endmodule
