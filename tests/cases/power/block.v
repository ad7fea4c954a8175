module block (core_clk,
    reg_clk,
    scan_en,
    data_in,
    data_out);
 input core_clk;
 input reg_clk;
 input scan_en;
 input [1:0] data_in;
 output [2:0] data_out;

 wire clknet_0_core_clk;
 wire clknet_1_core_clk;
 wire sram_clk;
 wire fetch_gclk;
 wire store_gclk;
 wire store_gclk_leaf;
 wire reg_clk_local;
 wire reg_clk_n;
 wire reg_clk_leaf;
 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire lockup_q;
 wire reg_ack_q;
 wire tie_low;
 wire [1:0] rd_data;
 wire [1:0] \u_fetch.count ;
 wire [1:0] \u_store.data ;
 wire \u_store.valid ;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 BUFx4_ASAP7_75t_R clkbuf_1_core_clk (.A(clknet_0_core_clk),
    .Y(clknet_1_core_clk));
 BUFx2_ASAP7_75t_R sram_clock_0 (.A(clknet_1_core_clk),
    .Y(sram_clk));
 BUFx2_ASAP7_75t_R clkbuf_store (.A(store_gclk),
    .Y(store_gclk_leaf));
 CKINVDCx5p33_ASAP7_75t_R reg_clock_inv_0 (.A(reg_clk_local),
    .Y(reg_clk_n));
 INVx2_ASAP7_75t_R reg_clock_inv_1 (.A(reg_clk_n),
    .Y(reg_clk_leaf));
 ICGx1_ASAP7_75t_R \u_fetch.u_gate.u_cell  (.CLK(clknet_1_core_clk),
    .ENA(_000_),
    .GCLK(fetch_gclk),
    .SE(scan_en));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(clknet_1_core_clk),
    .ENA(_001_),
    .GCLK(store_gclk),
    .SE(scan_en));
 DFFHQNx1_ASAP7_75t_R \u_fetch.count[0]$_DFFE_PP_  (.CLK(fetch_gclk),
    .D(data_in[0]),
    .QN(\u_fetch.count [0]));
 SDFHx1_ASAP7_75t_R \u_fetch.count[1]$_DFFE_PP_  (.CLK(fetch_gclk),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(\u_fetch.count [0]),
    .QN(\u_fetch.count [1]));
 DFFHQNx1_ASAP7_75t_R \u_store.valid$_DFFE_PP_  (.CLK(store_gclk_leaf),
    .D(_002_),
    .QN(\u_store.valid ));
 DFFHQNx1_ASAP7_75t_R \u_store.data[0]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(rd_data[0]),
    .QN(\u_store.data [0]));
 DFFHQNx1_ASAP7_75t_R \u_store.data[1]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(rd_data[1]),
    .QN(\u_store.data [1]));
 DFFHQNx1_ASAP7_75t_R \reg_ack_q$_DFF_P_  (.CLK(reg_clk_leaf),
    .D(_003_),
    .QN(reg_ack_q));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clknet_0_core_clk),
    .D(\u_fetch.count [1]),
    .Q(lockup_q));
 fakeram_256x64 \u_store.u_sram.u_macro  (.rd_out({rd_data[1],
    rd_data[0]}),
    .addr_in({1'b0,
    \u_store.valid }),
    .wd_in(2'b00),
    .w_mask_in(2'h0),
    .ce_in(1'b1),
    .we_in(tie_low),
    .clk(sram_clk));
 NAND2xp5_ASAP7_75t_R _100_ (.A(\u_fetch.count [0]),
    .B(\u_fetch.count [1]),
    .Y(_000_));
 AND2x2_ASAP7_75t_R \u_store._101_  (.A(\u_store.valid ),
    .B(data_in[0]),
    .Y(_001_));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(data_in[1]),
    .Y(_002_));
 INVx1_ASAP7_75t_R _102_ (.A(reg_ack_q),
    .Y(_003_));
 TIELOx1_ASAP7_75t_R _103_ (.L(tie_low));
 assign reg_clk_local = reg_clk;
 assign data_out = {\u_store.data [1], \u_store.data [0], lockup_q};
endmodule
