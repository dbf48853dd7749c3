// Converts a grid index on a step exponent to binary32, exactly.
module rfu_index_to_float (
  input  logic [25:0] index,
  input  logic [7:0]  exponent,
  output logic [31:0] value
);

  logic        sign;
  logic [24:0] magnitude;
  logic [4:0]  leading;
  logic [22:0] fraction;
  logic [7:0]  biased;

  // MAGNITUDE
  // Indices stay within 2^24 in magnitude, so bit 24 is the highest that can be set.
  assign sign = index[25];
  assign magnitude = sign ? (~index[24:0] + 25'd1) : index[24:0];

  // LEADING ZEROS
  always_comb begin
    leading = 5'd24;
    for (int bit_index = 0; bit_index <= 24; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = 5'(24 - bit_index);
      end
    end
  end

  // NORMALIZE
  // A value n * 2^(e-127) with its leading one at bit p has the biased exponent e + p.
  assign fraction = 23'((magnitude << leading) >> 1);
  assign biased = exponent + 8'd24 - {3'b000, leading};

  assign value = (magnitude == 25'd0) ? 32'd0 : {sign, biased, fraction};

endmodule
