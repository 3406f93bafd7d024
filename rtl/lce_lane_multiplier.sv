// Lane carry-save multiplier
module lce_lane_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  localparam int PRODUCT_WIDTH = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH
) (
  input  logic [2*MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [2*MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [PRODUCT_WIDTH-1:0]        sum,
  output logic [PRODUCT_WIDTH-1:0]        carry
);

  // Count rows left after each level of 3:2 compression
  function automatic int rows_at(input int level);
    rows_at = MULTIPLIER_WIDTH;
    for (int step = 0; step < level; step++) begin
      rows_at = rows_at - rows_at / 3;
    end
  endfunction

  function automatic int level_count(input int width);
    level_count = 0;
    for (int level = 0; level < width; level++) begin
      if (rows_at(level) > 2) begin
        level_count = level + 1;
      end
    end
  endfunction

  localparam int LEVELS = level_count(MULTIPLIER_WIDTH);

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int ROWS = rows_at(level);

    logic [PRODUCT_WIDTH-1:0] rows [ROWS];

    // Form partial products, each of the two operand copies feeding half of them
    if (level == 0) begin : partial_products
      for (genvar row = 0; row < MULTIPLIER_WIDTH; row++) begin : partial_product
        logic [MULTIPLICAND_WIDTH-1:0] product_bits;

        for (genvar column = 0; column < MULTIPLICAND_WIDTH; column++) begin : product_bit
          localparam int MULTIPLICAND_BIT = 2 * row / MULTIPLIER_WIDTH * MULTIPLICAND_WIDTH + column;
          localparam int MULTIPLIER_BIT = 2 * column / MULTIPLICAND_WIDTH * MULTIPLIER_WIDTH + row;

          assign product_bits[column] = multiplicand[MULTIPLICAND_BIT] & multiplier[MULTIPLIER_BIT];
        end

        assign rows[row] = PRODUCT_WIDTH'(product_bits) << row;
      end
    end
    else begin : compress
      localparam int INPUTS = rows_at(level - 1);
      localparam int GROUPS = INPUTS / 3;

      // Compress three rows into two
      for (genvar group = 0; group < GROUPS; group++) begin : adder
        lce_lane_carry_save #(.WIDTH(PRODUCT_WIDTH)) u_carry_save (
          .first(tree[level - 1].rows[3 * group]),
          .second(tree[level - 1].rows[3 * group + 1]),
          .third(tree[level - 1].rows[3 * group + 2]),
          .sum(rows[2 * group]),
          .carry(rows[2 * group + 1])
        );
      end

      // Pass the rows left over
      for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : pass
        assign rows[row - GROUPS] = tree[level - 1].rows[row];
      end
    end
  end

  assign sum = tree[LEVELS].rows[0];
  assign carry = tree[LEVELS].rows[1];

endmodule
