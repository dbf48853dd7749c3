// Grid index of a binary32 value for a step exponent, rounded half up, down or up.
module rfu_grid_index (
  input  logic [31:0] value,
  input  logic [7:0]  exponent,
  input  logic [1:0]  mode,        // 0 q, 1 qf, 2 qc
  output logic [25:0] index
);

  logic        sign;
  logic [23:0] magnitude;
  logic        round_bit;
  logic        sticky_bit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  distance;
  /* verilator lint_on UNUSEDSIGNAL */

  rfu_grid_align u_align (
    .value      (value),
    .exponent   (exponent),
    .sign       (sign),
    .magnitude  (magnitude),
    .round_bit  (round_bit),
    .sticky_bit (sticky_bit),
    .distance   (distance)
  );

  rfu_grid_round u_round (
    .sign       (sign),
    .magnitude  (magnitude),
    .round_bit  (round_bit),
    .sticky_bit (sticky_bit),
    .mode       (mode),
    .index      (index)
  );

endmodule
