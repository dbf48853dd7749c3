// Binary32 of a value rounded half up onto the grid of a step exponent.
module rfu_grid_value (
  input  logic [31:0] value,
  input  logic [7:0]  exponent,
  input  logic [4:0]  distance,     // r from rfu_grid_align
  input  logic        round_bit,
  input  logic        sticky_bit,
  output logic [31:0] grid_value    // q(value, exponent) * 2^(exponent - 127)
);

  logic        increment;
  logic [30:0] kept;
  logic [30:0] step;

  // ROUNDING OF THE MAGNITUDE
  assign increment = value[31] ? (round_bit & sticky_bit) : round_bit;

  // The grid point is the value with its bits below r cleared and one unit
  // of bit r added on a carry. Adding to the exponent and fraction together
  // moves a carry out of the fraction into the exponent, as the format needs.
  always_comb begin
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      kept[bit_index] = value[bit_index] && (5'(bit_index) >= distance);
    end
  end
  assign step = {30'd0, increment} << distance;

  // At r = 24 the index is 0 or one step, and above it the index is 0.
  always_comb begin
    if (value[30:23] == 8'd0) begin
      grid_value = 32'd0;
    end else if (distance >= 5'd24) begin
      grid_value = (distance == 5'd24 && increment) ? {value[31], exponent, 23'd0} : 32'd0;
    end else begin
      grid_value = {value[31], kept + step};
    end
  end

endmodule
