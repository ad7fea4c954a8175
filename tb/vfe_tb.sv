`timescale 1ns/1ps

module vfe_tb;

  // CLOCKS AND RESETS
  real core_period = 1.176;
  real reg_period = 5.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // DESIGN PORTS
  logic [7:0] work_valid;
  logic [7:0] work_ready;
  logic [1023:0] work_data;
  logic [7:0] cpl_valid;
  logic [7:0] cpl_ready;
  logic [255:0] cpl_data;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid;
  logic axi_awready;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [11:0] scan_out;

  `include "vfe_tb_util.sv"
  `include "vfe_tb_state.sv"
  `include "vfe_tb_memory.sv"
  `include "vfe_tb_scoreboard.sv"
  `include "vfe_tb_cores.sv"
  `include "vfe_tb_host.sv"

  // The tasks stand in a class, which keeps Verilator from copying each into every caller.
  class Steps;
    `include "vfe_tb_steps.sv"
    `include "vfe_tb_tests.sv"
  endclass

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // reg_clk starts at a fractional offset, so its edges slide along those of core_clk
  initial begin
    #0.7371;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  vfe dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .work_valid  (work_valid),
    .work_ready  (work_ready),
    .work_data   (work_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out)
  );

  // MEMORY FABRIC AND CORES
  // Their outputs are registered on core_clk and cleared by core_rst_n, with which they are reset.
  logic arready_r = 0;
  logic rvalid_r = 0;
  logic [3:0] rid_r = 0;
  logic [255:0] rdata_r = 0;
  logic [1:0] rresp_r = 0;
  logic rlast_r = 0;
  logic awready_r = 0;
  logic wready_r = 0;
  logic bvalid_r = 0;
  logic [3:0] bid_r = 0;
  logic [1:0] bresp_r = 0;
  logic [7:0] work_ready_r = 0;
  logic [7:0] cpl_valid_r = 0;
  logic [255:0] cpl_data_r = 0;

  assign axi_arready = arready_r & core_rst_n;
  assign axi_rvalid = rvalid_r & core_rst_n;
  assign axi_rid = rid_r;
  assign axi_rdata = rdata_r;
  assign axi_rresp = rresp_r;
  assign axi_rlast = rlast_r;
  assign axi_awready = awready_r & core_rst_n;
  assign axi_wready = wready_r & core_rst_n;
  assign axi_bvalid = bvalid_r & core_rst_n;
  assign axi_bid = bid_r;
  assign axi_bresp = bresp_r;
  assign work_ready = work_ready_r & {8{core_rst_n}};
  assign cpl_valid = cpl_valid_r & {8{core_rst_n}};
  assign cpl_data = cpl_data_r;

  always @(posedge core_clk) begin
    core_edge();
    arready_r <= arready_q;
    rvalid_r <= rvalid_q;
    rid_r <= rid_q;
    rdata_r <= rdata_q;
    rresp_r <= rresp_q;
    rlast_r <= rlast_q;
    awready_r <= awready_q;
    wready_r <= wready_q;
    bvalid_r <= bvalid_q;
    bid_r <= bid_q;
    bresp_r <= bresp_q;
    work_ready_r <= work_ready_q;
    cpl_valid_r <= cpl_valid_q;
    cpl_data_r <= cpl_data_q;
  end

  function automatic void check_core_idle(string when);
    if (work_valid != 0 || cpl_ready != 0 || axi_arvalid || axi_rready || axi_awvalid || axi_wvalid || axi_bready)
      fail($sformatf("%s: work_valid %02h, cpl_ready %02h, arvalid %0d, rready %0d, awvalid %0d, wvalid %0d, bready %0d",
                     when, work_valid, cpl_ready, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready));
  endfunction

  function automatic void core_edge();
    cycle++;
    if (!core_rst_n) begin
      // a random start state holds until the first edge of the reset synchronizer
      if (cycle > 3)
        check_core_idle("in core reset");
      return;
    end
    // a cycle counts once the oldest outstanding burst has a beat due
    if (read_window && burst_address.size() > 0 && burst_due[0] <= cycle) begin
      read_cycles++;
      if (axi_rvalid && axi_rready)
        read_beats++;
    end
    read_channel_edge();
    write_channel_edge();
    links_edge();
    stability_edge();
    for (int s = 0; s < SESSIONS; s++)
      if (s_stopping[s] && cycle >= s_stop_cycle[s] + STOP_GRACE)
        session_stop_done(s);
  endfunction

  // The fabric and the cores drop everything with the core reset. The design's outputs must fall
  // at once, before any clock edge.
  always @(negedge core_rst_n) begin
    trace("core_rst_n falls");
    core_reset_epoch++;
    model_core_reset();
    memory_reset();
    cores_reset();
    rvalid_q = 0;
    bvalid_q = 0;
    #0.02;
    check_core_idle("just after core_rst_n falls");
  end

  always @(posedge core_rst_n) begin
    trace("core_rst_n rises");
    core_release_cycle = cycle;
  end

  // REGISTER PORT
  assign reg_req = reg_req_q & reg_rst_n;
  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;

  always @(negedge reg_rst_n) begin
    reg_reset_epoch++;
    reg_req_q = 0;
    #0.02;
    if (reg_ack)
      fail("reg_ack high just after reg_rst_n falls");
  end

  // The core domain's reset reaches reg_ack through a two-flop synchronizer and the acknowledge
  // register, so reg_ack may stay high for up to four reg_clk edges after core_rst_n falls. The
  // first edges are not judged, since a random start state lasts until the reset has acted.
  function automatic void register_edge();
    reg_edges++;
    core_reset_reg_edges = core_rst_n ? 0 : core_reset_reg_edges + 1;
    core_running_reg_edges = core_rst_n ? core_running_reg_edges + 1 : 0;
    if (reg_ack != reg_ack_before)
      trace($sformatf("reg_ack %0d, reg_req %0d, core_rst_n %0d", reg_ack, reg_req, core_rst_n));
    if (reg_edges > 3) begin
      if (!reg_rst_n && reg_ack)
        fail("reg_ack high during reg reset");
      if (core_reset_reg_edges > 4 && reg_ack)
        fail("reg_ack high while the core domain is in reset");
      if (reg_rst_n && reg_ack && !reg_ack_before && !reg_req)
        fail("reg_ack rose with no request");
      // four-phase: the acknowledge falls only after the request, outside a core reset
      if (reg_rst_n && core_running_reg_edges > 8 && reg_req && reg_ack_before && !reg_ack)
        fail("reg_ack fell while reg_req was still high");
    end
    reg_ack_before = reg_ack;
  endfunction

  always @(posedge reg_clk)
    register_edge();

  // RUN
  initial begin
    int seed;
    model_init();
    void'($value$plusargs("test=%s", test_name));
    trace_on = $test$plusargs("trace");
    void'($value$plusargs("errors=%d", error_limit));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    content_salt = mix64(64'(seed) + 64'h1F2E_3D4C);
    $display("NOTE run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    Steps::reset_start();
    case (test_name)
      "workload": Steps::test_workload();
      "latency": Steps::test_latency();
      "backpressure": Steps::test_backpressure();
      "errors": Steps::test_errors();
      "stream": Steps::test_stream();
      "disable": Steps::test_disable();
      "refill": Steps::test_refill();
      "displace": Steps::test_displace();
      "core_reset": Steps::test_core_reset();
      "reg_reset": Steps::test_reg_reset();
      "both_resets": Steps::test_both_resets();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    Steps::finish_run();
  end

  initial begin
    #400_000;
    report_stuck();
    $display("BENCH FAIL: watchdog, run %s did not finish in 400 us of simulated time", test_name);
    $finish;
  end

endmodule
