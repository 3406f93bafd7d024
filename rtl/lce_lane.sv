// Correction lane
module lce_lane #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [15:0]          in_raw,
  input  logic [47:0]          in_occ,
  input  logic [191:0]         in_param,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_pixel,
  output logic [47:0]          out_occ,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 13;
  localparam int CLASSES = 3;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clock;

  // Advance valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // Gate each stage with the valid bit in front of it
  assign stage_enable = {stage_valid[STAGES-2:0], in_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : gate
    lce_clock_gate u_clock_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clock[stage])
    );
  end

  // Pixel and tag path
  logic [15:0]          stage0_raw;
  logic [15:0]          stage1_raw;
  logic [15:0]          stage2_raw;
  logic [13:0]          stage2_release_total;
  logic [15:0]          stage3_corrected;
  logic [15:0]          stage4_corrected;
  logic [15:0]          stage5_corrected;
  logic [15:0]          stage6_corrected;
  logic [15:0]          stage7_corrected;
  logic [15:0]          stage8_corrected;
  logic [15:0]          stage9_corrected;
  logic [15:0]          stage10_corrected;
  logic [15:0]          stage11_corrected;
  logic [15:0]          stage12_corrected;
  logic [TAG_WIDTH-1:0] stage0_tag;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [TAG_WIDTH-1:0] stage3_tag;
  logic [TAG_WIDTH-1:0] stage4_tag;
  logic [TAG_WIDTH-1:0] stage5_tag;
  logic [TAG_WIDTH-1:0] stage6_tag;
  logic [TAG_WIDTH-1:0] stage7_tag;
  logic [TAG_WIDTH-1:0] stage8_tag;
  logic [TAG_WIDTH-1:0] stage9_tag;
  logic [TAG_WIDTH-1:0] stage10_tag;
  logic [TAG_WIDTH-1:0] stage11_tag;
  logic [TAG_WIDTH-1:0] stage12_tag;

  logic [11:0] release_amount [CLASSES];
  logic [16:0] corrected_difference;
  logic [15:0] corrected;

  // Carry the pixel and tag
  always_ff @(posedge stage_clock[0]) begin
    stage0_raw <= in_raw;
    stage0_tag <= in_tag;
  end

  always_ff @(posedge stage_clock[1]) begin
    stage1_raw <= stage0_raw;
    stage1_tag <= stage0_tag;
  end

  // Sum the releases of the three classes
  always_ff @(posedge stage_clock[2]) begin
    stage2_raw <= stage1_raw;
    stage2_release_total <= 14'(release_amount[0]) + 14'(release_amount[1]) + 14'(release_amount[2]);
    stage2_tag <= stage1_tag;
  end

  // Subtract the releases and clamp at zero
  assign corrected_difference = {1'b0, stage2_raw} - {3'b000, stage2_release_total};
  assign corrected = corrected_difference[16] ? 16'h0000 : corrected_difference[15:0];

  always_ff @(posedge stage_clock[3]) begin
    stage3_corrected <= corrected;
    stage3_tag <= stage2_tag;
  end

  always_ff @(posedge stage_clock[4]) begin
    stage4_corrected <= stage3_corrected;
    stage4_tag <= stage3_tag;
  end

  always_ff @(posedge stage_clock[5]) begin
    stage5_corrected <= stage4_corrected;
    stage5_tag <= stage4_tag;
  end

  always_ff @(posedge stage_clock[6]) begin
    stage6_corrected <= stage5_corrected;
    stage6_tag <= stage5_tag;
  end

  always_ff @(posedge stage_clock[7]) begin
    stage7_corrected <= stage6_corrected;
    stage7_tag <= stage6_tag;
  end

  always_ff @(posedge stage_clock[8]) begin
    stage8_corrected <= stage7_corrected;
    stage8_tag <= stage7_tag;
  end

  always_ff @(posedge stage_clock[9]) begin
    stage9_corrected <= stage8_corrected;
    stage9_tag <= stage8_tag;
  end

  always_ff @(posedge stage_clock[10]) begin
    stage10_corrected <= stage9_corrected;
    stage10_tag <= stage9_tag;
  end

  always_ff @(posedge stage_clock[11]) begin
    stage11_corrected <= stage10_corrected;
    stage11_tag <= stage10_tag;
  end

  always_ff @(posedge stage_clock[12]) begin
    stage12_corrected <= stage11_corrected;
    stage12_tag <= stage11_tag;
  end

  assign out_valid = stage_valid[12];
  assign out_pixel = stage12_corrected;
  assign out_tag = stage12_tag;

  // Per-class occupancy path
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : trap_class

    // Multiplier operands come in two copies, each feeding half of the product bits. Blocks that load copies
    // carry the keep attribute, since flat synthesis would merge flops that share an input.
    logic [15:0]      stage0_occupancy;
    logic [15:0]      stage0_occupancy_copy;
    logic [15:0]      stage0_rate;
    logic [15:0]      stage0_rate_copy;
    logic [15:0]      stage0_gain;
    logic [15:0]      stage0_half_saturation;
    logic [15:0]      stage0_capacity;

    logic [11:0]      stage1_release_sum;
    logic [11:0]      stage1_release_carry;
    logic             stage1_release_round;
    logic [15:0]      stage1_occupancy;
    logic             stage1_free_negative;
    logic [15:0]      stage1_free_magnitude;
    logic [15:0]      stage1_gain;
    logic [15:0]      stage1_half_saturation;
    logic [15:0]      stage1_capacity;

    logic [15:0]      stage2_decayed;
    logic             stage2_free_negative;
    logic [15:0]      stage2_free_magnitude;
    logic [15:0]      stage2_gain;
    logic [15:0]      stage2_half_saturation;
    logic [15:0]      stage2_capacity;

    logic [15:0]      stage3_remainder;
    logic [16:0]      stage3_divisor;
    logic [15:0]      stage3_decayed;
    logic             stage3_free_negative;
    logic [15:0]      stage3_free_magnitude;
    logic [15:0]      stage3_gain;
    logic [15:0]      stage3_capacity;

    logic [16:0]      stage4_remainder;
    logic [16:0]      stage4_divisor;
    logic [1:0]       stage4_quotient;
    logic [15:0]      stage4_decayed;
    logic             stage4_free_negative;
    logic [15:0]      stage4_free_magnitude;
    logic [15:0]      stage4_gain;
    logic [15:0]      stage4_capacity;

    logic [16:0]      stage5_remainder;
    logic [16:0]      stage5_divisor;
    logic [3:0]       stage5_quotient;
    logic [15:0]      stage5_decayed;
    logic             stage5_free_negative;
    logic [15:0]      stage5_free_magnitude;
    logic [15:0]      stage5_gain;
    logic [15:0]      stage5_capacity;

    logic [16:0]      stage6_remainder;
    logic [16:0]      stage6_divisor;
    logic [5:0]       stage6_quotient;
    logic [15:0]      stage6_decayed;
    logic             stage6_free_negative;
    logic [15:0]      stage6_free_magnitude;
    logic [15:0]      stage6_gain;
    logic [15:0]      stage6_capacity;

    logic [16:0]      stage7_remainder;
    logic [16:0]      stage7_divisor;
    logic [7:0]       stage7_quotient;
    logic [15:0]      stage7_decayed;
    logic             stage7_free_negative;
    logic [15:0]      stage7_free_magnitude;
    logic [15:0]      stage7_gain;
    logic [15:0]      stage7_capacity;

    logic [16:0]      stage8_remainder;
    logic [16:0]      stage8_divisor;
    logic [9:0]       stage8_quotient;
    logic [9:0]       stage8_quotient_copy;
    logic [15:0]      stage8_decayed;
    logic             stage8_free_negative;
    logic [15:0]      stage8_free_magnitude;
    logic [15:0]      stage8_gain;
    logic [15:0]      stage8_gain_copy;
    logic [15:0]      stage8_capacity;

    logic [25:0]      stage9_gain_partial_sum;
    logic [25:0]      stage9_gain_partial_carry;
    logic [1:0]       stage9_quotient;
    logic [1:0]       stage9_quotient_copy;
    logic [15:0]      stage9_decayed;
    logic             stage9_free_negative;
    logic [15:0]      stage9_free_magnitude;
    logic [15:0]      stage9_gain;
    logic [15:0]      stage9_capacity;

    logic [15:0]      stage10_effective_gain;
    logic [15:0]      stage10_effective_gain_copy;
    logic [15:0]      stage10_decayed;
    logic             stage10_free_negative;
    logic [15:0]      stage10_free_magnitude;
    logic [15:0]      stage10_free_magnitude_copy;
    logic [15:0]      stage10_capacity;

    logic [15:0]      stage11_fill_sum;
    logic [15:0]      stage11_fill_carry;
    logic             stage11_fill_round;
    logic [15:0]      stage11_decayed;
    logic [17:0]      stage11_excess_base;
    logic             stage11_free_negative;
    logic [15:0]      stage11_capacity;

    logic [15:0]      stage12_occupancy;

    // Stage 0: head registers
    (* keep *) always_ff @(posedge stage_clock[0]) begin
      stage0_occupancy <= in_occ[16 * class_index +: 16];
      stage0_occupancy_copy <= in_occ[16 * class_index +: 16];
      stage0_gain <= in_param[64 * class_index +: 16];
      stage0_half_saturation <= in_param[64 * class_index + 16 +: 16];
      stage0_rate <= in_param[64 * class_index + 32 +: 16];
      stage0_rate_copy <= in_param[64 * class_index + 32 +: 16];
      stage0_capacity <= in_param[64 * class_index + 48 +: 16];
    end

    // Stage 1: release product in carry-save form, free traps
    logic [31:0]      release_product_sum;
    logic [31:0]      release_product_carry;
    logic [20:0]      release_low_total;
    logic [16:0]      free_up;
    logic [16:0]      free_down;

    lce_lane_multiplier #(
      .MULTIPLICAND_WIDTH(16),
      .MULTIPLIER_WIDTH(16)
    ) u_release_multiplier (
      .multiplicand({stage0_occupancy_copy, stage0_occupancy}),
      .multiplier({stage0_rate_copy, stage0_rate}),
      .sum(release_product_sum),
      .carry(release_product_carry)
    );

    // Keep only the carry out of the dropped fraction bits
    assign release_low_total = {1'b0, release_product_sum[19:0]} + {1'b0, release_product_carry[19:0]};

    assign free_up = {1'b0, stage0_capacity} - {1'b0, stage0_occupancy};
    assign free_down = {1'b0, stage0_occupancy} - {1'b0, stage0_capacity};

    always_ff @(posedge stage_clock[1]) begin
      stage1_release_sum <= release_product_sum[31:20];
      stage1_release_carry <= release_product_carry[31:20];
      stage1_release_round <= release_low_total[20];
      stage1_occupancy <= stage0_occupancy;
      stage1_free_negative <= free_up[16];
      stage1_free_magnitude <= free_up[16] ? free_down[15:0] : free_up[15:0];
      stage1_gain <= stage0_gain;
      stage1_half_saturation <= stage0_half_saturation;
      stage1_capacity <= stage0_capacity;
    end

    // Stage 2: release and decayed occupancy
    assign release_amount[class_index] = stage1_release_sum + stage1_release_carry + 12'(stage1_release_round);

    always_ff @(posedge stage_clock[2]) begin
      stage2_decayed <= stage1_occupancy - {release_amount[class_index], 4'b0000};
      stage2_free_negative <= stage1_free_negative;
      stage2_free_magnitude <= stage1_free_magnitude;
      stage2_gain <= stage1_gain;
      stage2_half_saturation <= stage1_half_saturation;
      stage2_capacity <= stage1_capacity;
    end

    // Stage 3: divisor, and a copy of the corrected pixel as the starting remainder
    (* keep *) always_ff @(posedge stage_clock[3]) begin
      stage3_remainder <= corrected;
      stage3_divisor <= {1'b0, corrected} + {1'b0, stage2_half_saturation};
      stage3_decayed <= stage2_decayed;
      stage3_free_negative <= stage2_free_negative;
      stage3_free_magnitude <= stage2_free_magnitude;
      stage3_gain <= stage2_gain;
      stage3_capacity <= stage2_capacity;
    end

    // Stages 4 to 9: signal term, two quotient bits a stage
    logic [16:0]      remainder4;
    logic [16:0]      remainder5;
    logic [16:0]      remainder6;
    logic [16:0]      remainder7;
    logic [16:0]      remainder8;
    logic [1:0]       quotient4;
    logic [1:0]       quotient5;
    logic [1:0]       quotient6;
    logic [1:0]       quotient7;
    logic [1:0]       quotient8;
    logic [1:0]       quotient9;

    // Start at the corrected pixel itself, so h = 0 gives all ones
    lce_lane_divider_step u_divide4 (
      .remainder({1'b0, stage3_remainder}),
      .divisor(stage3_divisor),
      .remainder_next(remainder4),
      .quotient(quotient4)
    );

    always_ff @(posedge stage_clock[4]) begin
      stage4_remainder <= remainder4;
      stage4_divisor <= stage3_divisor;
      stage4_quotient <= quotient4;
      stage4_decayed <= stage3_decayed;
      stage4_free_negative <= stage3_free_negative;
      stage4_free_magnitude <= stage3_free_magnitude;
      stage4_gain <= stage3_gain;
      stage4_capacity <= stage3_capacity;
    end

    lce_lane_divider_step u_divide5 (
      .remainder(stage4_remainder),
      .divisor(stage4_divisor),
      .remainder_next(remainder5),
      .quotient(quotient5)
    );

    always_ff @(posedge stage_clock[5]) begin
      stage5_remainder <= remainder5;
      stage5_divisor <= stage4_divisor;
      stage5_quotient <= {stage4_quotient, quotient5};
      stage5_decayed <= stage4_decayed;
      stage5_free_negative <= stage4_free_negative;
      stage5_free_magnitude <= stage4_free_magnitude;
      stage5_gain <= stage4_gain;
      stage5_capacity <= stage4_capacity;
    end

    lce_lane_divider_step u_divide6 (
      .remainder(stage5_remainder),
      .divisor(stage5_divisor),
      .remainder_next(remainder6),
      .quotient(quotient6)
    );

    always_ff @(posedge stage_clock[6]) begin
      stage6_remainder <= remainder6;
      stage6_divisor <= stage5_divisor;
      stage6_quotient <= {stage5_quotient, quotient6};
      stage6_decayed <= stage5_decayed;
      stage6_free_negative <= stage5_free_negative;
      stage6_free_magnitude <= stage5_free_magnitude;
      stage6_gain <= stage5_gain;
      stage6_capacity <= stage5_capacity;
    end

    lce_lane_divider_step u_divide7 (
      .remainder(stage6_remainder),
      .divisor(stage6_divisor),
      .remainder_next(remainder7),
      .quotient(quotient7)
    );

    always_ff @(posedge stage_clock[7]) begin
      stage7_remainder <= remainder7;
      stage7_divisor <= stage6_divisor;
      stage7_quotient <= {stage6_quotient, quotient7};
      stage7_decayed <= stage6_decayed;
      stage7_free_negative <= stage6_free_negative;
      stage7_free_magnitude <= stage6_free_magnitude;
      stage7_gain <= stage6_gain;
      stage7_capacity <= stage6_capacity;
    end

    lce_lane_divider_step u_divide8 (
      .remainder(stage7_remainder),
      .divisor(stage7_divisor),
      .remainder_next(remainder8),
      .quotient(quotient8)
    );

    (* keep *) always_ff @(posedge stage_clock[8]) begin
      stage8_remainder <= remainder8;
      stage8_divisor <= stage7_divisor;
      stage8_quotient <= {stage7_quotient, quotient8};
      stage8_quotient_copy <= {stage7_quotient, quotient8};
      stage8_decayed <= stage7_decayed;
      stage8_free_negative <= stage7_free_negative;
      stage8_free_magnitude <= stage7_free_magnitude;
      stage8_gain <= stage7_gain;
      stage8_gain_copy <= stage7_gain;
      stage8_capacity <= stage7_capacity;
    end

    // Stage 9: last quotient bits, beside the gain product of the ten bits known so far
    logic [25:0]      gain_partial_sum;
    logic [25:0]      gain_partial_carry;

    lce_lane_divider_step u_divide9 (
      .remainder(stage8_remainder),
      .divisor(stage8_divisor),
      .remainder_next(),
      .quotient(quotient9)
    );

    lce_lane_multiplier #(
      .MULTIPLICAND_WIDTH(16),
      .MULTIPLIER_WIDTH(10)
    ) u_gain_multiplier (
      .multiplicand({stage8_gain_copy, stage8_gain}),
      .multiplier({stage8_quotient_copy, stage8_quotient}),
      .sum(gain_partial_sum),
      .carry(gain_partial_carry)
    );

    (* keep *) always_ff @(posedge stage_clock[9]) begin
      stage9_gain_partial_sum <= gain_partial_sum;
      stage9_gain_partial_carry <= gain_partial_carry;
      stage9_quotient <= quotient9;
      stage9_quotient_copy <= quotient9;
      stage9_decayed <= stage8_decayed;
      stage9_free_negative <= stage8_free_negative;
      stage9_free_magnitude <= stage8_free_magnitude;
      stage9_gain <= stage8_gain;
      stage9_capacity <= stage8_capacity;
    end

    // Stage 10: effective gain from the partial product and the last two quotient bits
    logic [15:0]      gain_upper_row;
    logic [15:0]      gain_lower_row;
    logic [27:0]      gain_product;

    assign gain_upper_row[15:8] = stage9_gain[15:8] & {8{stage9_quotient_copy[1]}};
    assign gain_upper_row[7:0] = stage9_gain[7:0] & {8{stage9_quotient[1]}};
    assign gain_lower_row[15:8] = stage9_gain[15:8] & {8{stage9_quotient_copy[0]}};
    assign gain_lower_row[7:0] = stage9_gain[7:0] & {8{stage9_quotient[0]}};

    assign gain_product = {stage9_gain_partial_sum, 2'b00}
                        + {stage9_gain_partial_carry, 2'b00}
                        + {11'b0, gain_upper_row, 1'b0}
                        + {12'b0, gain_lower_row};

    (* keep *) always_ff @(posedge stage_clock[10]) begin
      stage10_effective_gain <= gain_product[27:12];
      stage10_effective_gain_copy <= gain_product[27:12];
      stage10_decayed <= stage9_decayed;
      stage10_free_negative <= stage9_free_negative;
      stage10_free_magnitude <= stage9_free_magnitude;
      stage10_free_magnitude_copy <= stage9_free_magnitude;
      stage10_capacity <= stage9_capacity;
    end

    // Stage 11: fill product in carry-save form
    logic [31:0]      fill_product_sum;
    logic [31:0]      fill_product_carry;
    logic [16:0]      fill_low_total;

    lce_lane_multiplier #(
      .MULTIPLICAND_WIDTH(16),
      .MULTIPLIER_WIDTH(16)
    ) u_fill_multiplier (
      .multiplicand({stage10_effective_gain_copy, stage10_effective_gain}),
      .multiplier({stage10_free_magnitude_copy, stage10_free_magnitude}),
      .sum(fill_product_sum),
      .carry(fill_product_carry)
    );

    assign fill_low_total = {1'b0, fill_product_sum[15:0]} + {1'b0, fill_product_carry[15:0]};

    // Carry decayed - capacity - 1 ahead for the capacity check
    always_ff @(posedge stage_clock[11]) begin
      stage11_fill_sum <= fill_product_sum[31:16];
      stage11_fill_carry <= fill_product_carry[31:16];
      stage11_fill_round <= fill_low_total[16];
      stage11_decayed <= stage10_decayed;
      stage11_excess_base <= {2'b00, stage10_decayed} - {2'b00, stage10_capacity} - 18'd1;
      stage11_free_negative <= stage10_free_negative;
      stage11_capacity <= stage10_capacity;
    end

    // Stage 12: signed fill, clamp to capacity
    logic [17:0]      raise_sum;
    logic [17:0]      raise_carry;
    logic [17:0]      raise_excess_sum;
    logic [17:0]      raise_excess_carry;
    logic [17:0]      lower_sum;
    logic [17:0]      lower_carry;
    logic [17:0]      lower_excess_sum;
    logic [17:0]      lower_excess_carry;
    logic [17:0]      raised;
    logic [17:0]      raised_excess;
    logic [17:0]      lowered;
    logic [17:0]      lowered_excess;
    logic [15:0]      lowered_clamped;
    logic [15:0]      raised_clamped;
    logic [15:0]      clamped;

    // Form both signs beside their capacity checks, so the sign only steers the last multiplexer
    lce_lane_carry_save #(.WIDTH(18)) u_raise (
      .first({2'b00, stage11_decayed}),
      .second({2'b00, stage11_fill_sum}),
      .third({2'b00, stage11_fill_carry}),
      .sum(raise_sum),
      .carry(raise_carry)
    );

    lce_lane_carry_save #(.WIDTH(18)) u_raise_excess (
      .first(stage11_excess_base),
      .second({2'b00, stage11_fill_sum}),
      .third({2'b00, stage11_fill_carry}),
      .sum(raise_excess_sum),
      .carry(raise_excess_carry)
    );

    lce_lane_carry_save #(.WIDTH(18)) u_lower (
      .first({2'b00, stage11_decayed}),
      .second(~{2'b00, stage11_fill_sum}),
      .third(~{2'b00, stage11_fill_carry}),
      .sum(lower_sum),
      .carry(lower_carry)
    );

    lce_lane_carry_save #(.WIDTH(18)) u_lower_excess (
      .first(stage11_excess_base),
      .second(~{2'b00, stage11_fill_sum}),
      .third(~{2'b00, stage11_fill_carry}),
      .sum(lower_excess_sum),
      .carry(lower_excess_carry)
    );

    // Put the rounding bit into the free lowest bit of each carry word
    assign raised = raise_sum + (raise_carry | {17'b0, stage11_fill_round});
    assign raised_excess = raise_excess_sum + (raise_excess_carry | {17'b0, stage11_fill_round});

    // Negating the fill adds 2 - round, taken as ~round plus a 1 that the subtraction supplies
    assign lowered = lower_sum - ~(lower_carry | {17'b0, ~stage11_fill_round});
    assign lowered_excess = lower_excess_sum - ~(lower_excess_carry | {17'b0, ~stage11_fill_round});

    // Clamp each sign to the range 0 to capacity
    assign lowered_clamped = lowered[17] ? 16'h0000 : (lowered_excess[17] ? lowered[15:0] : stage11_capacity);
    assign raised_clamped = raised_excess[17] ? raised[15:0] : stage11_capacity;
    assign clamped = stage11_free_negative ? lowered_clamped : raised_clamped;

    always_ff @(posedge stage_clock[12]) begin
      stage12_occupancy <= clamped;
    end

    assign out_occ[16 * class_index +: 16] = stage12_occupancy;
  end

endmodule
