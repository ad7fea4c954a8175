`timescale 1ns/1ps

module smoke_tb #(parameter int SESSIONS = 16);

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.588 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  // DUT PORTS
  logic [7:0]    work_valid;
  logic [7:0]    work_ready;
  logic [1023:0] work_data;
  logic [7:0]    cpl_valid;
  logic [7:0]    cpl_ready;
  logic [255:0]  cpl_data;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [3:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [3:0]    axi_rid;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [3:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [3:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic          reg_req;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [11:0]   scan_out;

  vfe #(.SESSIONS(SESSIONS)) dut (
    .core_clk, .reg_clk, .core_rst_n, .reg_rst_n,
    .work_valid, .work_ready, .work_data,
    .cpl_valid, .cpl_ready, .cpl_data,
    .axi_arvalid, .axi_arready, .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst,
    .axi_rvalid, .axi_rready, .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast,
    .axi_awvalid, .axi_awready, .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst,
    .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb, .axi_wlast,
    .axi_bvalid, .axi_bready, .axi_bid, .axi_bresp,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(12'd0), .scan_out
  );

  int errors = 0;
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // MEMORY
  logic [255:0] memory [longint];
  logic [39:0]  wb_value [longint];

  function automatic logic [255:0] mem_beat(longint index);
    if (memory.exists(index)) return memory[index];
    return '0;
  endfunction

  task automatic mem_write_bytes(longint address, logic [7:0] bytes []);
    for (int i = 0; i < bytes.size(); i++) begin
      longint a = address + i;
      logic [255:0] beat = mem_beat(a >> 5);
      beat[8*(a % 32) +: 8] = bytes[i];
      memory[a >> 5] = beat;
    end
  endtask

  typedef struct { longint address; int beats; longint due; } burst_t;
  burst_t bursts [$];
  int     beat_number = 0;

  assign axi_arready = 1'b1;
  always @(posedge core_clk) begin
    if (axi_arvalid & axi_arready) begin
      bursts.push_back('{axi_araddr, axi_arlen + 1, cycle + 40});
      if (axi_arsize != 3'd5 || axi_arburst != 2'b01 || axi_arid != 4'd3) begin
        $display("BENCH ERROR bad AR fields");
        errors++;
      end
    end
  end

  initial begin
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rlast = 1'b0;
    axi_rid = 4'd3;
    axi_rresp = 2'b00;
  end

  always @(posedge core_clk) begin
    if (axi_rvalid & axi_rready) begin
      beat_number++;
      if (axi_rlast) begin
        void'(bursts.pop_front());
        beat_number = 0;
      end
    end
    if (bursts.size() > 0 && cycle + 1 >= bursts[0].due) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= mem_beat((bursts[0].address >> 5) + beat_number);
      axi_rlast <= beat_number == bursts[0].beats - 1;
    end else begin
      axi_rvalid <= 1'b0;
    end
  end

  // WRITE-BACK
  logic         aw_seen;
  logic         w_seen;
  logic [39:0]  aw_address;
  logic [255:0] w_data;
  logic [31:0]  w_strobe;
  assign axi_awready = ~aw_seen;
  assign axi_wready = ~w_seen;
  assign axi_bvalid = aw_seen & w_seen;
  assign axi_bid = 4'd3;
  assign axi_bresp = 2'b00;
  always @(posedge core_clk) begin
    if (axi_awvalid & axi_awready) begin
      aw_seen <= 1'b1;
      aw_address <= axi_awaddr;
    end
    if (axi_wvalid & axi_wready) begin
      w_seen <= 1'b1;
      w_data <= axi_wdata;
      w_strobe <= axi_wstrb;
    end
    if (axi_bvalid & axi_bready) begin
      aw_seen <= 1'b0;
      w_seen <= 1'b0;
      for (int b = 0; b < 32; b++) begin
        if (w_strobe[b]) begin
          wb_value[aw_address + b] = w_data[8*b +: 8];
        end
      end
    end
  end
  initial begin
    aw_seen = 0;
    w_seen = 0;
  end

  // HOST
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do @(posedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic reg_wr(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_rd(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  // CORES
  typedef struct { logic [127:0] data; int link; longint cycle; } item_t;
  item_t items [$];
  typedef struct { int link; logic [31:0] data; longint due; } completion_t;
  completion_t completions [$];
  int cpl_delay = 30;

  always @(posedge core_clk) begin
    logic [127:0] d;
    for (int k = 0; k < 8; k++) begin
      if (work_valid[k] & work_ready[k]) begin
        d = work_data[128*k +: 128];
        items.push_back('{d, k, cycle});
        if (d[3:0] == 4'd3) begin
          completions.push_back('{k, {8'd0, 8'd0, d[14:8], d[20:16], d[7:4]}, cycle + cpl_delay});
        end
      end
    end
  end

  logic hold_completions = 0;
  longint last_taken [int];
  always @(posedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (cpl_valid[k] & cpl_ready[k]) begin
        last_taken[{cpl_data[32*k +: 4], cpl_data[32*k+4 +: 5]}] = cycle;
      end
    end
  end
  always @(posedge core_clk) begin
    for (int k = 0; k < 1; k++) begin
      if (work_valid[k] & work_data[3:0] == 4'd1 & work_data[7:4] == 4'd0 & work_data[20:16] != 5'd0) begin
        if (last_taken.exists({4'd0, work_data[20:16] - 5'd1}) && !latency_done.exists(work_data[20:16])) begin
          latency_done[work_data[20:16]] = 1;
          $display("LATENCY picture %0d header %0d after completion: %0d cycles", work_data[20:16], cycle, cycle - last_taken[{4'd0, work_data[20:16] - 5'd1}]);
        end
      end
    end
  end
  bit latency_done [int];
  always @(posedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (cpl_valid[k] & cpl_ready[k]) begin
        cpl_valid[k] <= 1'b0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (!(cpl_valid[k] & ~cpl_ready[k]) && !hold_completions) begin
        for (int i = 0; i < completions.size(); i++) begin
          if (completions[i].link == k && completions[i].due <= cycle) begin
            cpl_valid[k] <= 1'b1;
            cpl_data[32*k +: 32] <= completions[i].data;
            completions.delete(i);
            break;
          end
        end
      end
    end
  end

  // SCENARIO
  localparam longint RING = 40'h10000;
  localparam longint RECORDS = 40'h20000;
  localparam longint WRITEBACK = 40'h30008;

  task automatic put_command(int session, int index, int picture, int ref_mask, int refresh_mask, int slices, longint records, logic [63:0] descriptor);
    logic [7:0] bytes [] = new[64];
    foreach (bytes[i]) bytes[i] = 8'd0;
    bytes[0] = 8'h01;
    bytes[1] = 8'(picture);
    bytes[2] = 8'(ref_mask);
    bytes[3] = 8'(refresh_mask);
    bytes[4] = 8'(slices);
    bytes[48] = 8'h5A;
    bytes[49] = 8'(index);
    for (int b = 0; b < 5; b++) bytes[32 + b] = records[8*b +: 8];
    for (int b = 0; b < 8; b++) bytes[16 + b] = descriptor[8*b +: 8];
    mem_write_bytes(RING + session * 40'h1000 + 64 * index, bytes);
    for (int r = 0; r < slices; r++) begin
      logic [7:0] rec [] = new[64];
      foreach (rec[i]) rec[i] = 8'(i + r);
      mem_write_bytes(records + 64 * r, rec);
    end
  endtask

  int frames_seen = 0;
  longint unblock_cycle = -1;
  longint header_cycle = -1;

  initial begin
    logic [31:0] value;
    work_ready = 8'hFF;
    cpl_valid = 8'd0;
    cpl_data = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    #100;
    core_rst_n = 1;
    reg_rst_n = 1;
    #50;

    reg_rd(12'h000, value);
    if (value != 32'h56464531) begin $display("BENCH ERROR identity %h", value); errors++; end
    reg_rd(12'h008, value);
    $display("AXI_CONTROL %h", value);
    reg_wr(12'h008, {16'd0, 8'd40, 4'd0, 4'd3});

    // session 0: IPPP, offsets 0 and 16
    put_command(0, 0, 0, 8'h00, 8'h01, 3, RECORDS + 0, 64'hD000_0000_0000_0000);
    put_command(0, 1, 1, 8'h01, 8'h01, 2, RECORDS + 40'h1010, 64'hD000_0000_0000_0001);
    put_command(0, 2, 2, 8'h01, 8'h01, 4, RECORDS + 40'h2000, 64'hD000_0000_0000_0002);
    put_command(0, 3, 3, 8'h01, 8'h03, 1, RECORDS + 40'h3010, 64'hD000_0000_0000_0003);
    put_command(1, 0, 7, 8'h00, 8'h00, 5, RECORDS + 40'h4000, 64'hD100_0000_0000_0007);
    put_command(1, 1, 8, 8'h00, 8'h00, 1, RECORDS + 40'h5000, 64'hD100_0000_0000_0008);

    for (int s = 0; s < 2; s++) begin
      reg_wr(12'h100 + 12'h40 * s + 12'h00, 32'(RING + s * 40'h1000));
      reg_wr(12'h100 + 12'h40 * s + 12'h08, 32'd4);
      reg_wr(12'h100 + 12'h40 * s + 12'h14, 32'(WRITEBACK + s * 8));
      reg_wr(12'h100 + 12'h40 * s + 12'h1C, 32'h0000_0201);
    end
    reg_rd(12'h120, value);
    $display("STATUS s0 %h", value);
    reg_wr(12'h100 + 12'h0C, 32'd4);
    reg_wr(12'h140 + 12'h0C, 32'd2);

    fork
      begin
        repeat (20000) @(posedge core_clk);
        $display("BENCH ERROR watchdog");
        errors++;
      end
      begin
        wait (items.size() >= 88);
        repeat (400) @(posedge core_clk);
      end
    join_any
    disable fork;

    reg_rd(12'h110, value);
    $display("READ_POINTER s0 %0d", value);
    if (value != 32'd4) begin $display("BENCH ERROR read pointer %0d", value); errors++; end
    reg_rd(12'h150, value);
    $display("READ_POINTER s1 %0d", value);
    if (value != 32'd2) begin $display("BENCH ERROR read pointer s1 %0d", value); errors++; end
    reg_rd(12'h120, value);
    $display("STATUS s0 %h", value);
    reg_rd(12'h00C, value);
    $display("STRAY %0d", value);

    // disable and check draining ends
    reg_wr(12'h100 + 12'h1C, 32'h0000_0200);
    repeat (100) @(posedge core_clk);
    reg_rd(12'h120, value);
    $display("STATUS s0 after disable %h", value);
    if (value[1:0] != 2'b00) begin $display("BENCH ERROR still draining"); errors++; end

    foreach (items[i]) begin
      $display("item %0d link %0d cycle %0d type %0d session %0d : %h", i, items[i].link, items[i].cycle, items[i].data[3:0], items[i].data[7:4], items[i].data);
    end
    $display("write-back s0 %h %h", wb_value[WRITEBACK], wb_value[WRITEBACK + 1]);
    $display("items %0d errors %0d", items.size(), errors);
    if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end

endmodule
