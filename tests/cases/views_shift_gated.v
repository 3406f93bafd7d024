// One chain through two scan flops behind a clock gate and one without

module lce (
  input  clk,
  input  scan_en,
  input  enable,
  input  data_in,
  input  scan_in,
  output scan_out
);

  wire gated_clk;
  wire gated_0_qn;
  wire gated_1_qn;
  wire free_qn;

  // Clock gate with its test enable on scan_en
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  // Chain: both gated flops, then the ungated one
  SDFHx1_ASAP7_75t_L gated_0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(gated_0_qn));
  SDFHx1_ASAP7_75t_L gated_1 (.CLK(gated_clk), .D(gated_0_qn), .SE(scan_en), .SI(gated_0_qn), .QN(gated_1_qn));
  SDFHx1_ASAP7_75t_L free_0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(gated_1_qn), .QN(free_qn));
  BUFx2_ASAP7_75t_L u_out (.A(free_qn), .Y(scan_out));

endmodule
