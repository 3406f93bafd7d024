// Lane registers with uneven stages, a wide fanout and many SLVT cells

module lane_case (
  input  clk,
  input  d_in,
  output d_out
);

  wire        stage0_q;
  wire        stage1_q;
  wire        stage2_q;
  wire        stage3_q;
  wire [11:0] delay;
  wire [29:0] load;

  // Stage 1 follows the head directly
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.stage0_value_reg  (.CLK(clk), .D(d_in), .QN(stage0_q));
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.stage1_value_reg  (.CLK(clk), .D(stage0_q), .QN(stage1_q));

  // Stage 2 waits behind twelve buffers
  BUFx2_ASAP7_75t_L u_delay0 (.A(stage1_q), .Y(delay[0]));
  BUFx2_ASAP7_75t_L u_delay1 (.A(delay[0]), .Y(delay[1]));
  BUFx2_ASAP7_75t_L u_delay2 (.A(delay[1]), .Y(delay[2]));
  BUFx2_ASAP7_75t_L u_delay3 (.A(delay[2]), .Y(delay[3]));
  BUFx2_ASAP7_75t_L u_delay4 (.A(delay[3]), .Y(delay[4]));
  BUFx2_ASAP7_75t_L u_delay5 (.A(delay[4]), .Y(delay[5]));
  BUFx2_ASAP7_75t_L u_delay6 (.A(delay[5]), .Y(delay[6]));
  BUFx2_ASAP7_75t_L u_delay7 (.A(delay[6]), .Y(delay[7]));
  BUFx2_ASAP7_75t_L u_delay8 (.A(delay[7]), .Y(delay[8]));
  BUFx2_ASAP7_75t_L u_delay9 (.A(delay[8]), .Y(delay[9]));
  BUFx2_ASAP7_75t_L u_delay10 (.A(delay[9]), .Y(delay[10]));
  BUFx2_ASAP7_75t_L u_delay11 (.A(delay[10]), .Y(delay[11]));
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.stage2_value_reg  (.CLK(clk), .D(delay[11]), .QN(stage2_q));

  // Stage 3 drives thirty SLVT loads
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.stage3_value_reg  (.CLK(clk), .D(stage2_q), .QN(stage3_q));
  INVx1_ASAP7_75t_SL u_load0 (.A(stage3_q), .Y(load[0]));
  INVx1_ASAP7_75t_SL u_load1 (.A(stage3_q), .Y(load[1]));
  INVx1_ASAP7_75t_SL u_load2 (.A(stage3_q), .Y(load[2]));
  INVx1_ASAP7_75t_SL u_load3 (.A(stage3_q), .Y(load[3]));
  INVx1_ASAP7_75t_SL u_load4 (.A(stage3_q), .Y(load[4]));
  INVx1_ASAP7_75t_SL u_load5 (.A(stage3_q), .Y(load[5]));
  INVx1_ASAP7_75t_SL u_load6 (.A(stage3_q), .Y(load[6]));
  INVx1_ASAP7_75t_SL u_load7 (.A(stage3_q), .Y(load[7]));
  INVx1_ASAP7_75t_SL u_load8 (.A(stage3_q), .Y(load[8]));
  INVx1_ASAP7_75t_SL u_load9 (.A(stage3_q), .Y(load[9]));
  INVx1_ASAP7_75t_SL u_load10 (.A(stage3_q), .Y(load[10]));
  INVx1_ASAP7_75t_SL u_load11 (.A(stage3_q), .Y(load[11]));
  INVx1_ASAP7_75t_SL u_load12 (.A(stage3_q), .Y(load[12]));
  INVx1_ASAP7_75t_SL u_load13 (.A(stage3_q), .Y(load[13]));
  INVx1_ASAP7_75t_SL u_load14 (.A(stage3_q), .Y(load[14]));
  INVx1_ASAP7_75t_SL u_load15 (.A(stage3_q), .Y(load[15]));
  INVx1_ASAP7_75t_SL u_load16 (.A(stage3_q), .Y(load[16]));
  INVx1_ASAP7_75t_SL u_load17 (.A(stage3_q), .Y(load[17]));
  INVx1_ASAP7_75t_SL u_load18 (.A(stage3_q), .Y(load[18]));
  INVx1_ASAP7_75t_SL u_load19 (.A(stage3_q), .Y(load[19]));
  INVx1_ASAP7_75t_SL u_load20 (.A(stage3_q), .Y(load[20]));
  INVx1_ASAP7_75t_SL u_load21 (.A(stage3_q), .Y(load[21]));
  INVx1_ASAP7_75t_SL u_load22 (.A(stage3_q), .Y(load[22]));
  INVx1_ASAP7_75t_SL u_load23 (.A(stage3_q), .Y(load[23]));
  INVx1_ASAP7_75t_SL u_load24 (.A(stage3_q), .Y(load[24]));
  INVx1_ASAP7_75t_SL u_load25 (.A(stage3_q), .Y(load[25]));
  INVx1_ASAP7_75t_SL u_load26 (.A(stage3_q), .Y(load[26]));
  INVx1_ASAP7_75t_SL u_load27 (.A(stage3_q), .Y(load[27]));
  INVx1_ASAP7_75t_SL u_load28 (.A(stage3_q), .Y(load[28]));
  INVx1_ASAP7_75t_SL u_load29 (.A(stage3_q), .Y(load[29]));
  BUFx2_ASAP7_75t_L u_output (.A(load[0]), .Y(d_out));

endmodule
