// Picture descriptors of every session in two 256x64 SRAMs, even and odd pictures apart.
module descriptor_table (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        read,
  input  logic        write,
  input  logic [3:0]  session,
  input  logic [4:0]  picture,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic             odd_first;
  logic             odd_second;
  logic [1:0][63:0] bank_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_select;

    assign bank_select = picture[0] == 1'(b);

    sram_256x64 u_sram (
      .clock      (clock),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .access     ((read | write) & bank_select),
      .write      (write & bank_select),
      .address    ({session, picture[4:1]}),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  always_ff @(posedge clock) begin
    odd_first <= picture[0];
    odd_second <= odd_first;
  end

  assign read_data = bank_data[odd_second];

endmodule
