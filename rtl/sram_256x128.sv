// Single-port 256x128 SRAM with its read data registered after the access.
module sram_256x128 (
  input  logic         clock,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         chip_enable;
  logic [127:0] macro_data;

  // The macro is idle while scan shifts or test mode holds.
  assign chip_enable = access & ~scan_en & ~test_mode;

  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clock),
    .ce_in   (chip_enable)
  );

  always_ff @(posedge clock) begin
    read_data <= macro_data;
  end

endmodule
