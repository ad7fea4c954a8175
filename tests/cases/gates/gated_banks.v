module gated_banks (core_clk,
    scan_en,
    test_mode,
    data_in,
    fetch_enable,
    score_enable,
    scan_in,
    scan_out,
    read_data);
 input core_clk;
 input scan_en;
 input test_mode;
 input [3:0] data_in;
 input [1:0] fetch_enable;
 input score_enable;
 input scan_in;
 output scan_out;
 output [3:0] read_data;

 wire scan_enable_2_1_output;
 wire scan_enable_1_1_output;
 wire scan_enable_1_2_output;
 wire scan_enable_local;
 wire _000001_;
 wire _000002_;
 wire _000003_;
 wire clknet_1__000003_;
 wire clknet_0__000002_;
 wire _000004_;
 wire _000005_;
 wire _000010_;
 wire _000011_;
 wire _000012_;
 wire _000013_;
 wire _000014_;
 wire _000015_;
 wire _000016_;
 wire _000017_;
 wire net1;
 wire [3:0] macro_read;

 // SCAN ENABLE TREE
 BUFx4_ASAP7_75t_R scan_enable_2_1 (.A(scan_en),
    .Y(scan_enable_2_1_output));
 BUFx2_ASAP7_75t_R scan_enable_1_1 (.A(scan_enable_2_1_output),
    .Y(scan_enable_1_1_output));
 BUFx2_ASAP7_75t_R scan_enable_1_2 (.A(scan_enable_2_1_output),
    .Y(scan_enable_1_2_output));
 assign scan_enable_local = scan_enable_1_2_output;

 // FETCH BANK 0, GATED CLOCK STRAIGHT TO THE FLOPS
 ICGx1_ASAP7_75t_R \u_fetch.g_bank[0].u_gate.u_cell  (.ENA(fetch_enable[0]),
    .GCLK(_000001_),
    .SE(scan_enable_1_1_output),
    .CLK(core_clk));
 SDFHx1_ASAP7_75t_R \u_fetch.g_bank[0].entry[0]$_DFF_P_  (.CLK(_000001_),
    .QN(_000010_),
    .D(data_in[0]),
    .SE(scan_enable_1_1_output),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_fetch.g_bank[0].entry[1]$_DFF_P_  (.CLK(_000001_),
    .QN(_000011_),
    .D(data_in[1]),
    .SE(scan_enable_1_1_output),
    .SI(_000010_));

 // FETCH BANK 1, GATED CLOCK THROUGH A CLOCK BUFFER
 ICGx1_ASAP7_75t_R \u_fetch.g_bank[1].u_gate.u_cell  (.ENA(fetch_enable[1]),
    .GCLK(_000002_),
    .SE(scan_enable_1_1_output),
    .CLK(core_clk));
 BUFx8_ASAP7_75t_L clkbuf_0__000002_ (.A(_000002_),
    .Y(clknet_0__000002_));
 SDFHx1_ASAP7_75t_R \u_fetch.g_bank[1].entry[0]$_DFF_P_  (.CLK(clknet_0__000002_),
    .QN(_000012_),
    .D(data_in[2]),
    .SE(scan_enable_1_1_output),
    .SI(_000011_));
 SDFHx1_ASAP7_75t_R \u_fetch.g_bank[1].entry[1]$_DFF_P_  (.CLK(clknet_0__000002_),
    .QN(_000013_),
    .D(data_in[3]),
    .SE(scan_enable_1_2_output),
    .SI(_000012_));
 SDFHx1_ASAP7_75t_R \u_fetch.g_bank[1].entry[2]$_DFF_P_  (.CLK(clknet_0__000002_),
    .QN(_000014_),
    .D(_000013_),
    .SE(scan_enable_1_2_output),
    .SI(_000013_));

 // SCOREBOARD, GATED CLOCK THROUGH AN INVERTER PAIR
 ICGx1_ASAP7_75t_R \u_scoreboard.u_gate.u_cell  (.ENA(score_enable),
    .GCLK(_000003_),
    .SE(scan_enable_local),
    .CLK(core_clk));
 INVx2_ASAP7_75t_R clkinv_0__000003_ (.A(_000003_),
    .Y(_000004_));
 INVx2_ASAP7_75t_R clkinv_1__000003_ (.A(_000004_),
    .Y(clknet_1__000003_));
 SDFHx1_ASAP7_75t_R \u_scoreboard.valid$_DFF_P_  (.CLK(clknet_1__000003_),
    .QN(_000015_),
    .D(_000014_),
    .SE(scan_enable_local),
    .SI(_000014_));

 // UNGATED LOGIC AND THE MACRO
 SDFHx1_ASAP7_75t_R \u_status.ready$_DFF_P_  (.CLK(core_clk),
    .QN(_000016_),
    .D(test_mode),
    .SE(scan_enable_1_2_output),
    .SI(_000015_));
 TIELOx1_ASAP7_75t_R _000100_ (.L(net1));
 fakeram_16x4 \u_store.u_macro  (.rd_out({macro_read[3],
    macro_read[2],
    _000017_,
    _000005_}),
    .wd_in(data_in),
    .addr_in({net1,
    data_in[2:0]}),
    .we_in(1'b0),
    .clk(core_clk));
 BUFx2_ASAP7_75t_R output1 (.A(_000016_),
    .Y(scan_out));
 assign read_data[3] = macro_read[3];
 assign read_data[2] = macro_read[2];
 assign read_data[1] = _000017_;
 assign read_data[0] = _000005_;
endmodule
