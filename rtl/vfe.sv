// Decode command front end: ring fetch, reference scoreboard and dispatch to eight decode cores.
module vfe #(
  parameter int SESSIONS = 16
) (
  // CLOCKS AND RESETS
  input  logic          core_clk,
  input  logic          reg_clk,
  input  logic          core_rst_n,
  input  logic          reg_rst_n,

  // NORTH: WORK-ITEM LINKS
  output logic [7:0]    work_valid,
  input  logic [7:0]    work_ready,
  output logic [1023:0] work_data,

  // NORTH: COMPLETION LINKS
  input  logic [7:0]    cpl_valid,
  output logic [7:0]    cpl_ready,
  input  logic [255:0]  cpl_data,

  // SOUTH: AXI4 READ
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [3:0]    axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [3:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // SOUTH: AXI4 WRITE
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [3:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,

  // WEST: REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // WEST: TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

endmodule
