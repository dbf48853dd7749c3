// Rounds an aligned magnitude to a signed grid index.
module rfu_grid_round (
  input  logic        sign,
  input  logic [23:0] magnitude,
  input  logic        round_bit,
  input  logic        sticky_bit,
  input  logic [1:0]  mode,        // 0 half up, 1 floor, 2 ceil
  output logic [25:0] index
);

  logic increment;

  // INCREMENT OF THE MAGNITUDE
  // A negative value rounds its magnitude the other way, so half up becomes
  // "above half" and floor becomes ceil.
  always_comb begin
    case (mode)
      2'd0: increment = sign ? (round_bit & sticky_bit) : round_bit;
      2'd1: increment = sign & (round_bit | sticky_bit);
      2'd2: increment = ~sign & (round_bit | sticky_bit);
      default: increment = round_bit;
    endcase
  end

  // SIGNED RESULT
  // -(mag + inc) is written as ~mag + (1 - inc), so one incrementer serves both signs.
  assign index = ({2'b00, magnitude} ^ {26{sign}}) + {25'd0, increment ^ sign};

endmodule
