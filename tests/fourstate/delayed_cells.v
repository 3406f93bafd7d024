// Sequential cells with an output delay

// Each wraps the kit model and delays its output by 10 ps. In a zero-delay netlist the
// clock reaches registers behind a clock gate or a tree a few delta cycles late, and they
// could otherwise capture data that changed on the same edge.
`timescale 1ns/1ps

module delayed_DFFHQNx1 (QN, D, CLK);

  output QN;
  input  D, CLK;
  wire   state;

  DFFHQNx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.01 QN = state;

endmodule

module delayed_DFFHQNx2 (QN, D, CLK);

  output QN;
  input  D, CLK;
  wire   state;

  DFFHQNx2_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.01 QN = state;

endmodule

module delayed_DFFHQNx3 (QN, D, CLK);

  output QN;
  input  D, CLK;
  wire   state;

  DFFHQNx3_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.01 QN = state;

endmodule

module delayed_SDFHx1 (QN, D, SE, SI, CLK);

  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;

endmodule

module delayed_SDFHx2 (QN, D, SE, SI, CLK);

  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx2_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;

endmodule

module delayed_SDFHx3 (QN, D, SE, SI, CLK);

  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx3_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;

endmodule

module delayed_SDFHx4 (QN, D, SE, SI, CLK);

  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx4_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;

endmodule

module delayed_DLLx1 (Q, D, CLK);

  output Q;
  input  D, CLK;
  wire   state;

  DLLx1_ASAP7_75t_R u_cell (.Q(state), .D(D), .CLK(CLK));
  assign #0.01 Q = state;

endmodule

module delayed_DLLx2 (Q, D, CLK);

  output Q;
  input  D, CLK;
  wire   state;

  DLLx2_ASAP7_75t_R u_cell (.Q(state), .D(D), .CLK(CLK));
  assign #0.01 Q = state;

endmodule

module delayed_DLLx3 (Q, D, CLK);

  output Q;
  input  D, CLK;
  wire   state;

  DLLx3_ASAP7_75t_R u_cell (.Q(state), .D(D), .CLK(CLK));
  assign #0.01 Q = state;

endmodule

module delayed_DHLx1 (Q, D, CLK);

  output Q;
  input  D, CLK;
  wire   state;

  DHLx1_ASAP7_75t_R u_cell (.Q(state), .D(D), .CLK(CLK));
  assign #0.01 Q = state;

endmodule

module delayed_DHLx2 (Q, D, CLK);

  output Q;
  input  D, CLK;
  wire   state;

  DHLx2_ASAP7_75t_R u_cell (.Q(state), .D(D), .CLK(CLK));
  assign #0.01 Q = state;

endmodule

module delayed_DHLx3 (Q, D, CLK);

  output Q;
  input  D, CLK;
  wire   state;

  DHLx3_ASAP7_75t_R u_cell (.Q(state), .D(D), .CLK(CLK));
  assign #0.01 Q = state;

endmodule
