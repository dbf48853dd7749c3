// Node step exponent and origin of one axis from the union of its children.
module rfu_node_frame (
  input  logic        clk,
  input  logic [31:0] low,            // union minimum, binary32
  input  logic [31:0] high,           // union maximum, binary32
  output logic [7:0]  exponent,       // nine cycles after low and high
  output logic [7:0]  origin_byte,    // low byte of the origin index
  output logic [31:0] origin_value
);

  // The candidates g + j0 and g + j0 + 1 are reached by shifting the indices
  // on grid g, because floor and ceiling on a coarser power-of-two grid nest
  // exactly, including where the shift of the rule saturates at 25.

  // BASE GRID
  // g = max(bmax, 24) - 23, with the compares and both differences formed
  // side by side and selected at the end.
  logic [7:0]  low_step;
  logic [7:0]  high_step;
  logic [7:0]  base_step;
  logic [31:0] low_1;
  logic [31:0] high_1;
  logic [7:0]  step_1;
  logic [7:0]  step_high_n_1;   // inverted, so that it stays a register of its own

  assign low_step = (low[30:23] > 8'd24) ? low[30:23] - 8'd23 : 8'd1;
  assign high_step = (high[30:23] > 8'd24) ? high[30:23] - 8'd23 : 8'd1;
  assign base_step = (low[30:23] > high[30:23]) ? low_step : high_step;

  always_ff @(posedge clk) begin
    low_1 <= low;
    high_1 <= high;
    step_1 <= base_step;
    step_high_n_1 <= ~base_step;
  end

  // ALIGN ON THE BASE GRID
  // Alignment and rounding of the grid index take a cycle each. The high
  // value's aligner takes its own copy of the step, so each copy drives one
  // aligner only.
  logic        low_sign;
  logic [23:0] low_magnitude;
  logic        low_round;
  logic        low_sticky;
  logic        high_sign;
  logic [23:0] high_magnitude;
  logic        high_round;
  logic        high_sticky;
  logic        low_sign_2;
  logic [23:0] low_magnitude_2;
  logic        low_round_2;
  logic        low_sticky_2;
  logic        high_sign_2;
  logic [23:0] high_magnitude_2;
  logic        high_round_2;
  logic        high_sticky_2;
  logic [7:0]  step_2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  low_distance;
  logic [4:0]  high_distance;
  /* verilator lint_on UNUSEDSIGNAL */

  rfu_grid_align u_low_align (
    .value      (low_1),
    .exponent   (step_1),
    .sign       (low_sign),
    .magnitude  (low_magnitude),
    .round_bit  (low_round),
    .sticky_bit (low_sticky),
    .distance   (low_distance)
  );

  rfu_grid_align u_high_align (
    .value      (high_1),
    .exponent   (~step_high_n_1),
    .sign       (high_sign),
    .magnitude  (high_magnitude),
    .round_bit  (high_round),
    .sticky_bit (high_sticky),
    .distance   (high_distance)
  );

  always_ff @(posedge clk) begin
    low_sign_2 <= low_sign;
    low_magnitude_2 <= low_magnitude;
    low_round_2 <= low_round;
    low_sticky_2 <= low_sticky;
    high_sign_2 <= high_sign;
    high_magnitude_2 <= high_magnitude;
    high_round_2 <= high_round;
    high_sticky_2 <= high_sticky;
    step_2 <= step_1;
  end

  // ROUND ON THE BASE GRID
  // The negated ceiling is the floor of the negated value, so it comes from
  // a second rounding of the same alignment and needs no negation.
  logic [25:0]        floor_index;
  logic [25:0]        ceil_index;
  logic [25:0]        ceil_negated_index;
  logic signed [25:0] floor_3;
  logic signed [25:0] ceil_3;
  logic signed [25:0] ceil_negated_3;
  logic [7:0]         step_3;

  rfu_grid_round u_floor (
    .sign       (low_sign_2),
    .magnitude  (low_magnitude_2),
    .round_bit  (low_round_2),
    .sticky_bit (low_sticky_2),
    .mode       (2'd1),
    .index      (floor_index)
  );

  rfu_grid_round u_ceil (
    .sign       (high_sign_2),
    .magnitude  (high_magnitude_2),
    .round_bit  (high_round_2),
    .sticky_bit (high_sticky_2),
    .mode       (2'd2),
    .index      (ceil_index)
  );

  rfu_grid_round u_ceil_negated (
    .sign       (!high_sign_2),
    .magnitude  (high_magnitude_2),
    .round_bit  (high_round_2),
    .sticky_bit (high_sticky_2),
    .mode       (2'd1),
    .index      (ceil_negated_index)
  );

  always_ff @(posedge clk) begin
    floor_3 <= floor_index;
    ceil_3 <= ceil_index;
    ceil_negated_3 <= ceil_negated_index;
    step_3 <= step_2;
  end

  // SPREAD
  logic [25:0]        spread_4;
  logic signed [25:0] floor_4;
  logic signed [25:0] ceil_negated_4;
  logic [7:0]         step_4;

  always_ff @(posedge clk) begin
    spread_4 <= ceil_3 - floor_3;
    floor_4 <= floor_3;
    ceil_negated_4 <= ceil_negated_3;
    step_4 <= step_3;
  end

  // FIRST CANDIDATE
  logic [4:0]         spread_bits;
  logic [4:0]         extra_shift;
  logic signed [25:0] floor_5;
  logic signed [25:0] ceil_negated_5;
  logic [4:0]         shift_5;
  logic [7:0]         step_5;

  always_comb begin
    spread_bits = 5'd0;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      if (spread_4[bit_index]) begin
        spread_bits = 5'(bit_index + 1);
      end
    end
  end

  assign extra_shift = (spread_bits > 5'd8) ? spread_bits - 5'd8 : 5'd0;

  always_ff @(posedge clk) begin
    floor_5 <= floor_4;
    ceil_negated_5 <= ceil_negated_4;
    shift_5 <= extra_shift;
    step_5 <= step_4 + {3'd0, extra_shift};
  end

  // INDICES ON THE FIRST CANDIDATE
  logic signed [25:0] floor_6;
  logic signed [25:0] ceil_negated_6;
  logic [7:0]         step_6;

  always_ff @(posedge clk) begin
    floor_6 <= floor_5 >>> shift_5;
    ceil_negated_6 <= ceil_negated_5 >>> shift_5;
    step_6 <= step_5;
  end

  // SPREAD ON THE FIRST CANDIDATE
  // floor_6 + ceil_negated_6 is minus the spread on the first candidate. The
  // magnitudes of both origin candidates are formed beside it, so the
  // conversion later gets a non-negative index and the sign is put back.
  logic signed [26:0] spread_negated;
  logic signed [25:0] floor_half;
  logic               too_wide_7;
  logic               origin_sign_7;
  logic [24:0]        magnitude_7;
  logic [24:0]        magnitude_half_7;
  logic [7:0]         byte_7;
  logic [7:0]         byte_half_7;
  logic [7:0]         step_7;

  assign spread_negated = 27'(floor_6) + 27'(ceil_negated_6);
  assign floor_half = floor_6 >>> 1;

  always_ff @(posedge clk) begin
    too_wide_7 <= spread_negated < -27'sd255;
    origin_sign_7 <= floor_6[25];
    magnitude_7 <= floor_6[25] ? 25'(-floor_6) : floor_6[24:0];
    magnitude_half_7 <= floor_6[25] ? 25'(-floor_half) : floor_half[24:0];
    byte_7 <= floor_6[7:0];
    byte_half_7 <= floor_half[7:0];
    step_7 <= step_6;
  end

  // EXPONENT AND ORIGIN
  logic        origin_sign_8;
  logic [24:0] origin_magnitude_8;
  logic [7:0]  origin_byte_8;
  logic [7:0]  exponent_8;

  always_ff @(posedge clk) begin
    origin_sign_8 <= origin_sign_7;
    origin_magnitude_8 <= too_wide_7 ? magnitude_half_7 : magnitude_7;
    origin_byte_8 <= too_wide_7 ? byte_half_7 : byte_7;
    exponent_8 <= too_wide_7 ? step_7 + 8'd1 : step_7;
  end

  // ORIGIN VALUE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] magnitude_value;   // sign bit always 0
  /* verilator lint_on UNUSEDSIGNAL */

  rfu_index_to_float u_origin (
    .index    ({1'b0, origin_magnitude_8}),
    .exponent (exponent_8),
    .value    (magnitude_value)
  );

  always_ff @(posedge clk) begin
    exponent <= exponent_8;
    origin_byte <= origin_byte_8;
    origin_value <= {origin_sign_8 && (origin_magnitude_8 != 25'd0), magnitude_value[30:0]};
  end

endmodule
