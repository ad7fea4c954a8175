module scan_pair (clock,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
  input clock;
  input scan_en;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0_qn;
  wire a0_inverted;
  wire a1_qn;
  wire a2_qn;
  wire gated_clock;
  wire b0_qn;
  wire b1_qn;
  wire lockup_q;
  wire b2_qn;

  SDFHx1_ASAP7_75t_R a0 (.CLK(clock),
    .D(data_in),
    .QN(a0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
  INVx1_ASAP7_75t_R a0_inverter (.A(a0_qn),
    .Y(a0_inverted));
  SDFHx1_ASAP7_75t_L a1 (.CLK(clock),
    .D(a0_inverted),
    .QN(a1_qn),
    .SE(scan_en),
    .SI(a0_inverted));
  SDFHx2_ASAP7_75t_SL a2 (.CLK(clock),
    .D(a1_qn),
    .QN(a2_qn),
    .SE(scan_en),
    .SI(a1_qn));
  BUFx2_ASAP7_75t_R a2_buffer (.A(a2_qn),
    .Y(scan_out[0]));
  ICGx1_ASAP7_75t_R gate (.CLK(clock),
    .ENA(1'b0),
    .GCLK(gated_clock),
    .SE(scan_en));
  SDFHx1_ASAP7_75t_R b0 (.CLK(gated_clock),
    .D(a2_qn),
    .QN(b0_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R b1 (.CLK(gated_clock),
    .D(data_in),
    .QN(b1_qn),
    .SE(scan_en),
    .SI(b0_qn));
  DLLx1_ASAP7_75t_R lockup (.CLK(clock),
    .D(b1_qn),
    .Q(lockup_q));
  SDFHx1_ASAP7_75t_R b2 (.CLK(clock),
    .D(b1_qn),
    .QN(b2_qn),
    .SE(scan_en),
    .SI(lockup_q));
  BUFx2_ASAP7_75t_R b2_buffer (.A(b2_qn),
    .Y(scan_out[1]));
  TAPCELL_ASAP7_75t_R tap ();
  assign data_out = b2_qn;
endmodule
