/* revision with clock gates inferred on the store unit */
module block(core_clk, reg_clk, scan_en, data_in, data_out);
  input core_clk;
  input reg_clk;
  input scan_en;
  input [1:0] data_in;
  output [2:0] data_out;
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire fetch_gclk;
  wire store_gclk;
  wire data_gclk;
  wire lockup_q;
  wire reg_ack_q;
  wire [1:0] rd_data;
  wire [1:0] \u_fetch.count ;
  wire [2:0] \u_store.data ;
  wire \u_store.valid ;
  ICGx1_ASAP7_75t_R \u_fetch.u_gate.u_cell  (
    .GCLK(fetch_gclk),
    .CLK(core_clk),
    .ENA(_000_),
    .SE(scan_en)
  );
  ICGx1_ASAP7_75t_R clockgate$_1 (
    .GCLK(store_gclk),
    .CLK(core_clk),
    .ENA(_001_),
    .SE(scan_en)
  );
  ICGx1_ASAP7_75t_R clockgate$_2 (
    .GCLK(data_gclk),
    .CLK(core_clk),
    .ENA(_004_),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R \u_fetch.count[0]$_DFFE_PP_  (
    .CLK(fetch_gclk),
    .D(data_in[0]),
    .QN(\u_fetch.count [0])
  );
  DFFHQNx1_ASAP7_75t_R \u_fetch.count[1]$_DFFE_PP_  (
    .CLK(fetch_gclk),
    .D(data_in[1]),
    .QN(\u_fetch.count [1])
  );
  DFFHQNx1_ASAP7_75t_R \u_store.valid$_DFFE_PP_  (
    .CLK(store_gclk),
    .D(_002_),
    .QN(\u_store.valid )
  );
  DFFHQNx1_ASAP7_75t_R \u_store.data[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(rd_data[0]),
    .QN(\u_store.data [0])
  );
  DFFHQNx1_ASAP7_75t_R \u_store.data[1]$_DFF_P_  (
    .CLK(data_gclk),
    .D(rd_data[1]),
    .QN(\u_store.data [1])
  );
  DFFHQNx1_ASAP7_75t_R \u_store.data[2]$_DFFE_PP_  (
    .CLK(data_gclk),
    .D(rd_data[1]),
    .QN(\u_store.data [2])
  );
  DFFHQNx1_ASAP7_75t_R \reg_ack_q$_DFF_P_  (
    .CLK(reg_clk),
    .D(_003_),
    .QN(reg_ack_q)
  );
  fakeram_256x64 \u_store.u_sram.u_macro  (
    .clk(core_clk),
    .rd_out(rd_data),
    .addr_in({ 1'h0, \u_store.valid  }),
    .wd_in(2'h0),
    .w_mask_in(2'h0),
    .ce_in(1'h1),
    .we_in(1'h0)
  );
  NAND2xp5_ASAP7_75t_R _100_ (
    .A(\u_fetch.count [0]),
    .B(\u_fetch.count [1]),
    .Y(_000_)
  );
  AND2x2_ASAP7_75t_R _101_ (
    .A(\u_store.valid ),
    .B(data_in[0]),
    .Y(_001_)
  );
  INVx1_ASAP7_75t_R _102_ (
    .A(reg_ack_q),
    .Y(_003_)
  );
  OR2x2_ASAP7_75t_R _103_ (
    .A(data_in[0]),
    .B(data_in[1]),
    .Y(_004_)
  );
  assign _002_ = data_in[1];
  assign data_out = { \u_store.data [1:0], 1'h0 };
endmodule
