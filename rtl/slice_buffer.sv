// Slice records of two staged frames in two halves of four 256x64 SRAMs each.
module slice_buffer (
  input  logic         clock,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         write,
  input  logic         write_half,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  input  logic         read,
  input  logic         read_half,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data
);

  logic                 read_half_first;
  logic                 read_half_second;
  logic [1:0][255:0]    half_data;

  // HALVES
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_write;
    logic half_access;

    assign half_write = write & (write_half == 1'(h));
    assign half_access = half_write | (read & (read_half == 1'(h)));

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      sram_256x64 u_sram (
        .clock      (clock),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .access     (half_access),
        .write      (half_write),
        .address    (half_write ? write_address : read_address),
        .write_data (write_data[64*lane +: 64]),
        .read_data  (half_data[h][64*lane +: 64])
      );
    end
  end

  // READ DATA SELECT
  always_ff @(posedge clock) begin
    read_half_first <= read_half;
    read_half_second <= read_half_first;
  end

  assign read_data = half_data[read_half_second];

endmodule
