// Lane stages for the grade's balance limit

module balance_case (
  input  clk,
  input  d_in,
  output d_out
);

  wire       stage0_q;
  wire       stage1_q;
  wire       stage2_q;
  wire [3:0] delay;

  // Stage 1 follows the head directly
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.stage0_value_reg  (.CLK(clk), .D(d_in), .QN(stage0_q));
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.stage1_value_reg  (.CLK(clk), .D(stage0_q), .QN(stage1_q));

  // Stage 2 waits behind four buffers
  // The last one is an RVT BUFx3, which sets the spread between the 89 and 94 ps limits.
  BUFx2_ASAP7_75t_L u_delay0 (.A(stage1_q), .Y(delay[0]));
  BUFx2_ASAP7_75t_L u_delay1 (.A(delay[0]), .Y(delay[1]));
  BUFx2_ASAP7_75t_L u_delay2 (.A(delay[1]), .Y(delay[2]));
  BUFx3_ASAP7_75t_R u_delay3 (.A(delay[2]), .Y(delay[3]));
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.stage2_value_reg  (.CLK(clk), .D(delay[3]), .QN(stage2_q));
  BUFx2_ASAP7_75t_L u_output (.A(stage2_q), .Y(d_out));

endmodule
