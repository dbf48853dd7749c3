// Aligns a binary32 value to the grid of a step exponent, before rounding.
module rfu_grid_align (
  input  logic [31:0] value,
  input  logic [7:0]  exponent,
  output logic        sign,
  output logic [23:0] magnitude,   // m >> r
  output logic        round_bit,   // bit r-1 of m
  output logic        sticky_bit,  // any bit of m below r-1
  output logic [4:0]  distance     // r
);

  logic [23:0] significand;
  logic [9:0]  shift_raw;
  logic        shift_negative;
  logic        shift_large;
  logic [24:0] shifted;
  logic [23:0] below;

  // SIGNIFICAND
  assign sign = value[31];
  assign significand = (value[30:23] == 8'd0) ? 24'd0 : {1'b1, value[22:0]};

  // SHIFT r = min(e + 23 - b, 25)
  // The shifter takes the low five bits of the raw distance, and the clamp is
  // applied to its result, so the clamp compare stays off the shifter's select.
  // A negative distance only comes from inputs outside the specified range and is taken as 0.
  assign shift_raw = {2'b00, exponent} + 10'd23 - {2'b00, value[30:23]};
  assign shift_negative = shift_raw[9];
  assign shift_large = !shift_negative && (shift_raw[8:0] >= 9'd25);
  assign distance = shift_negative ? 5'd0 : (shift_large ? 5'd25 : shift_raw[4:0]);

  // ALIGN
  assign shifted = {significand, 1'b0} >> shift_raw[4:0];

  // STICKY
  // Taken from the significand against the shift distance, so it runs beside the shifter.
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      below[bit_index] = significand[bit_index] && (5'(bit_index + 1) < shift_raw[4:0]);
    end
  end

  always_comb begin
    if (shift_negative) begin
      magnitude = significand;
      round_bit = 1'b0;
      sticky_bit = 1'b0;
    end else if (shift_large) begin
      magnitude = 24'd0;
      round_bit = 1'b0;
      sticky_bit = |significand;
    end else begin
      magnitude = shifted[24:1];
      round_bit = shifted[0];
      sticky_bit = |below;
    end
  end

endmodule
