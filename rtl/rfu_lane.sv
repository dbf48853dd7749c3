// Re-encode lane: offsets of one vertex against a frame, one vertex a cycle.
module rfu_lane (
  input  logic        clk,
  input  logic        load,             // vertex enters the lane
  input  logic [95:0] vertex,           // x, y, z binary32
  input  logic [26:0] shift_base,       // step exponent plus 23, 9 bits per axis
  input  logic [47:0] origin_negated,   // minus the origin index, low 16 bits per axis
  output logic [47:0] offset
);

  // Three stages: shift distance, alignment with rounding carry, offset.
  // Only the low 16 bits of the index are kept, because every offset that a
  // slot holds lies below 2^16 and the difference is taken modulo 2^16.
  logic aligned_load;

  always_ff @(posedge clk) begin
    aligned_load <= load;
  end

  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    logic [7:0]  field;
    logic [23:0] significand;
    logic [9:0]  shift_raw;
    logic        shift_negative;
    logic        shift_large;

    logic        distance_sign;
    logic [23:0] distance_significand;
    logic [4:0]  distance;
    logic        distance_negative;
    logic        distance_large;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] shifted;             // bits above 16 drop out of the offset
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0] below;
    logic [15:0] magnitude;
    logic        round_bit;
    logic        sticky_bit;
    logic        carry;

    logic [15:0] index_term;
    logic        index_carry;
    logic [15:0] origin_term;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // SHIFT DISTANCE r = min(e + 23 - b, 25)
    // A negative distance only comes from inputs outside the specified range and is taken as 0.
    assign field = vertex[32*axis + 23 +: 8];
    assign significand = (field == 8'd0) ? 24'd0 : {1'b1, vertex[32*axis +: 23]};
    assign shift_raw = {1'b0, shift_base[9*axis +: 9]} - {2'b00, field};
    assign shift_negative = shift_raw[9];
    assign shift_large = !shift_negative && (shift_raw[8:0] >= 9'd25);

    always_ff @(posedge clk) begin
      if (load) begin
        distance_sign <= vertex[32*axis + 31];
        distance_significand <= significand;
        distance <= shift_raw[4:0];
        distance_negative <= shift_negative;
        distance_large <= shift_large;
      end
    end

    // ALIGN AND ROUNDING CARRY
    assign shifted = {distance_significand, 1'b0} >> distance;

    always_comb begin
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        below[bit_index] = distance_significand[bit_index] && (5'(bit_index + 1) < distance);
      end
    end

    always_comb begin
      if (distance_negative) begin
        magnitude = distance_significand[15:0];
        round_bit = 1'b0;
        sticky_bit = 1'b0;
      end else if (distance_large) begin
        magnitude = 16'd0;
        round_bit = 1'b0;
        sticky_bit = |distance_significand;
      end else begin
        magnitude = shifted[16:1];
        round_bit = shifted[0];
        sticky_bit = |below;
      end
    end

    // Half up: a negative value rounds its magnitude up only above half.
    assign carry = distance_sign ? (round_bit & sticky_bit) : round_bit;

    always_ff @(posedge clk) begin
      if (aligned_load) begin
        index_term <= magnitude ^ {16{distance_sign}};
        index_carry <= carry ^ distance_sign;
      end
    end

    // OFFSET
    // With q = (M ^ s) + (c ^ s), the offset q - origin is one addition of
    // the negated origin. The carry enters as bit 0 of both operands.
    assign origin_term = origin_negated[16*axis +: 16];
    assign sum = {index_term, index_carry} + {origin_term, index_carry};
    assign offset[16*axis +: 16] = sum[16:1];
  end

endmodule
