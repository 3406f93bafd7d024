// Two scan chains, the second miswired

module lce (
  input         clk,
  input         hclk,
  input         rst_n,
  input         hresetn,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  wire f0_qn;
  wire f1_qn;
  wire f2_qn;
  wire f3_qn;
  wire f4_qn;
  wire f5_qn;
  wire lockup_q;
  wire gated_clk;
  wire hclk_1;
  wire hclk_2;
  wire tie_low;

  // Chain 0: a gated flop, a lockup latch and a flop behind two hclk buffers
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(f0_qn));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(tie_low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx2_ASAP7_75t_R f1 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
  DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clk), .D(f1_qn), .Q(lockup_q));
  BUFx2_ASAP7_75t_L u_hclk_1 (.A(hclk), .Y(hclk_1));
  BUFx2_ASAP7_75t_L u_hclk_2 (.A(hclk_1), .Y(hclk_2));
  SDFHx1_ASAP7_75t_SL f2 (.CLK(hclk_2), .D(hresetn), .SE(scan_en), .SI(lockup_q), .QN(f2_qn));
  BUFx2_ASAP7_75t_L u_out_0 (.A(f2_qn), .Y(scan_out[0]));

  // Chain 1: f4 shifts from the scan input, so f3 is skipped
  SDFHx1_ASAP7_75t_L f3 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(f3_qn));
  SDFHx1_ASAP7_75t_L f4 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(f4_qn));
  SDFHx1_ASAP7_75t_L f5 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(f4_qn), .QN(f5_qn));
  BUFx2_ASAP7_75t_L u_out_1 (.A(f5_qn), .Y(scan_out[1]));

  // Unused outputs
  TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));
  assign scan_out[15:2] = {14{tie_low}};

endmodule
