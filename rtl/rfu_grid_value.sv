// Binary32 of a value rounded half up onto the grid of a step exponent, from its kept bits.
module rfu_grid_value (
  input  logic        sign,
  input  logic        zero,         // exponent field of the value is 0
  input  logic        beyond,       // r is 24 or more
  input  logic        unit,         // r is 24 and the index rounds up to one step
  input  logic        increment,    // the index rounds the magnitude up
  input  logic [30:0] kept,         // exponent and fraction with the bits below r cleared
  input  logic [30:0] filled,       // the same with the bits below r set
  input  logic        carry,        // filled bits 15:0 are all ones
  input  logic [7:0]  exponent,
  output logic [31:0] grid_value    // q(value, exponent) * 2^(exponent - 127)
);

  // The grid point is the value with its bits below r cleared, plus one unit
  // of bit r when it rounds up. That sum is the value with its bits below r
  // set, plus one, so a single incrementer serves. A carry out of the
  // fraction moves into the exponent, as the format needs. The carry into
  // bit 16 is given, so the two halves increment side by side. At r = 24 the
  // index is 0 or one step, and above it the index is 0.
  always_comb begin
    if (zero) begin
      grid_value = 32'd0;
    end else if (beyond) begin
      grid_value = unit ? {sign, exponent, 23'd0} : 32'd0;
    end else if (increment) begin
      grid_value = {sign, filled[30:16] + {14'd0, carry}, filled[15:0] + 16'd1};
    end else begin
      grid_value = {sign, kept};
    end
  end

endmodule
