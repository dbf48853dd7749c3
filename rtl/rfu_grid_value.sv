// Binary32 of a value rounded half up onto the grid of a step exponent, from its kept bits.
module rfu_grid_value (
  input  logic        sign,
  input  logic        zero,         // exponent field of the value is 0
  input  logic [30:0] kept,         // exponent and fraction with the bits below r cleared
  input  logic [7:0]  exponent,
  input  logic [4:0]  distance,     // r from rfu_grid_align
  input  logic        increment,    // the index rounds up
  output logic [31:0] grid_value    // q(value, exponent) * 2^(exponent - 127)
);

  logic [30:0] step;

  // The grid point is the value with its bits below r cleared and one unit
  // of bit r added on a carry. Adding to the exponent and fraction together
  // moves a carry out of the fraction into the exponent, as the format needs.
  assign step = {30'd0, increment} << distance;

  // At r = 24 the index is 0 or one step, and above it the index is 0.
  always_comb begin
    if (zero) begin
      grid_value = 32'd0;
    end else if (distance >= 5'd24) begin
      grid_value = (distance == 5'd24 && increment) ? {sign, exponent, 23'd0} : 32'd0;
    end else begin
      grid_value = {sign, kept + step};
    end
  end

endmodule
