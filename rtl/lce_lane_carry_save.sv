// Lane carry-save adder
module lce_lane_carry_save #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign majority = (first & second) | (first & third) | (second & third);
  assign sum = first ^ second ^ third;
  assign carry = majority << 1;

endmodule
