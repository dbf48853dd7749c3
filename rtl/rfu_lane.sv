// Re-encode lane: offsets of one vertex against a frame, one vertex a cycle.
module rfu_lane (
  input  logic        clk,
  input  logic        load,       // vertex enters the lane
  input  logic [95:0] vertex,     // x, y, z binary32
  input  logic [23:0] exponent,   // step exponent of x, y, z
  input  logic [47:0] origin,     // low 16 bits of the origin index of the vertex held in the lane
  output logic [47:0] offset
);

  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    logic        align_sign;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] align_magnitude;
    logic [25:0] index;
    logic [4:0]  align_distance;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        align_round;
    logic        align_sticky;
    logic        stage_sign;
    logic [15:0] stage_magnitude;
    logic        stage_round;
    logic        stage_sticky;

    // ALIGN
    rfu_grid_align u_align (
      .value      (vertex[32*axis +: 32]),
      .exponent   (exponent[8*axis +: 8]),
      .sign       (align_sign),
      .magnitude  (align_magnitude),
      .round_bit  (align_round),
      .sticky_bit (align_sticky),
      .distance   (align_distance)
    );

    // Only the low 16 bits of the index are kept, because every offset that a
    // slot holds lies below 2^16 and the difference is taken modulo 2^16.
    always_ff @(posedge clk) begin
      if (load) begin
        stage_sign <= align_sign;
        stage_magnitude <= align_magnitude[15:0];
        stage_round <= align_round;
        stage_sticky <= align_sticky;
      end
    end

    // ROUND AND OFFSET
    rfu_grid_round u_round (
      .sign       (stage_sign),
      .magnitude  ({8'd0, stage_magnitude}),
      .round_bit  (stage_round),
      .sticky_bit (stage_sticky),
      .mode       (2'd0),
      .index      (index)
    );

    assign offset[16*axis +: 16] = index[15:0] - origin[16*axis +: 16];
  end

endmodule
