// Register stage of a valid/ready link, with a synchronous reset.
module link_stage (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_data,
  output logic       out_valid,
  input  logic       out_ready,
  output logic [7:0] out_data
);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // The data register has no reset, as in the design.
  always_ff @(posedge clock) begin
    if (in_valid && in_ready) begin
      out_data <= in_data;
    end
  end

  assign in_ready = !out_valid || out_ready;

endmodule
