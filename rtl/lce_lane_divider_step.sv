// Lane divider step
module lce_lane_divider_step (
  input  logic [16:0] remainder,
  input  logic [16:0] divisor,
  output logic [16:0] remainder_next,
  output logic [1:0]  quotient
);

  logic [18:0] double_trial;
  logic [19:0] single_trial;
  logic [19:0] triple_trial;
  logic [16:0] upper_remainder;
  logic [16:0] lower_remainder;

  // Try 2r - d, 4r - d and 4r - 3d at once
  assign double_trial = {1'b0, remainder, 1'b0} - {2'b00, divisor};
  assign single_trial = {1'b0, remainder, 2'b00} - {3'b000, divisor};
  assign triple_trial = {1'b0, remainder, 2'b00} - {3'b000, divisor} - {2'b00, divisor, 1'b0};

  // Pick the quotient bits
  assign quotient[1] = ~double_trial[18];
  assign quotient[0] = quotient[1] ? ~triple_trial[19] : ~single_trial[19];

  // Keep the remainder of the chosen trial
  assign upper_remainder = quotient[0] ? triple_trial[16:0] : {double_trial[15:0], 1'b0};
  assign lower_remainder = quotient[0] ? single_trial[16:0] : {remainder[14:0], 2'b00};
  assign remainder_next = quotient[1] ? upper_remainder : lower_remainder;

endmodule
