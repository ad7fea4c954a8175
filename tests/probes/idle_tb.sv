`timescale 1ns/1ps

module idle_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  real core_period = 0.998;
  real reg_period = 5.0;
  int core_half_ps;
  int reg_half_ps;

  // OUTPUTS
  wire [7:0]    work_valid;
  wire [1023:0] work_data;
  wire [7:0]    cpl_ready;
  wire          axi_arvalid;
  wire [3:0]    axi_arid;
  wire [39:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  wire          axi_rready;
  wire          axi_awvalid;
  wire [3:0]    axi_awid;
  wire [39:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [1:0]    axi_awburst;
  wire          axi_wvalid;
  wire [255:0]  axi_wdata;
  wire [31:0]   axi_wstrb;
  wire          axi_wlast;
  wire          axi_bready;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [11:0]   scan_out;

  // Every ready is high and every valid low: the cores and the fabric would take a
  // transfer, but none is offered to the block.
  vfe dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .work_valid  (work_valid),
    .work_ready  ({8{1'b1}}),
    .work_data   (work_data),
    .cpl_valid   (8'd0),
    .cpl_ready   (cpl_ready),
    .cpl_data    (256'd0),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rid     (4'd0),
    .axi_rdata   (256'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b1),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bid     (4'd0),
    .axi_bresp   (2'd0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (12'd0),
    .scan_out    (scan_out)
  );

  // The simulator's precision is 1 ps, so a half period that is not whole would be
  // rounded and the clock would run at another frequency than the one asked for.
  function automatic int half_period_ps(string name, real period);
    int half;
    half = $rtoi(period * 500.0 + 0.5);
    if (half < 1 || (period * 500.0 - half) > 1.0e-6 || (half - period * 500.0) > 1.0e-6)
      $fatal(1, "IDLE %s period %0.4f ns is not a whole number of picoseconds per half period", name, period);
    return half;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    core_half_ps = half_period_ps("core_clk", core_period);
    reg_half_ps = half_period_ps("reg_clk", reg_period);
    fork
      forever #(core_half_ps * 1ps) core_clk = ~core_clk;
      forever #(reg_half_ps * 1ps) reg_clk = ~reg_clk;
    join_none
  end

  // RESETS
  // Both are asserted from the start and released on a falling edge of their own clock,
  // away from the edge that the flops sample on.
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
  end

  // DUMP WINDOW
  real window_delay = 1000.0;
  real window_length = 2000.0;
  string vcd_file = "idle.vcd";
  realtime resets_done;
  realtime window_start;

  initial begin
    void'($value$plusargs("window_delay_ns=%f", window_delay));
    void'($value$plusargs("window_ns=%f", window_length));
    void'($value$plusargs("vcd=%s", vcd_file));
    if (window_length <= 0.0 || window_delay < 0.0)
      $fatal(1, "IDLE window of %0.3f ns after %0.3f ns is empty", window_length, window_delay);
    wait (core_rst_n && reg_rst_n);
    resets_done = $realtime;
    #(window_delay);
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    $display("IDLE core_clk %0.3f ns, reg_clk %0.3f ns, resets released by %0.3f ns",
             core_half_ps * 2 / 1000.0, reg_half_ps * 2 / 1000.0, resets_done);
    $display("IDLE window start %0.3f ns", window_start);
    #(window_length);

    // The last values are written again at the end, so that the dump spans the whole window.
    $dumpall;
    $dumpflush;
    $display("IDLE window end %0.3f ns", $realtime);
    $finish;
  end

endmodule
